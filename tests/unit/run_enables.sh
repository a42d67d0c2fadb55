#!/bin/sh
# Datapath clock enables on the bench's runs
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${BUILD_DIR:-$root/build}/enables
kit=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref
period_ns=12.121
runs="workload reset_core"
cd "$root"
mkdir -p "$work/models"

fail() {
  echo "run_enables: $1"
  echo "run_enables: FAIL"
  exit 1
}

# Make quiet copies of the kit's SRAM models
for macro in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
  test -f "$kit/sky130_sram_macros/verilog/$macro.v" || fail "missing kit model $macro"
  sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' "$kit/sky130_sram_macros/verilog/$macro.v" > "$work/models/$macro.v"
done
for file in primitives.v sky130_fd_sc_hd.v; do
  test -f "$kit/sky130_fd_sc_hd/verilog/$file" || fail "missing kit model $file"
done

# Build the bench with the probes, with wr_fft_issue.sv taken from $2
build() {
  rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' | sed "s#rtl/wr_fft_issue.sv#$2#")
  case " $rtl " in
    *" $2 "*) ;;
    *) echo "run_enables: rtl/wr_fft_issue.sv is not in design.json"; return 1 ;;
  esac
  echo "run_enables: building $1 with $2"
  verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j ${THREADS:-4} \
    --top-module wr_enables_top -Mdir "$work/$1/obj" -o enables_tb \
    -DFUNCTIONAL -DUNIT_DELAY=#0 \
    $rtl tb/wakerobin_eq_tb.sv tests/unit/enables_top.sv "$work"/models/*.v \
    "$kit/sky130_fd_sc_hd/verilog/primitives.v" "$kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v" \
    > "$work/$1/build.log" 2>&1
}

# Run one bench run; it passes on BENCH PASS and a PASS from both probes
run() {
  log=$work/$1/$2.log
  timeout 600 "$work/$1/obj/enables_tb" +test=$2 +period_ns=$period_ns > "$log" 2>&1
  status=$?
  last=$(grep -v '^- ' "$log" | grep -v '^ENABLE' | tail -1)
  grep -E '^ENABLE (PASS|FAIL|u_)' "$log" | sed 's/^/  /'
  if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$log"; then
    echo "  bench did not pass (exit $status, last line: $last), see $log"
    return 1
  fi
  [ "$(grep -c '^ENABLE PASS ' "$log")" -eq 2 ]
}

# Apply a one-line change to a copy of wr_fft_issue.sv; the workload must
# then fail on the hold of that probe alone
bad_case() {
  name=$1
  probe=$2
  other=$3
  copy=$work/$name/wr_fft_issue.sv
  mkdir -p "$work/$name"
  sed "$4" rtl/wr_fft_issue.sv > "$copy"
  if [ "$(diff rtl/wr_fft_issue.sv "$copy" | grep -c '^>')" -ne 1 ]; then
    fail "the bad case $name does not apply to rtl/wr_fft_issue.sv"
  fi
  diff rtl/wr_fft_issue.sv "$copy" | grep '^>' | sed 's/^> */  changed: /'
  build $name "$copy" || fail "the build of $name failed, see $work/$name/build.log"
  echo "run_enables: workload with $name must fail"
  log=$work/$name/workload.log
  if run $name workload; then
    fail "the bad case $name passed, see $log"
  fi
  grep -m3 '^ENABLE LATE' "$log" | sed 's/^/  /'
  if ! grep -q "^ENABLE FAIL $probe (.*high after the hold" "$log"; then
    fail "$name failed, but not on the hold of $probe, see $log"
  fi
  if ! grep -q "^ENABLE PASS $other\$" "$log" || [ "$last" != "BENCH PASS" ]; then
    fail "$name also failed on something that it does not change, see $log"
  fi
  echo "run_enables: $name fails as it must"
}

# Run the RTL as it stands
mkdir -p "$work/rtl"
build rtl rtl/wr_fft_issue.sv || fail "the build failed, see $work/rtl/build.log"
for name in $runs; do
  echo "run_enables: $name on the RTL"
  run rtl $name || fail "$name failed on the RTL"
done

# Stop each activity counter, so its enable stays high once raised
bad_case bin_held u_bin_unit u_fft_butterfly "s/\(bin_activity <= bin_activity - 5'd\)1;/\10;/"
bad_case butterfly_held u_fft_butterfly u_bin_unit "s/\(butterfly_activity <= butterfly_activity - 4'd\)1;/\10;/"
echo "run_enables: PASS"
