# Last slew and capacitance misses

source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] clear_access.tcl]
open_stage
read_timing_views
set_dont_use $dont_use_cells
set_wire_estimates
set ::clock_tree_built 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# Read the extraction before the constraints, as sign-off does. The SDC's
# port budgets count from the register nearest the mean clock arrival when
# the SDC is read, and on unextracted wires that was a register 0.13 ns
# early at the slow corner on run R6's revision B.
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)
read_constraints $func_sdc

# Mend each driver whose net is over a limit on its own extraction, by a
# larger cell of its kind or, where there is none, a buffer beside it that
# takes every load. The design repair of the rounds times a net that it
# changes without wires, and on run R4 it left a nor4_4 at 78.6 fF against
# 65.01 and a buf_8 whose load saw 1.867 ns, both unchanged by a fourth round.
unset_case_analysis [get_ports $scan_enable_port]
tee -quiet -variable report {report_check_types -max_slew -max_capacitance -violators -corner slow}
set_case_analysis 0 [get_ports $scan_enable_port]
set drivers [dict create]
foreach line [split $report \n] {
  if {![regexp {^(\S+)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} $line -> pin_name]} continue
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} continue
  set net [get_nets -of_objects $pin]
  set output [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $output] != 1} continue
  set cell [get_cells -of_objects $output]
  dict set drivers [get_full_name $cell] [list $cell $net $output]
}
stage_message "[dict size $drivers] drivers over a limit"
if {![dict size $drivers]} {
  exit 2
}

global_route -start_incremental
set names_before [dict create]
foreach inst [$block getInsts] {
  dict set names_before [$inst getName] 1
}
set changed {}
dict for {name pair} $drivers {
  lassign $pair cell net output
  set inst [sta::sta_to_db_inst $cell]
  set master [[$inst getMaster] getName]
  set larger ""
  if {[regexp {^(sky130_fd_sc_hd__\w+?)_(\d+)$} $master -> kind drive]} {
    set sizes {}
    foreach lib_cell [get_lib_cells -quiet */${kind}_*] {
      if {[regexp "^${kind}_(\\d+)\$" [get_name $lib_cell] -> size] && $size > $drive} {
        lappend sizes $size
      }
    }
    if {[llength $sizes]} {
      set larger ${kind}_[lindex [lsort -integer -unique $sizes] 0]
    }
  }
  if {$larger ne ""} {
    replace_cell $cell $larger
    stage_message "$name resized from $master to $larger"
    lappend changed $inst
  } else {
    # Stand the buffer at the driving pin. A macro's origin is hundreds of
    # um from its pins, and on trial G2 a buffer placed there left an SRAM
    # read-data pin at 152 fF against 27.6.
    lassign [[sta::sta_to_db_pin $output] getAvgXY] found x y
    set index [llength $changed]
    insert_buffer -net $net -buffer_cell sky130_fd_sc_hd__buf_8 \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name electrical_buffer_$index -net_name electrical_net_$index
    stage_message "$name: its loads moved to a new buffer beside it"
  }
}
foreach inst [$block getInsts] {
  if {![dict exists $names_before [$inst getName]]} {
    lappend changed $inst
  }
}

# Legalize the changed cells alone.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $changed} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
check_supplies

# Clear the nets of the changed cells, and the nets over their pins.
set touched [clear_cell_nets $changed]
stage_message "[llength $changed] cells changed, [clear_pin_access $touched] nets over their pins to route again"

# Clear the nets whose kept wires meet their own pins past a router boundary.
stage_message "[llength [clear_split_pins]] nets with a wire on their own pin past a router boundary to route again"
global_route -end_incremental
save_stage
