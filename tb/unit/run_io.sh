#!/bin/sh
# unit benches of the interfaces, memories, control and crossings
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-/var/cache/nunki/build/io}
seed=${SEED:-1}
mkdir -p "$build"

models="$root/tb/models/fakeram_256x64.sv $root/tb/models/fakeram7_128x64.sv $root/tb/models/ICGx1_ASAP7_75t_R.sv"
common="$root/rtl/nunki_clock_gate.sv $root/rtl/nunki_sram_256x64.sv $root/rtl/nunki_sram_128x64.sv $root/rtl/nunki_sync.sv $root/rtl/nunki_reset_sync.sv"

run_bench() {
  bench=$1
  shift
  rm -rf "$build/$bench"
  verilator --binary --timing -j 2 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique \
    -I"$root/rtl" --top-module "$bench" -Mdir "$build/$bench" -o "$bench" \
    "$root/rtl/nunki_pkg.sv" $models $common "$@" "$root/tb/unit/$bench.sv" > "$build/$bench.build.log" 2>&1 \
    || { tail -30 "$build/$bench.build.log"; echo "BENCH FAIL: $bench does not build"; exit 1; }
  "$build/$bench/$bench" +verilator+seed+"$seed" +verilator+rand+reset+2 $PLUSARGS | tee "$build/$bench.log"
  grep -q "^BENCH PASS" "$build/$bench.log" || { echo "BENCH FAIL: $bench"; exit 1; }
}

run_bench io_tb \
  "$root/rtl/nunki_ctrl.sv" "$root/rtl/nunki_loader.sv" "$root/rtl/nunki_link_bank.sv" \
  "$root/rtl/nunki_link_select.sv" "$root/rtl/nunki_buffer.sv" "$root/rtl/nunki_outstream.sv"

run_bench io_cdc_tb \
  "$root/rtl/nunki_cdc.sv" "$root/rtl/nunki_regs.sv" "$root/rtl/nunki_ctrl.sv" "$root/rtl/nunki_loader.sv" \
  "$root/rtl/nunki_buffer.sv" "$root/rtl/nunki_outstream.sv"

echo "BENCH PASS"
