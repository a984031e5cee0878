name,figure,value
alnwick_demod,bench_bist_cycles,30846
alnwick_demod,bench_engine_busy_pct,57
alnwick_demod,bench_lost_samples,0
alnwick_demod,bench_records_dropped,5
alnwick_demod,bench_window_cycles,5711
alnwick_demod,bench_workload_ksps,4003
alnwick_demod,cell_area_um2,1.02779e+06
alnwick_demod,core_area_um2,5.00757e+06
alnwick_demod,die_area_um2,7.73997e+06
alnwick_demod,excepted_endpoints,16651
alnwick_demod,exceptions,38
alnwick_demod,hold_slack_ns,0.0746
alnwick_demod,max_delays_ns,62.39
alnwick_demod,period_ns,8.695
alnwick_demod,power_mw,32.9106
alnwick_demod,setup_slack_ns,0.872127
alnwick_demod,synth_cells,42395
alnwick_demod,timed_endpoints,70390
alnwick_demod,wire_length_um,3.8794e+06
alnwick_demod_eco,bench_bist_cycles,30846
alnwick_demod_eco,bench_engine_busy_pct,57
alnwick_demod_eco,bench_lost_samples,0
alnwick_demod_eco,bench_records_dropped,5
alnwick_demod_eco,bench_window_cycles,5711
alnwick_demod_eco,bench_workload_ksps,4003
alnwick_demod_eco,cell_area_um2,1.0262e+06
alnwick_demod_eco,core_area_um2,5.00757e+06
alnwick_demod_eco,die_area_um2,7.73997e+06
alnwick_demod_eco,excepted_endpoints,13627
alnwick_demod_eco,exceptions,22
alnwick_demod_eco,hold_slack_ns,0.068973
alnwick_demod_eco,max_delays_ns,8.695
alnwick_demod_eco,period_ns,8.695
alnwick_demod_eco,power_mw,32.5085
alnwick_demod_eco,setup_slack_ns,0.770142
alnwick_demod_eco,synth_cells,42011
alnwick_demod_eco,timed_endpoints,56341
alnwick_demod_eco,wire_length_um,3.86625e+06
