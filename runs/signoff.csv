name,figure,value
alnwick_demod,bench_bist_cycles,30846
alnwick_demod,bench_engine_busy_pct,45
alnwick_demod,bench_lost_samples,0
alnwick_demod,bench_records_dropped,5
alnwick_demod,bench_window_cycles,5711
alnwick_demod,cell_area_um2,921686
alnwick_demod,core_area_um2,4.105e+06
alnwick_demod,die_area_um2,6.60696e+06
alnwick_demod,excepted_endpoints,12208
alnwick_demod,exceptions,21
alnwick_demod,hold_slack_ns,0.038389
alnwick_demod,max_delays_ns,8.695
alnwick_demod,period_ns,8.695
alnwick_demod,power_mw,48.0954
alnwick_demod,setup_slack_ns,0.0028
alnwick_demod,synth_cells,44468
alnwick_demod,timed_endpoints,50674
alnwick_demod,wire_length_um,3.96875e+06
