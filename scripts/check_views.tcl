# Hand-off views check

# The settings read these from make's environment.
foreach {name value} [list THREADS 1 KIT_DIR build/kit FLOW_HOME /opt/orfs/flow PDK_ROOT /opt/pdk \
    PROJECT_DIR [file normalize [file join [file dirname [info script]] ..]]] {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}
source [file join [file dirname [info script]] .. flow settings.tcl]

set folder [lindex $argv 0]
set case [lindex $argv 1]
set top wakerobin_eq
set pin_edges [list west $west_pins east $east_pins]
set supply_layer met5

set passed 0
set failed 0
proc result {name problems} {
  if {[llength $problems]} {
    incr ::failed
    puts "check_views: FAIL $name"
    foreach problem [lrange $problems 0 19] {
      puts "  $problem"
    }
    if {[llength $problems] > 20} {
      puts "  and [expr {[llength $problems] - 20}] more"
    }
  } else {
    incr ::passed
    puts "check_views: ok   $name"
  }
}

proc slurp {path {bytes 0}} {
  set channel [open $path]
  fconfigure $channel -translation binary
  set text [expr {$bytes ? [read $channel $bytes] : [read $channel]}]
  close $channel
  return $text
}

# Return the braced group that opens after the first match of a pattern.
proc group {text pattern} {
  if {![regexp -indices -- $pattern $text found]} {
    return ""
  }
  set start [string first "\{" $text [lindex $found 1]]
  set depth 0
  set length [string length $text]
  for {set index $start} {$index < $length} {incr index} {
    switch -- [string index $text $index] {
      "\{" { incr depth }
      "\}" {
        incr depth -1
        if {!$depth} {
          return [string range $text $start $index]
        }
      }
    }
  }
  return ""
}

# read every view
set corner_names [dict values $view_corners]
set files [list .gds .lef .v _pg.v _func.sdc _shift.sdc]
foreach name $corner_names {
  lappend files _$name.spef _$name.lib
}
set problems {}
foreach suffix $files {
  set path $folder/$top$suffix
  if {![file exists $path] || [file size $path] == 0} {
    lappend problems "no $path"
    continue
  }
  set head [expr {[string match *.gds $suffix] || [string match *.spef $suffix] ? 4096 : 0}]
  set views($suffix) [slurp $path $head]
}
result "every view present" $problems
if {[llength $problems]} {
  puts "check_views: $passed passed, $failed failed"
  exit 1
}
puts "check_views: $folder"
if {$case ne ""} {
  puts "check_views: applying $case"
  source $case
}

# GDS and SPEF headers
set problems {}
if {[string range $views(.gds) 0 3] ne "\x00\x06\x00\x02"} {
  lappend problems "$top.gds does not begin with a GDSII header"
}
foreach name $corner_names {
  if {![regexp -line "^\\*DESIGN \"$top\"" $views(_$name.spef)]} {
    lappend problems "$top\_$name.spef has no *DESIGN \"$top\" header"
  }
}
result "GDS and SPEF headers" $problems

# netlist ports, expanded to bits
set ports {}
foreach {line direction range high low name} [regexp -all -inline -line {^\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(\S+);} $views(.v)] {
  if {$range eq ""} {
    dict set ports $name $direction
  } else {
    for {set bit $low} {$bit <= $high} {incr bit} {
      dict set ports $name\[$bit\] $direction
    }
  }
}

