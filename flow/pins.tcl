# Pin placement

source [file join [file dirname [info script]] open.tcl]
open_stage
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc macro_box {owner} {
  set inst [[ord::get_db_block] findInst $owner/u_macro]
  if {$inst eq "NULL"} {
    error "no SRAM under $owner"
  }
  return [$inst getBBox]
}

proc span {low high} {
  return [format "%.2f-%.2f" [expr {$low / double($::dbu)}] [expr {$high / double($::dbu)}]]
}

# Streams enter and leave the middle channel, between the macro rows.
set channel [span [[macro_box u_chip_buffer0] yMax] [[macro_box u_chip_buffer1] yMin]]
set_io_pin_constraint -region left:$channel -pin_names [get_ports $west_pins]
set_io_pin_constraint -region right:$channel -pin_names [get_ports $east_pins]
stage_message "west and east pins at y $channel"

# AHB-Lite, hclk, its reset and its chain come in below the register block.
set registers [macro_box u_tap_store]
set host_ports [get_ports {ahb_* hclk hresetn scan_in[7] scan_out[7]}]
set_io_pin_constraint -region bottom:[span [$registers xMin] [$registers xMax]] -pin_names $host_ports

# core_clk, its reset and the test controls come in below the issue gap,
# between FFT banks 0 and 1.
set issue [span [[macro_box u_fft_bank0] xMax] [[macro_box u_fft_bank1] xMin]]
set_io_pin_constraint -region bottom:$issue -pin_names [get_ports {core_clk core_rst_n scan_en test_mode}]

# The core chains start and end below the FFT banks.
set banks [span [[macro_box u_fft_bank0] xMin] [[macro_box u_fft_bank1] xMax]]
set core_scan_ports {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  lappend core_scan_ports scan_in\[$chain\] scan_out\[$chain\]
}
set_io_pin_constraint -region bottom:$banks -pin_names [get_ports $core_scan_ports]

place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -min_distance 2 -min_distance_in_tracks

save_stage
