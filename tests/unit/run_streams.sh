#!/bin/sh
# Stream unit tests

set -u
cd "$(dirname "$0")/../.."

build=build/unit/streams
mkdir -p "$build"

# Flip one golden value per vector set with --corrupt, to see every simulation fail
generate_option=""
if [ "${1:-}" = "--corrupt" ]; then
  generate_option="--corrupt"
fi

passed=0
failed=0
missed=""

record() {
  if [ "$2" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS $1"
  else
    failed=$((failed + 1))
    missed="$missed
  missed: $1"
    echo "FAIL $1"
  fi
}

cells=tests/unit/streams_cells.sv

# lint every unit alone
lint_unit() {
  top=$1
  shift
  echo "== lint $top"
  verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM --top-module "$top" "$@" \
    > "$build/lint_$top.log" 2>&1
  verilator_status=$?
  yosys -q -p "read_slang $*; hierarchy -top $top; proc; check -assert" \
    > "$build/yosys_$top.log" 2>&1
  yosys_status=$?
  if [ $verilator_status -ne 0 ]; then
    cat "$build/lint_$top.log"
  fi
  if [ $yosys_status -ne 0 ]; then
    tail -20 "$build/yosys_$top.log"
  fi
  record "lint $top" $((verilator_status | yosys_status))
}

lint_unit wr_chip_in rtl/wr_chip_in.sv rtl/wr_clock_gate.sv $cells
lint_unit wr_tap_in rtl/wr_tap_in.sv rtl/wr_clock_gate.sv $cells
lint_unit wr_soft_mapper rtl/wr_soft_mapper.sv rtl/wr_tanh_rom.sv rtl/wr_clock_gate.sv $cells
lint_unit wr_scrambler rtl/wr_scrambler.sv
lint_unit wr_regenerator rtl/wr_regenerator.sv rtl/wr_clock_gate.sv $cells

# generated tables are up to date
echo "== scrambler constants"
python3 scripts/gen_scrambler_masks.py --check rtl/wr_scrambler.sv
record "scrambler constants" $?

echo "== tanh table"
python3 scripts/gen_tanh_rom.py --output "$build/wr_tanh_rom.sv" > /dev/null \
  && diff -q "$build/wr_tanh_rom.sv" rtl/wr_tanh_rom.sv
record "tanh table" $?

# Simulate every unit against the golden model, first the RTL and then a
# generic gate netlist from yosys, to catch a reading that differs.
run_bench() {
  name=$1
  unit=$2
  shift 2
  work=$build/obj_$(echo "$name" | tr ' ' '_')
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j ${THREADS:-4} \
      --top-module "streams_${unit}_tb" -Mdir "$work" -o sim \
      "tests/unit/streams_${unit}_tb.sv" "$@" > "$work.build.log" 2>&1; then
    tail -20 "$work.build.log"
    record "$name" 1
    return
  fi
  timeout 600 "$work/sim" > "$work.log" 2>&1
  sim_status=$?
  grep -E "^(PASS|FAIL)" "$work.log" | head -40
  if [ $sim_status -eq 0 ] && grep -q "^DONE .* errors 0$" "$work.log" \
      && ! grep -q "^FAIL" "$work.log"; then
    record "$name" 0
  else
    record "$name" 1
  fi
}

# simulate UNIT MODULE "BENCH_FILES" RTL_FILES...
simulate() {
  unit=$1
  module=$2
  bench_files=$3
  shift 3
  echo "== simulate $unit"
  if ! python3 tests/unit/streams_gen.py "$unit" --out "$build/$unit" $generate_option; then
    record "simulate $unit" 1
    return
  fi
  run_bench "simulate $unit" "$unit" $bench_files "$@"

  echo "== simulate $unit netlist"
  netlist=$build/netlist_$module.v
  if ! yosys -q -l "$build/netlist_$module.log" -p "read_slang $*; hierarchy -top $module;
      synth -top $module -flatten; write_verilog -noattr $netlist" > /dev/null; then
    record "simulate $unit netlist" 1
    return
  fi
  run_bench "simulate $unit netlist" "$unit" -DSTREAMS_NETLIST $bench_files "$netlist"
}

simulate scrambler wr_scrambler "" rtl/wr_scrambler.sv
simulate regenerator wr_regenerator rtl/wr_scrambler.sv \
  rtl/wr_regenerator.sv rtl/wr_clock_gate.sv $cells
simulate soft_mapper wr_soft_mapper "" \
  rtl/wr_soft_mapper.sv rtl/wr_tanh_rom.sv rtl/wr_clock_gate.sv $cells
simulate chip_in wr_chip_in "" rtl/wr_chip_in.sv rtl/wr_clock_gate.sv $cells
simulate tap_in wr_tap_in "" rtl/wr_tap_in.sv rtl/wr_clock_gate.sv $cells

echo
echo "streams unit tests: $passed passed, $failed failed$missed"
[ "$failed" -eq 0 ]
