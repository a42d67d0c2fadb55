# Clock tree

source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] port_registers.tcl]
open_stage
read_timing_views
set_dont_use $dont_use_cells
set_wire_estimates
read_constraints $func_sdc
check_constrained
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cut a set of loads in two across its longer side until each part holds
# at most a given number.
proc split_loads {loads size} {
  if {[llength $loads] <= $size} {
    return [list $loads]
  }
  set xs [lmap iterm $loads {lindex [$iterm getAvgXY] 1}]
  set ys [lmap iterm $loads {lindex [$iterm getAvgXY] 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$wide ? 1 : 2}]
  set sorted [lsort -integer -command [list apply {{index a b} {
    expr {[lindex [$a getAvgXY] $index] - [lindex [$b getAvgXY] $index]}
  }} $index] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 $half-1] $size] [split_loads [lrange $sorted $half end] $size]]
}

# Buffer the scan enable as a tree with at most 24 loads on a net. Case
# analysis holds it constant in both modes, so the placement repair left all
# 8,945 loads on the port, and the antenna check of that one net took most
# of an hour.
set scan_net [[$block findBTerm $scan_enable_port] getNet]
while {[llength [$scan_net getITerms]] > 1} {
  set loads [$scan_net getITerms]
  foreach part [split_loads $loads 24] {
    set pins [lmap iterm $part {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    set x [expr {[tcl::mathop::+ {*}[lmap iterm $part {lindex [$iterm getAvgXY] 1}]] / [llength $part] / double($dbu)}]
    set y [expr {[tcl::mathop::+ {*}[lmap iterm $part {lindex [$iterm getAvgXY] 2}]] / [llength $part] / double($dbu)}]
    insert_buffer -net [$scan_net getName] -load_pins $pins -buffer_cell sky130_fd_sc_hd__buf_8 \
      -location [list $x $y] -buffer_name scan_enable_buffer -net_name scan_enable
  }
  stage_message "scan enable port drives [llength [$scan_net getITerms]] loads"
}

# Stand each SRAM port's clock gate just outside the macro's halo, level
# with the clock pin that it drives, as a sdlclkp_4. The placer leaves a
# gate near the logic of its enable: on run W4 three gates stood 550 to
# 1,000 um from their pins, whose clocks then came 1.6 to 2.8 ns after
# their capture registers' at the slow corner, with up to 4.6 ns of slew.
set core [$block getCoreArea]
set gap [expr {round(($macro_halo + 2.0) * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} continue
  set macro [$inst getBBox]
  foreach pin {clk0 clk1} {
    set driver [[[$inst findITerm $pin] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match *dlclkp* [[[$driver getInst] getMaster] getName]]} continue
    set gate [$driver getInst]
    replace_cell [$gate getName] sky130_fd_sc_hd__sdlclkp_4
    set width [[$gate getMaster] getWidth]
    set height [[$gate getMaster] getHeight]
    set box [[$inst findITerm $pin] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 - $width / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 - $height / 2}]
    set edges [list \
      [list [expr {$x - [$macro xMin]}] west] [list [expr {[$macro xMax] - $x}] east] \
      [list [expr {$y - [$macro yMin]}] south] [list [expr {[$macro yMax] - $y}] north]]
    switch [lindex [lsort -integer -index 0 $edges] 0 1] {
      west  {set x [expr {[$macro xMin] - $gap - $width}]}
      east  {set x [expr {[$macro xMax] + $gap}]}
      south {set y [expr {[$macro yMin] - $gap - $height}]}
      north {set y [expr {[$macro yMax] + $gap}]}
    }
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    stage_message "[$gate getName] beside [$inst getName]/$pin"
  }
}

# Take the SRAM clock pins off the clock net. Left on it, they would get a
# macro tree of their own, balanced by long chains of delay buffers. Where
# a port's clock gate drives the pin, the gate's clock input is taken off
# instead, and the gate stays between it and the pin.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} continue
  foreach pin {clk0 clk1} {
    set iterm [$inst findITerm $pin]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match *dlclkp* [[[$driver getInst] getMaster] getName]]} {
      set iterm [[$driver getInst] findITerm CLK]
    }
    lappend sram_clock_pins [$inst getName] $pin [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    $iterm disconnect
  }
}
stage_message "[expr {[llength $sram_clock_pins] / 4}] SRAM clock pins taken off the tree"

