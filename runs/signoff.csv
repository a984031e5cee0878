name,figure,value
alnwick_demod,bench_bist_cycles,30846
alnwick_demod,bench_engine_busy_pct,45
alnwick_demod,bench_lost_samples,0
alnwick_demod,bench_records_dropped,5
alnwick_demod,bench_window_cycles,5711
alnwick_demod,cell_area_um2,949748
alnwick_demod,core_area_um2,4.35373e+06
alnwick_demod,die_area_um2,6.92153e+06
alnwick_demod,excepted_endpoints,12560
alnwick_demod,exceptions,21
alnwick_demod,hold_slack_ns,0.037182
alnwick_demod,max_delays_ns,8.695
alnwick_demod,period_ns,8.695
alnwick_demod,power_mw,49.7852
alnwick_demod,setup_slack_ns,0.374967
alnwick_demod,synth_cells,46200
alnwick_demod,timed_endpoints,52804
alnwick_demod,wire_length_um,3.63213e+06
