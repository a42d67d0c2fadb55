name,figure,value
wakerobin_eq,bench_block_period_cycles,2976
wakerobin_eq,bench_cancel_latency,1400
wakerobin_eq,bench_cancel_latency_spread,0
wakerobin_eq,bench_first_pass_latency,1100
wakerobin_eq,bench_first_pass_latency_spread,0
wakerobin_eq,cell_area_um2,852372
wakerobin_eq,core_area_um2,7.27304e+06
wakerobin_eq,die_area_um2,7.40019e+06
wakerobin_eq,excepted_endpoints,18760
wakerobin_eq,exceptions,12
wakerobin_eq,hold_slack_ns,0.100288
wakerobin_eq,max_delays_ns,10
wakerobin_eq,period_ns,12.121
wakerobin_eq,power_mw,95.7127
wakerobin_eq,setup_slack_ns,0.01083
wakerobin_eq,synth_cells,97609
wakerobin_eq,timed_endpoints,49704
wakerobin_eq,wire_length_um,5.22841e+06
wakerobin_eq_eco,bench_block_period_cycles,3564
wakerobin_eq_eco,bench_cancel_latency,1400
wakerobin_eq_eco,bench_cancel_latency_spread,0
wakerobin_eq_eco,bench_first_pass_latency,1100
wakerobin_eq_eco,bench_first_pass_latency_spread,0
wakerobin_eq_eco,cell_area_um2,853127
wakerobin_eq_eco,core_area_um2,7.27304e+06
wakerobin_eq_eco,die_area_um2,7.40019e+06
wakerobin_eq_eco,excepted_endpoints,18762
wakerobin_eq_eco,exceptions,12
wakerobin_eq_eco,hold_slack_ns,0.100288
wakerobin_eq_eco,max_delays_ns,10
wakerobin_eq_eco,period_ns,12.121
wakerobin_eq_eco,power_mw,98.2906
wakerobin_eq_eco,setup_slack_ns,0.056476
wakerobin_eq_eco,synth_cells,97982
wakerobin_eq_eco,timed_endpoints,49710
wakerobin_eq_eco,wire_length_um,5.23945e+06
