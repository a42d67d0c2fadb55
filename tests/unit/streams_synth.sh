#!/usr/bin/env bash
# Stream unit synthesis

set -u
cd "$(dirname "$0")/../.."

build=build/unit/streams/synth
liberty=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
flow_home=${FLOW_HOME:-/opt/orfs/flow}
dont_use="-dont_use sky130_fd_sc_hd__probe_* -dont_use sky130_fd_sc_hd__probec_* -dont_use sky130_fd_sc_hd__lpflow_*"
mkdir -p "$build"
printf 'set_driving_cell sky130_fd_sc_hd__buf_1\nset_load 5\n' > "$build/abc.constr"
status=0

# Map each unit as the flow does, Kogge-Stone carries and the ABC area
# script, but against the slow corner, then time it with ideal clocks.
synthesize() {
  local top=$1
  shift
  echo "== $top"
  if ! yosys -q -l "$build/$top.yosys.log" -p "
      read_liberty -lib $liberty
      read_slang $*
      hierarchy -top $top
      synth -top $top -flatten -extra-map $flow_home/platforms/common/lcu_kogge_stone.v
      dfflibmap -liberty $liberty $dont_use
      opt
      abc -script $flow_home/scripts/abc_area.script -liberty $liberty $dont_use \
        -constr $build/abc.constr -D 12121
      opt_clean -purge
      tee -o $build/$top.stat stat -liberty $liberty
      write_verilog -noattr $build/$top.v" > /dev/null; then
    echo "FAIL $top: synthesis"
    status=1
    return
  fi
  LIBERTY=$liberty NETLIST=$build/$top.v TOP=$top \
    sta -no_init -exit tests/unit/streams_sta.tcl > "$build/$top.sta.log" 2>&1
  local cells
  cells=$(awk '$NF == "cells" {print $1; exit}' "$build/$top.stat")
  local slack
  slack=$(awk '/^worst slack/ {print $NF}' "$build/$top.sta.log")
  echo "$top: $cells cells, worst setup slack $slack ns (ss_100C_1v60, 12.121 ns)"
}

synthesize wr_chip_in rtl/wr_chip_in.sv rtl/wr_clock_gate.sv
synthesize wr_tap_in rtl/wr_tap_in.sv rtl/wr_clock_gate.sv
synthesize wr_soft_mapper rtl/wr_soft_mapper.sv rtl/wr_tanh_rom.sv rtl/wr_clock_gate.sv
synthesize wr_scrambler rtl/wr_scrambler.sv
synthesize wr_regenerator rtl/wr_regenerator.sv rtl/wr_clock_gate.sv
exit $status
