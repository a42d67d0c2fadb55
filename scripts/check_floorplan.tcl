# Floorplan and scan check

source [file join [file dirname [info script]] .. flow settings.tcl]

# floorplan and scan targets
set target_orientations {
  u_chip_buffer1 R0   u_chip_buffer0 MX
  u_tap_store    R0
  u_fft_bank2    R0   u_fft_bank0    MX
  u_fft_bank3    MY   u_fft_bank1    R180
  u_reorder_buffer R0 u_soft_store   MX
}
set target_columns {
  1 {u_chip_buffer1 u_chip_buffer0}
  2 {u_tap_store}
  3 {u_fft_bank2 u_fft_bank0}
  4 {u_fft_bank3 u_fft_bank1}
  5 {u_reorder_buffer u_soft_store}
}
set target_west_margin 40.0
set target_issue_gap 120.0
set target_middle_channel {600 700}
set target_outer_channel {140 180}
# Placed utilization. The repair at detailed placement adds about a point,
# the tree and the timing repair about 8 more, and 68% routed clean on met1
# to met4.
set target_utilization {40 60}
set target_chains 8
set target_core_chains 7
set target_signal_layer met4
set target_supply_layer met5
set pin_edges {
  west {s_chip_* s_replay_* s_tap_*}
  east {s_llr_* m_eq_*}
  south {ahb_* core_clk hclk core_rst_n hresetn scan_en test_mode scan_in* scan_out*}
}

set passed 0
set failed 0
proc result {name problems} {
  if {[llength $problems]} {
    incr ::failed
    puts "check_floorplan: FAIL $name"
    foreach problem [lrange $problems 0 19] {
      puts "  $problem"
    }
    if {[llength $problems] > 20} {
      puts "  and [expr {[llength $problems] - 20}] more"
    }
  } else {
    incr ::passed
    puts "check_floorplan: ok   $name"
  }
}

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/detail_place.odb"}]
read_db $database
puts "check_floorplan: $database"
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  puts "check_floorplan: applying $::env(CHECK_CASE)"
  source $::env(CHECK_CASE)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# Find the SRAMs by master.
set srams [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $sram_masters} {
    regsub {/u_macro$} [$inst getName] {} owner
    dict set srams $owner $inst
  }
}

# settings
set problems {}
if {$top_signal_layer ne $target_signal_layer} {
  lappend problems "the flow routes signals up to $top_signal_layer, not $target_signal_layer"
}
if {$scan_chains != $target_chains || $core_chains != $target_core_chains} {
  lappend problems "the flow stitches $scan_chains chains with $core_chains on core_clk"
}
if {$west_margin < $target_west_margin} {
  lappend problems "column 1 is set $west_margin um from the west core edge"
}
if {$issue_gap != $target_issue_gap} {
  lappend problems "the issue gap is set to $issue_gap um"
}
foreach {owner column row orientation} $macro_table {
  if {![dict exists $target_orientations $owner] || [dict get $target_orientations $owner] ne $orientation} {
    lappend problems "the flow turns $owner to $orientation"
  }
}
result "flow settings" $problems

# macro orientations and grid
set problems {}
set grid [[[ord::get_db] getTech] getManufacturingGrid]
if {[dict size $srams] != [dict size $target_orientations]} {
  lappend problems "[dict size $srams] SRAMs, not [dict size $target_orientations]"
}
dict for {owner orientation} $target_orientations {
  if {![dict exists $srams $owner]} {
    lappend problems "no SRAM under $owner"
    continue
  }
  set inst [dict get $srams $owner]
  if {[$inst getOrient] ne $orientation} {
    lappend problems "$owner is turned [$inst getOrient], not $orientation"
  }
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    lappend problems "$owner is [$inst getPlacementStatus], not fixed"
  }
  set box [$inst getBBox]
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend problems "$owner is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    lappend problems "$owner lies outside the core"
  }
}
result "macro orientations" $problems

