# Global routing

source [file join [file dirname [info script]] open.tcl]
open_stage
read_timing_views
set_dont_use $dont_use_cells
set_wire_estimates
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $func_sdc

# Route signals on met1 to met4 and the clock on met3 and met4. Met5
# carries only the power grid. The vertical layers keep most of their
# capacity, because with 0.35 on met2 and 0.10 on met4 the issue gap's south
# mouth overflowed.
set_routing_layers -signal met1-$top_signal_layer -clock met3-$top_signal_layer
set_global_routing_layer_adjustment met1 0.35
set_global_routing_layer_adjustment met2 0.20
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.0

# The clock nets keep the default rule, because routing after repair
# stopped with GRT-0229 while the trunks had double spacing.

# route
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set report_dir [file dirname $::env(STAGE_OUTPUT)]/reports
file mkdir $report_dir
global_route -congestion_iterations 50 -congestion_report_file $report_dir/congestion.rpt -verbose

proc report_routed_slack {step} {
  estimate_parasitics -global_routing
  stage_message [format "%s: setup WNS %.3f ns, TNS %.1f ns at slow; hold WNS %.3f ns, TNS %.1f ns at fast" $step \
    [worst_slack -corner slow -max] [total_negative_slack -corner slow -max] \
    [worst_slack -corner fast -min] [total_negative_slack -corner fast -min]]
}
report_routed_slack "global route"

# Repair again on the routes' parasitics, legalize and route afresh. The
# incremental route after repair stopped with GRT-0229 (an edge usage of
# 65535 against a limit of 2200), while a full route takes about 7 minutes.
repair_design
repair_long_wires $max_wire_length $long_wire_slew
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10 -verbose
set_placement_padding -global -left $detail_place_padding -right $detail_place_padding
detailed_placement
set_placement_padding -global -left 0 -right 0
global_route -congestion_iterations 50 -congestion_report_file $report_dir/congestion_repair.rpt
report_routed_slack "after repair"

# Repair antennas on the global routes, with 30% of margin on each ratio.
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 3 -ratio_margin 30
check_placement -verbose
global_connect
check_supplies
report_routed_slack "after antenna repair"

report_checks -path_delay max -corner slow -group_path_count 3
report_checks -path_delay min -corner fast -group_path_count 1
save_stage
