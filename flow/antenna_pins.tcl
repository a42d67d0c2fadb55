# Pins over the antenna rule

source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] clear_access.tcl]
open_stage
read_timing_views
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir [file dirname $::env(STAGE_OUTPUT)]/reports
file mkdir $report_dir
set name [file rootname [file tail $::env(STAGE_OUTPUT)]]

# Buffer each SRAM input whose net breaks the rule at the macro's pin. The
# pin's gate area is 0.06 um2, so diodes on a long met3 run into it do not
# bring the ratio within the limit: on run R2 three rounds gave one write
# enable 30 diodes and a slew of 2.39 ns. A buffer beside the pin leaves
# the pin a short net and ends the long one on a cell's gate. The stage
# runs in a session of its own, because the diode repair after an
# incremental global route in the same session judged every net by its
# global route and did not finish.
set_routing_layers -signal met1-$top_signal_layer -clock met3-$top_signal_layer
check_antennas -report_violating_nets -report_file $report_dir/${name}.rpt
set handle [open $report_dir/${name}.rpt]
set pins {}
set current ""
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*Pin:\s+(\S+)\s+\((\S+)\)} $line -> pin master]} {
    set current $pin
  } elseif {[string match *VIOLATED* $line] && $current ne "" && $current ni $pins} {
    lappend pins $current
  }
}
close $handle

# A cell's pin is buffered too where the net already has diodes and is
# still over the rule. On run R3 the diodes of three rounds stood on other
# met1 pieces than the 263 um met1 run into one gate (ratio 1166.95 against
# 400), so none of them counted. The buffer is a buf_16, whose gate area
# of 1.485 um2 is about ten times a small gate's.
proc has_diodes {net} {
  foreach iterm [$net getITerms] {
    if {[string match *__diode_* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Leave a pin that already has its buffer to the diodes.
set buffered {}
foreach pin $pins {
  set inst [$block findInst [file dirname $pin]]
  if {$inst eq "NULL"} {
    stage_message "$pin: no such cell, left to the diodes"
    continue
  }
  set iterm [$inst findITerm [file tail $pin]]
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  set macro [expr {[[$inst getMaster] getName] in $sram_masters}]
  if {$driver ne "NULL" && [string match antenna_buffer_* [file tail [[$driver getInst] getName]]]} {
    stage_message "$pin keeps its buffer [[$driver getInst] getName]"
  } elseif {$macro || [has_diodes $net]} {
    lappend buffered $pin
  }
}
if {![llength $buffered]} {
  stage_message "no pin to buffer"
  exit 2
}

# Place an SRAM pin's buffer beside the macro's edge nearest to the pin,
# outside the halo, and a cell pin's buffer at the pin.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_route -start_incremental
set added {}
foreach pin $buffered {
  set inst [$block findInst [file dirname $pin]]
  set iterm [$inst findITerm [file tail $pin]]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set cell sky130_fd_sc_hd__buf_16
  if {[[$inst getMaster] getName] in $sram_masters} {
    set macro [$inst getBBox]
    set bottom [expr {[$macro yMin] / double($dbu)}]
    set top [expr {[$macro yMax] / double($dbu)}]
    set gap [expr {$macro_halo + 3.0}]
    set y [expr {$y - $bottom < $top - $y ? $bottom - $gap : $top + $gap}]
    set cell sky130_fd_sc_hd__buf_4
  }
  set index [llength $added]
  if {[catch {insert_buffer -load_pins [list $pin] -buffer_cell $cell -location [list $x $y] \
      -buffer_name antenna_buffer_$index -net_name antenna_pin_$index} message]} {
    stage_message "$pin not buffered: $message"
    continue
  }
  set buffer [[[$iterm getNet] getFirstOutput] getInst]
  lappend added $buffer
  stage_message "[$buffer getName] drives $pin"
}

# Legalize the buffers alone.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
check_supplies

# Clear both nets of each buffer, and the nets over their pins.
set touched [clear_cell_nets $added]
stage_message "[llength $added] pins buffered, [clear_pin_access $touched] nets over their pins to route again"

# Clear the nets whose kept wires meet their own pins past a router boundary.
stage_message "[llength [clear_split_pins]] nets with a wire on their own pin past a router boundary to route again"
global_route -end_incremental

# The route runs in sessions of its own (flow/route_changes.tcl).
save_stage
