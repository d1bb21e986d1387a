#!/bin/bash
# continuous integration: function, flow through global placement, equivalence and early sign-off,
# for nunki_clv, then for nunki_clv_m4, then the patches and bench of nunki_clv_m4_eco, then the speed grade
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s)"
    tail -n 25 "$log"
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

step model python3 model/test_model.py
step function verdict build/ci/function signoff run signoff/nunki_clv.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff-function
step meeting make bench-meet test-bench-meet bench-late test-bench-late test-level-clock
step flow make ci-flow
step equivalence make equivalence
step early verdict build/ci/early signoff run signoff/nunki_clv.toml --early build/place/placed.def
step reset-sim make reset-sim
step scan-sim make scan-sim

# the derivative with four multipliers: the locked bench, the flow through placement, equivalence,
# early sign-off and the reset and scan simulations
step m4-function verdict build/ci/m4-function signoff run signoff/nunki_clv_m4.toml --only lock,design,bench --out build/ci/signoff-m4-function
step m4-flow make ci-flow-m4
step m4-equivalence make equivalence-m4
step m4-early verdict build/ci/m4-early signoff run signoff/nunki_clv_m4.toml --early build/nunki_clv_m4/place/placed.def --out build/ci/signoff-m4-early
step m4-reset-sim make reset-sim-m4
step m4-scan-sim make scan-sim-m4

# the derivative's FRAME change in metal alone: its patches apply to copies of the RTL and the
# testbench, and the patched bench passes on the patched RTL
step eco-patches make LEVEL=nunki_clv_m4_eco eco-patches test-eco-patches
step eco-function verdict build/ci/eco-function signoff run signoff/nunki_clv_m4_eco.toml --only lock,design,bench --out build/ci/signoff-eco-function

# the 1.0 GHz speed grade: the derivative's function with the FRAME change from patched copies, the
# locked bench at 1.000 ns, the flow through placement and early sign-off
step 1ghz-flow make ci-flow-1ghz
step 1ghz-function verdict build/ci/1ghz-function signoff run signoff/nunki_clv_m4_1ghz.toml --only lock,design,bench --out build/ci/signoff-1ghz-function
step 1ghz-early verdict build/ci/1ghz-early signoff run signoff/nunki_clv_m4_1ghz.toml --early build/nunki_clv_m4_1ghz/place/placed.def --out build/ci/signoff-1ghz-early

echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