# Check columns, the issue gap and the channels.
set problems {}
if {![llength [dict keys $srams]] || [llength $problems]} {
  lappend problems "no SRAMs"
}
dict for {column owners} $target_columns {
  set west_edges {}
  foreach owner $owners {
    if {[dict exists $srams $owner]} {
      lappend west_edges [[[dict get $srams $owner] getBBox] xMin]
    }
  }
  if {[llength [lsort -unique $west_edges]] > 1} {
    lappend problems "column $column is not aligned: [lmap x $west_edges {um $x}]"
  }
  set column_x($column) [lindex $west_edges 0]
  set column_end($column) [tcl::mathfunc::max {*}[lmap owner $owners {[[dict get $srams $owner] getBBox] xMax}]]
}
if {[um [expr {$column_x(1) - [$core xMin]}]] < $target_west_margin} {
  lappend problems [format "column 1 stands %.2f um from the west core edge" [um [expr {$column_x(1) - [$core xMin]}]]]
}
set gap [um [expr {$column_x(4) - $column_end(3)}]]
if {abs($gap - $target_issue_gap) > 0.5} {
  lappend problems [format "the issue gap is %.2f um" $gap]
}
set bottom_top [[[dict get $srams u_fft_bank0] getBBox] yMax]
set top_bottom [[[dict get $srams u_fft_bank2] getBBox] yMin]
set middle [um [expr {$top_bottom - $bottom_top}]]
if {$middle < [lindex $target_middle_channel 0] || $middle > [lindex $target_middle_channel 1]} {
  lappend problems [format "the middle channel is %.2f um tall" $middle]
}
set lower [um [expr {[[[dict get $srams u_fft_bank0] getBBox] yMin] - [$core yMin]}]]
set upper [um [expr {[$core yMax] - [[[dict get $srams u_fft_bank2] getBBox] yMax]}]]
foreach {name height} [list bottom $lower top $upper] {
  if {$height < [lindex $target_outer_channel 0] || $height > [lindex $target_outer_channel 1]} {
    lappend problems [format "the $name channel is %.2f um tall" $height]
  }
}
result "columns and channels" $problems

# Check that no row reaches into a macro's halo and no legally placed cell
# stands in one, and that the narrow channels between macros and the outer
# parts of the wide gaps carry soft blockages. Global placement still leaves
# cells in the halos, and legalization moves them onto the rows, so before
# detailed placement the rows are checked and the cells are not.
set problems {}
set halo [expr {round($macro_halo * $dbu)}]
set keepouts [lmap inst [dict values $srams] {
  set box [$inst getBBox]
  list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}]
proc in_keepout {box keepouts} {
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      return 1
    }
  }
  return 0
}
set row_y [dict create]
foreach row [$block getRows] {
  if {[in_keepout [$row getBBox] $keepouts]} {
    lappend problems "row [$row getName] reaches into a macro's halo"
  }
  dict set row_y [lindex [$row getOrigin] 1] 1
}
set legal 1
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![dict exists $row_y [lindex [$inst getLocation] 1]]} {
    set legal 0
    break
  }
}
if {$legal} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [in_keepout [$inst getBBox] $keepouts]} {
      lappend problems "[$inst getName] stands in a macro's halo"
    }
  }
} else {
  puts "check_floorplan: cells are not legalized yet, so only the rows are held to the halos"
}
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
if {$soft != 7} {
  lappend problems "$soft soft blockages cover the narrow channels and the wide gaps' outer parts, not 7"
}
result "keep-outs" $problems

# Check each port's edge.
set problems {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set expected ""
  dict for {edge patterns} $pin_edges {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected $edge
      }
    }
  }
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    lappend problems "$name has no pin"
    continue
  }
  set box [[lindex $bpins 0] getBBox]
  if {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  } else {
    set edge north
  }
  if {$edge ne $expected} {
    lappend problems "$name is on the $edge edge, not the $expected"
  }
}
result "pin sides" $problems

