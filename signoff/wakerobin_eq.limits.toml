# wakerobin-eq limits
kind = "block"
kit = "sky130hd"
cells = 76000

# corners
[[corner]]
name = "ss_100C_1v60"
role = "slow"
[[corner]]
name = "tt_025C_1v80"
role = "typical"
[[corner]]
name = "ff_n40C_1v95"
role = "fast"

[limits]
ir_drop_pct = 3.0

# signals on met1 to met4, met5 for power only
[routing]
top_layer = "met4"
top_supply_layer = "met5"

# every macro taken as active
[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0
sky130_sram_1kbyte_1rw1r_32x256_8 = 4.0

[timing]
max_delay_ns = 10.0

# clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 12.121
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.35]

# west edge
[[timing.port]]
name = ["s_chip_*", "s_replay_*"]
modes = ["func"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]

[[timing.port]]
name = "s_tap_*"
modes = ["func"]
input_ns = [0.0, 4.8]
output_ns = [0.0, 4.8]

# east edge
[[timing.port]]
name = "s_llr_*"
modes = ["func"]
input_ns = [0.0, 6.6]
output_ns = [0.0, 6.6]

[[timing.port]]
name = "m_eq_*"
modes = ["func"]
input_ns = [0.0, 6.1]
output_ns = [0.0, 6.1]

# south edge
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# drivers and loads
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20.0

# nine macros at full size
[[goal]]
figure = "macro_area_um2"
min = 2467000

# one first pass and one cancellation pass per block period
[[goal]]
figure = "bench_block_period_cycles"
max = 4125

[[goal]]
figure = "bench_first_pass_latency"
max = 1200

[[goal]]
figure = "bench_cancel_latency"
max = 1500

[[goal]]
figure = "bench_first_pass_latency_spread"
max = 0

[[goal]]
figure = "bench_cancel_latency_spread"
max = 0

# outline fixed at RTL freeze: standard cells, taps and macros at 46% of the
# core on a 2.2:1 rectangle, west to east, give a die of 4,035 by 1,834 um
[[goal]]
figure = "die_area_um2"
min = 7399000
max = 7401000

# release 1.1: power on the bench's workload at typical, macros at 4 mW each
[[goal]]
figure = "power_mw"
max = 115.0
