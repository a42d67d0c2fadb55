# Clearing of kept wires over pins

# A kept wire of another net that lies over a pin to be routed, on li1 to
# met2, or a via down to it, leaves the router no way onto the pin, and it
# stops with DRT-1231. Such nets are cleared and routed again too.
proc shape_layer {shape} {
  if {![$shape isVia]} {
    return [[$shape getTechLayer] getName]
  }
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getVia]
  }
  return [[$via getBottomLayer] getName]
}

proc clear_pin_access {touched} {
  global block
  set bin 5000
  set margin 200
  set pins [dict create]
  dict for {name net} $touched {
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      set x0 [expr {[$box xMin] - $margin}]
      set y0 [expr {[$box yMin] - $margin}]
      set x1 [expr {[$box xMax] + $margin}]
      set y1 [expr {[$box yMax] + $margin}]
      for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
        for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
          dict lappend pins $i,$j [list $x0 $y0 $x1 $y1]
        }
      }
    }
  }
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set covering {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} continue
    set covers 0
    $itr begin $wire
    while {!$covers && [$itr getNextPath $path]} {
      while {!$covers && [$itr getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[shape_layer $shape] ni {li1 met1 met2}} continue
        set x0 [$shape xMin]
        set y0 [$shape yMin]
        set x1 [$shape xMax]
        set y1 [$shape yMax]
        for {set i [expr {$x0 / $bin}]} {!$covers && $i <= $x1 / $bin} {incr i} {
          for {set j [expr {$y0 / $bin}]} {!$covers && $j <= $y1 / $bin} {incr j} {
            if {![dict exists $pins $i,$j]} continue
            foreach box [dict get $pins $i,$j] {
              lassign $box px0 py0 px1 py1
              if {$x0 < $px1 && $x1 > $px0 && $y0 < $py1 && $y1 > $py0} {
                set covers 1
                break
              }
            }
          }
        }
      }
    }
    if {$covers} {
      lappend covering $net
    }
  }
  foreach net $covering {
    odb::dbWire_destroy [$net getWire]
  }
  return [llength $covering]
}

# Clear the wires of every net on the given cells, and return those nets.
proc clear_cell_nets {insts} {
  set touched [dict create]
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set touched [$net getName] $net
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  return $touched
}

# The detailed router's first iteration works in squares of 7 by 7 gcells
# from the die origin. Where a pin reaches past such a boundary by less than
# a via landing, and a kept wire of its own net starts at the boundary and
# runs onto that strip, the square beyond takes up the pin, finds none of
# its access points and stops the router with DRT-1231. Every stop of run
# W1 was such a wire on the RESET_B bar of an sdfrtp, 0.055 um past the
# boundary. Such nets are cleared and routed again along their guides.
proc clear_split_pins {} {
  global block
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    error "no gcell grid, so the router's squares are not known"
  }
  lassign [$grid getGridPatternX 0] x_origin x_count x_step
  lassign [$grid getGridPatternY 0] y_origin y_count y_step
  set x_size [expr {7 * $x_step}]
  set y_size [expr {7 * $y_step}]
  set landing [expr {round(0.2 * [$block getDbUnitsPerMicron])}]
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set split {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} continue

    # Find the narrow strips of its pins past a boundary.
    set strips {}
    foreach iterm [$net getITerms] {
      foreach pair [$iterm getGeometries] {
        lassign $pair layer rect
        if {[$layer getType] ne "ROUTING"} continue
        set name [$layer getName]
        set x0 [$rect xMin]
        set y0 [$rect yMin]
        set x1 [$rect xMax]
        set y1 [$rect yMax]
        set x [expr {($x1 - $x_origin) / $x_size * $x_size + $x_origin}]
        if {$x > $x0 && $x < $x1} {
          if {$x1 - $x < $landing} {
            lappend strips [list $name x $x 1 $x $y0 $x1 $y1]
          }
          if {$x - $x0 < $landing} {
            lappend strips [list $name x $x -1 $x0 $y0 $x $y1]
          }
        }
        set y [expr {($y1 - $y_origin) / $y_size * $y_size + $y_origin}]
        if {$y > $y0 && $y < $y1} {
          if {$y1 - $y < $landing} {
            lappend strips [list $name y $y 1 $x0 $y $x1 $y1]
          }
          if {$y - $y0 < $landing} {
            lappend strips [list $name y $y -1 $x0 $y0 $x1 $y]
          }
        }
      }
    }
    if {![llength $strips]} continue

    # Look for a wire of the net in the pin's layer that lies wholly past
    # the boundary and runs onto such a strip.
    set meets 0
    $itr begin $wire
    while {!$meets && [$itr getNextPath $path]} {
      while {!$meets && [$itr getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} continue
        set layer [[$shape getTechLayer] getName]
        foreach strip $strips {
          lassign $strip strip_layer axis line side sx0 sy0 sx1 sy1
          if {$layer ne $strip_layer || [$shape xMin] >= $sx1 || [$shape xMax] <= $sx0
              || [$shape yMin] >= $sy1 || [$shape yMax] <= $sy0} continue
          set low [expr {$axis eq "x" ? [$shape xMin] : [$shape yMin]}]
          set high [expr {$axis eq "x" ? [$shape xMax] : [$shape yMax]}]
          if {$side > 0 ? $low >= $line : $high <= $line} {
            set meets 1
            break
          }
        }
      }
    }
    if {$meets} {
      lappend split $net
    }
  }
  foreach net $split {
    odb::dbWire_destroy [$net getWire]
  }
  return $split
}

# Signal nets of two or more pins that have neither wires nor a global
# route.
proc nets_without_route {} {
  global block
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[llength [$net getGuides]]} continue
    lappend found $net
  }
  return $found
}

# Give a global route to every net that the incremental global route just
# closed left without one. Such a net had no wires and was never marked
# for the incremental route, and connecting its pins again does not mark
# it, so its pins move to a net made anew under the same name inside a
# second incremental route. Returns the names of the nets so routed, and
# stops if one still has no route.
proc route_skipped_nets {} {
  global block
  set skipped [nets_without_route]
  if {![llength $skipped]} {
    return {}
  }
  set names {}
  global_route -start_incremental
  foreach old $skipped {
    set name [$old getName]
    lappend names $name
    set new [odb::dbNet_create $block ${name}__renewed]
    $new setSigType [$old getSigType]
    foreach iterm [$old getITerms] {
      $iterm disconnect
      $iterm connect $new
    }
    foreach bterm [$old getBTerms] {
      $bterm disconnect
      $bterm connect $new
    }
    odb::dbNet_destroy $old
    $new rename $name
  }
  global_route -end_incremental
  set left [nets_without_route]
  if {[llength $left]} {
    error "[llength $left] nets still without a global route: [join [lmap net $left {$net getName}] {, }]"
  }
  return $names
}

# Stop where a signal net of two or more pins has no wires after the
# detailed route.
proc check_nets_routed {} {
  global block
  set open {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    lappend open [$net getName]
  }
  if {[llength $open]} {
    error "[llength $open] nets of two or more pins without wires after the detailed route: [join $open {, }]"
  }
}
