#!/bin/sh
# Directed top-level runs of a LAG step, on revisions A and B
set -u
cd "$(dirname "$0")/../.."

build=build/directed
kit=$PDK_ROOT/sky130A/libs.ref
rtl_dir=${RTL_DIR:-rtl}
jobs=${THREADS:-4}
passed=0
failed=0
mkdir -p $build/models

# Quiet the kit's SRAM models
for macro in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
  if [ ! -f $kit/sky130_sram_macros/verilog/$macro.v ]; then
    echo "FAIL missing kit model $macro"
    exit 1
  fi
  sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' $kit/sky130_sram_macros/verilog/$macro.v > $build/models/$macro.v
done

# Patch a copy of the RTL for revision B
echo "directed: patching a copy of $rtl_dir for revision B"
rm -rf $build/revb_rtl
cp -r $rtl_dir $build/revb_rtl
if ! patch -s -d $build/revb_rtl -p1 --no-backup-if-mismatch --forward < eco/revision_b.patch; then
  echo "FAIL the revision-B patch does not apply"
  exit 1
fi

# build REVISION RTL_FOLDER, files in design.json order
build_bench() {
  rtl=$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + name.split("/")[-1] for name in json.load(open("design.json"))["files"]))' "$2")
  echo "directed: building revision $1 from $2"
  verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j $jobs \
    --top-module lag_step_tb -Mdir $build/obj_$1 -o lag_step_tb \
    -DFUNCTIONAL -DUNIT_DELAY=#0 \
    $rtl tests/directed/lag_step_tb.sv $build/models/*.v \
    $kit/sky130_fd_sc_hd/verilog/primitives.v $kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
    > $build/build_$1.log 2>&1
}

# run REVISION CASE; a run passes on its PASS line and DONE with no errors
run_case() {
  log=$build/$1_$2.log
  timeout 600 $build/obj_$1/lag_step_tb +case=$2 > $log 2>&1
  status=$?
  grep '^FAIL' $log | sed 's/^/  /'
  if [ $status -eq 0 ] && grep -q "^PASS lag_step $2" $log && grep -q "^DONE .* errors 0$" $log; then
    passed=$((passed + 1))
    echo "PASS revision $1 $2"
  else
    failed=$((failed + 1))
    echo "FAIL revision $1 $2, see $log"
  fi
}

for revision in a b; do
  if [ $revision = a ]; then
    folder=$rtl_dir
  else
    folder=$build/revb_rtl
  fi
  if ! build_bench $revision $folder; then
    tail -20 $build/build_$revision.log
    failed=$((failed + 3))
    echo "FAIL revision $revision: build failed, see $build/build_$revision.log"
    continue
  fi
  for name in again cut_llr twice; do
    run_case $revision $name
  done
done

echo "directed LAG step runs: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
