name,figure,value
prw,bench_first_word_cycles,16
prw,bench_first_word_cycles_behind_commands,18
prw,bench_first_word_cycles_past_byte_127,19
prw,bench_mpps,206.5
prw,cell_area_um2,20422
prw,core_area_um2,77807.4
prw,die_area_um2,80304.9
prw,excepted_endpoints,632
prw,exceptions,10
prw,hold_slack_ns,-0.026321
prw,max_delays_ns,15
prw,period_ns,1
prw,power_mw,245.924
prw,setup_slack_ns,-0.154367
prw,synth_cells,122042
prw,timed_endpoints,85780
prw,wire_length_um,2.14878e+06
