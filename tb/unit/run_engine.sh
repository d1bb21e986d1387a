#!/bin/sh
# engine unit bench at NUM_MULT 2, 4 and 6 against the model's field words
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-/var/cache/nunki/build/engine}
cases=${1:-$root/tests/cases}
mkdir -p "$build"

gate="$root/rtl/nunki_clock_gate.sv $root/tb/models/ICGx1_ASAP7_75t_R.sv"

for count in 2 4 6; do
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    -I"$root/rtl" --top-module engine_tb -GNUM_MULT=$count -Mdir "$build/engine_$count" \
    "$root/rtl/nunki_pkg.sv" $gate "$root/rtl/nunki_fp_add.sv" "$root/rtl/nunki_fp_mul.sv" \
    "$root/rtl/nunki_mularray.sv" "$root/rtl/nunki_engine_lane.sv" "$root/rtl/nunki_engine_reader.sv" \
    "$root/rtl/nunki_engine_eighth.sv" "$root/rtl/nunki_engine_field.sv" "$root/rtl/nunki_engine.sv" "$root/tb/unit/engine_tb.sv" \
    > "$build/engine_${count}_build.log" 2>&1 || { tail -30 "$build/engine_${count}_build.log"; exit 1; }
  "$build/engine_$count/Vengine_tb" +cases="$cases" | tee "$build/engine_${count}_run.log"
  grep -q "^BENCH PASS" "$build/engine_${count}_run.log"
done

echo "ALL ENGINE BENCHES PASS"