# Build the tree. Its dummy loads stop the builder (CTS-0118) while both
# corners' libraries are loaded, so none are used.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
clock_tree_synthesis \
  -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_enable \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 60 \
  -dont_use_dummy_load \
  -apply_ndr none \
  -repair_clock_nets

# Drive each clock from a buffer just inside its pin on the south edge. The
# input's driving cell alone gave the root buffer a slew of 2 ns at the
# slow corner.
foreach port {core_clk hclk} {
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [expr {[$box xMin] / double($dbu)}]
  set y [expr {[$box yMax] / double($dbu) + 15}]
  insert_buffer -net $port -buffer_cell sky130_fd_sc_hd__clkbuf_16 -location [list $x $y] \
    -buffer_name ${port}_pin_buffer -net_name ${port}_pin
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets

# Follow a clock pin back through the tree to its gate or port.
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {![llength [$net getBTerms]]} {
    set inst [[$net getFirstOutput] getInst]
    if {[string match *dlclkp* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# whether a clock source, a port or a gate, is on the clock of a port
proc on_clock {block source port} {
  if {$source eq $port} {
    return 1
  }
  set gate [$block findInst $source]
  return [expr {$gate ne "NULL" && [clock_source [$gate findITerm CLK]] eq $port}]
}

# The gated branches of each clock and its ungated registers hang on one
# top tree, which the builder balances with chains of delay buffers
# (delaybuf_*), coarsely: on W4's placement the branches' mean arrivals at
# the slow corner ran from 5.73 ns (the bin unit's gate, behind no chain)
# to 7.30 ns (the bank switch's reorder gate), and the ungated registers
# sat behind six such buffers. The branches that no delay buffer serves
# set the target, their mean weighted by their registers. A delay buffer
# is taken out where every branch that it serves is later than the target
# by at least three quarters of its delay, and every other branch on its
# input net is no more than 0.1 ns late, in two passes.
proc branch_sources {net} {
  set sources {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match *dlclkp* [[$inst getMaster] getName]]} {
      lappend sources [$inst getName]
    } elseif {[$inst findITerm X] ne "NULL" && [[$inst findITerm X] getNet] ne "NULL"} {
      lappend sources {*}[branch_sources [[$inst findITerm X] getNet]]
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend sources $::branch_port
    }
  }
  return [lsort -unique $sources]
}
proc branch_arrivals {} {
  set arrivals [dict create]
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set arrival [get_property $pin arrival_max_rise]
    if {[$iterm getNet] eq "NULL" || [[[$iterm getInst] getMaster] isBlock] ||
        [string match *dlclkp* [[[$iterm getInst] getMaster] getName]] ||
        ![string is double -strict $arrival] || $arrival < -1e6} continue
    dict lappend arrivals [clock_source $iterm] $arrival
  }
  return $arrivals
}
foreach port {core_clk hclk} {
  set ::branch_port $port
  for {set pass 1} {$pass <= 2} {incr pass} {
    set served [dict create]
    foreach inst [$block getInsts] {
      if {[string match delaybuf_*_$port [$inst getName]]} {
        dict set served $inst [branch_sources [[$inst findITerm X] getNet]]
      }
    }
    set all_served [lsort -unique [concat {*}[dict values $served]]]
    set arrivals [branch_arrivals]
    set weighted 0.0
    set count 0
    dict for {source times} $arrivals {
      if {$source in $all_served} continue
      if {![on_clock $block $source $port]} continue
      set weighted [expr {$weighted + [tcl::mathop::+ {*}$times]}]
      incr count [llength $times]
    }
    if {!$count} break
    set target [expr {$weighted / $count}]
    set lead [dict create]
    dict for {source times} $arrivals {
      dict set lead $source [expr {[mean $times] - $target}]
    }
    set removed 0
    dict for {inst sources} $served {
      set step [expr {[get_property [get_pins [$inst getName]/X] arrival_max_rise] - [get_property [get_pins [$inst getName]/A] arrival_max_rise]}]
      set least [tcl::mathfunc::min {*}[lmap source $sources {expr {[dict exists $lead $source] ? [dict get $lead $source] : -1.0}}]]
      if {$least < 0.75 * $step} continue
      # Its loads then slow the buffer that drives its input net, so a
      # buffer whose input net also serves a branch that is not early
      # stays.
      set input [[$inst findITerm A] getNet]
      set others {}
      foreach iterm [$input getITerms] {
        if {![$iterm isInputSignal] || [$iterm getInst] eq $inst} continue
        set other [$iterm getInst]
        if {[$other findITerm X] ne "NULL"} {
          lappend others {*}[branch_sources [[$other findITerm X] getNet]]
        } elseif {[string match *dlclkp* [[$other getMaster] getName]]} {
          lappend others [$other getName]
        } else {
          lappend others $port
        }
      }
      if {[llength [lmap source $others {expr {[dict exists $lead $source] && [dict get $lead $source] > 0.1 ? $source : [continue]}}]]} continue
      set output [[$inst findITerm X] getNet]
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
          $iterm connect $input
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      foreach source $sources {
        dict set lead $source [expr {[dict get $lead $source] - $step}]
      }
      incr removed
    }
    estimate_parasitics -placement
    stage_message [format "%s branch balance pass %d: %d of %d delay buffers taken out, target %.3f ns" \
      $port $pass $removed [dict size $served] $target]
    if {!$removed} break
  }
}

# find the leaf nets of the registers that capture SRAM read data
set capture_leaves [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(.*)/port([01])_read_data} [$inst getName] -> owner port]} {
    dict lappend capture_leaves $owner/u_macro/clk$port [[$inst findITerm CLK] getNet]
  }
}

