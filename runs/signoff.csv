name,figure,value
wakerobin_eq,bench_block_period_cycles,2976
wakerobin_eq,bench_cancel_latency,1400
wakerobin_eq,bench_cancel_latency_spread,0
wakerobin_eq,bench_first_pass_latency,1100
wakerobin_eq,bench_first_pass_latency_spread,0
wakerobin_eq,cell_area_um2,822434
wakerobin_eq,core_area_um2,6.42736e+06
wakerobin_eq,die_area_um2,6.54638e+06
wakerobin_eq,excepted_endpoints,670
wakerobin_eq,exceptions,11
wakerobin_eq,hold_slack_ns,-0.064125
wakerobin_eq,max_delays_ns,10
wakerobin_eq,period_ns,12.121
wakerobin_eq,power_mw,127.098
wakerobin_eq,setup_slack_ns,-0.575264
wakerobin_eq,synth_cells,98333
wakerobin_eq,timed_endpoints,40788
wakerobin_eq,wire_length_um,4.14046e+06
