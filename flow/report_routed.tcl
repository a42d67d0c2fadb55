# Timing of a routed database on its extracted parasitics

source [file join [file dirname [info script]] open.tcl]
open_stage
read_timing_views
set_wire_estimates
set ::clock_tree_built 1

# Read the extraction before the constraints, as sign-off does, so that
# the port budgets count from the same register.
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)
read_constraints $func_sdc

# report
report_routed "extracted"
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay max -corner slow -group_path_count 1 -fields {fanout cap slew}
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -violators
