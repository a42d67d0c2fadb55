# Detailed routing

source [file join [file dirname [info script]] open.tcl]
open_stage
set report_dir [file dirname $::env(STAGE_OUTPUT)]/reports
file mkdir $report_dir

# Keep signals off met5, which carries only the power grid.
set_routing_layers -signal met1-$top_signal_layer -clock met3-$top_signal_layer

proc route {pass} {
  global report_dir
  detailed_route -output_drc $report_dir/detail_route_$pass.drc -droute_end_iter 64 -verbose 1
}

# route, then mend the antennas that the wires break
route 1
set pass 1
while {[check_antennas -report_file $report_dir/antennas_$pass.rpt] && $pass < 4} {
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 30
  global_connect
  incr pass
  route $pass
}

check_antennas -verbose -report_file $report_dir/antennas.rpt
check_supplies
report_design_area
save_stage
