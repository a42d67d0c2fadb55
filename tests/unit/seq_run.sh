#!/bin/sh
# Build and run the sequencer and output unit testbench with Verilator
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${BUILD_DIR:-$root/build}/seq_unit
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
mkdir -p "$work"

# Silence the kit model's per-access prints in a build copy
sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' "$sram" > "$work/sram_quiet.v"

echo "building seq_tb in $work"
verilator --binary --timing -j ${THREADS:-4} -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --top-module seq_tb -Mdir "$work" \
  "$work/sram_quiet.v" "$root/rtl/wr_sram_512x32.sv" "$root/rtl/wr_sequencer.sv" "$root/rtl/wr_eq_out.sv" \
  "$root/tests/unit/seq_tb.sv" > "$work/build.log" 2>&1 || { tail -30 "$work/build.log"; exit 1; }

echo "running seq_tb"
"$work/Vseq_tb" | tee "$work/run.log"
grep -q "^PASS seq_tb" "$work/run.log"
