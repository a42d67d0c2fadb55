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
