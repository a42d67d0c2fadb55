# Antenna check of the routed design

source [file join [file dirname [info script]] open.tcl]
open_stage
set report_dir [file dirname $::env(STAGE_OUTPUT)]/reports
file mkdir $report_dir
set name [file rootname [file tail $::env(STAGE_OUTPUT)]]

# report what the diode rounds (flow/antenna_rounds.sh) left
set_routing_layers -signal met1-$top_signal_layer -clock met3-$top_signal_layer
set antenna_nets [check_antennas -verbose -report_file $report_dir/antennas_$name.rpt]
stage_message "$antenna_nets nets over the rule"
check_supplies
report_design_area
save_stage
