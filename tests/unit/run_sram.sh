#!/bin/sh
# SRAM wrapper testbench
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${BUILD_DIR:-$root/build}/sram_unit
kit=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_sram_macros/verilog
cells=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
seed=${SEED:-1}
tb=$root/tests/unit/sram_wrapper_tb.sv
rm -rf "$work"
mkdir -p "$work/models"
passed=0
failed=0

record() {
  if [ "$1" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS $2"
  else
    failed=$((failed + 1))
    echo "FAIL $2"
  fi
}

finish() {
  echo "sram wrappers: $passed passed, $failed failed"
  if [ "$failed" -eq 0 ]; then
    echo "run_sram: PASS"
    exit 0
  fi
  echo "run_sram: FAIL"
  exit 1
}

# Copy the kit's models quietly. Icarus rejects their use of mem before its
# declaration, so the declaration is moved to the top (as tests/xprop/run.sh).
for macro in sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8; do
  if [ ! -f "$kit/$macro.v" ]; then
    record 1 "kit model $kit/$macro.v is missing"
    finish
  fi
  sed -e 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' \
      -e '/^reg \[DATA_WIDTH-1:0\] *mem \[0:RAM_DEPTH-1\];/d' \
      -e 's/^  reg  csb0_reg;/  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];\n  reg  csb0_reg;/' \
      "$kit/$macro.v" > "$work/models/$macro.v"
  if ! grep -q 'parameter VERBOSE = 0' "$work/models/$macro.v" \
      || [ "$(grep -c 'mem \[0:RAM_DEPTH-1\];' "$work/models/$macro.v")" -ne 1 ]; then
    record 1 "the quiet copy of $macro did not apply"
    finish
  fi
done

# Build and run the bench: name, 256x32 wrapper, 512x32 wrapper.
# Sets result to pass, fail (the bench reported errors) or crash.
run_bench() {
  name=$1
  mkdir -p "$work/$name"
  if ! iverilog -g2012 -s sram_wrapper_tb -o "$work/$name/sram_wrapper_tb.vvp" -DFUNCTIONAL -DUNIT_DELAY= \
      "$tb" "$2" "$3" "$root/rtl/wr_clock_gate.sv" "$work"/models/*.v \
      "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" > "$work/$name/build.log" 2>&1; then
    head -20 "$work/$name/build.log"
    result=crash
    return
  fi
  vvp -n "$work/$name/sram_wrapper_tb.vvp" +seed="$seed" > "$work/$name/run.log" 2>&1
  if grep -q "^sram_wrapper_tb: PASS" "$work/$name/run.log" && ! grep -q "^FAIL" "$work/$name/run.log"; then
    result=pass
  elif grep -q "^sram_wrapper_tb: FAIL [0-9]* errors" "$work/$name/run.log"; then
    result=fail
  else
    result=crash
  fi
}

echo "running sram_wrapper_tb on rtl/wr_sram_256x32.sv and rtl/wr_sram_512x32.sv (seed $seed)"
run_bench rtl "$root/rtl/wr_sram_256x32.sv" "$root/rtl/wr_sram_512x32.sv"
sed -n 's/^\(wr_sram_\|FAIL\|sram_wrapper_tb\)/  &/p' "$work/rtl/run.log" | head -20
[ "$result" = pass ]
record $? "sram_wrapper_tb on the RTL (bench result $result)"

# Each changed copy must fail, and only on its own wrapper and port.
for wrapper in 256x32 512x32; do
  for port in 0 1; do
    name=mutant_${wrapper}_read${port}
    copy=$work/$name/wr_sram_$wrapper.sv
    mkdir -p "$work/$name"
    sed "s/^\( *read${port}_pending <= \).*;/\11'b1;/" "$root/rtl/wr_sram_$wrapper.sv" > "$copy"
    changed=$(diff "$root/rtl/wr_sram_$wrapper.sv" "$copy" | grep -c '^>')
    if [ "$changed" -ne 1 ] || ! grep -q "read${port}_pending <= 1'b1;" "$copy"; then
      record 1 "$name: the change does not apply ($changed lines changed)"
      continue
    fi
    echo "running sram_wrapper_tb with read${port}_pending of wr_sram_$wrapper stuck at 1 ($copy)"
    if [ "$wrapper" = 256x32 ]; then
      run_bench "$name" "$copy" "$root/rtl/wr_sram_512x32.sv"
    else
      run_bench "$name" "$root/rtl/wr_sram_256x32.sv" "$copy"
    fi
    grep -m2 "^FAIL" "$work/$name/run.log" | sed 's/^/  /'
    grep "^sram_wrapper_tb: " "$work/$name/run.log" | sed 's/^/  /'
    if [ "$result" != fail ]; then
      record 1 "$name must fail (bench result $result)"
    elif grep "^FAIL" "$work/$name/run.log" | grep -qv "^FAIL wr_sram_$wrapper port $port[ :]"; then
      record 1 "$name failed, but also on a wrapper or port that it does not change"
    else
      record 0 "$name fails as it must"
    fi
  done
done

# A port-1 gate that follows port 0's clock enable must fail, and only on that port
for wrapper in 256x32 512x32; do
  name=mutant_${wrapper}_gate1
  copy=$work/$name/wr_sram_$wrapper.sv
  mkdir -p "$work/$name"
  sed 's/^\( *\.enable *(\)port1_clock_enable)/\1port0_clock_enable)/' "$root/rtl/wr_sram_$wrapper.sv" > "$copy"
  changed=$(diff "$root/rtl/wr_sram_$wrapper.sv" "$copy" | grep -c '^>')
  if [ "$changed" -ne 1 ]; then
    record 1 "$name: the change does not apply ($changed lines changed)"
    continue
  fi
  echo "running sram_wrapper_tb with u_port1_gate of wr_sram_$wrapper on port 0's clock enable ($copy)"
  if [ "$wrapper" = 256x32 ]; then
    run_bench "$name" "$copy" "$root/rtl/wr_sram_512x32.sv"
  else
    run_bench "$name" "$root/rtl/wr_sram_256x32.sv" "$copy"
  fi
  grep -m2 "^FAIL" "$work/$name/run.log" | sed 's/^/  /'
  grep "^FAIL .*enabled with the clock stopped" "$work/$name/run.log" | sed 's/^/  /'
  grep "^sram_wrapper_tb: " "$work/$name/run.log" | sed 's/^/  /'
  if [ "$result" != fail ]; then
    record 1 "$name must fail (bench result $result)"
  elif grep "^FAIL" "$work/$name/run.log" | grep -qv "^FAIL wr_sram_$wrapper port 1[ :]"; then
    record 1 "$name failed, but also on a wrapper or port that it does not change"
  elif ! grep -q "^FAIL wr_sram_$wrapper port 1: [0-9]* cycles enabled with the clock stopped" "$work/$name/run.log"; then
    record 1 "$name failed, but not on the clock check"
  else
    record 0 "$name fails as it must"
  fi
done

finish
