# Abstract and netlists of a routed database

source [file join [file dirname [info script]] open.tcl]
open_stage
set root [file rootname $::env(STAGE_OUTPUT)]

# Block every layer that the block uses, pins aside. The chip routes nothing
# over the block, and the exact shapes of about 4,400 m of wire would make
# the abstract far larger than the chip's tools need.
write_abstract_lef -bloat_occupied_layers $root.lef
stage_message "wrote $root.lef"

# write the netlists without fill and taps
write_verilog -remove_cells $physical_only_cells $root.v
write_verilog -include_pwr_gnd -remove_cells $physical_only_cells ${root}_pg.v
stage_message "wrote $root.v and ${root}_pg.v"