# Hang each SRAM clock pin's gate on the branch of the nearest leaf buffer
# that clocks some of the port's capture registers, where the gate takes
# the place of that leaf buffer; on trial V5a every SRAM pin then came
# within 0.21 ns of its capture registers at the slow corner. A pin
# without a gate gets a twin of that leaf buffer instead, on the same
# branch and halfway to the pin. The nearest leaf is taken because the
# placer spreads a port's capture registers towards their loads.
foreach {name pin hung_inst hung_pin} $sram_clock_pins {
  if {![dict exists $capture_leaves $name/$pin]} {
    error "no registers capture the read data of $name/$pin"
  }
  set iterm [[$block findInst $hung_inst] findITerm $hung_pin]
  set pin_box [$iterm getBBox]
  set distance {}
  foreach net [lsort -unique [dict get $capture_leaves $name/$pin]] {
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    lappend distance [list [expr {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])}] $net]
  }
  set leaf_net [lindex [lsort -integer -index 0 $distance] 0 1]
  set leaf_buffer [[$leaf_net getFirstOutput] getInst]
  set branch_net [[$leaf_buffer findITerm A] getNet]
  lassign [$leaf_buffer getLocation] x y
  set x [expr {($x + [$pin_box xMin]) / 2}]
  set y [expr {($y + [$pin_box yMin]) / 2}]

  $iterm connect $branch_net
  if {$hung_pin eq "CLK"} {
    stage_message "$hung_inst/$hung_pin on the branch of [$leaf_buffer getName]"
    continue
  }
  set twin [string map {/ _} $name]_$pin
  insert_buffer -net [$branch_net getName] -load_pins [get_pins $hung_inst/$hung_pin] \
    -buffer_cell [[$leaf_buffer getMaster] getName] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name ${twin}_buffer -net_name ${twin}_net
  stage_message "$hung_inst/$hung_pin on a twin of [$leaf_buffer getName]"
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The tree builder ends each branch on a net to up to 15 leaf buffers or
# registers, which between the macros spreads over 500 um and gave 0.4 ns
# of slew at the typical corner. Give every such net a buffer for each pair
# of nearby loads, halfway between the driver and the pair, or three
# quarters of the way where the pair holds a register, whose clock pin
# must see no more than 0.150 ns at the typical corner. Every register
# and every SRAM twin gains one stage, so the balance holds. The builder
# names its branch buffers clkbuf_* and its leaf buffers clkbuf_leaf_*.
# A pair's buffer starts as a clkbuf_4 and is sized up below only where
# its loads need it, because on run R7's tree the same split with
# clkbuf_16 made up a third of the tree's buffers.
set split 0
foreach net [$block getNets] {
  set output [$net getFirstOutput]
  if {$output eq "NULL"} continue
  set driver [$output getInst]
  if {![string match clkbuf_* [$driver getName]] || [string match clkbuf_leaf_* [$driver getName]]} continue
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set branch_end 0
  foreach iterm $loads {
    set inst [$iterm getInst]
    if {[string match clkbuf_leaf_* [$inst getName]] ||
        ([[$iterm getMTerm] getName] eq "CLK" && ![string match *dlclkp* [[$inst getMaster] getName]])} {
      set branch_end 1
    }
  }
  if {!$branch_end} continue
  lassign [$driver getLocation] driver_x driver_y
  lassign [list [[$block getCoreArea] xMin] [[$block getCoreArea] yMin] [[$block getCoreArea] xMax] [[$block getCoreArea] yMax]] core_x0 core_y0 core_x1 core_y1
  set group 0
  foreach part [split_loads $loads 2] {
    set pins [lmap iterm $part {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    set weight [expr {"CLK" in [lmap iterm $part {[$iterm getMTerm] getName}] ? 0.75 : 0.5}]
    set x [expr {$driver_x + $weight * ([tcl::mathop::+ {*}[lmap iterm $part {lindex [$iterm getAvgXY] 1}]] / [llength $part] - $driver_x)}]
    set y [expr {$driver_y + $weight * ([tcl::mathop::+ {*}[lmap iterm $part {lindex [$iterm getAvgXY] 2}]] / [llength $part] - $driver_y)}]
    set x [expr {min(max($x, $core_x0), $core_x1)}]
    set y [expr {min(max($y, $core_y0), $core_y1)}]
    insert_buffer -net [$net getName] -load_pins $pins -buffer_cell sky130_fd_sc_hd__clkbuf_4 \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name [$driver getName]_split_$group -net_name [$net getName]_split_$group
    incr group
  }
  incr split
}
stage_message "$split branch ends split"
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Size each clock buffer up, one drive step a pass, while any of its loads
# sees more slew at the slow corner than 0.18 ns at a register or SRAM
# clock pin or 0.35 ns at a buffer input. The 0.18 ns keeps clock pins
# near 0.115 ns at the typical corner, where the limit is 0.150 ns.
set larger_clock_buffer {
  sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8
  sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
}
proc clock_tree_buffers {block} {
  set buffers {}
  set nets [lmap port {core_clk hclk} {[$block findBTerm $port] getNet}]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set output [expr {[string match *dlclkp* [[$inst getMaster] getName]] ? "GCLK" : "X"}]
      if {[$inst findITerm $output] eq "NULL"} continue
      if {$output eq "X"} {
        lappend buffers $inst
      }
      lappend nets [[$inst findITerm $output] getNet]
    }
  }
  return $buffers
}
proc load_slew_over {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set slew [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slew_max]
    set limit [expr {[$inst findITerm X] ne "NULL" ? 0.35 : 0.18}]
    if {$slew > $limit} {
      return 1
    }
  }
  return 0
}
proc size_clock_buffers {block} {
  global larger_clock_buffer
  for {set pass 1} {$pass <= 3} {incr pass} {
    set resized 0
    foreach inst [clock_tree_buffers $block] {
      set master [[$inst getMaster] getName]
      if {![dict exists $larger_clock_buffer $master]} continue
      if {[load_slew_over [[$inst findITerm X] getNet]]} {
        replace_cell [$inst getName] [dict get $larger_clock_buffer $master]
        incr resized
      }
    }
    estimate_parasitics -placement
    stage_message "clock buffer sizing pass $pass: $resized sized up"
    if {!$resized} break
  }
}
size_clock_buffers $block

