# Route of the repair's changes

source [file join [file dirname [info script]] open.tcl]
open_stage
set report_dir [file dirname $::env(STAGE_OUTPUT)]/reports
file mkdir $report_dir
set name [file rootname [file tail $::env(STAGE_OUTPUT)]]

# Route only the cleared nets, along the incremental global routes. The
# other nets keep their wires.
set_routing_layers -signal met1-$top_signal_layer -clock met3-$top_signal_layer
set log $report_dir/${name}_$::env(ROUTE_ATTEMPT).log
if {![catch {tee -quiet -file $log [list detailed_route -output_drc $report_dir/$name.drc -droute_end_iter 64 -verbose 1]} error]} {
  stage_message "routed in attempt $::env(ROUTE_ATTEMPT)"
  save_stage
  exit 0
}

# A pin without an access point stops the router (DRT-1231). Its pins are
# listed for flow/clear_stuck.tcl, and the route is tried again in a new
# session, because a second route in the same session did not converge
# (run R1: 19,539 violations from its ninth iteration on).
set handle [open $log]
set stuck [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $handle]]
close $handle
if {![llength $stuck]} {
  error "route stopped: $error"
}
set handle [open $::env(STAGE_OUTPUT).stuck w]
foreach {line pin} $stuck {
  puts $handle $pin
  stage_message "attempt $::env(ROUTE_ATTEMPT) stopped with no access point at $pin"
}
close $handle
exit 3
