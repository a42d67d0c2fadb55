# Clearing around pins that stopped the router

source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] clear_access.tcl]
open_stage
set block [ord::get_db_block]

# Clear every net of each stuck cell, and every net over their pins.
set handle [open $::env(STUCK_PINS)]
set pins [split [string trim [read $handle]] "\n"]
close $handle
set stuck {}
foreach pin $pins {
  set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
  if {$inst eq "NULL"} {
    error "no cell for $pin"
  }
  lappend stuck $inst
}
set nets [clear_cell_nets $stuck]
stage_message "cleared [dict size $nets] nets of [llength $pins] stuck cells and [clear_pin_access $nets] nets over their pins"
save_stage
