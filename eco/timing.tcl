# Setup repair of the revision-B ECO on its own extraction
#
# The ECO sizes its patch on placement estimates. On run R5's database it
# left -0.302 ns at sign-off, on paths from the engine's accept through the
# patch into revision A's drop counter and abort gating, where a nor4_4 of
# the patch drove 45.6 fF of wire in 1.29 ns. This stage times the routed
# ECO on the extraction of its own wires, and repairs the endpoints that
# miss, within what the cell limit leaves:
# - cells that the ECO added may be resized or buffered, since each counts
#   as added either way;
# - an old gate on a missing path may take a larger drive of its own kind
#   where that fits on its own sites, and counts as resized;
# - every other cell is held, and no cell moves.
# The changed cells are legalized alone and their nets cleared; the route
# follows in sessions of its own (flow/route_changes.sh). It exits with 2
# when no endpoint misses.

source [file join $::env(PROJECT_DIR) flow open.tcl]
source [file join $::env(PROJECT_DIR) flow clear_access.tcl]
set cell_limit [expr {[info exists ::env(ECO_CELL_LIMIT)] ? $::env(ECO_CELL_LIMIT) : 250}]
# Diodes that the antenna repair after this stage may still add. It added
# 14 on run R5's ECO.
set diode_reserve 30
# Margin of the repair over the sign-off's zero. On the extraction of run
# R5's ECO the flow's timer read -0.297 ns where sign-off read -0.302.
# Revision A's own paths from 0.047 ns up are left alone.
set setup_margin 0.03

open_stage
read_timing_views
set_dont_use $dont_use_cells
set_wire_estimates
set ::clock_tree_built 1
set block [ord::get_db_block]
check_nets_routed
set dbu [$block getDbUnitsPerMicron]
# The extraction comes before the constraints: the SDC's port budgets take
# as reference the register nearest the mean clock arrival, measured when
# the SDC is read. Read ahead of the extraction, on run R6's ECO, it took a
# register 0.13 ns early at the slow corner (u_bin_unit/hg_k1_3[0][18]
# against sign-off's u_fft_butterfly/point2_out[1]), and the stage read
# the input path s_chip_tvalid to u_sequencer/job_kind[1] at +0.12 ns where
# sign-off read -0.004 ns; read after it, the stage reads 0.00 ns.
# Estimate every net from its placement first, so that the nets which the
# repair makes or changes are timed with wires. The extraction replaces the
# estimate on every routed net. Without it, on run R12's ECO, the repair
# timed its new nets with pins alone (EST-0027) and split six loads onto a
# buf_1 that drove 0.12 pF once routed, 1.8 ns where it had counted none.
estimate_parasitics -placement
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)
read_constraints $func_sdc
foreach {key pin} [array get ::clock_arrival::chosen] {
  if {[regexp {^([^,]+),(.+)$} $key -> clock label]} {
    stage_message "port budgets of $clock count from $label"
  }
}
set stage [regsub {_unrouted$} [file rootname [file tail $::env(STAGE_OUTPUT)]] {}]
set report_path [file dirname $::env(STAGE_OUTPUT)]/reports/$stage.rpt
file mkdir [file dirname $report_path]

# The ECO's own changes, from its report.
set channel [open $::env(ECO_REPORT)]
set section ""
set eco_added [dict create]
set eco_resized [dict create]
set eco_moved 0
foreach line [split [read $channel] \n] {
  if {[regexp {^(added|removed|resized|moved) \((\d+)\)$} $line -> section count]} {
    if {$section eq "moved"} {
      set eco_moved $count
    }
    continue
  }
  if {![string match "  *" $line]} {
    set section ""
    continue
  }
  regexp {^\s+(\S+)} $line -> name
  switch -- $section {
    added { dict set eco_added $name 1 }
    resized { dict set eco_resized $name 1 }
  }
}
close $channel
# and those of the rounds before this one, from their reports
set earlier 0
foreach path [expr {[info exists ::env(ECO_TIMING_REPORTS)] ? $::env(ECO_TIMING_REPORTS) : {}}] {
  set channel [open $path]
  set section ""
  foreach line [split [read $channel] \n] {
    if {[regexp {^(added|resized in place) \((\d+)\)$} $line -> section count]} continue
    if {![string match "  *" $line]} {
      set section ""
      continue
    }
    regexp {^\s+(\S+)} $line -> name
    if {$section eq "added"} {
      dict set eco_added $name 1
      incr earlier
    } elseif {$section eq "resized in place" && ![dict exists $eco_resized $name]} {
      dict set eco_resized $name 1
      incr earlier
    }
  }
  close $channel
}
foreach name [dict keys $eco_added] {
  if {[$block findInst $name] eq "NULL"} {
    error "the ECO's report names $name, which the database lacks"
  }
}
set used [expr {[dict size $eco_added] + [dict size $eco_resized] + $eco_moved}]
stage_message "the ECO changed $used cells: [dict size $eco_added] added, [dict size $eco_resized] resized, $eco_moved moved, $earlier of them in earlier rounds"

