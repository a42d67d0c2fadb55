# Repair on the extracted routes

source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] port_registers.tcl]
open_stage
read_timing_views
set_dont_use $dont_use_cells
set_wire_estimates
set ::clock_tree_built 1
set block [ord::get_db_block]
set stage_dir [file dirname $::env(STAGE_OUTPUT)]
set report_dir $stage_dir/reports
set stage [file rootname [file tail $::env(STAGE_OUTPUT)]]
file mkdir $report_dir

# Read the routed wires' parasitics, extracted at each corner with the
# kit's rules for it. The routes' own estimate left 2,041 slew and 229
# capacitance misses on the SRAM nets and 0.2 ns of setup unseen.
# Read the extraction before the constraints, as sign-off does. The SDC's
# port budgets count from the register nearest the mean clock arrival when
# the SDC is read, and on unextracted wires that was a register 0.13 ns
# early at the slow corner on run R6's revision B.
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)
read_constraints $func_sdc

report_routed "extracted"
report_checks -path_delay max -corner slow -group_path_count 2
report_checks -path_delay min -corner fast -group_path_count 1

# Let the global router follow every change from here on.
global_route -start_incremental

# Hang a port register whose clock comes more than 0.46 ns after the mean of
# its clock's registers on the nearby leaf net whose registers are clocked
# nearest that mean. The limit at port registers is 0.5 ns, and the core
# reset synchronizer, alone on a leaf at the die's south edge, came 0.53 ns
# late on run B4.
# The mean is taken midway between early and late arrival. The late
# arrival at the slow corner carries the SDC's 5% derate, so it is divided
# by 1.05 to compare.
proc clock_pin_arrival {inst} {
  return [expr {[get_property [get_pins [$inst getName]/CLK] arrival_max_rise] / 1.05}]
}
proc leaf_arrival {net} {
  set times {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [$iterm isInputSignal]} {
      lappend times [clock_pin_arrival [$iterm getInst]]
    }
  }
  return [expr {[llength $times] ? [tcl::mathop::+ {*}$times] / [llength $times] : 1e9}]
}
set mean [mean_clock_arrival core_clk slow]
set port_insts [port_registers]
set leaf_nets {}
foreach net [$block getNets] {
  set output [$net getFirstOutput]
  if {$output ne "NULL" && [string match clkbuf_leaf_*_core_clk* [[$output getInst] getName]]} {
    lappend leaf_nets $net
  }
}
set rehung_nets {}
foreach cell [lsort [dict keys $port_insts]] {
  set inst [dict get $port_insts $cell]
  if {[$inst findITerm CLK] eq "NULL"} continue
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL" || [lsearch -exact $leaf_nets $clock_net] < 0} continue
  set late [expr {[clock_pin_arrival $inst] - $mean}]
  if {$late <= 0.46} continue
  lassign [$inst getLocation] x y
  set best {}
  foreach net $leaf_nets {
    lassign [[[$net getFirstOutput] getInst] getLocation] leaf_x leaf_y
    if {abs($leaf_x - $x) + abs($leaf_y - $y) > 400 * [$block getDbUnitsPerMicron]} continue
    lappend best [list [expr {abs([leaf_arrival $net] - $mean)}] $net]
  }
  set target [lindex [lsort -real -index 0 $best] 0 1]
  if {$target eq "" || $target eq $clock_net} continue
  if {[llength [lsearch -all -exact $rehung_nets $target]] >= 3} continue
  [$inst findITerm CLK] disconnect
  [$inst findITerm CLK] connect $target
  lappend rehung_nets $clock_net $target
  stage_message [format "%s: clock %.3f ns after the mean, moved from %s to %s" $cell $late [$clock_net getName] [$target getName]]
}
report_routed "port registers rehung"

# Note where each cell stands and what it is.
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}

