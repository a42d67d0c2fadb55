# Cell changes between two databases

set limit 250
set list_path [expr {[info exists ::env(COUNT_LIST)] ? $::env(COUNT_LIST) : ""}]

# Filler is removed and placed again by the ECO, so it is left out.
proc cells_of {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sky130_fd_sc_hd__fill_* $master]} continue
    dict set cells [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# read both databases
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(COUNT_START_DB)
set start [cells_of [[$start_db getChip] getBlock]]
puts "count_changes: [dict size $start] cells in $::env(COUNT_START_DB)"
read_db $::env(COUNT_DB)
set block [ord::get_db_block]
if {[info exists ::env(COUNT_CASE)] && $::env(COUNT_CASE) ne ""} {
  puts "count_changes: applying $::env(COUNT_CASE)"
  source $::env(COUNT_CASE)
}
set final [cells_of $block]
puts "count_changes: [dict size $final] cells in $::env(COUNT_DB)"

# sort every cell into one kind of change
set kinds {added removed resized moved}
foreach kind $kinds {
  set names($kind) {}
}
dict for {name state} $final {
  if {![dict exists $start $name]} {
    lappend names(added) $name
    continue
  }
  lassign [dict get $start $name] master x y orient
  lassign $state new_master new_x new_y new_orient
  if {$master ne $new_master} {
    lappend names(resized) $name
  } elseif {$x != $new_x || $y != $new_y || $orient ne $new_orient} {
    lappend names(moved) $name
  }
}
dict for {name state} $start {
  if {![dict exists $final $name]} {
    lappend names(removed) $name
  }
}

# report, and list the names for the frozen check
foreach kind $kinds {
  puts [format "count_changes: %-8s %d" $kind [llength $names($kind)]]
}
if {$list_path ne ""} {
  set channel [open $list_path w]
  foreach kind $kinds {
    foreach name [lsort $names($kind)] {
      set state [expr {[dict exists $final $name] ? [dict get $final $name] : [dict get $start $name]}]
      puts $channel "$kind $name [lindex $state 0]"
    }
  }
  close $channel
  puts "count_changes: names in $list_path"
}

# A resized cell is a changed cell, so it counts against the limit with the
# added and moved ones. Removed cells are reported but not counted.
set counted [expr {[llength $names(added)] + [llength $names(resized)] + [llength $names(moved)]}]
if {$counted > $limit} {
  puts "count_changes: FAIL $counted cells added, resized or moved, over the limit of $limit"
  exit 1
}
puts "count_changes: PASS $counted cells added, resized or moved, within the limit of $limit"