proc worst_figures {} {
  return [format "setup WNS %.3f ns, TNS %.3f ns at slow; hold WNS %.3f ns at fast" \
    [worst_slack -corner slow -max] [total_negative_slack -corner slow -max] [worst_slack -corner fast -min]]
}
set before [worst_figures]

# Write the report of a round that changes nothing, and leave with 2.
proc end_unchanged {reason} {
  set report [open $::report_path w]
  puts $report "Setup repair of the ECO on its own extraction, $::env(STAGE_INPUT)"
  puts $report "before: $::before"
  puts $report $reason
  puts $report "added (0)"
  puts $report "resized in place (0)"
  close $report
  exit 2
}
stage_message "extracted: $before"

# Drivers of the patch's nets over the slew or capacitance limit, in
# either mode. The ECO's design repair times a net without wires, and on
# run R6's ECO the job_done net that the patch extends came out at 104.6 fF
# against 91.56.
unset_case_analysis [get_ports $scan_enable_port]
tee -quiet -variable electrical_log {report_check_types -max_slew -max_capacitance -violators -corner slow}
set_case_analysis 0 [get_ports $scan_enable_port]
set over_drivers [dict create]
foreach line [split $electrical_log \n] {
  if {![regexp {^(\S+)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} $line -> pin_name]} continue
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} continue
  set sta_net [get_nets -of_objects $pin]
  set net [sta::sta_to_db_net $sta_net]
  if {$net eq "NULL"} continue
  set on_patch 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[dict exists $eco_added [[$iterm getInst] getName]]} {
      set on_patch 1
    }
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$on_patch && $driver ne ""} {
    dict set over_drivers [$driver getName] [list $driver $sta_net]
  }
}
stage_message "[dict size $over_drivers] drivers of the patch's nets over a limit"
# The endpoints under the margin, and the cells on their worst paths,
# found after the report above, whose update of the timer left earlier
# paths dangling (a segmentation fault on R6's ECO).
set paths [find_timing_paths -path_delay max -corner slow -group_path_count 200 \
  -endpoint_path_count 1 -slack_max $setup_margin]
if {![llength $paths] && ![dict size $over_drivers]} {
  stage_message "no endpoint under a slack of $setup_margin ns"
  end_unchanged "no endpoint under $setup_margin ns and no net of the patch over a limit, no change"
}
set path_insts [dict create]
set path_nets [dict create]
set lines {}
foreach path $paths {
  set endpoint [get_full_name [get_property $path endpoint]]
  lappend lines [format "  %8.3f  %s" [get_property $path slack] $endpoint]
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    # A port on the path (an input's start) has no cell.
    if {[$pin is_top_level_port]} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$inst eq "NULL"} continue
    dict set path_insts [$inst getName] $inst
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {$net ne "NULL"} {
      dict set path_nets [$net getName] $net
    }
  }
}
stage_message "[llength $paths] endpoints under $setup_margin ns, [dict size $path_insts] cells on their paths"
puts [join $lines \n]

proc is_state {master} {
  return [expr {[regexp {__(s?e?df|s?dlclkp|dl[xr])} $master] || [string match sky130_sram_* $master]}]
}

