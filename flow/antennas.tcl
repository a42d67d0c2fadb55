# Antenna repair on the routed design

source [file join [file dirname [info script]] open.tcl]
open_stage
set report_dir [file dirname $::env(STAGE_OUTPUT)]/reports
file mkdir $report_dir
set name [file rootname [file tail $::env(STAGE_OUTPUT)]]

# Mend antennas with diodes, one iteration at a time, and route what the
# diodes changed, until the check passes or the rounds have run. Run before
# the route, with the other nets still routed, the repair took the kept
# wires as its source and legalized every cell (runs/incremental-route.rst).
set_routing_layers -signal met1-$top_signal_layer -clock met3-$top_signal_layer
for {set round 1} {$round <= $::env(ANTENNA_ROUNDS)} {incr round} {
  set antenna_nets [check_antennas]
  stage_message "antenna round $round: $antenna_nets nets over the rule"
  if {$antenna_nets == 0} break
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1
  check_placement -verbose
  global_connect
  detailed_route -output_drc $report_dir/${name}_antenna_$round.drc -droute_end_iter 64 -verbose 1
}

check_antennas -verbose -report_file $report_dir/antennas_$name.rpt
check_supplies
report_design_area
save_stage
