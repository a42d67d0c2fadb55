#!/bin/sh
# Workload activity of a stage netlist
set -u
cd "$(dirname "$0")/.."

netlist=$1
saif=$2
bench_log=${saif%.saif}.log
work=$(dirname "$saif")/sim
kit=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref
period_ns=12.121
mkdir -p "$work/models"

fail() {
  echo "power_activity: FAIL $1"
  exit 1
}

[ -f "$netlist" ] || fail "no netlist at $netlist"
rm -f "$saif" "$bench_log"

# Quiet the kit's SRAM models, as the bench does.
for macro in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
  sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' "$kit/sky130_sram_macros/verilog/$macro.v" > "$work/models/$macro.v"
done

# Take the kit's primitives without the flop and latch tables, which
# flow/power_primitives.v replaces.
awk '/^primitive sky130_fd_sc_hd__udp_(dff|dlatch)/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' \
  "$kit/sky130_fd_sc_hd/verilog/primitives.v" > "$work/models/primitives.v"

# Build. Forked tasks are made tasks of their own; otherwise a traced netlist
# build stops in Verilator 5.046 with an internal error (V3Localize). With
# light optimization the build takes 11 minutes instead of 15 on 2 threads,
# and the run is no slower.
echo "power_activity: building $netlist"
start=$(date +%s)
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j "${THREADS:-2}" \
    --trace-saif --trace-underscore -ftaskify-all-forked --top-module wr_power_dump -Mdir "$work/obj" -o workload \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" -DFUNCTIONAL -DUNIT_DELAY= \
    tb/wakerobin_eq_tb.sv flow/power_dump.sv flow/power_primitives.v "$netlist" "$work"/models/*.v \
    "$kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v" > "$work/build.log" 2>&1; then
  tail -20 "$work/build.log"
  fail "build, see $work/build.log"
fi
echo "power_activity: built in $(( $(date +%s) - start )) s"

# Run the workload with the clock period last, as sign-off does. The
# activity is kept only when the bench passes on the netlist.
echo "power_activity: running the workload"
start=$(date +%s)
"$work/obj/workload" +test=workload +saif="$work/workload.saif" +period_ns=$period_ns > "$work/workload.log" 2>&1
cp "$work/workload.log" "$bench_log"
last=$(grep -v '^- ' "$bench_log" | tail -1)
echo "power_activity: ran in $(( $(date +%s) - start )) s, last line: $last"
if [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$bench_log"; then
  fail "the workload did not pass on $netlist, see $bench_log"
fi
[ -s "$work/workload.saif" ] || fail "no activity in $work/workload.saif"
mv "$work/workload.saif" "$saif"
echo "power_activity: wrote $saif"
