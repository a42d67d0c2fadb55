# A mode's constraints as handed over

source [file join [file dirname [info script]] open.tcl]
open_stage

# Read every corner with its extraction, so that the port budgets count from
# the register nearest the clock's mean arrival at all three corners at once.
define_corners {*}[dict keys $view_corners]
dict for {corner name} $view_corners {
  read_liberty -corner $corner $cell_lib_dir/sky130_fd_sc_hd__$name.lib
  foreach sram $sram_masters {
    read_liberty -corner $corner $kit_dir/${sram}_TT_1p8V_25C.lib
  }
  read_spef -corner $corner $::env(SPEF_[string toupper $corner])
}

# resolve the mode's SDC on the routed clock tree
set mode $::env(MODE)
set ::clock_tree_built 1
read_constraints [set ${mode}_sdc]
write_sdc -no_timestamp -digits 6 $::env(STAGE_OUTPUT)
stage_message "wrote $::env(STAGE_OUTPUT)"