# Give the registers on a clock net whose clock pins see more than 0.22 ns
# of slew at the slow corner, about 0.14 ns at the typical corner, where
# the limit is 0.15 ns, a clock buffer of their own among them. On run R9's
# second round four such nets, each driven by a clkbuf_16 from 50 to 570
# um away, gave registers 0.30 to 0.47 ns; on trial G2 one SRAM capture
# register's clock pin read 0.153 ns at the typical corner in sign-off.
# The tree's clock gates are left alone.
set dbu [$block getDbUnitsPerMicron]
set clock_slew_limit 0.22
set slow_nets [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin slew_max_rise] <= $clock_slew_limit} continue
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[string match *dlclkp* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} continue
  dict lappend slow_nets [$net getName] $pin
}
dict for {name pins} $slow_nets {
  set xs [lmap pin $pins {lindex [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm CLK] getAvgXY] 1}]
  set ys [lmap pin $pins {lindex [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm CLK] getAvgXY] 2}]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] / double($dbu)}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] / double($dbu)}]
  insert_buffer -net $name -load_pins $pins -buffer_cell sky130_fd_sc_hd__clkbuf_8 \
    -location [list $x $y] -buffer_name clock_slew_buffer -net_name clock_slew_net
  stage_message [format "%d clock pins of %s on a clkbuf_8 at (%.1f, %.1f)" [llength $pins] $name $x $y]
}

# Delay the clock of a register that misses setup on a path from an input
# port while it is clocked before the mean, where the port budgets start.
# On run R12 five tap-noise registers of the sequencer, fed from
# s_chip_tvalid and clocked 0.32 ns before the mean at the slow corner,
# stayed 0.04 to 0.07 ns short after every repair, with 9 ns to spare on
# their own outputs. Such a register takes a clkbuf_2 of its own, shared
# with its leaf net's other such registers, where its outputs keep 1 ns of
# setup, its other inputs 0.15 ns of hold, and no such buffer drives it yet.
# The buffer adds about 0.2 ns, so a register on a port path stays within
# sign-off's 0.5 ns of the mean. The first round is left out, because its
# repair mends most of what the detailed route leaves.
set skew_early 0.1
set skew_candidates [dict create]
set skew_paths {}
if {$stage ne "repair_routed_unrouted"} {
  set skew_paths [find_timing_paths -path_delay max -corner slow -group_path_count 100 \
    -endpoint_path_count 1 -slack_max 0.0]
}
foreach path $skew_paths {
  if {![[get_property $path startpoint] is_top_level_port]} continue
  set inst [sta::sta_to_db_inst [get_cells -of_objects [get_property $path endpoint]]]
  dict set skew_candidates [$inst getName] $inst
}
set skew_groups [dict create]
foreach name [lsort [dict keys $skew_candidates]] {
  set inst [dict get $skew_candidates $name]
  if {[$inst findITerm CLK] eq "NULL"} continue
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL" || [string match clock_skew_buffer* [[[$clock_net getFirstOutput] getInst] getName]]} continue
  set early [expr {$mean - [clock_pin_arrival $inst]}]
  if {$early <= $skew_early} continue
  set out_slack 1e9
  set hold_slack 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} continue
    set pin [get_pins $name/[[$iterm getMTerm] getName]]
    if {[$iterm isOutputSignal]} {
      set out_slack [expr {min($out_slack, [get_property $pin slack_max])}]
    } elseif {[[$iterm getMTerm] getName] ne "CLK"} {
      set hold_slack [expr {min($hold_slack, [get_property $pin slack_min])}]
    }
  }
  if {$out_slack < 1.0 || $hold_slack < 0.15} {
    stage_message [format "%s: clock %.3f ns before the mean, left alone (outputs %.3f ns, hold %.3f ns)" $name $early $out_slack $hold_slack]
    continue
  }
  dict lappend skew_groups [$clock_net getName] $name
}
dict for {net_name names} $skew_groups {
  set pins [lmap name $names {get_pins $name/CLK}]
  set xs [lmap name $names {lindex [[[$block findInst $name] findITerm CLK] getAvgXY] 1}]
  set ys [lmap name $names {lindex [[[$block findInst $name] findITerm CLK] getAvgXY] 2}]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] / double($dbu)}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] / double($dbu)}]
  insert_buffer -net $net_name -load_pins $pins -buffer_cell sky130_fd_sc_hd__clkbuf_2 \
    -location [list $x $y] -buffer_name clock_skew_buffer -net_name clock_skew_net
  stage_message [format "%d registers of %s on a clkbuf_2 at (%.1f, %.1f): %s" [llength $names] $net_name $x $y [join $names " "]]
}
report_routed "clocks delayed"

