#!/bin/sh
# Revision-B runs on the patched RTL
set -u
cd "$(dirname "$0")/../.."

build=build/revb/bench
kit=$PDK_ROOT/sky130A/libs.ref
period_ns=12.121
jobs=${THREADS:-4}
status=0
mkdir -p $build/models

# Apply the patch to a copy of the frozen RTL
echo "revb: make revb-rtl"
if ! make --no-print-directory revb-rtl > $build/patch.log 2>&1; then
  cat $build/patch.log
  echo "revb: the patch does not apply"
  exit 1
fi

# Quiet the kit's SRAM models
for macro in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
  sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' $kit/sky130_sram_macros/verilog/$macro.v > $build/models/$macro.v
done

# Build the top-level testbench against one RTL folder, files in design.json order
build_bench() {
  rtl=$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + name.split("/")[-1] for name in json.load(open("design.json"))["files"]))' "$1")
  echo "revb: building the testbench against $1 in $2"
  if ! verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j $jobs \
      --top-module wakerobin_eq_tb -Mdir $2 -o wakerobin_eq_tb \
      -DFUNCTIONAL -DUNIT_DELAY=#0 \
      $rtl tb/wakerobin_eq_tb.sv $build/models/*.v \
      $kit/sky130_fd_sc_hd/verilog/primitives.v $kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
      > $2.log 2>&1; then
    tail -20 $2.log
    echo "revb: build failed, see $2.log"
    exit 1
  fi
}

# Build a sequencer testbench (seq_revb_tb of tests/eco by default) against one sequencer
build_sequencer() {
  bench=${3:-seq_revb_tb}
  echo "revb: building $bench against $1 in $2"
  if ! verilator --binary --timing -j $jobs -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
      --top-module $bench -Mdir $2 -Itests/unit \
      $build/models/sky130_sram_2kbyte_1rw1r_32x512_8.v rtl/wr_sram_512x32.sv $1 rtl/wr_eq_out.sv \
      rtl/wr_tap_in.sv rtl/wr_clock_gate.sv tests/unit/streams_cells.sv ${4:-tests/eco}/$bench.sv > $2.log 2>&1; then
    tail -20 $2.log
    echo "revb: build failed, see $2.log"
    exit 1
  fi
}

# Run one bench entry; print its verdict and figures
run() {
  name=$(echo "$1" | sed 's/^+//; s/ +/,/g')
  log=$build/$name.log
  $build/obj/wakerobin_eq_tb $1 +period_ns=$period_ns > $log 2>&1
  last=$(grep -v '^- ' $log | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $log; then
    echo "PASS $name"
  else
    echo "FAIL $name: $last"
    status=1
  fi
  grep '^FIGURE\|^LATENCY' $log | sed 's/^/  /'
}

build_bench build/revb/rtl $build/obj
build_sequencer "build/revb/rtl/wr_cancel_start.sv build/revb/rtl/wr_sequencer.sv" $build/sequencer

# Check the sequencer cycle by cycle
$build/sequencer/Vseq_revb_tb > $build/sequencer.run.log 2>&1
grep '^FAIL' $build/sequencer.run.log
if grep -q '^PASS seq_revb_tb' $build/sequencer.run.log; then
  echo "PASS seq_revb_tb"
else
  echo "FAIL seq_revb_tb, see $build/sequencer.run.log"
  status=1
fi

# Check abandons in the replay pair's first stage and in the cycle after it
build_sequencer "build/revb/rtl/wr_cancel_start.sv build/revb/rtl/wr_sequencer.sv" $build/abandon seq_abandon_tb
$build/abandon/Vseq_abandon_tb > $build/abandon.run.log 2>&1
grep '^FAIL' $build/abandon.run.log
if grep -q '^PASS seq_abandon_tb' $build/abandon.run.log; then
  echo "PASS seq_abandon_tb"
else
  echo "FAIL seq_abandon_tb, see $build/abandon.run.log"
  status=1
fi

# Tap sets sent again and late, on the revision-B sequencer
build_sequencer "build/revb/rtl/wr_cancel_start.sv build/revb/rtl/wr_sequencer.sv" $build/taps seq_taps_tb tests/unit
$build/taps/Vseq_taps_tb +revision_b > $build/taps.run.log 2>&1
grep '^FAIL' $build/taps.run.log
if grep -q '^PASS seq_taps_tb' $build/taps.run.log; then
  echo "PASS seq_taps_tb"
else
  echo "FAIL seq_taps_tb, see $build/taps.run.log"
  status=1
fi

# Revision-B cases, then revision-A cases whose vectors the revision-B model writes unchanged
while read -r plusargs; do
  run "$plusargs"
done <<LIST
$(python3 -c 'import json; print("\n".join(json.load(open("eco/design_revb.json"))["bench"]["plusargs"]))')
LIST

# Both testbenches must fail on revision A's sequencer and RTL
echo "revb: revision A must fail the revision-B checks"
build_sequencer "rtl/wr_cancel_start.sv rtl/wr_sequencer.sv" $build/sequencer_rev_a
$build/sequencer_rev_a/Vseq_revb_tb > $build/sequencer_rev_a.run.log 2>&1
if grep -q '^PASS seq_revb_tb' $build/sequencer_rev_a.run.log; then
  echo "FAIL seq_revb_tb passes on revision A"
  status=1
else
  echo "PASS seq_revb_tb fails on revision A with $(grep -c '^FAIL cycle' $build/sequencer_rev_a.run.log) errors, first: $(grep -m1 '^FAIL cycle' $build/sequencer_rev_a.run.log)"
fi
build_sequencer "rtl/wr_cancel_start.sv rtl/wr_sequencer.sv" $build/abandon_rev_a seq_abandon_tb
$build/abandon_rev_a/Vseq_abandon_tb > $build/abandon_rev_a.run.log 2>&1
if grep -q '^PASS seq_abandon_tb' $build/abandon_rev_a.run.log; then
  echo "FAIL seq_abandon_tb passes on revision A"
  status=1
else
  echo "PASS seq_abandon_tb fails on revision A with $(grep -c '^FAIL cycle' $build/abandon_rev_a.run.log) errors, first: $(grep -m1 '^FAIL cycle' $build/abandon_rev_a.run.log)"
fi

# A revision-B sequencer that never abandons must fail the abandon testbench
mutant=$build/wr_cancel_start_no_abandon.sv
perl -0pe 's/assign abort\s+= [^;]*;/assign abort = 1'"'"'b0;/' build/revb/rtl/wr_cancel_start.sv > $mutant
if [ "$(diff build/revb/rtl/wr_cancel_start.sv $mutant | grep -c '^>')" != 1 ]; then
  echo "FAIL the no-abandon mutation does not apply"
  status=1
else
  build_sequencer "$mutant build/revb/rtl/wr_sequencer.sv" $build/abandon_mutant seq_abandon_tb
  $build/abandon_mutant/Vseq_abandon_tb > $build/abandon_mutant.run.log 2>&1
  if grep -q '^PASS seq_abandon_tb' $build/abandon_mutant.run.log; then
    echo "FAIL seq_abandon_tb passes on a sequencer that never abandons"
    status=1
  else
    echo "PASS seq_abandon_tb fails on a sequencer that never abandons with $(grep -c '^FAIL cycle' $build/abandon_mutant.run.log) errors, first: $(grep -m1 '^FAIL cycle' $build/abandon_mutant.run.log)"
  fi
fi

build_bench rtl $build/obj_rev_a
log=$build/rev_a_revb_late.log
$build/obj_rev_a/wakerobin_eq_tb +test=workload +case=revb_late +period_ns=$period_ns > $log 2>&1
last=$(grep -v '^- ' $log | tail -1)
case "$last" in
  "BENCH FAIL"*) echo "PASS revb_late fails on revision A: $last" ;;
  *) echo "FAIL revb_late on revision A ends with: $last"; status=1 ;;
esac

# Four-state reset check on the revision-B RTL, in its own folder
echo "revb: four-state reset check on build/revb/rtl"
revb_files=$(python3 -c 'import json; print(" ".join(json.load(open("eco/design_revb.json"))["files"]))')
if ! RTL_FILES="$revb_files" BUILD_DIR=build/revb sh tests/xprop/run.sh > $build/xprop.log 2>&1; then
  cat $build/xprop.log
  echo "FAIL four-state reset check on revision B"
  status=1
elif ! grep -q cancel_running build/revb/xprop/wakerobin_eq_elab.v; then
  echo "FAIL the four-state reset check did not elaborate revision B"
  status=1
else
  grep '^PASS\|^FAIL\|passed' $build/xprop.log
fi

if [ $status -eq 0 ]; then
  echo "revb: all checks passed"
else
  echo "revb: some checks failed"
fi
exit $status
