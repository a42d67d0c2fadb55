#!/bin/sh
# Width-2 runs of the top-level testbench
set -u
cd "$(dirname "$0")/../.."

build=build/width2_bench
kit=$PDK_ROOT/sky130A/libs.ref
period_ns=12.121
mkdir -p $build/models

# Quiet the kit's SRAM models
for macro in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
  if [ ! -f $kit/sky130_sram_macros/verilog/$macro.v ]; then
    echo "FAIL missing kit model $macro"
    exit 1
  fi
  sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' $kit/sky130_sram_macros/verilog/$macro.v > $build/models/$macro.v
done

# Build the testbench with a width-2 engine. The testbench never overrides
# the design's parameters, so the top level is copied with its default
# width set to 2.
rtl=$(python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if not f.endswith("/wakerobin_eq.sv")))')
sed 's/^  parameter int FFT_POINTS_PER_CYCLE = 4$/  parameter int FFT_POINTS_PER_CYCLE = 2/' rtl/wakerobin_eq.sv > $build/wakerobin_eq.sv
if ! grep -q '^  parameter int FFT_POINTS_PER_CYCLE = 2$' $build/wakerobin_eq.sv; then
  echo "FAIL the top level's width parameter was not found"
  echo "BENCH FAIL"
  exit 1
fi
rtl="$rtl $build/wakerobin_eq.sv"
echo "building width-2 testbench in $build"
if ! verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j ${THREADS:-2} \
    --top-module wakerobin_eq_tb -GFFT_POINTS_PER_CYCLE=2 -Mdir $build/obj -o wakerobin_eq_tb \
    -DFUNCTIONAL -DUNIT_DELAY=#0 \
    $rtl tb/wakerobin_eq_tb.sv $build/models/*.v \
    $kit/sky130_fd_sc_hd/verilog/primitives.v $kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
    > $build/build.log 2>&1; then
  tail -20 $build/build.log
  echo "build failed, see $build/build.log"
  echo "BENCH FAIL"
  exit 1
fi

# Run one case; a run passes when its last own line is BENCH PASS
run_case() {
  log=$build/$1.log
  timeout 600 $build/obj/wakerobin_eq_tb +test=width2 +case=$1 +period_ns=$period_ns > $log 2>&1
  last=$(grep -v '^- ' $log | tail -1)
  [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $log
}

passed=0
failed=0
for name in width2_workload width2_late width2_reset; do
  if run_case $name; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    echo "FAIL $name: $(grep -v '^- ' $build/$name.log | tail -1)"
  fi
  grep -E 'FIGURE width2_|WIDTH2 cancelled' $build/$name.log | sed "s/^/  $name: /"
done

# The bad case carries a resume latency one cycle long and must fail
if run_case width2_bad_latency; then
  failed=$((failed + 1))
  echo "FAIL width2_bad_latency passed the bench"
else
  echo "width2_bad_latency failed as it must: $(grep -m1 'resume at cycle' $build/width2_bad_latency.log)"
fi

echo "$passed passed, $failed failed"
if [ "$failed" -eq 0 ]; then
  echo "BENCH PASS"
else
  echo "BENCH FAIL"
  exit 1
fi
