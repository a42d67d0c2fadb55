# Global placement

source [file join [file dirname [info script]] open.tcl]
open_stage
read_timing_views
set_dont_use $dont_use_cells
set_wire_estimates
read_constraints $func_sdc
check_constrained

# Buffer every port with a plain buffer. Left to choose, the resizer took
# a delay cell, which cost 0.8 ns on each input at the slow corner.
buffer_ports -buffer_cell sky130_fd_sc_hd__buf_4
# Place by wire length alone. The macros block met1 to met4, so the
# congestion estimate counts every tile over them as full and the
# routability mode only spreads cells. The timing mode's rebuffering did not
# finish in 20 minutes on the full netlist; the detailed placement stage
# repairs the design instead. Two sites of padding on each side of every
# cell spread the butterfly's ROM logic, where the route of the gated netlist
# otherwise took 46 iterations instead of 21.
global_placement -density $place_density -pad_left $global_place_padding -pad_right $global_place_padding

report_stage_timing
save_stage
