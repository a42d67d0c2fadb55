# Power on the bench's workload

source [file join [file dirname [info script]] open.tcl]
open_stage
set report_path $::env(STAGE_OUTPUT)
set breakdown_path [file join [file dirname $report_path] breakdown.txt]
set saif_path $::env(POWER_SAIF)
set bench_log [file rootname $saif_path].log
set spef_path [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]
set saif_scope wr_power_dump/bench/dut
set macro_mw 4.0
set least_annotated 0.95
file delete $report_path $breakdown_path
file mkdir [file dirname $report_path]

if {[info exists ::env(POWER_CASE)] && $::env(POWER_CASE) ne ""} {
  stage_message "applying $::env(POWER_CASE)"
  source $::env(POWER_CASE)
}
if {![file exists $saif_path]} {
  error "no activity at $saif_path"
}

# Take the activity only from a run that the bench passed.
if {![file exists $bench_log]} {
  error "no bench log at $bench_log"
}
set channel [open $bench_log]
set lines [lsearch -all -inline -not -regexp [split [string trim [read $channel]] \n] {^- }]
close $channel
if {[lindex $lines end] ne "BENCH PASS" || [lsearch -regexp $lines {BENCH FAIL}] >= 0} {
  error "the workload did not pass the bench in $bench_log: [lindex $lines end]"
}

set report {}
proc say {line} {
  global report
  puts $line
  lappend report $line
}

# typical corner only
set typical_lib $cell_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib
set corner_libs [dict create typical $typical_lib]
read_timing_views
regexp {_(\d)v(\d\d)\.lib$} $typical_lib -> volts hundredths
set supply [expr {$volts + $hundredths / 100.0}]

# Read the extraction before the constraints, as sign-off does.
if {$spef_path ne ""} {
  read_spef $spef_path
  set parasitics "extracted ($spef_path)"
}

# The clock tree's buffers are named clkbuf_* by the tree builder.
set tree_buffers [llength [get_cells -quiet clkbuf_*]]
if {$tree_buffers} {
  set ::clock_tree_built 1
}
read_constraints $func_sdc

