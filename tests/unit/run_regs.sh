#!/bin/sh
# Build and run the register block testbench
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${BUILD_DIR:-$root/build}/regs_unit
mkdir -p "$work"
status=0

# Build the testbench, once with a wrong expectation
build() {
  name=$1
  bad=$2
  echo "building $name"
  verilator --binary --timing -j ${THREADS:-4} -Wno-fatal \
    --top-module regs_tb -Mdir "$work/$name" -o regs_tb -GBAD_EXPECTATION=$bad \
    "$root/tests/unit/regs_tb.sv" "$root/rtl/wr_regs.sv" "$root/rtl/wr_cdc_handshake.sv" \
    "$root/rtl/wr_sync.sv" "$root/rtl/wr_reset_sync.sv" "$root/rtl/wr_clock_gate.sv" \
    "$root/tests/unit/streams_cells.sv" > "$work/$name.build.log" 2>&1 || {
      tail -30 "$work/$name.build.log"
      echo "FAIL build of $name"
      exit 1
    }
}

build obj 0
build obj_bad 1

echo "running regs_tb"
"$work/obj/regs_tb" | tee "$work/run.log"
grep -q "^regs_tb: PASS" "$work/run.log" || status=1

# The testbench must reject a wrong reset value of LAG
echo "running regs_tb against a wrong expectation"
if "$work/obj_bad/regs_tb" > "$work/bad.log" 2>&1; then
  echo "FAIL regs_tb passed a wrong expectation"
  status=1
elif grep -q "^FAIL .*LAG reads" "$work/bad.log"; then
  echo "regs_tb rejected it: $(grep -m1 '^FAIL' "$work/bad.log")"
else
  echo "FAIL regs_tb failed the wrong expectation for another reason"
  status=1
fi

if [ $status -ne 0 ]; then
  echo "run_regs: FAIL"
  exit 1
fi
echo "run_regs: PASS"
