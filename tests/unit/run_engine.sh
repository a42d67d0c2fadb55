#!/bin/sh
# Run the FFT engine unit testbench at both widths and check the data
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${BUILD_DIR:-$root/build}/engine_unit
seed=${SEED:-7}
lead_in=${LEAD_IN:-2}
macros=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
mkdir -p "$work"
status=0

# Silence the kit models' per-access prints in build copies
for macro in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
  test -f "$macros/$macro.v" || { echo "FAIL missing kit model $macro"; exit 1; }
  sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' "$macros/$macro.v" > "$work/$macro.v"
done

# Take the butterfly and the bin unit from the RTL
for file in wr_fft_butterfly.sv wr_twiddle_rom.sv wr_bin_unit.sv wr_reciprocal_rom.sv; do
  test -f "$root/rtl/$file" || { echo "FAIL missing rtl/$file"; exit 1; }
done

python3 "$root/tests/unit/engine_golden.py" make --seed "$seed" --work "$work"

for width in 4 2; do
  echo "building engine_tb at width $width"
  verilator --binary --timing -j ${THREADS:-4} -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    --top-module engine_tb -Mdir "$work/obj_$width" -o engine_tb \
    -GFFT_POINTS_PER_CYCLE=$width -GLEAD_IN=$lead_in -GWORK=\"$work\" \
    "$root/tests/unit/engine_tb.sv" "$root/tests/unit/engine_cells.sv" \
    "$work/sky130_sram_2kbyte_1rw1r_32x512_8.v" "$work/sky130_sram_1kbyte_1rw1r_32x256_8.v" \
    "$root/rtl/wr_sram_512x32.sv" "$root/rtl/wr_sram_256x32.sv" "$root/rtl/wr_clock_gate.sv" \
    "$root/rtl/wr_fft_issue.sv" "$root/rtl/wr_fft_operation.sv" "$root/rtl/wr_fft_address.sv" \
    "$root/rtl/wr_bank_switch.sv" "$root/rtl/wr_fft_butterfly.sv" "$root/rtl/wr_twiddle_rom.sv" \
    "$root/rtl/wr_bin_unit.sv" "$root/rtl/wr_reciprocal_rom.sv" > "$work/build_$width.log" 2>&1 || { tail -40 "$work/build_$width.log"; exit 1; }

  echo "running engine_tb at width $width"
  rm -f "$work/reorder_out.hex"
  "$work/obj_$width/engine_tb" | tee "$work/run_$width.log"
  grep -q "^timing PASS" "$work/run_$width.log" || status=1

  echo "checking data at width $width"
  python3 "$root/tests/unit/engine_golden.py" check --seed "$seed" --work "$work" || status=1
done

# The data check must reject the results of another seed
echo "checking data against a wrong expectation"
if python3 "$root/tests/unit/engine_golden.py" check --seed $((seed + 1)) --work "$work" > "$work/wrong.log"; then
  echo "data check passed a wrong expectation"
  status=1
else
  echo "data check rejected it: $(tail -1 "$work/wrong.log")"
fi

if [ $status -eq 0 ]; then
  echo "engine unit PASS"
else
  echo "engine unit FAIL"
fi
exit $status
