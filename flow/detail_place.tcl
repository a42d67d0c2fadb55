# Detailed placement

source [file join [file dirname [info script]] open.tcl]
open_stage
read_timing_views
set_dont_use $dont_use_cells
set_wire_estimates
read_constraints $func_sdc
check_constrained

# Buffer long wires and fix slew, capacitance and fanout, then repair setup
# at the slow corner, with room left for the tree and hold repair.
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100 -skip_last_gasp -max_utilization 60

# Keep tie cells a site away from their neighbours, which some cells need
# to stay clear of npc.2.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
# Legalize with a free site beside each cell. The padding is dropped
# before the check, because the SRAM capture registers abut by design.
set_placement_padding -global -left $detail_place_padding -right $detail_place_padding
detailed_placement
set_placement_padding -global -left 0 -right 0
optimize_mirroring
check_placement -verbose

global_connect
check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}

report_design_area
report_stage_timing
save_stage
