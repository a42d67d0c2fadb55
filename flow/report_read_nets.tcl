# SRAM read-data nets

source [file join [file dirname [info script]] open.tcl]
open_stage
read_timing_views
set_wire_estimates
read_constraints $func_sdc
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Take parasitics from the slow extraction if there is one, else from the
# global routes, else from the placement.
set routed 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]]} {
    set routed 1
    break
  }
}
if {[info exists ::env(SPEF_SLOW)] && $::env(SPEF_SLOW) ne ""} {
  read_spef -corner slow $::env(SPEF_SLOW)
  set source "extracted"
} elseif {$routed} {
  estimate_parasitics -global_routing
  set source "global route estimate"
} else {
  estimate_parasitics -placement
  set source "placement estimate"
}
set scene [sta::find_scene slow]

# Read each kit's output load limit from its timing view.
foreach sram $sram_masters {
  set stream [open $kit_dir/${sram}_TT_1p8V_25C.lib]
  set text [read $stream]
  close $stream
  if {![regexp {bus\(dout0\)\s*\{[^\}]*?max_capacitance\s*:\s*([0-9.eE+-]+)} $text -> limit]} {
    error "no max_capacitance on dout0 in the $sram view"
  }
  set cap_limit($sram) [expr {$limit * 1000.0}]
}

proc distance {a b} {
  lassign [$a getAvgXY] -> ax ay
  lassign [$b getAvgXY] -> bx by
  return [expr {(abs($ax - $bx) + abs($ay - $by)) / $::dbu}]
}

# Measure the wire as routed, as globally routed, or as the half perimeter
# of its pins.
proc wire_length {net pin} {
  set kind [expr {[$net getWire] ne "NULL" ? "-detailed_route" : [llength [$net getGuides]] ? "-global_route" : ""}]
  if {$kind ne ""} {
    tee -quiet -variable log [list report_wire_length -net [get_nets -of_objects [get_pins $pin]] $kind]
    if {![regexp {wire length: ([0-9.]+) ?um} $log -> length]} {
      error "no routed length for $pin: $log"
    }
    return $length
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] -> x y
    lappend xs $x
    lappend ys $y
  }
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                 [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $::dbu}]
}

# list every read-data pin
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] in $sram_masters ? $inst : [continue]}}]]
set over 0
set pins 0
puts [format "%-34s %5s %-34s %-26s %8s %8s %8s %8s" pin loads "first load" master "distance" "farthest" "wire um" "cap fF"]
foreach inst $srams {
  set limit $cap_limit([[$inst getMaster] getName])
  foreach port {dout0 dout1} {
    set worst_cap 0.0
    set worst_distance 0.0
    set worst_wire 0.0
    set port_over 0
    set first_masters {}
    foreach iterm [$inst getITerms] {
      if {![string match $port\\\[* [[$iterm getMTerm] getName]]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set name [$inst getName]/[[$iterm getMTerm] getName]
      set loads [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
      # rank the loads without antenna diodes
      set logic [lmap load $loads {expr {[string match *__diode_* [[[$load getInst] getMaster] getName]] ? [continue] : $load}}]
      set ranked [lsort -real -index 0 [lmap load $logic {list [distance $iterm $load] $load}]]
      lassign [lindex $ranked 0] near first
      set far [lindex $ranked end 0]
      set length [wire_length $net $name]
      set cap [expr {[[get_nets -of_objects [get_pins $name]] capacitance $scene max] * 1e15}]
      set first_master [[[$first getInst] getMaster] getName]
      puts [format "%-34s %5d %-34s %-26s %8.1f %8.1f %8.1f %8.2f%s" $name [llength $loads] \
        [string range [[$first getInst] getName] end-33 end] $first_master $near $far $length $cap \
        [expr {$cap > $limit ? "  over" : ""}]]
      set worst_cap [expr {max($worst_cap, $cap)}]
      set worst_distance [expr {max($worst_distance, $near)}]
      set worst_wire [expr {max($worst_wire, $length)}]
      if {$cap > $limit} {
        incr port_over
      }
      dict incr first_masters $first_master
      incr pins
    }
    lappend summary [format "%-28s %-5s %8.1f %8.1f %8.2f %6.2f %4d  %s" [$inst getName] $port \
      $worst_distance $worst_wire $worst_cap $limit $port_over $first_masters]
    incr over $port_over
  }
}

# summary by port
puts ""
puts "read-data nets by port, $source at the slow corner"
puts [format "%-28s %-5s %8s %8s %8s %6s %4s  %s" macro port "nearest" "wire um" "cap fF" limit over "first loads"]
foreach line $summary {
  puts $line
}
stage_message "$over of $pins read-data pins over their capacitance limit ($source)"
if {$over} {
  error "$over SRAM read-data pins over their capacitance limit"
}
