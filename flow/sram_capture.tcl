# SRAM read-data capture placement

source [file join [file dirname [info script]] open.tcl]
open_stage
read_timing_views
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set search_height [expr {round(60 * $dbu)}]
set search_width [expr {round(150 * $dbu)}]
set pin_buffer sky130_fd_sc_hd__buf_4

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find the SRAMs by master and their read-data pins by name.
set pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} continue
  foreach iterm [$inst getITerms] {
    if {[regexp {^dout[01]\[} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend pins $iterm
    }
  }
}
stage_message "[llength $pins] SRAM read-data pins"

# Take the capture register as the first load where it is the only load.
# A pin with other loads gets a buffer of its own, which becomes the first
# load, so that the macro drives one short wire.
set first_loads {}
set buffered 0
foreach iterm $pins {
  set net [$iterm getNet]
  set loads [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  if {[llength $loads] == 0} {
    stage_message "$name has no load"
    continue
  }
  set load [lindex $loads 0]
  set inst [$load getInst]
  if {[llength $loads] == 1 && [$inst findITerm CLK] ne "NULL"} {
    lappend first_loads $iterm $inst [$load getMTerm]
    continue
  }
  lassign [center [$iterm getBBox]] x y
  set buffer_name [string map {/ _ [ _ ] {}} $name]_buffer
  insert_buffer -net [$net getName] -buffer_cell $pin_buffer \
    -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name $buffer_name
  set load [lindex [lmap load [[$iterm getNet] getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}] 0]
  lappend first_loads $iterm [$load getInst] [$load getMTerm]
  incr buffered
}
stage_message "[expr {[llength $first_loads] / 3 - $buffered}] capture registers, $buffered pin buffers"

# Index the rows near any read-data pin by their height.
set edges [dict create]
foreach iterm $pins {
  lassign [center [$iterm getBBox]] x y
  if {[dict exists $edges $y]} {
    lassign [dict get $edges $y] low high
    dict set edges $y [list [expr {min($low, $x)}] [expr {max($high, $x)}]]
  } else {
    dict set edges $y [list $x $x]
  }
}
set rows_at [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict for {y span} $edges {
    lassign $span low high
    if {abs([$box yMin] - $y) < $search_height && [$box xMax] > $low - $search_width && [$box xMin] < $high + $search_width} {
      dict lappend rows_at [$box yMin] $row
      break
    }
  }
}

# Mark what is fixed in those rows, such as the tap cells.
set used [dict create]
foreach inst [$block getInsts] {
  if {![$inst isFixed]} continue
  set box [$inst getBBox]
  if {![dict exists $rows_at [$box yMin]]} continue
  dict lappend used [$box yMin] [list [$box xMin] [$box xMax]]
}

# Return the site in a row nearest to a target, or nothing if the row has no
# room for the width within the search window.
proc nearest_site {row target width} {
  global used search_width
  set box [$row getBBox]
  set step [$row getSpacing]
  set origin [lindex [$row getOrigin] 0]
  set low [expr {max([$box xMin], $target - $search_width)}]
  set high [expr {min([$box xMax], $target + $search_width + $width)}]
  set taken {}
  if {[dict exists $used [$box yMin]]} {
    foreach span [dict get $used [$box yMin]] {
      if {[lindex $span 1] > $low && [lindex $span 0] < $high} {
        lappend taken $span
      }
    }
  }
  set candidates [list $target $low [expr {$high - $width}]]
  foreach span $taken {
    lappend candidates [lindex $span 1] [expr {[lindex $span 0] - $width}]
  }
  set best {}
  foreach x $candidates {
    set x [expr {$origin + round(double($x - $origin) / $step) * $step}]
    foreach site [list $x [expr {$x - $step}] [expr {$x + $step}]] {
      if {$site < $low || $site + $width > $high} continue
      if {$best ne "" && abs($site - $target) >= abs($best - $target)} continue
      set free 1
      foreach span $taken {
        if {[lindex $span 0] < $site + $width && $site < [lindex $span 1]} {
          set free 0
          break
        }
      }
      if {$free} {
        set best $site
      }
    }
  }
  return $best
}

# Reserve the width of the strongest cell of the same kind. The repair after
# placement sizes fixed cells in place (it took capture registers to
# sedfxtp_4), and a larger cell must not reach into its neighbour.
set widest [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![regsub {_[0-9]+$} [$master getName] {} kind]} continue
    if {![dict exists $widest $kind] || [$master getWidth] > [dict get $widest $kind]} {
      dict set widest $kind [$master getWidth]
    }
  }
}

# Place each first load on the free site nearest its pin, pins taken west
# to east, and fix it there. FIRM keeps the later legalization and repair
# from moving it.
set ordered {}
foreach {iterm inst mterm} $first_loads {
  lappend ordered [list [lindex [center [$iterm getBBox]] 0] $iterm $inst $mterm]
}
set worst 0.0
set total 0.0
foreach item [lsort -integer -index 0 $ordered] {
  lassign $item pin_x iterm inst mterm
  lassign [center [$iterm getBBox]] pin_x pin_y
  set master [$inst getMaster]
  regsub {_[0-9]+$} [$master getName] {} kind
  set width [dict get $widest $kind]
  set half_height [expr {[$master getHeight] / 2}]
  set offset [lindex [center [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]] 0]

  # rows nearest first, until a row is farther than the best site found
  set nearby {}
  dict for {row_y rows} $rows_at {
    set rise [expr {abs($row_y + $half_height - $pin_y)}]
    if {$rise > $search_height} continue
    foreach row $rows {
      set box [$row getBBox]
      if {[$box xMax] > $pin_x - $search_width && [$box xMin] < $pin_x + $search_width} {
        lappend nearby [list $rise $row]
      }
    }
  }
  set best {}
  foreach candidate [lsort -integer -index 0 $nearby] {
    lassign $candidate rise row
    if {$best ne "" && $rise >= [lindex $best 0]} break
    set site [nearest_site $row [expr {$pin_x - $offset}] $width]
    if {$site eq ""} continue
    set cost [expr {abs($site + $offset - $pin_x) + $rise}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $row $site]
    }
  }
  if {$best eq ""} {
    error "no free site near [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  lassign $best cost row site
  set row_y [[$row getBBox] yMin]
  $inst setOrient [$row getOrient]
  $inst setLocation $site $row_y
  $inst setPlacementStatus FIRM
  dict lappend used $row_y [list $site [expr {$site + $width}]]
  set worst [expr {max($worst, $cost / $dbu)}]
  set total [expr {$total + $cost / $dbu}]
}
stage_message [format "first loads placed %.1f um from their pins on average, %.1f um at most" \
  [expr {$total / max(1, [llength $ordered])}] $worst]

save_stage
