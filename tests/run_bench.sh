#!/bin/sh
# Build the top-level testbench once and run every run
set -u
cd "$(dirname "$0")/.."

build=build/bench
kit=$PDK_ROOT/sky130A/libs.ref
period_ns=12.121
mkdir -p $build/models

# Quiet the kit's SRAM models, which print every access and fill tens of megabytes of log per run
for macro in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
  sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' $kit/sky130_sram_macros/verilog/$macro.v > $build/models/$macro.v
done

# Take the RTL files from design.json
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

echo "building testbench in $build"
if ! verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j ${THREADS:-4} \
    --top-module wakerobin_eq_tb -Mdir $build/obj -o wakerobin_eq_tb \
    -DFUNCTIONAL -DUNIT_DELAY=#0 \
    $rtl tb/wakerobin_eq_tb.sv $build/models/*.v \
    $kit/sky130_fd_sc_hd/verilog/primitives.v $kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
    > $build/build.log 2>&1; then
  tail -20 $build/build.log
  echo "build failed, see $build/build.log"
  exit 1
fi

# Run each entry; a run passes when its last own line is BENCH PASS
passed=0
failed=0
start=$(date +%s.%N)
while read -r plusargs; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log=$build/$name.log
  run_start=$(date +%s.%N)
  $build/obj/wakerobin_eq_tb $plusargs +period_ns=$period_ns > $log 2>&1
  seconds=$(echo "$(date +%s.%N) - $run_start" | bc)
  last=$(grep -v '^- ' $log | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $log; then
    passed=$((passed + 1))
    printf 'PASS %-24s %6.1f s\n' "$name" "$seconds"
  else
    failed=$((failed + 1))
    printf 'FAIL %-24s %6.1f s  %s\n' "$name" "$seconds" "$last"
  fi
done <<EOF
+test=workload
+test=stalls
+test=late
+test=modulation
+test=tti
+test=lag40
+test=lag50
+test=replay_burst
+test=reset_core
+test=reset_hclk
+test=reset_both
+test=config
EOF
total=$(echo "$(date +%s.%N) - $start" | bc)
printf 'all runs %.1f s\n' "$total"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
