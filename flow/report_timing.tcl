# Placed timing of one mode

source [file join [file dirname [info script]] open.tcl]
open_stage
read_timing_views
set_wire_estimates
read_constraints [expr {$::env(MODE) eq "shift" ? $shift_sdc : $func_sdc}]
check_constrained
stage_message "mode $::env(MODE)"
report_stage_timing