# Sign-off holds every register on a port path to 0.5 ns of its clock's
# mean arrival at every corner, and the gated branches hold many: the
# output words, the LLR and chip inputs. On W4's placement, with the delay
# buffers taken out, the output words still came 0.76 ns late (trial V5c).
# A gated branch whose registers, those on port paths where it has any,
# are clocked more than 0.15 ns before or after the clock's mean has its
# gate's clock input hung on the net of the clock's ungated tree, within
# 300 um of the gate, that brings them nearest the mean, where that is at
# least 0.05 ns nearer; one gate to a net in each of three passes, since a
# net's delay grows with each load. The late arrival at the slow corner
# carries the SDC's 5% derate, so it is divided by 1.05 to compare with the
# mean, which sign-off takes midway between early and late.
set registers [port_registers]
set port_clock_pins [dict create]
dict for {name inst} $registers {
  if {[$inst findITerm CLK] ne "NULL"} {
    dict set port_clock_pins [get_full_name [get_pins [$inst getName]/CLK]] 1
  }
}
foreach port {core_clk hclk} {
  set ::branch_port $port
  for {set pass 1} {$pass <= 3} {incr pass} {
    set clock_mean [mean_clock_arrival $port slow]
    # the mean of each gated branch's registers on port paths
    set port_times [dict create]
    foreach pin [all_registers -clock_pins] {
      if {![dict exists $port_clock_pins [get_full_name $pin]]} continue
      set iterm [sta::sta_to_db_pin $pin]
      if {[$iterm getNet] eq "NULL"} continue
      dict lappend port_times [clock_source $iterm] [get_property $pin arrival_max_rise]
    }
    # the nets of the ungated tree, from the port through buffers only
    set taps {}
    set nets [list [[$block findBTerm $port] getNet]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      set output [$net getFirstOutput]
      if {$output ne "NULL"} {
        lassign [[$output getInst] getLocation] x y
        lappend taps [list $net $x $y [expr {[get_property [get_pins [[$output getInst] getName]/X] arrival_max_rise] / 1.05}]]
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "A" && [[$iterm getInst] findITerm X] ne "NULL"} {
          lappend nets [[[$iterm getInst] findITerm X] getNet]
        }
      }
    }
    set used [dict create]
    set moved 0
    dict for {source times} [branch_arrivals] {
      if {$source eq $port || [$block findInst $source] eq "NULL"} continue
      set gate [$block findInst $source]
      set clock_pin [$gate findITerm CLK]
      if {[clock_source $clock_pin] ne $port} continue
      if {[dict exists $port_times $source]} {
        set times [dict get $port_times $source]
      }
      set lead [expr {[mean $times] / 1.05 - $clock_mean}]
      if {abs($lead) <= 0.15} continue
      set wanted [expr {[get_property [get_pins $source/CLK] arrival_max_rise] / 1.05 - $lead}]
      lassign [$gate getLocation] gate_x gate_y
      set best {}
      foreach tap $taps {
        lassign $tap net x y arrival
        if {abs($x - $gate_x) + abs($y - $gate_y) > 300 * $dbu || $net eq [$clock_pin getNet] ||
            [dict exists $used [$net getName]]} continue
        lappend best [list [expr {abs($arrival - $wanted)}] $net]
      }
      lassign [lindex [lsort -real -index 0 $best] 0] miss target
      if {![llength $best] || $miss >= abs($lead) - 0.05} continue
      $clock_pin disconnect
      $clock_pin connect $target
      dict set used [$target getName] 1
      incr moved
      stage_message [format "%s: %+.3f ns from the mean, hung on %s, %.3f ns from the wanted arrival" $source $lead [$target getName] $miss]
    }
    estimate_parasitics -placement
    stage_message "$port gate pass $pass: $moved gates hung elsewhere"
    if {!$moved} break
  }
}

