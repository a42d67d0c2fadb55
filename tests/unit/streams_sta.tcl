# Stream unit timing with ideal clocks

read_liberty $::env(LIBERTY)
read_verilog $::env(NETLIST)
link_design $::env(TOP)

create_clock -name clk -period 12.121 [get_ports clk]
set_clock_uncertainty 0.35 [get_clocks clk]

# other core units drive and take the internal ports
set core_inputs [delete_from_list [all_inputs] [get_ports {clk s_*}]]
set_input_delay 2.5 -clock clk $core_inputs
set_output_delay 4.0 -clock clk [delete_from_list [all_outputs] [get_ports -quiet s_*]]

# stream ports take the interface budgets, 6.6 ns on the east edge
set_input_delay 5.5 -clock clk [get_ports -quiet {s_chip_* s_replay_* s_tap_*}]
set_output_delay 5.5 -clock clk [get_ports -quiet {s_chip_tready s_replay_tready s_tap_tready}]
set_input_delay 6.6 -clock clk [get_ports -quiet s_llr_*]
set_output_delay 6.6 -clock clk [get_ports -quiet s_llr_tready]
set_load 0.02 [all_outputs]

report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay max
report_worst_slack -max
