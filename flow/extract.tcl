# Extraction of the routed wires

source [file join [file dirname [info script]] open.tcl]
open_stage

# Take the kit's worst-case rules for the slow corner and its best-case rules
# for the fast one, and the process's resistance per cut, which the technology
# LEF leaves out.
set corner $::env(EXTRACT_CORNER)
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set rules [dict get {slow max fast min typical nom} $corner]
set cut_ohms {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}
dict for {layer ohms} $cut_ohms {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# extract
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
write_spef $::env(STAGE_OUTPUT)
stage_message "wrote $::env(STAGE_OUTPUT)"
