# Scan flop replacement

source [file join [file dirname [info script]] open.tcl]
open_stage
set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm $scan_enable_port] getNet]
if {$scan_enable eq "NULL"} {
  error "$scan_enable_port has no net"
}

# Swap each flop for its scan twin under the same name, keeping every
# connection, and put its scan enable on the port. Each scan input takes
# the flop's own output until the chains are stitched after placement.
set swapped [dict create]
set unknown {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_flops $master]} {
    if {[regexp {__(e?df|dlx|dlr)} $master]} {
      lappend unknown "[$inst getName] ($master)"
    }
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_master [$db findMaster [dict get $scan_flops $master]]
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  set output [$scan_inst findITerm Q]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block ${name}_scan_q]
  }
  [$scan_inst findITerm SCD] connect [$output getNet]
  dict incr swapped $master
}
if {[llength $unknown]} {
  error "flops with no scan twin: [join [lrange $unknown 0 9] {, }]"
}
dict for {master count} $swapped {
  stage_message "$count $master swapped for [dict get $scan_flops $master]"
}

global_connect
check_supplies
save_stage
