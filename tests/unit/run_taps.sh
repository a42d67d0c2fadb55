#!/bin/sh
# Top-level runs of tap sets sent again or late, on both revisions
set -u
cd "$(dirname "$0")/../.."

build=build/taps_bench
kit=$PDK_ROOT/sky130A/libs.ref
period_ns=12.121
jobs=${THREADS:-4}
status=0
mkdir -p $build/models

# Quiet the kit's SRAM models
for macro in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
  if [ ! -f $kit/sky130_sram_macros/verilog/$macro.v ]; then
    echo "FAIL missing kit model $macro"
    exit 1
  fi
  sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' $kit/sky130_sram_macros/verilog/$macro.v > $build/models/$macro.v
done

# Patch revision B into build/revb/rtl
echo "taps: make revb-rtl"
if ! make --no-print-directory revb-rtl > $build/patch.log 2>&1; then
  cat $build/patch.log
  echo "FAIL the revision-B patch does not apply"
  exit 1
fi

# Build the top-level testbench against one RTL folder, files in design.json order
build_bench() {
  rtl=$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + name.split("/")[-1] for name in json.load(open("design.json"))["files"]))' "$1")
  echo "taps: building the testbench against $1 in $2"
  if ! verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j $jobs \
      --top-module wakerobin_eq_tb -Mdir $2 -o wakerobin_eq_tb \
      -DFUNCTIONAL -DUNIT_DELAY=#0 \
      $rtl tb/wakerobin_eq_tb.sv $build/models/*.v \
      $kit/sky130_fd_sc_hd/verilog/primitives.v $kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
      > $2.log 2>&1; then
    tail -20 $2.log
    echo "FAIL the build against $1, see $2.log"
    exit 1
  fi
}

# Run one case with one test's checks; a run passes when its last own line
# is BENCH PASS
run_case() {
  log=$build/$1_$3.log
  timeout 600 $build/$1/wakerobin_eq_tb +test=$2 +case=$3 +period_ns=$period_ns > $log 2>&1
  last=$(grep -v '^- ' $log | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $log; then
    echo "PASS $3 on revision $1"
  else
    echo "FAIL $3 on revision $1: $last"
    grep -m3 'ERROR' $log | sed 's/^/  /'
    status=1
  fi
}

# taps_resent has first passes only, which the workload test's figures
# refuse, so it runs under modulation, a test with no events of its own
build_bench rtl $build/a
build_bench build/revb/rtl $build/b
for revision in a b; do
  run_case $revision modulation taps_resent
  run_case $revision workload taps_live_late
  run_case $revision workload taps_cancelled_late
done

if [ $status -eq 0 ]; then
  echo "taps: all runs passed"
else
  echo "taps: some runs failed"
fi
exit $status