# Hang each register on a port path whose clock comes more than 0.3 ns
# before or after its clock's mean on another leaf net of its branch,
# driven from within 120 um, the one whose registers are clocked nearest
# that mean, where that is at least 0.1 ns nearer; a leaf takes at most
# two. Further leaves spread the leaf's wire: at 400 um, 291 clock pins
# came over 0.2 ns of slew at the slow corner (trial V5n). The mean is
# taken midway between early and late arrival, so the late arrival at the
# slow corner, which carries the SDC's 5% derate, is divided by 1.05 to
# compare.
# the registers on port paths of a port's clock, each as its name, its
# clock pin and its clock source
proc port_clock_pins {block registers port} {
  set found {}
  dict for {name inst} $registers {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    set source [clock_source $clock_pin]
    if {[on_clock $block $source $port]} {
      lappend found [list $name $clock_pin $source]
    }
  }
  return $found
}
proc pin_arrival {iterm} {
  return [expr {[get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise] / 1.05}]
}
proc net_arrival {net} {
  set times {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] getType] eq "CORE"
        && ![string match *dlclkp* [[[$iterm getInst] getMaster] getName]]} {
      lappend times [pin_arrival $iterm]
    }
  }
  return [expr {[llength $times] ? [mean $times] : 1e9}]
}
set leaves [dict create]
foreach net [$block getNets] {
  set output [$net getFirstOutput]
  if {$output eq "NULL" || ![string match *clkbuf* [[[$output getInst] getMaster] getName]]} continue
  if {[net_arrival $net] > 1e8} continue
  dict lappend leaves [clock_source [[$output getInst] findITerm A]] $net
}
set moved 0
set taken [dict create]
foreach port {core_clk hclk} {
  set clock_mean [mean_clock_arrival $port slow]
  foreach register [port_clock_pins $block $registers $port] {
    lassign $register name clock_pin source
    set off [expr {[pin_arrival $clock_pin] - $clock_mean}]
    if {abs($off) <= 0.3 || ![dict exists $leaves $source]} continue
    lassign [[$clock_pin getInst] getLocation] x y
    set best {}
    foreach net [dict get $leaves $source] {
      lassign [[[$net getFirstOutput] getInst] getLocation] leaf_x leaf_y
      if {abs($leaf_x - $x) + abs($leaf_y - $y) > 120 * $dbu} continue
      if {[dict exists $taken [$net getName]] && [dict get $taken [$net getName]] >= 2} continue
      lappend best [list [expr {abs([net_arrival $net] - $clock_mean)}] $net]
    }
    set target [lindex [lsort -real -index 0 $best] 0 1]
    if {$target eq "" || $target eq [$clock_pin getNet] ||
        [lindex [lsort -real -index 0 $best] 0 0] >= abs($off) - 0.1} continue
    $clock_pin disconnect
    $clock_pin connect $target
    dict incr taken [$target getName]
    incr moved
    stage_message [format "%s: clock %+.3f ns from the mean, moved to %s" $name $off [$target getName]]
  }
}
estimate_parasitics -placement
stage_message "$moved port registers moved to other leaves"

