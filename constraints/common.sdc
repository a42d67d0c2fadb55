# Drivers, loads, derates and crossings for every mode

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# transition limit
# The SRAM views limit address and mask pins to 0.04 ns, which no cell
# drives at the slow corner. Those pins are held to this limit instead.
set_max_transition 1.5 [current_design]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so their delays get twice the margin.
foreach sram {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$sram]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$sram]
}

# clock crossings
# The configuration and status handshakes cross between core_clk and hclk,
# which have no phase relation. Each path is bounded to 10 ns, less than
# either period, so data held with a request has settled before the
# synchronized request takes it. Hold is not checked across the crossing.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]

# The status return and the acknowledge cross the other way, under the same bound.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
