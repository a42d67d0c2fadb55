# wakerobin-eq functional mode

source /opt/signoff/sdc.tcl
set constraints_dir [file dirname [file normalize [info script]]]

# core clock
create_clock -name core_clk -period 12.121 [get_ports core_clk]
set_clock_uncertainty -setup 0.35 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# fabric clock
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold scan shift off and the reset synchronizers in use, as in operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source $constraints_dir/common.sdc

# resets
# The core reset is asserted and released asynchronously and reaches only
# its two-flop synchronizer, so only a bound on its delay is checked, not
# hold.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# west edge: chips and replayed chips
set core_outside [at_mean_arrival core_clk]
set chip_inputs [get_ports -filter "direction == input" {s_chip_* s_replay_*}]
set chip_outputs [get_ports -filter "direction == output" {s_chip_* s_replay_*}]
set_input_delay {*}$core_outside -max 5.5 $chip_inputs
set_input_delay {*}$core_outside -min 0.0 $chip_inputs
set_output_delay {*}$core_outside -max 5.5 $chip_outputs
set_output_delay {*}$core_outside -min 0.0 $chip_outputs

# west edge: taps
set tap_inputs [get_ports -filter "direction == input" s_tap_*]
set tap_outputs [get_ports -filter "direction == output" s_tap_*]
set_input_delay {*}$core_outside -max 4.8 $tap_inputs
set_input_delay {*}$core_outside -min 0.0 $tap_inputs
set_output_delay {*}$core_outside -max 4.8 $tap_outputs
set_output_delay {*}$core_outside -min 0.0 $tap_outputs

# east edge: LLRs
set llr_inputs [get_ports -filter "direction == input" s_llr_*]
set llr_outputs [get_ports -filter "direction == output" s_llr_*]
set_input_delay {*}$core_outside -max 6.6 $llr_inputs
set_input_delay {*}$core_outside -min 0.0 $llr_inputs
set_output_delay {*}$core_outside -max 6.6 $llr_outputs
set_output_delay {*}$core_outside -min 0.0 $llr_outputs

# east edge: equalized chips
set eq_inputs [get_ports -filter "direction == input" m_eq_*]
set eq_outputs [get_ports -filter "direction == output" m_eq_*]
set_input_delay {*}$core_outside -max 6.1 $eq_inputs
set_input_delay {*}$core_outside -min 0.0 $eq_inputs
set_output_delay {*}$core_outside -max 6.1 $eq_outputs
set_output_delay {*}$core_outside -min 0.0 $eq_outputs

# south edge: AHB-Lite
set host_outside [at_mean_arrival hclk]
set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$host_outside -max 8.0 $ahb_inputs
set_input_delay {*}$host_outside -min 0.0 $ahb_inputs
set_output_delay {*}$host_outside -max 8.0 $ahb_outputs
set_output_delay {*}$host_outside -min 0.0 $ahb_outputs

# hresetn is released on a rising edge of hclk, as AHB-Lite requires, under
# the AHB budget. The address-phase flag and the reset synchronizer take it
# straight, so their recovery and removal are timed against hclk.
set_input_delay {*}$host_outside -max 8.0 [get_ports hresetn]
set_input_delay {*}$host_outside -min 0.0 [get_ports hresetn]

# south edge: scan chains, half a period of their own clock
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 6.061 $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max 6.061 $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_input_delay {*}$host_outside -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$host_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$host_outside -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$host_outside -min 0.0 [get_ports {scan_out[7]}]
