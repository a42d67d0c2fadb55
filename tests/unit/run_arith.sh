#!/bin/sh
# Run the butterfly and bin unit testbenches against the golden model

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${BUILD_DIR:-$root/build}/unit
seed=${SEED:-1}
mkdir -p "$work"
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

# Check the generated tables
for table in twiddle reciprocal; do
  python3 "$root/scripts/gen_${table}_rom.py" --check --output "$root/rtl/wr_${table}_rom.sv"
  record $? "$table ROM matches its generator"
done

# Check whole transforms against numpy
python3 "$root/tests/unit/check_transform.py"
record $? "256-point transforms"

# Write the vectors
if ! python3 "$root/tests/unit/gen_arith_vectors.py" --output "$work" --seed "$seed"; then
  echo "FAIL vector generation"
  exit 1
fi

# Build and run one testbench: name, top, vector file, extra verilator options, sources
run_bench() {
  name=$1
  top=$2
  vectors=$3
  options=$4
  shift 4
  echo "building $name"
  if ! verilator --binary --timing -j ${THREADS:-4} --top-module "$top" $options \
      -Mdir "$work/obj_$name" -o "$top" "$@" > "$work/build_$name.log" 2>&1; then
    tail -20 "$work/build_$name.log"
    record 1 "$name build"
    return
  fi
  echo "running $name"
  "$work/obj_$name/$top" +vectors="$vectors" > "$work/run_$name.log" 2>&1
  status=$?
  grep -E "checked|PASS|FAIL|got|latency|tag|position" "$work/run_$name.log" | head -40
  grep -q "^PASS" "$work/run_$name.log" || status=1
  record $status "$name"
}

for width in 4 2; do
  run_bench "butterfly_width$width" wr_fft_butterfly_tb "$work/butterfly_vectors.hex" \
    "-GFFT_POINTS_PER_CYCLE=$width" \
    "$root/tests/unit/wr_fft_butterfly_tb.sv" "$root/rtl/wr_fft_butterfly.sv" \
    "$root/rtl/wr_twiddle_rom.sv" "$root/rtl/wr_clock_gate.sv" "$root/tests/unit/arith_cells.sv"
done

run_bench bin_unit wr_bin_unit_tb "$work/bin_unit_vectors.hex" "" \
  "$root/tests/unit/wr_bin_unit_tb.sv" "$root/rtl/wr_bin_unit.sv" \
  "$root/rtl/wr_reciprocal_rom.sv" "$root/rtl/wr_clock_gate.sv" "$root/tests/unit/arith_cells.sv"

echo "arithmetic units: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