# A port register still earlier than the mean by more than 0.3 ns gets a
# clkbuf_4 in front of its clock pin, shared by the early port registers
# of its leaf net, and a second where one is not enough.
for {set pass 1} {$pass <= 2} {incr pass} {
  set early [dict create]
  foreach port {core_clk hclk} {
    set clock_mean [mean_clock_arrival $port slow]
    foreach register [port_clock_pins $block $registers $port] {
      lassign $register name clock_pin source
      if {[pin_arrival $clock_pin] - $clock_mean >= -0.3} continue
      dict lappend early [[$clock_pin getNet] getName] [get_pins [[$clock_pin getInst] getName]/CLK]
    }
  }
  dict for {net pins} $early {
    set first [[sta::sta_to_db_pin [lindex $pins 0]] getInst]
    lassign [$first getLocation] x y
    insert_buffer -net $net -load_pins $pins -buffer_cell sky130_fd_sc_hd__clkbuf_4 \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name port_delay_[incr ::port_delay_index] -net_name port_delay_net_$::port_delay_index
  }
  estimate_parasitics -placement
  stage_message "port register delay pass $pass: [dict size $early] leaf nets given a clkbuf_4"
  if {![dict size $early]} break
}

# Size the buffers that the port registers' step put in.
size_clock_buffers $block

