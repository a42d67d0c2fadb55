# Macro placement

source [file join [file dirname [info script]] open.tcl]
open_stage
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]

# Find the SRAMs by master and name them by their wrapper.
set srams [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $sram_masters} {
    regsub {/u_macro$} [$inst getName] {} owner
    dict set srams $owner $inst
  }
}
if {[dict size $srams] != [llength $macro_table] / 4} {
  error "found [dict size $srams] SRAMs: [dict keys $srams]"
}

# Size each column by its widest macro.
foreach {owner column row orientation} $macro_table {
  if {![dict exists $srams $owner]} {
    error "no SRAM under $owner"
  }
  set master [[dict get $srams $owner] getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  if {![info exists column_width($column)] || $width > $column_width($column)} {
    set column_width($column) $width
  }
}

# Step west to east. The wider gap between columns 3 and 4 holds the issue logic.
set x [expr {[$core xMin] / double($dbu) + $west_margin}]
foreach column [lsort -integer [array names column_width]] {
  set column_x($column) $x
  set gap [expr {$column == 3 ? $issue_gap : $column_gap}]
  set x [expr {$x + $column_width($column) + $gap}]
}
set east_margin [expr {[$core xMax] / double($dbu) - ($x - $column_gap)}]
stage_message [format "east margin %.2f um" $east_margin]
if {$east_margin < $macro_halo + 14} {
  error "the east column leaves no room for tapped rows"
}

# Place each macro with its top edge on the row's line.
foreach {owner column row orientation} $macro_table {
  set inst [dict get $srams $owner]
  set master [$inst getMaster]
  set height [expr {[$master getHeight] / double($dbu)}]
  set top [expr {$row eq "top" ? $top_row_top : $bottom_row_top}]
  set x [expr {round($column_x($column) * 200) / 200.0}]
  set y [expr {round(($top - $height) * 200) / 200.0}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  set box [$inst getBBox]
  stage_message [format "%-17s %-4s at %.3f %.3f to %.3f %.3f" $owner $orientation \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Check that every macro is inside the core, on the grid and clear of the others.
set grid [[[ord::get_db] getTech] getManufacturingGrid]
foreach {owner inst} $srams {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "$owner lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "$owner is off the manufacturing grid"
  }
  foreach {other other_inst} $srams {
    if {$other eq $owner} continue
    set other_box [$other_inst getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "$owner overlaps $other"
    }
  }
}

# Cut the rows under each macro and its halo, so that no cell stands in the
# way of the SRAM pins.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Cover the narrow channels between columns with soft blockages, so that
# the placer leaves their mouths to the wires.
foreach row {top bottom} {
  set boxes {}
  foreach {owner column macro_row orientation} $macro_table {
    if {$macro_row eq $row} {
      lappend boxes [[dict get $srams $owner] getBBox]
    }
  }
  set boxes [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $boxes]
  foreach west [lrange $boxes 0 end-1] east [lrange $boxes 1 end] {
    set y_low [expr {max([$west yMin], [$east yMin])}]
    set y_high [expr {min([$west yMax], [$east yMax])}]

    # The wide gaps (the issue gap and column 2's free bottom slot) stay
    # open only next to the middle channel, where the banks' read-address
    # pins and the register block stand. Left open along its whole height,
    # the issue gap filled with butterfly logic whose routes detoured out of
    # it (-13.5 ns at global route).
    if {[$east xMin] - [$west xMax] > ($column_gap + 1) * $dbu} {
      if {$row eq "bottom"} {
        set y_high [expr {$y_high - round($issue_reach * $dbu)}]
      } else {
        set y_low [expr {$y_low + round($issue_reach * $dbu)}]
      }
    }
    set blockage [odb::dbBlockage_create $block [$west xMax] $y_low [$east xMin] $y_high]
    $blockage setSoft
  }
}
stage_message "[llength [$block getBlockages]] soft blockages"

save_stage
