# Routed layout check

source [file join [file dirname [info script]] .. flow settings.tcl]

# outline targets
set target_utilization 46.0
set utilization_tolerance 1.0
set target_aspect 2.2
set aspect_tolerance 0.02
set core_inset 10.0

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/final.odb"}]
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "build/final.spef"}]
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "slow"}]

set passed 0
set failed 0
proc result {name problems} {
  if {[llength $problems]} {
    incr ::failed
    puts "check_layout: FAIL $name"
    foreach problem $problems {
      puts "  $problem"
    }
  } else {
    incr ::passed
    puts "check_layout: ok   $name"
  }
}

# Stop on a missing input, since a check without its data is no pass.
foreach file [list $database $spef] {
  if {![file exists $file]} {
    puts "check_layout: FAIL no file $file"
    exit 1
  }
}
read_db $database
puts "check_layout: $database at the $corner corner"
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  puts "check_layout: applying $::env(CHECK_CASE)"
  source $::env(CHECK_CASE)
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]
set core_area [expr {[$core dx] / $dbu * [$core dy] / $dbu}]

# Sum cell areas by kind. Fill cells count as free space.
set macro_area 0.0
set tap_area 0.0
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] / $dbu * [$master getHeight] / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match sky130_fd_sc_hd__tapvpwrvgnd_* $name]} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {![string match sky130_fd_sc_hd__fill_* $name] && ![string match sky130_fd_sc_hd__decap_* $name]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set used [expr {$cell_area + $tap_area + $macro_area}]
set utilization [expr {100.0 * $used / $core_area}]
puts [format "check_layout: die %.1f x %.1f um, core %.0f um2" $die_width $die_height $core_area]
puts [format "check_layout: %d standard cells %.0f um2, taps %.0f um2, macros %.0f um2" \
  $cells $cell_area $tap_area $macro_area]
puts [format "check_layout: utilization %.2f%% of the core" $utilization]

# Give the outline that puts the same area at the target, at 2.2:1.
set needed [expr {$used / ($target_utilization / 100.0)}]
set a $target_aspect
set b [expr {-2.0 * $core_inset * ($target_aspect + 1.0)}]
set c [expr {4.0 * $core_inset * $core_inset - $needed}]
set height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
puts [format "check_layout: a die of %.0f x %.0f um puts these cells at %.0f%%" \
  [expr {$target_aspect * $height}] $height $target_utilization]

set problems {}
if {abs($utilization - $target_utilization) > $utilization_tolerance} {
  lappend problems [format "utilization %.2f%%, target %.0f%% +/- %.0f" $utilization $target_utilization $utilization_tolerance]
}
result "utilization" $problems

set problems {}
set aspect [expr {$die_width / $die_height}]
if {abs($aspect - $target_aspect) > $aspect_tolerance} {
  lappend problems [format "die is %.3f:1 west to east, target %.1f:1" $aspect $target_aspect]
}
result "outline" $problems

# Read one corner's views and the routed parasitics.
set corner_lib [dict create \
  slow $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib \
  typical $cell_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib \
  fast $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib]
read_liberty [dict get $corner_lib $corner]
foreach sram $sram_masters {
  read_liberty $kit_dir/${sram}_TT_1p8V_25C.lib
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
tee -quiet -variable spef_log [list read_spef $spef]
if {[regexp -all -line {^\[(WARNING|ERROR) } $spef_log]} {
  puts -nonewline $spef_log
  puts "check_layout: FAIL reading $spef"
  exit 1
}

# Insertion delay and skew at every register and SRAM clock pin
proc clock_sinks {clock} {
  set sinks [all_registers -clock_pins -clock $clock]
  if {$clock eq "core_clk"} {
    set sinks [concat $sinks [get_pins {u_*/u_macro/clk0 u_*/u_macro/clk1}]]
  }
  return [lsort -unique $sinks]
}
# Name the clock gate above a sink, or the clock port where none is.
proc clock_source {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return port
    }
    set inst [$driver getInst]
    if {[string match *dlclkp* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        break
      }
    }
  }
  return port
}

set problems {}
foreach clock {core_clk hclk} {
  set arrivals {}
  set named {}
  set by_source [dict create]
  foreach pin [clock_sinks $clock] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      lappend problems "$clock: no arrival at [get_full_name $pin]"
      continue
    }
    lappend arrivals $arrival
    lappend named [list $arrival [get_full_name $pin]]
    dict lappend by_source [clock_source $pin] $arrival
  }
  set named [lsort -real -index 0 $named]
  foreach {label entries} [list earliest [lrange $named 0 4] latest [lrange $named end-4 end]] {
    foreach entry $entries {
      puts [format "check_layout: %s at %s, %s: %.3f ns at %s" $clock $corner $label {*}$entry]
    }
  }
  dict for {source times} $by_source {
    set times [lsort -real $times]
    puts [format "check_layout: %s at %s from %s: %d clock pins, insertion delay %.3f to %.3f ns (mean %.3f)" \
      $clock $corner $source [llength $times] [lindex $times 0] [lindex $times end] \
      [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
  }
  if {![llength $arrivals]} {
    lappend problems "$clock: no clock pins found"
    continue
  }
  set arrivals [lsort -real $arrivals]
  set total 0.0
  foreach arrival $arrivals {
    set total [expr {$total + $arrival}]
  }
  set low [lindex $arrivals 0]
  set high [lindex $arrivals end]
  puts [format "check_layout: %s at %s: %d clock pins, insertion delay %.3f to %.3f ns (mean %.3f), skew %.3f ns" \
    $clock $corner [llength $arrivals] $low $high [expr {$total / [llength $arrivals]}] [expr {$high - $low}]]
}
result "clock figures at $corner" $problems

puts "check_layout: $passed passed, $failed failed"
if {$failed} {
  exit 1
}
