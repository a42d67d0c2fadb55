# Global placement

source [file join [file dirname [info script]] open.tcl]
open_stage
read_timing_views
set_dont_use $dont_use_cells
set_wire_estimates
read_constraints $func_sdc
check_constrained

# Buffer every port with a plain buffer. Left to choose, the resizer took
# a delay cell, which cost 0.8 ns on each input at the slow corner.
buffer_ports -buffer_cell sky130_fd_sc_hd__buf_4

# Hold the soft mapper's stream control registers west of the LLR pins
# while the rest is placed, so that the logic between them and the pins
# follows. Placed by wire length alone, they stood beside the sequencer,
# 3 mm from the pins, on run R9: s_llr_tvalid's path to the beat count
# missed setup by 0.41 ns after two repair rounds, 2.1 ns of it in the
# input's buffers and wire, while the sequencer's expected block reached
# the same registers with 2.0 ns to spare. At about 0.6 ns a millimetre of
# buffered wire, 0.6 mm from the core's east edge leaves both sides near
# 0.8 ns. A region for the module is not used: the placer counted an
# inclusive or exclusive region of 0.52 mm2 as 96% covered by fixed cells,
# with only its taps in it (GPL-0301). The registers are released after
# global placement, and the legalization places them for good.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pin_ys {}
foreach bterm [$block getBTerms] {
  if {[string match s_llr_* [$bterm getName]]} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lappend pin_ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
set pin_y [expr {[tcl::mathop::+ {*}$pin_ys] / [llength $pin_ys]}]
set held {}
foreach inst [$block getInsts] {
  if {[regexp {^u_soft_mapper/([a-z_]+)(\\\[[0-9]+\\\])?\$} [$inst getName] -> base]
      && $base in $stream_control_registers && ![$inst isFixed]} {
    lappend held $inst
  }
}
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set index 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $held] {
  set column [expr {$index / 8}]
  set row [expr {$index % 8 - 4}]
  set x [expr {[$core xMax] - round(($stream_control_offset + 10.0 * $column) * $dbu)}]
  set y [expr {$pin_y + 2 * $row * $row_height}]
  $inst setLocation $x [expr {$y - ($y - [$core yMin]) % $row_height}]
  $inst setPlacementStatus FIRM
  incr index
}
stage_message "[llength $held] stream control registers of the soft mapper held west of the LLR pins"
if {[llength $held] < 30} {
  error "only [llength $held] stream control registers of the soft mapper found"
}

# Hold the LLR ports' buffers at their pins as well. Left free, the
# input's buffer followed the registers 600 um west and left that wire to
# the driving cell outside.
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {![string match s_llr_* [$bterm getName]]} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {![string match *__buf_* [[$inst getMaster] getName]] || [$inst isFixed]} continue
    set x [expr {[$core xMax] - round(6.0 * $dbu) - [[$inst getMaster] getWidth]}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    $inst setLocation $x [expr {$y - ($y - [$core yMin]) % $row_height}]
    $inst setPlacementStatus FIRM
    lappend held $inst
    incr port_buffers
  }
}
stage_message "$port_buffers buffers of the LLR ports held at their pins"

# Place by wire length alone. The macros block met1 to met4, so the
# congestion estimate counts every tile over them as full and the
# routability mode only spreads cells. The timing mode's rebuffering did not
# finish in 20 minutes on the full netlist; the detailed placement stage
# repairs the design instead. Two sites of padding on each side of every
# cell spread the butterfly's ROM logic, where the route of the gated netlist
# otherwise took 46 iterations instead of 21.
global_placement -density $place_density -pad_left $global_place_padding -pad_right $global_place_padding
foreach inst $held {
  $inst setPlacementStatus PLACED
}

report_stage_timing
save_stage