# Placed cells by row, for the room that a resize in place has: from a
# cell's left edge to the next cell's in its row, or the core's edge.
set rows [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {PLACED LOCKED FIRM COVER}} continue
  dict lappend rows [[$inst getBBox] yMin] $inst
}
proc room_of {inst} {
  global rows block
  set box [$inst getBBox]
  set edge [[$block getCoreArea] xMax]
  foreach other [dict get $rows [$box yMin]] {
    if {$other eq $inst} continue
    set left [[$other getBBox] xMin]
    if {$left >= [$box xMin] && $left < $edge} {
      set edge $left
    }
  }
  return [expr {$edge - [$box xMin]}]
}
# The larger drives of a cell's kind that fit in its room, smallest first.
proc drives_in_place {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(sky130_fd_sc_hd__.*_)(\d+)$} $name -> stem drive]} {
    return {}
  }
  set room [room_of $inst]
  set found {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set other [$master getName]
      if {[string first $stem $other] == 0 &&
          [regexp {^\d+$} [string range $other [string length $stem] end] other_drive] &&
          $other_drive > $drive && [$master getWidth] <= $room} {
        lappend found [list $other_drive $master]
      }
    }
  }
  return [lmap item [lsort -integer -index 0 $found] {lindex $item 1}]
}

# Free for the repair: the ECO's added cells, and every old cell on a net
# of the paths or of the added cells. Held: every other cell and net.
set free_nets $path_nets
dict for {name one} $eco_added {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set free_nets [$net getName] $net
    }
  }
}
set free_old [dict create]
dict for {name net} $free_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![dict exists $eco_added [$inst getName]] && [[$inst getMaster] getType] eq "CORE" && ![$inst isDoNotTouch]} {
      dict set free_old [$inst getName] [$inst getMaster]
    }
  }
}
set held_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $eco_added $name] && ![dict exists $free_old $name] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_insts $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![dict exists $free_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
stage_message "[dict size $free_nets] nets and [dict size $free_old] old cells free, [llength $held_insts] cells held"

# The buffering builds each net's tree from the incremental global route,
# which on a net that keeps its detailed wires can miss pins: the repair
# then warns RSZ-0075 and stops with RSZ-0074. The free nets' wires are
# cleared before the incremental route opens, and the route after the
# repair lays them again along their guides.
set cleared 0
dict for {name net} $free_nets {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
stage_message "wires of $cleared free nets cleared"
global_route -start_incremental
set names_before [dict create]
foreach inst [$block getInsts] {
  dict set names_before [$inst getName] 1
}
set eco_masters [dict create]
dict for {name one} $eco_added {
  dict set eco_masters $name [[$block findInst $name] getMaster]
}

# Buffers first, then sizes, in two repairs. The buffering cannot place a
# buffer in front of a held cell (RSZ-3006), so every cell on the free nets
# stays free for it, and it resizes nothing. The sizing then holds each
# old cell that has no room to grow on its own sites: on run R5's ECO the
# repair chose larger drives for the engine's busy flop and its inverter
# twice, and both had to be undone. A repair after such an undo, in the
# same session, stopped with RSZ-0074, so nothing is undone between the
# two. Buffers are allowed what the limit leaves after the diode reserve
# and a reserve of 15 resized old cells.
# A buffering that stops leaves its last move half made, so the round is
# then dropped unsaved and exits with 3, and make runs it again without
# buffering. On run R5's ECO one stopped at once with RSZ-0074.
# Neither repair swaps the inputs of a gate. A swap connects a gate's pin
# to its other input's net, which the stage may hold: on run R13's ECO
# every buffering and sizing of the first two rounds stopped so, with
# ODB-0373 on u_fft_issue/_0892_, an input of the nor3_4 that drives
# job_done, and with nothing held the repair swapped the pins of four gates
# whose wires it does not clear.
set spare [expr {$cell_limit - $used - $diode_reserve - 15}]
set buffering [expr {!([info exists ::env(ECO_NO_BUFFERING)] && $::env(ECO_NO_BUFFERING))}]
if {$spare > 0 && $buffering} {
  set percent [expr {100.0 * $spare / [llength [$block getInsts]]}]
  stage_message "buffering with up to $spare buffers"
  if {[catch {repair_timing -setup -setup_margin $setup_margin -sequence "buffer,split" \
      -max_buffer_percent $percent -max_passes 200 -skip_pin_swap} message]} {
    stage_message "buffering stopped: $message; the round is dropped"
    exit 3
  }
  stage_message "buffered: [worst_figures]"
} elseif {!$buffering} {
  stage_message "no buffering in this run of the round"
}
# Hold every old cell when the limit leaves no room for a resize, so that
# the sizing works on the ECO's own cells alone. On a copy of run R13's
# routed patch a second round that undid its seven resizes to fit read
# -16.161 ns after them.
set added_now 0
foreach inst [$block getInsts] {
  if {![dict exists $names_before [$inst getName]]} {
    incr added_now
  }
}
set resize_room [expr {$cell_limit - $diode_reserve - $used - $added_now}]
set no_room 0
dict for {name master} $free_old {
  set inst [$block findInst $name]
  if {$resize_room <= 0 || ![llength [drives_in_place $inst]]} {
    $inst setDoNotTouch 1
    lappend held_insts $inst
    incr no_room
  }
}
stage_message "sizing, with $no_room old cells without room held, room for $resize_room resizes"
if {[catch {repair_timing -setup -setup_margin $setup_margin -sequence "sizeup" -max_passes 200 \
    -skip_pin_swap} message]} {
  stage_message "sizing stopped: $message"
}
stage_message "sized: [worst_figures]"

# An old cell that the repair made larger keeps the largest drive of its
# kind that fits in its room, no larger than the repair's choice, or its
# own.
set resized_old [dict create]
set undone {}
dict for {name master} $free_old {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst getMaster] eq $master} continue
  set chosen [$inst getMaster]
  # A held cell that the repair resized is held again once its size is set
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $master
  set kept ""
  foreach candidate [drives_in_place $inst] {
    if {[$candidate getWidth] <= [$chosen getWidth]} {
      set kept $candidate
    }
  }
  if {$kept eq ""} {
    $inst setDoNotTouch $held
    lappend undone $name
    continue
  }
  $inst swapMaster $kept
  $inst setDoNotTouch $held
  stage_message "$name resized in place from [$master getName] to [$kept getName] (repair chose [$chosen getName])"
  dict set resized_old $name $master
}
if {[llength $undone]} {
  stage_message "resizes of [join $undone {, }] undone, for want of room"
}
stage_message "resizes kept in place: [worst_figures]"

