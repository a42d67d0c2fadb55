# Scan chain stitching

source [file join [file dirname [info script]] open.tcl]
open_stage
set db [ord::get_db]
set block [ord::get_db_block]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Follow a clock pin back through gates and buffers to its port.
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *dlclkp* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {__(buf|clkbuf|dlygate|clkdlybuf)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "[$inst getName] ($master) drives a clock pin and is no gate or buffer"
    }
  }
  error "[[$iterm getInst] getName] has no clock from a port"
}

# Sort by height in bands of two rows, alternating direction in each band.
proc serpentine {flops direction} {
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set band [expr {$y / 5440}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $flop]
  }
  set order [expr {$direction eq "up" ? "-increasing" : "-decreasing"}]
  set sorted [lsort $order -integer -index 1 $keyed]
  set sorted [lsort $order -integer -index 0 $sorted]
  return [lmap item $sorted {lindex $item 2}]
}

# Run up the west half of a group of flops and back down its east half, so
# that a chain starts and ends at the south edge, near its ports.
proc chain_order {flops} {
  set by_x [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $flops]
  set half [expr {[llength $by_x] / 2}]
  return [concat [serpentine [lrange $by_x 0 $half-1] up] [serpentine [lrange $by_x $half end] down]]
}

# A chain must not end on a synchronizer's first stage, which the
# wrappers name stage1.
proc first_stage {flop} {
  return [regexp {/stage1(\\?\[|\$)} [$flop getName]]
}

# Sort the scan flops by clock.
set domains [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL"} {
    error "[$inst getName] is clocked on the falling edge"
  }
  dict lappend domains [clock_port $clock] $inst
}
dict for {port flops} $domains {
  stage_message "[llength $flops] scan flops on $port"
}
if {[lsort [dict keys $domains]] ne {core_clk hclk}} {
  error "scan flops on [dict keys $domains], not on core_clk and hclk"
}

# Split the core_clk flops into balanced chains by position, west to east.
# The hclk flops form the last chain.
set core_flops [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} [dict get $domains core_clk]]
set chains {}
set count [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  lappend chains [chain_order [lrange $core_flops $first $last]]
}
lappend chains [chain_order [dict get $domains hclk]]

# Put one buffer between each scan port and its chain, next to the pin.
set buffer_master [$db findMaster sky130_fd_sc_hd__buf_2]
proc place_near {inst bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - 10000, [$box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - 10000, [$box yMin]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set index 0
foreach flops $chains {
  # Drop a synchronizer's first stage back from the end.
  set end [expr {[llength $flops] - 1}]
  while {$end > 0 && [first_stage [lindex $flops $end]]} {
    set flops [lreplace $flops $end-1 $end [lindex $flops $end] [lindex $flops $end-1]]
    incr end -1
  }
  if {[first_stage [lindex $flops end]]} {
    error "chain $index can only end on a synchronizer's first stage"
  }

  # scan input through a buffer to the first flop
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set port_net [$scan_in getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $port_net
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$index"]
  place_near $buffer $scan_in
  [$buffer findITerm A] connect $port_net
  set previous [odb::dbNet_create $block "scan_chain_${index}_in"]
  [$buffer findITerm X] connect $previous

  # each flop's scan input from the output before it
  foreach flop $flops {
    set scan_data [$flop findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [[$flop findITerm Q] getNet]
  }

  # scan output through a buffer from the last flop; the constant that
  # drove the port until now is cut off
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set port_net [$scan_out getNet]
  set driver [net_driver $port_net]
  if {$driver ne "NULL" && [regexp {__(buf|clkbuf)} [[[$driver getInst] getMaster] getName]]} {
    set buffer [$driver getInst]
    set input [$buffer findITerm A]
    set constant [$input getNet]
    $input disconnect
    $input connect $previous
  } else {
    set constant $port_net
    $scan_out disconnect
    set port_net [odb::dbNet_create $block "scan_chain_${index}_out"]
    $scan_out connect $port_net
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    place_near $buffer $scan_out
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $port_net
  }

  # remove a tie cell left without loads
  if {$constant ne "NULL" && [llength [$constant getITerms]] + [llength [$constant getBTerms]] <= 1} {
    set tie [net_driver $constant]
    if {$tie ne "NULL"} {
      odb::dbInst_destroy [$tie getInst]
    }
    odb::dbNet_destroy $constant
  }
  stage_message "chain $index: [llength $flops] flops from [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
  incr index
}

global_connect
check_supplies
save_stage
