#!/bin/sh
# Build and run the sequencer and output unit testbenches with Verilator
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${BUILD_DIR:-$root/build}/seq_unit
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
sequencer=${SEQUENCER:-$root/rtl/wr_cancel_start.sv $root/rtl/wr_sequencer.sv}
mkdir -p "$work"

# Silence the kit model's per-access prints in a build copy
sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' "$sram" > "$work/sram_quiet.v"

for top in seq_tb seq_early_tb seq_taps_tb; do
  echo "building $top in $work/$top"
  verilator --binary --timing -j ${THREADS:-4} -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    --top-module $top -Mdir "$work/$top" -I"$root/tests/unit" \
    "$work/sram_quiet.v" "$root/rtl/wr_sram_512x32.sv" $sequencer "$root/rtl/wr_eq_out.sv" \
    "$root/rtl/wr_tap_in.sv" "$root/rtl/wr_clock_gate.sv" "$root/tests/unit/streams_cells.sv" \
    "$root/tests/unit/$top.sv" > "$work/$top.build.log" 2>&1 || { tail -30 "$work/$top.build.log"; exit 1; }

  echo "running $top"
  "$work/$top/V$top" | tee "$work/$top.log"
  grep -q "^PASS $top" "$work/$top.log"
done
