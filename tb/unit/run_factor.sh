#!/bin/sh
# unit benches of the assembler and the factor unit on the model's site cases
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-/var/cache/nunki/build/factor}
cases=${CASES:-$root/tests/cases}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$build"

# the clock gate cell comes from the kit's simulation model
if [ ! -f "$cells" ]; then
  echo "missing cell model $cells"
  exit 1
fi

compile() {
  top=$1
  shift
  verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
    -I"$root/rtl" --top-module "$top" -Mdir "$build/$top$suffix" "$@" \
    "$root/rtl/nunki_pkg.sv" "$root/rtl/nunki_clock_gate.sv" "$cells" \
    "$root/rtl/nunki_fp_add.sv" "$root/rtl/nunki_fp_mul.sv" > "$build/$top${suffix}_build.log" 2>&1 || {
      tail -20 "$build/$top${suffix}_build.log"
      exit 1
    }
}

# a run passes only on its own pass line
run() {
  log=$1
  shift
  "$@" +cases="$cases" > "$log" 2>&1 || true
  cat "$log"
  grep -q "^BENCH PASS" "$log"
}

# a corrupted expected word must fail the bench
run_bad() {
  log=$1
  shift
  "$@" +cases="$cases" > "$log" 2>&1 || true
  if grep -q "^BENCH PASS" "$log" || ! grep -q "^BENCH FAIL" "$log"; then
    echo "a corrupted expected word was not caught: $log"
    exit 1
  fi
  grep -m 2 "ERROR" "$log"
  echo "corrupted expected word caught"
}

suffix=""
compile assembler_tb "$root/rtl/nunki_assembler.sv" "$root/tb/unit/assembler_tb.sv"
for seed in 1 2 3; do
  run "$build/assembler_$seed.log" "$build/assembler_tb/Vassembler_tb" +verilator+seed+$seed
done
for name in edge ident s1 s5 stall8; do
  run "$build/assembler_$name.log" "$build/assembler_tb/Vassembler_tb" +case=$name
done
run_bad "$build/assembler_bad.log" "$build/assembler_tb/Vassembler_tb" +corrupt=100

for count in 2 4 6; do
  suffix="_$count"
  compile factor_tb -GNUM_MULT=$count "$root/rtl/nunki_recip.sv" "$root/rtl/nunki_mularray.sv" \
    "$root/rtl/nunki_factor.sv" "$root/tb/unit/factor_tb.sv"
  for seed in 1 2; do
    run "$build/factor_${count}_$seed.log" "$build/factor_tb_$count/Vfactor_tb" +verilator+seed+$seed
  done
done
for name in edge ident s1 s5 stall8; do
  run "$build/factor_$name.log" "$build/factor_tb_2/Vfactor_tb" +case=$name
done
run_bad "$build/factor_bad.log" "$build/factor_tb_2/Vfactor_tb" +corrupt=300

# a lost product flag must trip the unit's assertion
"$build/factor_tb_2/Vfactor_tb" +cases="$cases" +drop_product > "$build/factor_drop.log" 2>&1 || true
if grep -q "^BENCH PASS" "$build/factor_drop.log" || ! grep -q "Assertion failed" "$build/factor_drop.log"; then
  echo "a lost product flag was not caught: $build/factor_drop.log"
  exit 1
fi
grep -m 1 "Assertion failed" "$build/factor_drop.log"
echo "lost product flag caught"

echo "ALL FACTOR BENCHES PASS"
