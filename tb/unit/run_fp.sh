#!/bin/sh
# unit benches of the arithmetic: fp units on the model's vectors, then the multiplier array
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-/var/cache/nunki/build/arith}
cases=${1:-$root/tests/cases}
mkdir -p "$build"

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  -I"$root/rtl" --top-module fp_tb -Mdir "$build/fp_obj" \
  "$root/rtl/nunki_pkg.sv" "$root/rtl/nunki_fp_mul.sv" "$root/rtl/nunki_fp_add.sv" \
  "$root/rtl/nunki_recip.sv" "$root/tb/unit/fp_tb.sv" > "$build/fp_build.log" 2>&1
"$build/fp_obj/Vfp_tb" +cases="$cases" | tee "$build/fp_run.log"
grep -q "^BENCH PASS" "$build/fp_run.log"

for count in 2 4 6; do
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    -I"$root/rtl" --top-module mularray_tb -GNUM_MULT=$count -Mdir "$build/mularray_$count" \
    "$root/rtl/nunki_pkg.sv" "$root/tb/models/ICGx1_ASAP7_75t_R.sv" "$root/rtl/nunki_clock_gate.sv" \
    "$root/rtl/nunki_fp_mul.sv" "$root/rtl/nunki_mularray.sv" \
    "$root/tb/unit/mularray_tb.sv" > "$build/mularray_${count}_build.log" 2>&1
  "$build/mularray_$count/Vmularray_tb" +cases="$cases" | tee "$build/mularray_${count}_run.log"
  grep -q "^BENCH PASS" "$build/mularray_${count}_run.log"
done

echo "ALL FP BENCHES PASS"