set electrical_resized [dict create]
# Mend each driver over a limit by a larger drive of its kind, where it is
# the ECO's own cell or has room on its own sites, or else by a buffer
# beside it that takes every load.
set dbu [$block getDbUnitsPerMicron]
set index 0
dict for {name pair} $over_drivers {
  lassign $pair inst sta_net
  set master [$inst getMaster]
  set larger ""
  if {[dict exists $eco_added $name]} {
    if {[regexp {^(sky130_fd_sc_hd__\w+_)(\d+)$} [$master getName] -> stem drive]} {
      foreach size {2 4 8 12 16} {
        if {$size > $drive && [[ord::get_db] findMaster $stem$size] ne "NULL"} {
          set larger [[ord::get_db] findMaster $stem$size]
          break
        }
      }
    }
  } elseif {![dict exists $resized_old $name]} {
    set larger [lindex [drives_in_place $inst] 0]
  }
  if {$larger ne ""} {
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster $larger
    $inst setDoNotTouch $held
    if {![dict exists $eco_added $name]} {
      dict set resized_old $name $master
      dict set electrical_resized $name 1
    }
    stage_message "$name resized from [$master getName] to [$larger getName] for its net's limits"
    continue
  }
  $inst setDoNotTouch 0
  lassign [$inst getLocation] x y
  insert_buffer -net $sta_net -buffer_cell sky130_fd_sc_hd__buf_8 \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name eco_electrical_buffer_$index -net_name eco_electrical_net_$index
  stage_message "$name: its loads moved to a new buffer beside it"
  incr index
}

