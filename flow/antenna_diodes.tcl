# One round of antenna diodes

source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] clear_access.tcl]
open_stage
set block [ord::get_db_block]

# Stop with 2 when no net breaks the rule.
set_routing_layers -signal met1-$top_signal_layer -clock met3-$top_signal_layer
set antenna_nets [check_antennas]
stage_message "$antenna_nets nets over the rule"
if {$antenna_nets == 0} {
  exit 2
}

# Add diodes, one iteration, with the global router following.
global_route -start_incremental
set diodes_before [dict create]
foreach inst [$block getInsts] {
  dict set diodes_before [$inst getName] 1
}
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1
check_placement -verbose
global_connect

# Clear the nets that took a diode, and the nets over their pins. The route
# follows in sessions of its own (flow/route_changes.sh), because a route in
# this session stopped with DRT-1231 on run R6 and could not be tried again.
set diodes {}
foreach inst [$block getInsts] {
  if {![dict exists $diodes_before [$inst getName]]} {
    lappend diodes $inst
  }
}
set touched [clear_cell_nets $diodes]
stage_message "[llength $diodes] diodes on [dict size $touched] nets, [clear_pin_access $touched] nets over their pins to route again"

# Clear the nets whose kept wires meet their own pins past a router boundary.
stage_message "[llength [clear_split_pins]] nets with a wire on their own pin past a router boundary to route again"
global_route -end_incremental
save_stage
