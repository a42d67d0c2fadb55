# wakerobin-eq scan shift mode

source /opt/signoff/sdc.tcl
set constraints_dir [file dirname [file normalize [info script]]]

# clocks, both shifted at 25 MHz from their own ports
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.35 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
create_clock -name hclk -period 40.0 [get_ports hclk]
set_clock_uncertainty -setup 0.35 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Bypass the reset synchronizers, as the tester does for the whole of a
# scan test. The scan enable is left free and bounded below, so that its
# tree, the shift through SI and the capture through D are all checked at
# the shift period.
set_case_analysis 1 [get_ports test_mode]

# The tester holds both resets released while it shifts, so that no chain
# is cleared between its scan input and output.
set_case_analysis 1 [get_ports {core_rst_n hresetn}]

source $constraints_dir/common.sdc

# core_clk ports, chains 0 to 6
set core_outside [at_mean_arrival core_clk]
set core_inputs [get_ports -filter "direction == input" {s_chip_* s_replay_* s_tap_* s_llr_* m_eq_*}]
set core_outputs [get_ports -filter "direction == output" {s_chip_* s_replay_* s_tap_* s_llr_* m_eq_*}]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 10.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_input_delay {*}$core_outside -max 10.0 $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max 10.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs
set_output_delay {*}$core_outside -max 10.0 $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out

# hclk ports, chain 7
set host_outside [at_mean_arrival hclk]
set host_inputs [get_ports -filter "direction == input" {ahb_* scan_in[7]}]
set host_outputs [get_ports -filter "direction == output" {ahb_* scan_out[7]}]
set_input_delay {*}$host_outside -max 10.0 $host_inputs
set_input_delay {*}$host_outside -min 0.0 $host_inputs
set_output_delay {*}$host_outside -max 10.0 $host_outputs
set_output_delay {*}$host_outside -min 0.0 $host_outputs

# scan enable
# It reaches the flops and clock gates of both clocks, which run from their
# own ports, so a budget against either clock's edge would make its paths
# into the other clock crossings, which the 10 ns input budget alone would
# fill. The tester instead changes it between the shift and the capture, at
# least 10 ns before a rising edge of either clock and at least 10 ns after
# one. Its delay from the port to every scan-enable pin is bounded by those
# 10 ns, whatever the latency of either tree, so that it settles before the
# next edge; hold is not checked, since it never changes within 10 ns of
# an edge.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
