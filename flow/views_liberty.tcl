# Timing model of one corner

source [file join [file dirname [info script]] open.tcl]
open_stage

# Read this corner alone. A session with several corners can give every model
# the slow corner's clock-to-output, which would hide hold misses at fast.
set corner $::env(VIEW_CORNER)
set name [dict get $view_corners $corner]
read_liberty $cell_lib_dir/sky130_fd_sc_hd__$name.lib
foreach sram $sram_masters {
  read_liberty $kit_dir/${sram}_TT_1p8V_25C.lib
}
tee -quiet -variable spef_log [list read_spef $::env(SPEF)]
if {[regexp -all -line {^\[(WARNING|ERROR) } $spef_log]} {
  puts -nonewline $spef_log
  error "$::env(SPEF) gave warnings"
}

# Take the handed-over func SDC without its driving cells. The model would
# count the buf_2 into every input arc, and the chip adds its own driver.
set channel [open $::env(SDC)]
set handed_over [read $channel]
close $channel
set kept {}
set dropped 0
foreach line [split [string map [list "\\\n" " "] $handed_over] \n] {
  if {[string match set_driving_cell* $line]} {
    incr dropped
    continue
  }
  lappend kept $line
}
if {!$dropped} {
  error "$::env(SDC) has no set_driving_cell to drop"
}
set views_sdc $::env(VIEWS_SDC)
set channel [open $views_sdc w]
puts $channel [join $kept \n]
close $channel
stage_message "dropped $dropped set_driving_cell commands into $views_sdc"
read_constraints $views_sdc

# write the model
write_timing_model -library_name wakerobin_eq_$name -cell_name wakerobin_eq $::env(STAGE_OUTPUT)
stage_message "wrote $::env(STAGE_OUTPUT)"
