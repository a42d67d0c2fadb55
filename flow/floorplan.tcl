# Floorplan

source [file join [file dirname [info script]] open.tcl]

# libraries and netlist
read_lef $tech_lef
read_lef $cell_lef
foreach sram $sram_masters {
  read_lef $kit_dir/$sram.lef
}
read_timing_views
read_verilog $::env(STAGE_INPUT)
link_design wakerobin_eq
set_dont_use $dont_use_cells
stage_message "linked [llength [get_cells *]] instances"

# outline and rows
initialize_floorplan -die_area $die_area -core_area $core_area -site $site

# routing tracks
make_tracks li1 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.17 -y_pitch 0.34
make_tracks met1 -x_offset 0.17 -x_pitch 0.34 -y_offset 0.17 -y_pitch 0.34
make_tracks met2 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.23 -y_pitch 0.46
make_tracks met3 -x_offset 0.34 -x_pitch 0.68 -y_offset 0.34 -y_pitch 0.68
make_tracks met4 -x_offset 0.46 -x_pitch 0.92 -y_offset 0.46 -y_pitch 0.92
make_tracks met5 -x_offset 1.70 -x_pitch 3.40 -y_offset 1.70 -y_pitch 3.40

# Spread the tie cells' loads, so that no constant net crosses the die.
repair_tie_fanout -separation $tie_separation sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation $tie_separation sky130_fd_sc_hd__conb_1/HI

# Remove the synthesis buffers. ABC strings weak buffers on wide enables,
# up to 1.5 ns each at the slow corner, and the repair after placement
# buffers those nets again by their wire length.
remove_buffers

report_design_area
save_stage
