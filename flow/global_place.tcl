# Global placement

source [file join [file dirname [info script]] open.tcl]
open_stage
read_timing_views
set_dont_use $dont_use_cells
set_wire_estimates
read_constraints $func_sdc
check_constrained

buffer_ports
# The macros block met1 to met4, so the placer's congestion estimate counts
# every tile over them as full and the routability mode only spreads cells.
global_placement -timing_driven -density $place_density

report_stage_timing
save_stage
