#!/bin/bash
# continuous integration: function, flow through global placement, equivalence and early sign-off
# of every level, in three lanes side by side, since the levels build in folders of their own
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)" | tee -a "$steps"
  else
    echo "FAIL $name ($((SECONDS - start)) s)" | tee -a "$steps"
    tail -n 25 "$log"
    return 1
  fi
}

# a sign-off run passes on PASS or PARTIAL, and on OPEN only where the pending list covers the misses
verdict() {
  local log=$1
  shift
  "$@" > "$log.full" 2>&1
  local status=$?
  cat "$log.full"
  [ $status -eq 0 ] && grep -q -E "^SIGNOFF (PASS|PARTIAL|OPEN)" "$log.full"
}

# nunki_clv: model, function with coverage and mutants, the monitor benches, the flow through
# placement, equivalence, early sign-off and the reset and scan simulations
lane_base() {
  local status=0
  step model python3 model/test_model.py || status=1
  step function verdict build/ci/function signoff run signoff/nunki_clv.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff-function || status=1
  step meeting make bench-meet test-bench-meet bench-late test-bench-late test-level-clock || status=1
  step flow make ci-flow || status=1
  step equivalence make equivalence || status=1
  step early verdict build/ci/early signoff run signoff/nunki_clv.toml --early build/place/placed.def --out build/ci/signoff-early || status=1
  step reset-sim make reset-sim || status=1
  step scan-sim make scan-sim || status=1
  return $status
}

# the derivative with four multipliers: the locked bench, the flow through placement, equivalence,
# early sign-off and the reset and scan simulations
lane_m4() {
  local status=0
  step m4-function verdict build/ci/m4-function signoff run signoff/nunki_clv_m4.toml --only lock,design,bench --out build/ci/signoff-m4-function || status=1
  step m4-flow make ci-flow-m4 || status=1
  step m4-equivalence make equivalence-m4 || status=1
  step m4-early verdict build/ci/m4-early signoff run signoff/nunki_clv_m4.toml --early build/nunki_clv_m4/place/placed.def --out build/ci/signoff-m4-early || status=1
  step m4-reset-sim make reset-sim-m4 || status=1
  step m4-scan-sim make scan-sim-m4 || status=1
  return $status
}

# the derivative's FRAME change in metal alone, whose patches apply to copies of the RTL and the
# testbench, then the 1.0 GHz speed grade from its own patched copies: the locked bench at 1.000 ns,
# the flow through placement and early sign-off
lane_grade() {
  local status=0
  step eco-patches make LEVEL=nunki_clv_m4_eco eco-patches test-eco-patches || status=1
  step eco-function verdict build/ci/eco-function signoff run signoff/nunki_clv_m4_eco.toml --only lock,design,bench --out build/ci/signoff-eco-function || status=1
  step 1ghz-flow make ci-flow-1ghz || status=1
  step 1ghz-function verdict build/ci/1ghz-function signoff run signoff/nunki_clv_m4_1ghz.toml --only lock,design,bench --out build/ci/signoff-1ghz-function || status=1
  step 1ghz-early verdict build/ci/1ghz-early signoff run signoff/nunki_clv_m4_1ghz.toml --early build/nunki_clv_m4_1ghz/place/placed.def --out build/ci/signoff-1ghz-early || status=1
  return $status
}

# each lane's output is printed whole once every lane has ended, and a lane counts as failed
# unless it ends with all its steps passed
lanes=(base m4 grade)
expected=(8 6 5)
pids=()
for lane in "${lanes[@]}"; do
  steps=build/ci/lane-$lane.steps
  : > "$steps"
  ( "lane_$lane"; echo "END $lane $?" ) > "build/ci/lane-$lane.txt" 2>&1 &
  pids+=($!)
done
wait "${pids[@]}"

passed=0
failed=0
for index in "${!lanes[@]}"; do
  summary=build/ci/lane-${lanes[$index]}.txt
  steps=build/ci/lane-${lanes[$index]}.steps
  cat "$summary"
  lane_passed=$(grep -c '^PASS ' "$steps")
  lane_failed=$(grep -c '^FAIL ' "$steps")
  passed=$((passed + lane_passed))
  failed=$((failed + lane_failed))
  if ! grep -q "^END ${lanes[$index]} 0$" "$summary" || [ $((lane_passed + lane_failed)) -ne "${expected[$index]}" ]; then
    [ "$lane_failed" -gt 0 ] || failed=$((failed + 1))
    echo "lane ${lanes[$index]} did not end with its ${expected[$index]} steps passed"
  fi
done

echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
