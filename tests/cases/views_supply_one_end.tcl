# VDD fed at the west end only

set kept {}
set in_vdd 0
foreach line [split $views(.lef) \n] {
  if {[string match "  PIN VDD" $line]} {
    set in_vdd 1
  } elseif {[string match "  END VDD" $line]} {
    set in_vdd 0
  }
  if {$in_vdd && [regexp {RECT\s+40\d\d} $line]} continue
  lappend kept $line
}
set views(.lef) [join $kept \n]
