name,figure,value
prw,bench_first_word_cycles,16
prw,bench_first_word_cycles_behind_commands,18
prw,bench_first_word_cycles_past_byte_127,19
prw,bench_mpps,206.5
prw,cell_area_um2,21467.3
prw,core_area_um2,77807.4
prw,die_area_um2,80304.9
prw,excepted_endpoints,632
prw,exceptions,10
prw,hold_slack_ns,0.000382
prw,max_delays_ns,15
prw,period_ns,1
prw,power_mw,249.22
prw,setup_slack_ns,-0.052085
prw,synth_cells,123617
prw,timed_endpoints,86016
prw,wire_length_um,2.0244e+06
prw_b0,bench_first_word_cycles,16
prw_b0,bench_first_word_cycles_behind_commands,18
prw_b0,bench_first_word_cycles_past_byte_127,19
prw_b0,bench_mpps,206.5
prw_b0,cell_area_um2,21615.9
prw_b0,core_area_um2,77807.4
prw_b0,die_area_um2,80304.9
prw_b0,eco_cells,2950
prw_b0,eco_moved_margin,-1429.37
prw_b0,excepted_endpoints,632
prw_b0,exceptions,10
prw_b0,hold_slack_ns,-0.000352
prw_b0,max_delays_ns,15
prw_b0,period_ns,1
prw_b0,power_mw,249.674
prw_b0,setup_slack_ns,-0.055597
prw_b0,synth_cells,161337
prw_b0,timed_endpoints,86016
prw_b0,wire_length_um,2.0224e+06
