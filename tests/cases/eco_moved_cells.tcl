# ECO database with 251 cells moved

set moved 0
foreach inst [$block getInsts] {
  if {$moved == 251} break
  if {[$inst isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[string match sky130_fd_sc_hd__fill_* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + 460}] $y
  incr moved
}
