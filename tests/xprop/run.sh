#!/bin/sh
# Four-state reset check of the top
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${BUILD_DIR:-$root/build}/xprop
kit=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref
mkdir -p "$work/models"
cd "$root"

# Take the RTL files from design.json unless the flow's RTL_FILES is set
rtl=${RTL_FILES:-$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')}

# Copy the kit's SRAM models quietly. Icarus rejects their use of mem
# before its declaration, so the declaration is moved to the top.
for macro in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
  sed -e 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' \
      -e '/^reg \[DATA_WIDTH-1:0\] *mem \[0:RAM_DEPTH-1\];/d' \
      -e 's/^  reg  csb0_reg;/  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];\n  reg  csb0_reg;/' \
      "$kit/sky130_sram_macros/verilog/$macro.v" > "$work/models/$macro.v"
done

# Elaborate the RTL with the synthesis front end into plain Verilog,
# keeping its processes. Icarus cannot parse the packed array parameters
# and arrays of structs in the RTL itself.
echo "elaborating wakerobin_eq with read_slang"
if ! yosys -q -l "$work/elaborate.log" -p "
    read_verilog -lib $work/models/sky130_sram_2kbyte_1rw1r_32x512_8.v $work/models/sky130_sram_1kbyte_1rw1r_32x256_8.v
    read_verilog -lib $kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd__blackbox.v
    read_slang --no-proc --top wakerobin_eq $rtl
    hierarchy -top wakerobin_eq
    bwmuxmap
    write_verilog -noattr $work/wakerobin_eq_elab.v" > /dev/null 2>&1; then
  grep -E "error|ERROR" "$work/elaborate.log" | head -20
  echo "FAIL elaboration, see $work/elaborate.log"
  echo "0 passed, 1 failed"
  exit 1
fi

echo "building xprop_tb with Icarus"
if ! iverilog -g2012 -s xprop_tb -o "$work/xprop_tb.vvp" -DFUNCTIONAL -DUNIT_DELAY= \
    tests/xprop/xprop_tb.sv "$work/wakerobin_eq_elab.v" "$work"/models/*.v \
    "$kit/sky130_fd_sc_hd/verilog/primitives.v" "$kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v" \
    > "$work/build.log" 2>&1; then
  grep -v "sorry: constant selects" "$work/build.log" | head -20
  echo "FAIL build, see $work/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

passed=0
failed=0

# Run one case. The expectation is pass, or fail for a deliberately bad case.
run_case() {
  name=$1
  expect=$2
  plusargs=$3
  log=$work/$name.log
  start=$(date +%s)
  echo "running $name $plusargs"
  vvp -n "$work/xprop_tb.vvp" $plusargs > "$log" 2>&1
  seconds=$(( $(date +%s) - start ))
  grep -E "FAIL|PASS|released|AHB|unknown samples|never asserted" "$log" | head -16 | sed 's/^/  /'
  if grep -q "^xprop_tb: PASS" "$log" && ! grep -q "^FAIL" "$log"; then
    result=pass
  elif grep -q "^xprop_tb: FAIL" "$log"; then
    result=fail
  else
    result=crash
  fi
  if [ "$result" = "$expect" ]; then
    passed=$((passed + 1))
    echo "PASS $name (bench result $result as expected, ${seconds} s)"
  else
    failed=$((failed + 1))
    echo "FAIL $name (bench result $result, expected $expect, ${seconds} s)"
  fi
}

run_case reset_idle pass ""

# xprop_bad is the deliberately bad case. One reset is never asserted, so
# an X must reach a control output and the bench must report it.
echo "xprop_bad is the deliberately bad case and must fail"
run_case xprop_bad fail "$(cat tests/cases/xprop_bad/plusargs)"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