# Estimate the wires of an unrouted stage. The kit's max and min rules stand
# about equally either side of its nominal ones, so the typical values are
# the mean of the slow and fast ones.
if {$spef_path eq ""} {
  foreach table {layer_rc wire_rc} {
    set typical {}
    dict for {key slow_values} [dict get [set $table] slow] {
      set fast_values [dict get [set $table] fast $key]
      dict set typical $key [lmap slow $slow_values fast $fast_values {expr {($slow + $fast) / 2.0}}]
    }
    set $table [dict create typical $typical]
  }
  set_wire_estimates
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# Verilator writes the flat netlist's instance names as they are, with '/',
# '.', '$' and brackets, which the SAIF reader rejects. Such characters are
# spelled out in a copy of the file and, for the read, in the instance names.
proc saif_name {name} {
  string map {/ _S_ . _D_ $ _U_ [ _L_ ] _R_} $name
}

set mapped_path [file join [file dirname $report_path] workload_mapped.saif]
set source [open $saif_path]
set mapped [open $mapped_path w]
while {[gets $source line] >= 0} {
  if {[regexp {^(\s*\(INSTANCE )(\S+)$} $line -> head name]} {
    set line $head[saif_name $name]
  } elseif {[regexp {^(\s*\()(\S*[/.$]\S*)( \(T0 .*)$} $line -> head name tail]} {
    set line $head[saif_name $name]$tail
  } elseif {[regexp {^\(DURATION (\d+)\)} $line -> duration]} {
    set workload_ns [expr {$duration / 1000.0}]
  }
  puts $mapped $line
}
close $source
close $mapped

set block [ord::get_db_block]
set renamed {}
set names {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set saif [saif_name [regsub -all {\\(.)} $name {\1}]]
  dict set names $saif 1
  if {$saif ne $name} {
    lappend renamed $inst $name
    $inst rename $saif
  }
}
if {[dict size $names] != [llength [$block getInsts]]} {
  error "instance names collide once spelled out for the SAIF reader"
}
read_saif -scope $saif_scope $mapped_path
foreach {inst name} $renamed {
  $inst rename $name
}
file delete $mapped_path

# Count the pins that the workload annotated. Unannotated pins take
# propagated activity, which is no measurement.
tee -quiet -variable annotation report_activity_annotation
set origins {}
foreach {-> origin count} [regexp -all -inline -line {^(\w+)\s+(\d+)$} $annotation] {
  dict set origins $origin $count
}
set pins [tcl::mathop::+ {*}[dict values $origins]]
set annotated [expr {[dict exists $origins saif] ? [dict get $origins saif] : 0}]
if {$pins == 0} {
  error "no pin counts in the annotation report:\n$annotation"
}
set fraction [expr {double($annotated) / $pins}]

say "database      $::env(STAGE_INPUT)"
say "activity      $saif_path, [format %.1f $workload_ns] ns of the workload"
say "parasitics    $parasitics"
say "clocks        [expr {$tree_buffers ? "propagated, $tree_buffers tree buffers" : "ideal, no clock tree"}]"
say "corner        tt_025C_1v80, [format %.2f $supply] V, mode func"
say [format "annotated     %d of %d pins (%.2f%%), by origin: %s" $annotated $pins [expr {100.0 * $fraction}] $origins]
if {$fraction < $least_annotated} {
  error [format "only %.2f%% of the pins have the workload's activity, under %.0f%%" \
    [expr {100.0 * $fraction}] [expr {100.0 * $least_annotated}]]
}

# groups
set scene [sta::cmd_scene]
set design [sta::design_power $scene]
set groups {total sequential combinational clock macro pad}
foreach group $groups values [lmap {a b c d} $design {list $a $b $c $d}] {
  dict set power $group [lmap value $values {expr {$value * 1e3}}]
}

# Sign-off adds 4 mW to each SRAM, on top of what its Liberty view gives.
set macros [llength [get_cells -quiet -hierarchical -filter "ref_name =~ sky130_sram_*"]]
set added_mw [expr {$macros * $macro_mw}]
set total_mw [expr {[lindex [dict get $power total] 3] + $added_mw}]

set table {}
lappend table [format "%-20s %9s %9s %9s %7s" group internal switching "total mW" share]
foreach {group label} {clock "clock network" sequential registers combinational "combinational logic" macro macros} {
  lassign [dict get $power $group] internal switching leakage total
  set row_mw [expr {$group eq "macro" ? $total + $added_mw : $internal + $switching}]
  lappend table [format "%-20s %9.3f %9.3f %9.3f %6.1f%%" $label $internal $switching $row_mw [expr {100.0 * $row_mw / $total_mw}]]
}
set cell_leakage [expr {[lindex [dict get $power total] 2] - [lindex [dict get $power macro] 2]}]
lappend table [format "%-20s %9s %9s %9.4f %6.1f%%" leakage "" "" $cell_leakage [expr {100.0 * $cell_leakage / $total_mw}]]
lappend table [format "%-20s %9s %9s %9.3f %6.1f%%" total "" "" $total_mw 100.0]
lassign [dict get $power macro] - - - liberty_macro_mw
say ""
say [format "power by group, mW: the macros' %.3f mW from Liberty and %.1f mW added (%d SRAMs at %.1f mW); leakage of the cells alone" \
  $liberty_macro_mw $added_mw $macros $macro_mw]
foreach line $table {
  say $line
}
say [format "energy        %.1f nJ over the workload" [expr {$total_mw * $workload_ns * 1e-3}]]

# OpenSTA's own report, with the SRAMs as their Liberty gives them
tee -quiet -variable native {report_power -digits 4}
say ""
say "as OpenSTA reports it, without the 4 mW added to each SRAM"
foreach line [split [string trimright $native] \n] {
  say $line
}

# Sum instance power by unit, the first level of the name. The clock tree is
# a group of its own: every cell on a clock but the clock gates, wherever the
# tree builder put its name. Buffers that the flow added are grouped by the
# last level of their names.
set unit_patterns {
  "scan enable"       {scan_enable_*}
  "port buffers"      {input* output* scan_in_buffer_* scan_out_buffer_*}
  "SRAM read buffers" {*_dout*_buffer}
  "repair buffers"    {wire* load_slew* max_cap* max_length* rebuffer* split* hold* antenna_buffer_* electrical_buffer_* ANTENNA_*}
}
set units {}
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  set ref [get_property $inst ref_name]
  if {[string match sky130_sram_* $ref] || [lsearch -exact [lmap pattern $physical_only_cells {string match $pattern $ref}] 1] >= 0} {
    continue
  }
  set levels [split $name /]
  set unit [expr {[llength $levels] > 1 ? [lindex $levels 0] : "top level"}]
  foreach {label patterns} $unit_patterns {
    if {[lsearch -exact [lmap pattern $patterns {string match $pattern [lindex $levels end]}] 1] >= 0} {
      set unit $label
      break
    }
  }
  if {![string match *dlclkp* $ref]} {
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
      if {[sta::is_clock $pin]} {
        set unit "clock tree"
      }
    }
  }
  if {![dict exists $units $unit]} {
    dict set units $unit {cells 0 internal 0.0 switching 0.0 leakage 0.0 total 0.0}
  }
  dict set units $unit cells [expr {[dict get $units $unit cells] + 1}]
  foreach key {internal switching leakage total} value [sta::instance_power $inst $scene] {
    dict set units $unit $key [expr {[dict get $units $unit $key] + $value * 1e3}]
  }
}
say ""
say "largest units, mW (SRAM macros, fill and taps left out)"
say [format "%-20s %7s %9s %9s %9s" unit cells internal switching total]
set ranked [lsort -real -decreasing -index 1 [lmap {unit values} $units {list $unit [dict get $values total]}]]
foreach entry [lrange $ranked 0 9] {
  set unit [lindex $entry 0]
  set values [dict get $units $unit]
  say [format "%-20s %7d %9.3f %9.3f %9.3f" $unit [dict get $values cells] \
    [dict get $values internal] [dict get $values switching] [dict get $values total]]
}
say [format "%d units, %.3f mW in all" [dict size $units] [tcl::mathop::+ {*}[lmap entry $ranked {lindex $entry 1}]]]

# Switching power of each net: half its capacitance times the supply squared
# times its driver's transitions per second. A net that a port drives belongs
# to no instance, so the total leaves it out.
set nets {}
set net_total 0.0
set port_total 0.0
foreach net [get_nets *] {
  set density 0.0
  set from_port 0
  foreach pin [sta::net_driver_pins $net] {
    set density [expr {$density + [lindex [get_property $pin activity] 0]}]
    if {[string first / [get_full_name $pin]] < 0} {
      set from_port 1
    }
  }
  set capacitance [$net capacitance $scene max]
  set mw [expr {0.5 * $capacitance * $supply * $supply * $density * 1e3}]
  set net_total [expr {$net_total + $mw}]
  if {$from_port} {
    set port_total [expr {$port_total + $mw}]
  }
  lappend nets [list [get_full_name $net] $mw $density $capacitance]
}
say ""
say "largest nets by switching power"
say [format "%-60s %9s %11s %9s" net mW "toggles/ns" "cap fF"]
foreach entry [lrange [lsort -real -decreasing -index 1 $nets] 0 9] {
  lassign $entry name mw density capacitance
  say [format "%-60s %9.3f %11.4f %9.1f" $name $mw [expr {$density * 1e-9}] [expr {$capacitance * 1e15}]]
}
say [format "%d nets, %.3f mW of switching in all, %.3f mW of it on nets that ports drive" [llength $nets] $net_total $port_total]

# write the report and the table
set channel [open $report_path w]
puts $channel [join $report \n]
close $channel
set channel [open $breakdown_path w]
puts $channel [join $table \n]
close $channel
stage_message [format "total %.3f mW, %.2f%% of pins annotated; wrote %s and %s" $total_mw [expr {100.0 * $fraction}] $report_path $breakdown_path]
