# Clearing around pins that stopped the router

source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] clear_access.tcl]
open_stage
set block [ord::get_db_block]

# Clear every net of each stuck cell, and every net over their pins.
set handle [open $::env(STUCK_PINS)]
set pins [split [string trim [read $handle]] "\n"]
close $handle
set nets [dict create]
foreach pin $pins {
  set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
  if {$inst eq "NULL"} {
    error "no cell for $pin"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set nets [$net getName] $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
stage_message "cleared [dict size $nets] nets of [llength $pins] stuck cells and [clear_pin_access $nets] nets over their pins"
save_stage
