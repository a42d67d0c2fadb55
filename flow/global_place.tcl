# Global placement

source [file join [file dirname [info script]] open.tcl]
open_stage
read_timing_views
set_dont_use $dont_use_cells
set_wire_estimates
read_constraints $func_sdc
check_constrained

buffer_ports
# Place by wire length alone. The macros block met1 to met4, so the
# congestion estimate counts every tile over them as full and the
# routability mode only spreads cells. The timing mode's rebuffering did not
# finish in 20 minutes on the full netlist; the detailed placement stage
# repairs the design instead.
global_placement -density $place_density

report_stage_timing
save_stage