# netlists without fill and taps, supplies only in the second
set problems {}
foreach suffix {.v _pg.v} {
  if {![regexp "module $top\[ (\]" $views($suffix)]} {
    lappend problems "$top$suffix has no module $top"
  }
  foreach pattern $physical_only_cells {
    set found [regexp -all [string map {* \\w*} $pattern] $views($suffix)]
    if {$found} {
      lappend problems "$top$suffix has $found instances of $pattern"
    }
  }
}
if {[regexp {\.VPWR\(} $views(.v)]} {
  lappend problems "$top.v connects supply pins"
}
set powered [regexp -all {\.VPWR\(VDD\)} $views(_pg.v)]
if {!$powered || ![regexp -line {^\s*inout VDD;} $views(_pg.v)] || ![regexp -line {^\s*inout VSS;} $views(_pg.v)]} {
  lappend problems "${top}_pg.v has no VDD and VSS ports or no cell on VDD"
}
if {[dict size $ports] == 0} {
  lappend problems "$top.v declares no ports"
}
puts "check_views: $top.v has [dict size $ports] port bits, ${top}_pg.v ties $powered VPWR pins to VDD"
result "netlists" $problems

# abstract outline, pins by edge and layer, supplies at both strap ends
set problems {}
lassign $die_area die_x0 die_y0 die_x1 die_y1
if {![regexp "MACRO $top\\s.*?SIZE (\\S+) BY (\\S+) ;" $views(.lef) -> width height]} {
  lappend problems "no MACRO $top with a SIZE"
} elseif {$width != $die_x1 - $die_x0 || $height != $die_y1 - $die_y0} {
  lappend problems "size $width by $height, the die is [expr {$die_x1 - $die_x0}] by [expr {$die_y1 - $die_y0}]"
}
set lef_pins {}
set edge_count [dict create west 0 east 0 south 0]
set lef_bodies {}
set name ""
foreach line [split $views(.lef) \n] {
  if {[regexp {^  PIN (\S+)} $line -> name]} {
    dict set lef_bodies $name ""
  } elseif {[regexp {^  END } $line]} {
    set name ""
  } elseif {$name ne ""} {
    dict append lef_bodies $name "$line\n"
  }
}
dict for {name body} $lef_bodies {
  set shapes {}
  foreach line [split $body \n] {
    if {[regexp {LAYER (\S+) ;} $line -> layer]} continue
    if {[regexp {RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
      lappend shapes $line $layer $x0 $y0 $x1 $y1
    }
  }
  if {$name in {VDD VSS}} {
    set use [expr {$name eq "VDD" ? "POWER" : "GROUND"}]
    if {![regexp "USE $use ;" $body]} {
      lappend problems "$name is not USE $use"
    }
    set straps [dict create west {} east {}]
    foreach {shape layer x0 y0 x1 y1} $shapes {
      if {$layer ne $supply_layer} {
        lappend problems "$name has a shape on $layer"
      } elseif {$x0 == $die_x0} {
        dict set straps west $y0 1
      } elseif {$x1 == $die_x1} {
        dict set straps east $y0 1
      } else {
        lappend problems "$name has a shape at x $x0 to $x1, off both ends"
      }
    }
    set west [lsort -real [dict keys [dict get $straps west]]]
    set east [lsort -real [dict keys [dict get $straps east]]]
    if {![llength $west] || $west ne $east} {
      lappend problems "$name has pins on [llength $west] straps at the west end and [llength $east] at the east end, not the same"
    }
    puts "check_views: $name on $supply_layer at both ends of [llength $west] straps ([expr {[llength $shapes] / 6}] shapes)"
    continue
  }
  lappend lef_pins $name
  set edge south
  foreach {side patterns} $pin_edges {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set edge $side
      }
    }
  }
  set layer [expr {$edge eq "south" ? $pin_ver_layer : $pin_hor_layer}]
  if {[llength $shapes] != 6} {
    lappend problems "$name has [expr {[llength $shapes] / 6}] shapes"
    continue
  }
  lassign $shapes shape found x0 y0 x1 y1
  set on_edge [dict get [dict create west [expr {$x0 == $die_x0}] east [expr {$x1 == $die_x1}] south [expr {$y0 == $die_y0}]] $edge]
  if {$found ne $layer || !$on_edge} {
    lappend problems "$name on $found at ($x0 $y0 $x1 $y1), expected on $layer at the $edge edge"
  } else {
    dict incr edge_count $edge
  }
}
set missing [lmap name [dict keys $ports] {expr {$name in $lef_pins ? [continue] : $name}}]
set extra [lmap name $lef_pins {expr {[dict exists $ports $name] ? [continue] : $name}}]
if {[llength $missing] || [llength $extra]} {
  lappend problems "netlist ports without a pin: [lrange $missing 0 9]; pins without a port: [lrange $extra 0 9]"
}
if {![regexp {OBS} $views(.lef)]} {
  lappend problems "no obstructions"
}
puts "check_views: [llength $lef_pins] signal pins, [dict get $edge_count west] west and [dict get $edge_count east] east on $pin_hor_layer, [dict get $edge_count south] south on $pin_ver_layer"
result "abstract" $problems

# constraints standing alone
set problems {}
foreach mode {func shift} {
  set text $views(_$mode.sdc)
  foreach word {source at_mean_arrival mean_clock_arrival constraints_dir} {
    if {[regexp -line "(^|\[\[ \])$word\\M" $text]} {
      lappend problems "$top\_$mode.sdc still uses $word"
    }
  }
  foreach clock {core_clk hclk} {
    if {![regexp "create_clock -name $clock " $text]} {
      lappend problems "$top\_$mode.sdc has no clock $clock"
    }
  }
  set driven [regexp -all -line {^set_driving_cell } $text]
  set referenced [regexp -all -line {^set_(input|output)_delay .*-reference_pin } $text]
  if {!$driven || !$referenced} {
    lappend problems "$top\_$mode.sdc has $driven driving cells and $referenced port delays from a reference pin"
  }
  puts "check_views: $top\_$mode.sdc: $driven driving cells, $referenced port delays from a reference pin"
}
# The shift mode leaves the scan enable free and bounds its delay from the
# port to 10 ns, without a hold check.
set statements [split [regsub -all {\\\n\s*} $views(_shift.sdc) { }] "\n"]
if {[llength [lsearch -all -regexp $statements {^set_case_analysis .*\{scan_en\}}]]} {
  lappend problems "$top\_shift.sdc holds scan_en"
}
set bounds [lsearch -all -inline -regexp $statements {^set_max_delay .*-from \[get_ports \{scan_en\}\]}]
if {[llength $bounds] != 1 || ![string match *-ignore_clock_latency* [lindex $bounds 0]] ||
    ![regexp {([0-9.]+)\s*$} [lindex $bounds 0] -> bound] || $bound > 10.0} {
  lappend problems "$top\_shift.sdc does not bound scan_en to 10 ns: $bounds"
}
if {![llength [lsearch -all -regexp $statements {^set_false_path .*-hold.*\{scan_en\}}]]} {
  lappend problems "$top\_shift.sdc checks hold from scan_en"
}
result "constraints" $problems

# Liberty arcs, read at the smallest load, and their order over the corners
set problems {}
set figures {}
foreach name $corner_names {
  set library $views(_$name.lib)
  set cell [group $library "cell \\(\"?$top\"?\\)"]
  if {$cell eq ""} {
    lappend problems "$top\_$name.lib has no cell $top"
    continue
  }
  set arcs {}
  foreach {pin type table} {
    m_eq_tdata[0] rising_edge cell_rise
    s_chip_tdata[0] setup_rising rise_constraint
    s_chip_tdata[0] hold_rising rise_constraint
    core_clk max_clock_tree_path cell_rise
    core_clk min_clock_tree_path cell_rise
  } {
    set body [group $cell "pin\\(\"[string map {[ \\[ ] \\]} $pin]\"\\)"]
    set value ""
    foreach timing [regexp -all -inline {timing\(\) \{.*?\n      \}} $body] {
      if {[regexp "timing_type : $type;" $timing]} {
        regexp "$table\\(\[^)\]*\\) \\\{\[^\}\]*?values\\(\"(\[-0-9.\]+)" $timing -> value
      }
    }
    if {$value eq ""} {
      lappend problems "$top\_$name.lib: no $type $table at $pin"
      continue
    }
    dict set figures $name "$pin $type" $value
    lappend arcs "$pin $type $value"
  }
  puts "check_views: $top\_$name.lib: [join $arcs {, }] ns"
}
if {![llength $problems]} {
  foreach arc {{m_eq_tdata[0] rising_edge} {core_clk max_clock_tree_path} {s_chip_tdata[0] hold_rising}} {
    set values [lmap name $corner_names {dict get $figures $name $arc}]
    if {!([lindex $values 0] > [lindex $values 1] && [lindex $values 1] > [lindex $values 2])} {
      lappend problems "$arc is not slowest at [lindex $corner_names 0] and fastest at [lindex $corner_names 2]: $values"
    }
  }
}
result "timing models" $problems

# Read the models as checked back in a session of their own, where any
# warning counts.
set problems {}
set script [file join [pwd] $folder logs check_views_read.tcl]
set channel [open $script w]
foreach name $corner_names {
  set copy [file join [pwd] $folder logs check_views_$name.lib]
  set library [open $copy w]
  puts -nonewline $library $views(_$name.lib)
  close $library
  puts $channel [list read_liberty $copy]
}
close $channel
set openroad [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
if {[catch {exec $openroad -exit -no_init -threads 1 $script 2>@1} log]} {
  lappend problems "OpenROAD failed: [lindex [split $log \n] end]"
}
foreach line [regexp -all -inline -line {^.*(WARNING|ERROR|Error).*$} $log] {
  lappend problems $line
}
result "timing models read back" $problems

puts "check_views: $passed passed, $failed failed"
if {$failed} {
  exit 1
}
