# Fill and final views

source [file join [file dirname [info script]] open.tcl]
open_stage
set final [file rootname $::env(STAGE_OUTPUT)]

# fill the empty sites
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement -verbose
global_connect
check_supplies

# write the database, DEF and netlist
save_stage
write_def $final.def
write_verilog -remove_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_1} $final.v
stage_message "wrote $final.def and $final.v"

# Extract the routed wires for a last timing report. This comes after the
# writes, since extraction drops the router's patches.
read_timing_views
set_wire_estimates
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final.spef
set ::clock_tree_built 1
read_constraints $func_sdc
stage_message [format "extracted: setup WNS %.3f ns, TNS %.1f ns at slow; hold WNS %.3f ns, TNS %.1f ns at fast" \
  [worst_slack -corner slow -max] [total_negative_slack -corner slow -max] \
  [worst_slack -corner fast -min] [total_negative_slack -corner fast -min]]
report_checks -path_delay max -corner slow -group_path_count 3
report_checks -path_delay min -corner fast -group_path_count 1
