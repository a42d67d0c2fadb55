#!/bin/sh
# Unit benches on changed RTL copies
set -u
cd "$(dirname "$0")/../.."

build=build/mutants
threads=${THREADS:-2}
seconds=${SIM_SECONDS:-300}
mkdir -p "$build"

fail() {
  echo "run_mutants: $1"
  echo "run_mutants: FAIL"
  exit 1
}

# Check the tools and sources
for tool in verilator python3 timeout sed diff; do
  command -v $tool > /dev/null 2>&1 || fail "$tool is not on PATH"
done
for file in rtl/wr_chip_in.sv rtl/wr_bin_unit.sv rtl/wr_reciprocal_rom.sv rtl/wr_clock_gate.sv \
    tests/unit/chip_in_periods_tb.sv tests/unit/wr_bin_unit_tb.sv tests/unit/streams_cells.sv \
    tests/unit/arith_cells.sv tests/unit/gen_arith_vectors.py; do
  test -f "$file" || fail "missing $file"
done

# Write the bin unit vectors
echo "run_mutants: writing the bin unit vectors"
python3 tests/unit/gen_arith_vectors.py --output "$build" --seed 1 > "$build/vectors.log" 2>&1 \
  || fail "the vectors were not written, see $build/vectors.log"

# Build bench BENCH against the unit file UNIT into $build/NAME
build_bench() {
  name=$1
  bench=$2
  unit=$3
  echo "run_mutants: building $bench on $unit"
  case $bench in
    periods)
      top=chip_in_periods_tb
      set -- tests/unit/chip_in_periods_tb.sv "$unit" rtl/wr_clock_gate.sv tests/unit/streams_cells.sv ;;
    bin_unit)
      top=wr_bin_unit_tb
      set -- tests/unit/wr_bin_unit_tb.sv "$unit" rtl/wr_reciprocal_rom.sv rtl/wr_clock_gate.sv \
        tests/unit/arith_cells.sv ;;
  esac
  mkdir -p "$build/$name"
  timeout 900 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$threads" \
    --top-module $top -Mdir "$build/$name/obj" -o sim "$@" > "$build/$name/build.log" 2>&1 \
    || fail "the build of $name failed, see $build/$name/build.log"
}

# Run the bench built in $build/NAME and set verdict to pass, fail or broken.
# A crash, a timeout or a log without the bench's verdict is broken.
run_bench() {
  name=$1
  bench=$2
  log=$build/$name/run.log
  start=$(date +%s)
  case $bench in
    periods) timeout "$seconds" "$build/$name/obj/sim" > "$log" 2>&1 ;;
    bin_unit) timeout "$seconds" "$build/$name/obj/sim" +vectors="$build/bin_unit_vectors.hex" > "$log" 2>&1 ;;
  esac
  status=$?
  verdict=broken
  case $bench in
    periods)
      if [ $status -eq 0 ] && grep -q "^DONE chip input periods errors 0$" "$log" && ! grep -q "^FAIL" "$log"; then
        verdict=pass
      elif grep -q "^DONE chip input periods errors [1-9]" "$log" && ! grep -q "timed out" "$log"; then
        verdict=fail
      fi ;;
    bin_unit)
      if [ $status -eq 0 ] && grep -q "^PASS: bin unit" "$log"; then
        verdict=pass
      elif grep -q "FAIL: bin unit, [0-9]* mismatches" "$log"; then
        verdict=fail
      fi ;;
  esac
  grep -E "^(PASS|FAIL|DONE)|FAIL: " "$log" | head -10 | sed 's/^/  /'
  if grep -q "^scan shift step" "$log"; then
    grep -m 1 "^scan shift step" "$log" | sed 's/^/  /'
    echo "  $(grep -c '^scan shift step' "$log") scan shift steps wrong"
  fi
  echo "run_mutants: $name ran in $(( $(date +%s) - start )) s, exit $status, $verdict"
}

# Run both benches on the RTL as it stands
for bench in periods bin_unit; do
  case $bench in
    periods) unit=rtl/wr_chip_in.sv ;;
    bin_unit) unit=rtl/wr_bin_unit.sv ;;
  esac
  build_bench "rtl_$bench" $bench $unit
  run_bench "rtl_$bench" $bench
  [ "$verdict" = pass ] || fail "the $bench bench does not pass on $unit, see $build/rtl_$bench/run.log"
done

# Make a copy of an RTL file with one line changed by a sed script
changed_copy() {
  name=$1
  source=$2
  mkdir -p "$build/$name"
  copy=$build/$name/$(basename "$source")
  sed "$3" "$source" > "$copy"
  if [ "$(diff "$source" "$copy" | grep -c '^>')" -ne 1 ]; then
    fail "the change $name does not apply to $source"
  fi
  diff "$source" "$copy" | grep '^>' | sed 's/^> */  changed: /'
}

# Match the taken window to every block. The window of the new index that
# follows one completed after the period start is then discarded.
changed_copy taken_any_block rtl/wr_chip_in.sv \
  "s/(taken_valid && taken_block == head_block)/(taken_valid \&\& 1'b1)/"
build_bench taken_any_block periods "$copy"
echo "run_mutants: taken_any_block must fail"
run_bench taken_any_block periods
[ "$verdict" = fail ] || fail "taken_any_block gave $verdict, see $log"
grep -q "^FAIL chip input periods: after a window of the last period: window [0-9]* discarded, expected it taken" "$log" \
  || fail "taken_any_block failed, but not on the window after the late one, see $log"
grep -q "^PASS chip input periods: completed in the next period" "$log" \
  || fail "taken_any_block also failed on the late window itself, see $log"
echo "run_mutants: taken_any_block fails as it must"

# Invert scan_en at the bin unit's gate, so that a shift does not clock it
changed_copy bin_gate_scan_inverted rtl/wr_bin_unit.sv \
  '/u_clock_gate (/,/);/s/\.test_enable (scan_en)/.test_enable (!scan_en)/'
build_bench bin_gate_scan_inverted bin_unit "$copy"
echo "run_mutants: bin_gate_scan_inverted must fail"
run_bench bin_gate_scan_inverted bin_unit
[ "$verdict" = fail ] || fail "bin_gate_scan_inverted gave $verdict, see $log"
grep -q "^scan shift step" "$log" \
  || fail "bin_gate_scan_inverted failed, but not in the scan shift, see $log"
if grep -q "^vector " "$log"; then
  fail "bin_gate_scan_inverted also failed on the vectors, see $log"
fi
echo "run_mutants: bin_gate_scan_inverted fails as it must"

echo "run_mutants: PASS"
