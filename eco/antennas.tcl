# Antenna repair of the revision-B ECO

source [file join $::env(PROJECT_DIR) flow open.tcl]
source [file join $::env(PROJECT_DIR) flow clear_access.tcl]
open_stage
set block [ord::get_db_block]
check_nets_routed
set eco_dir [file dirname $::env(STAGE_OUTPUT)]
set report_dir $eco_dir/reports
file mkdir $report_dir

# Mend antennas on the ECO's routed wires with diodes, and route what the
# diodes changed, as the flow's diode rounds do.
set_routing_layers -signal met1-$top_signal_layer -clock met3-$top_signal_layer
set diodes_before [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] sky130_fd_sc_hd__diode_2]]
set antenna_nets [check_antennas -report_file $report_dir/antennas_routed.rpt]
stage_message "before repair: $antenna_nets nets over the rule, $diodes_before diodes"

# Hold every free diode name below the highest one during the repair.
# repair_antennas numbers its diodes ANTENNA_<n> on from the count of the
# diodes already there, and it stops with a segmentation fault when a name
# is taken. The sweep of the ECO removes diodes and leaves gaps in the
# numbers, so the gaps are filled by unplaced placeholders, which are
# removed again before the route.
proc hold_diode_names {} {
  global block
  set numbers {}
  foreach inst [$block getInsts] {
    if {[regexp {^ANTENNA_(\d+)$} [$inst getName] -> number]} {
      lappend numbers $number
    }
  }
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
  set holders {}
  set taken [lsort -integer -unique $numbers]
  set next 0
  foreach number $taken {
    for {} {$next < $number} {incr next} {
      lappend holders [odb::dbInst_create $block $master ANTENNA_$next]
    }
    set next [expr {$number + 1}]
  }
  return $holders
}

# Clear the nets that took a diode and the kept wires over their pins, and
# give them new global routes before the detailed route.
for {set round 1} {$round <= $::env(ANTENNA_ROUNDS) && $antenna_nets > 0} {incr round} {
  set holders [hold_diode_names]
  stage_message "antenna round $round: [llength $holders] free diode names held"
  set names_before [dict create]
  foreach inst [$block getInsts] {
    dict set names_before [$inst getName] 1
  }
  global_route -start_incremental
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1
  foreach holder $holders {
    odb::dbInst_destroy $holder
  }
  check_placement -verbose
  global_connect
  set diodes {}
  foreach inst [$block getInsts] {
    if {![dict exists $names_before [$inst getName]]} {
      lappend diodes $inst
    }
  }
  set touched [clear_cell_nets $diodes]
  stage_message "antenna round $round: [llength $diodes] diodes on [dict size $touched] nets, [clear_pin_access $touched] nets over their pins to route again"
  stage_message "antenna round $round: [llength [clear_split_pins]] nets with a wire on their own pin past a router boundary to route again"
  global_route -end_incremental
  set renewed [route_skipped_nets]
  stage_message "antenna round $round: [llength $renewed] nets that the incremental global route left without a route routed again: [join $renewed {, }]"
  detailed_route -output_drc $report_dir/antenna_$round.drc -droute_end_iter 64 -verbose 1
  check_nets_routed
  set antenna_nets [check_antennas]
  stage_message "antenna round $round: $antenna_nets nets over the rule"
}
set diodes [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] sky130_fd_sc_hd__diode_2]]
stage_message "[expr {$diodes - $diodes_before}] diodes added, $antenna_nets nets over the rule"
check_antennas -verbose -report_file $report_dir/antennas_final.rpt

# fill and supplies
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement -verbose
global_connect
check_supplies

# write the database, DEF and netlist
set final [file rootname $::env(STAGE_OUTPUT)]
save_stage
write_def $final.def
write_verilog -remove_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_1} $final.v
stage_message "wrote $final.def and $final.v"