set clock_buffers [dict create]
foreach inst [clock_tree_buffers $block] {
  dict incr clock_buffers [[$inst getMaster] getName]
}
stage_message "clock buffers: $clock_buffers"

# legalize the tree
set_placement_padding -global -left $detail_place_padding -right $detail_place_padding
detailed_placement
set_placement_padding -global -left 0 -right 0
check_placement -verbose
estimate_parasitics -placement
global_connect
check_supplies

# report latency and slew by clock source
set late [dict create]
set early [dict create]
set slew [dict create]
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set source [clock_source [sta::sta_to_db_pin $pin]]
  if {[regexp {^(.*)/port([01])_read_data} $name -> owner port]} {
    dict lappend late $owner/u_macro/clk$port [get_property $pin arrival_max_rise]
  }
  dict lappend late $source [get_property $pin arrival_max_rise]
  dict lappend early $source [get_property $pin arrival_min_rise]
  dict lappend slew $source [get_property $pin slew_max]
}
puts "source                            sinks   slow min   mean    max   fast min    max  slow slew"
foreach source [lsort [dict keys $early]] {
  set times [dict get $late $source]
  puts [format "%-32s %6d %9.3f %6.3f %6.3f %9.3f %6.3f %9.3f" $source [llength $times] \
    [tcl::mathfunc::min {*}$times] [mean $times] [tcl::mathfunc::max {*}$times] \
    [tcl::mathfunc::min {*}[dict get $early $source]] [tcl::mathfunc::max {*}[dict get $early $source]] \
    [tcl::mathfunc::max {*}[dict get $slew $source]]]
}
puts "SRAM clock pin                      pin   capture mean  difference (slow)"
foreach {name pin hung_inst hung_pin} $sram_clock_pins {
  set at_pin [get_property [get_pins $name/$pin] arrival_max_rise]
  set capture [mean [dict get $late $name/$pin]]
  puts [format "%-32s %6.3f %9.3f %9.3f" $name/$pin $at_pin $capture [expr {$at_pin - $capture}]]
}

# registers on port paths against the clock's mean arrival at the slow
# corner, as the steps above take it
foreach port {core_clk hclk} {
  set clock_mean [mean_clock_arrival $port slow]
  set offsets {}
  foreach register [port_clock_pins $block $registers $port] {
    lassign $register name clock_pin source
    lappend offsets [list [expr {[pin_arrival $clock_pin] - $clock_mean}] $name]
  }
  set offsets [lsort -real -index 0 $offsets]
  puts [format "%s: %d registers on port paths, mean %.3f ns at slow, earliest %+.3f ns (%s), latest %+.3f ns (%s)" \
    $port [llength $offsets] $clock_mean {*}[lindex $offsets 0] {*}[lindex $offsets end]]
}

save_stage
