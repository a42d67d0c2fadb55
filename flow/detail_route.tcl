# Detailed routing

source [file join [file dirname [info script]] open.tcl]
open_stage
set report_dir [file dirname $::env(STAGE_OUTPUT)]/reports
file mkdir $report_dir

# Keep signals off met5, which carries only the power grid.
set_routing_layers -signal met1-$top_signal_layer -clock met3-$top_signal_layer

# Route once. The antennas that the wires break are mended in the repair
# round after extraction, which needs a second route anyway, because every
# antenna round reran about 45 minutes of routing on the first layout.
detailed_route -output_drc $report_dir/detail_route.drc -droute_end_iter 64 -verbose 1

check_antennas -report_file $report_dir/antennas_routed.rpt
check_supplies
report_design_area
save_stage