# Check routing layers: signal pins up to met4, met5 for supplies alone.
set problems {}
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $target_signal_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] ni {POWER GROUND} && [$layer getRoutingLevel] > $top_level} {
        lappend problems "[$bterm getName] has a pin on [$layer getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[$net getName] ni {VDD VSS}} {
      lappend problems "supply net [$net getName] is neither VDD nor VSS"
    }
    continue
  }
  foreach swire [$net getSWires] {
    lappend problems "signal net [$net getName] has special wires"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach {layer} [lsort -unique [lmap shape [$wire getShapes] {[$shape getTechLayer] getRoutingLevel}]] {
      if {$layer > $top_level} {
        lappend problems "signal net [$net getName] is routed above $target_signal_layer"
      }
    }
  }
}
set supply_levels {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    lappend problems "no $name net"
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        lappend supply_levels [[$wire getTechLayer] getName]
      }
    }
  }
}
foreach layer {met1 met4 met5} {
  if {$layer ni $supply_levels} {
    lappend problems "the grid has no $layer straps"
  }
}
result "routing layers" $problems

# Trace each chain from its scan input to its scan output.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set gate [$driver getInst]
    set pin [expr {[string match *dlclkp* [[$gate getMaster] getName]] ? "CLK" : "A"}]
    set net [[$gate findITerm $pin] getNet]
  }
  return none
}
# Follow a net through buffers to the scan inputs it drives.
proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
      lappend loads $inst
    } elseif {$pin eq "A" && [regexp {__(buf|clkbuf)_} [[$inst getMaster] getName]]} {
      lappend loads {*}[scan_loads [[$inst findITerm X] getNet]]
    }
  }
  return $loads
}
proc reaches_port {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "A" && [regexp {__(buf|clkbuf)_} [[$inst getMaster] getName]]} {
      if {[reaches_port [[$inst findITerm X] getNet] $port]} {
        return 1
      }
    }
  }
  return 0
}

set problems {}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_flops
  }
}
set stitched 0
set core_lengths {}
for {set chain 0} {$chain < $target_chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend problems "scan_in\[$chain\] is missing or open"
    continue
  }
  set expected [expr {$chain < $target_core_chains ? "core_clk" : "hclk"}]
  set net [$port getNet]
  set length 0
  set last NULL
  set seen [dict create]
  while 1 {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} break
    set flop [lindex $loads 0]
    if {[dict exists $seen [$flop getName]]} {
      lappend problems "chain $chain loops at [$flop getName]"
      break
    }
    dict set seen [$flop getName] 1
    set clock [clock_of $flop]
    if {$clock ne $expected} {
      lappend problems "chain $chain holds [$flop getName] on $clock"
    }
    incr length
    set last $flop
    set net [[$flop findITerm Q] getNet]
  }
  if {$last eq "NULL" || ![reaches_port $net "scan_out\[$chain\]"]} {
    lappend problems "chain $chain does not reach scan_out\[$chain\] after $length flops"
  } elseif {[regexp {/stage1(\\?\[|\$)} [$last getName]]} {
    lappend problems "chain $chain ends on the synchronizer stage [$last getName]"
  }
  if {$chain < $target_core_chains} {
    lappend core_lengths $length
  }
  incr stitched $length
  puts "check_floorplan: chain $chain, $length flops on $expected"
}
if {$stitched != $scan_flops} {
  lappend problems "$stitched of $scan_flops scan flops are on a chain"
}
if {[llength $core_lengths] && [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
  lappend problems "core chains are not balanced: $core_lengths"
}
result "scan chains" $problems

# utilization of cells, taps and macros over the core
set problems {}
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match *__fill* [$master getName]] || [string match *__decap* [$master getName]]} continue
  set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
}
set core_area [expr {([$core xMax] - [$core xMin]) * double([$core yMax] - [$core yMin])}]
set utilization [expr {100.0 * $area / $core_area}]
puts [format "check_floorplan: utilization %.1f %%" $utilization]
if {$utilization < [lindex $target_utilization 0] || $utilization > [lindex $target_utilization 1]} {
  lappend problems [format "utilization is %.1f %%, outside %s" $utilization $target_utilization]
}
result "utilization" $problems

puts "check_floorplan: $passed checks passed, $failed failed"
if {$failed} {
  exit 1
}
