# Tap cells

source [file join [file dirname [info script]] open.tcl]
open_stage

tapcell -distance $tap_distance -tapcell_master $tap_master
global_connect
check_supplies

save_stage
