# Timing repair after the clock tree

source [file join [file dirname [info script]] open.tcl]
open_stage
read_timing_views
set_dont_use $dont_use_cells
set_wire_estimates
estimate_parasitics -placement

# Read the constraints again with the tree built. The port delays then
# count from the registers' mean clock arrival at each corner.
set ::clock_tree_built 1
read_constraints $func_sdc
check_constrained

proc report_slack {step} {
  stage_message [format "%s: setup WNS %.3f ns, TNS %.1f ns at slow; hold WNS %.3f ns, TNS %.1f ns at fast" $step \
    [worst_slack -corner slow -max] [total_negative_slack -corner slow -max] \
    [worst_slack -corner fast -min] [total_negative_slack -corner fast -min]]
}
report_slack "before repair"

# repair slew, capacitance and fanout, then long wires
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
repair_design
repair_long_wires $max_wire_length $long_wire_slew
report_slack "after design repair"

# repair setup, then hold at both corners
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose
report_slack "after setup repair"
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10 -verbose
report_slack "after hold repair"

# legalize
set_placement_padding -global -left $detail_place_padding -right $detail_place_padding
detailed_placement
set_placement_padding -global -left 0 -right 0
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
global_connect
check_supplies

report_design_area
report_stage_timing
save_stage