# Changed cells: new ones, the ECO's cells resized here, and old ones
# resized in place.
set new_here {}
foreach inst [$block getInsts] {
  if {![dict exists $names_before [$inst getName]]} {
    lappend new_here $inst
  }
}
set eco_resized_here {}
dict for {name master} $eco_masters {
  if {[[$block findInst $name] getMaster] ne $master} {
    lappend eco_resized_here [$block findInst $name]
  }
}
if {![llength $new_here] && ![dict size $resized_old] && ![llength $eco_resized_here]} {
  stage_message "no change that holds in place"
  end_unchanged "no change that holds in place"
}
set resized_again 0
dict for {name master} $resized_old {
  if {[dict exists $eco_resized $name]} {
    incr resized_again
  }
}
set total [expr {$used + [llength $new_here] + [dict size $resized_old] - $resized_again}]
stage_message "[llength $new_here] cells added and [dict size $resized_old] old cells resized here: $total of $cell_limit with the ECO's"
# Where the round's changes and the diode reserve come over the limit,
# resizes of old cells are undone, the one with the most setup slack at
# its output first, until they fit. On run R13's ECO the first round
# buffered with 42 cells and then resized 21 old cells where 15 were
# reserved, 227 of 250 with the 30 kept for diodes over the limit. A
# resize for a net's limits is kept.
set over [expr {$total + $diode_reserve - $cell_limit}]
if {$over > 0} {
  set ranked {}
  dict for {name master} $resized_old {
    if {[dict exists $eco_resized $name] || [dict exists $electrical_resized $name]} continue
    set worst 1e9
    foreach iterm [[$block findInst $name] getITerms] {
      if {![$iterm isOutputSignal]} continue
      set pin [get_pins -quiet $name/[[$iterm getMTerm] getName]]
      if {$pin eq "" || [catch {get_property $pin slack_max} slack] || ![string is double -strict $slack]} continue
      set worst [expr {min($worst, $slack)}]
    }
    lappend ranked [list $worst $name $master]
  }
  foreach item [lsort -real -decreasing -index 0 $ranked] {
    if {$over <= 0} break
    lassign $item slack name master
    set inst [$block findInst $name]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster $master
    $inst setDoNotTouch $held
    dict unset resized_old $name
    incr over -1
    incr total -1
    stage_message "$name back to [$master getName] within the limit (slack [format %.3f $slack] ns at its output)"
  }
  stage_message "within the limit: [worst_figures]; $total of $cell_limit"
}
if {$total + $diode_reserve > $cell_limit} {
  error "$total cells changed, with $diode_reserve kept for diodes over the limit of $cell_limit"
}

# Legalize the new buffers and the ECO's resized cells alone, a free site
# either side, as the ECO does. On run R6's ECO a resized a21oi_4 of the
# patch overlapped its neighbour where it stood.
foreach inst $held_insts {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
set movable [concat $new_here $eco_resized_here]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $movable $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach inst $movable {
  $inst setPlacementStatus PLACED
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
if {[llength $movable]} {
  set_placement_padding -instances [get_cells [lmap inst $movable {$inst getName}]] -left 1 -right 1
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
check_supplies

# Clear the nets of every cell whose master or place changed, and the nets
# over their pins.
set changed [concat $new_here $eco_resized_here]
dict for {name master} $resized_old {
  lappend changed [$block findInst $name]
}
set touched [clear_cell_nets $changed]
stage_message "[llength $changed] cells changed, [clear_pin_access $touched] nets over their pins to route again"
global_route -end_incremental
set renewed [route_skipped_nets]
stage_message "[llength $renewed] nets that the incremental global route left without a route routed again: [join $renewed {, }]"
set after [worst_figures]
stage_message "repaired, changed nets estimated: $after"

set report [open $report_path w]
puts $report "Setup repair of the ECO on its own extraction, $::env(STAGE_INPUT)"
puts $report "before: $before"
puts $report "after, changed nets estimated: $after"
puts $report ""
puts $report "endpoints under $setup_margin ns before ([llength $paths])"
puts $report [join $lines \n]
puts $report "added ([llength $new_here])"
foreach inst $new_here {
  lassign [$inst getLocation] x y
  puts $report [format "  %-50s %-28s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
puts $report "resized in place ([dict size $resized_old])"
dict for {name master} $resized_old {
  puts $report [format "  %-50s %s to %s" $name [$master getName] [[[$block findInst $name] getMaster] getName]]
}
close $report
save_stage
