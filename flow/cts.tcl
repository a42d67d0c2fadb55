# Clock tree

source [file join [file dirname [info script]] open.tcl]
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

# find the leaf nets of the registers that capture SRAM read data
set capture_leaves [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(.*)/port([01])_read_data} [$inst getName] -> owner port]} {
    dict lappend capture_leaves $owner/u_macro/clk$port [[$inst findITerm CLK] getNet]
  }
}

# Give each SRAM clock pin a twin of the nearest leaf buffer that clocks
# some of its capture registers, on the same branch and halfway to the pin.
# The pin and the registers then see the same buffers from the root. The
# nearest leaf is taken because the placer spreads a port's capture
# registers towards their loads.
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
set clock_buffers [dict create]
foreach inst [clock_tree_buffers $block] {
  dict incr clock_buffers [[$inst getMaster] getName]
}
stage_message "clock buffers: $clock_buffers"

# legalize the tree
detailed_placement
check_placement -verbose
estimate_parasitics -placement
global_connect
check_supplies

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

save_stage
