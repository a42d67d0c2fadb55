# Netlist of a stage for the workload run

source [file join [file dirname [info script]] open.tcl]
open_stage

# Leave out the cells without signal pins.
write_verilog -remove_cells $physical_only_cells $::env(STAGE_OUTPUT)
stage_message "wrote $::env(STAGE_OUTPUT)"