# repair slew, capacitance, setup and hold
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Drive the scan enable's first net, which runs from the south edge to the
# root of its buffer tree, from a strong buffer beside the port. Case
# analysis holds the port constant, so repair_design leaves that net alone,
# and its slew was 1.70 ns at the typical corner.
set dbu [$block getDbUnitsPerMicron]
set box [[lindex [[$block findBTerm $scan_enable_port] getBPins] 0] getBBox]
if {[$block findInst scan_enable_pin_buffer] eq "NULL"} {
  insert_buffer -net $scan_enable_port -buffer_cell sky130_fd_sc_hd__buf_16 \
    -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMax] / double($dbu) + 15}]] \
    -buffer_name scan_enable_pin_buffer -net_name scan_enable_pin
}

# Case analysis holds the scan enable at 0, so the design repair would
# leave the nets of its buffer tree alone: on run R2 two of them drove
# 17 and 18 buffers at a slew of 2.40 ns at the slow corner. The case is
# lifted for the design repair, which also keeps 5% from the slew and
# capacitance limits, since the extraction after the route put three pins
# 0.4% over the slew limit and two 2% over their capacitance limits.
unset_case_analysis [get_ports $scan_enable_port]
repair_design -slew_margin 5 -cap_margin 5
set_case_analysis 0 [get_ports $scan_enable_port]
# No pin swaps on routed nets: a swapped cell keeps its master and place, so
# its nets are not routed again and their extracted parasitics still end on
# the old pins. On run R12 the second to fourth rounds each ended their setup
# repair with pin swaps alone (5, 6 and 3 cells), which the timer counted as
# closing the tap-noise paths from s_chip_tvalid, and sign-off measured
# -0.067 ns on them.
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_pin_swap -verbose
# The typical corner, with the SRAMs' 10% derate, missed hold by 0.064 ns
# where the fast corner missed by 0.033 ns, so the margin at the fast corner
# is twice the flow's usual one.
repair_timing -hold -hold_margin 0.1 -max_buffer_percent 2 -verbose

# Legalize with every unchanged cell locked, so that only new and resized
# cells move and every kept wire still ends on its pin. Each changed cell
# keeps a site free on either side, which leaves the router room to reach
# the pins of its neighbours.
set locked {}
set changed_cells {}
set firm_changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed_cells $name
    # A resized SRAM capture register is FIRM at its pin; it may move
    # the few sites that its new width needs.
    if {[$inst getPlacementStatus] eq "FIRM"} {
      $inst setPlacementStatus PLACED
      lappend firm_changed $inst
    }
  }
}
set_placement_padding -instances [get_cells -quiet $changed_cells] -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $firm_changed {
  $inst setPlacementStatus FIRM
}
check_placement -verbose

# Drop the padding again. The diodes of the antenna repair may stand next to
# a changed cell, and the placement check holds every cell to its padding.
set_placement_padding -instances [get_cells -quiet $changed_cells] -left 0 -right 0
global_connect
check_supplies

# Drop the wires of every net on a new, resized or moved cell, so that the
# router draws them again to the new pins.
set touched [dict create]
set added 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    if {[dict get $before $name] eq [cell_state $inst]} continue
    incr changed
  } else {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
set removed [llength [lmap name [dict keys $before] {expr {[$block findInst $name] eq "NULL" ? $name : [continue]}}]]
foreach net $rehung_nets {
  dict set touched [$net getName] $net
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
stage_message "$added cells added, $changed resized or moved, $removed removed; [dict size $touched] nets to route again"

# Clear the wires of every net over the pins of those nets.
source [file join [file dirname [info script]] clear_access.tcl]
stage_message "[clear_pin_access $touched] nets over the pins of those nets to route again"

# Clear the nets whose kept wires meet their own pins past a router boundary.
stage_message "[llength [clear_split_pins]] nets with a wire on their own pin past a router boundary to route again"
global_route -end_incremental -congestion_report_file $report_dir/congestion_$stage.rpt

# The route runs in sessions of its own (flow/route_changes.tcl), so that
# a route that stops can be tried again from this database.
check_supplies
save_stage
