name,figure,value
dpd_phase,bench_idle_end_ns,2946.38
dpd_phase,bench_idle_start_ns,1070.79
dpd_phase,bench_latency_cycles,12
dpd_phase,bench_load_end_ns,917.108
dpd_phase,bench_load_start_ns,512.116
dpd_phase,bench_samples_per_cycle,8
dpd_phase,cell_area_um2,6710.28
dpd_phase,core_area_um2,10843.4
dpd_phase,die_area_um2,11310.7
dpd_phase,excepted_endpoints,0
dpd_phase,exceptions,2
dpd_phase,hold_slack_ns,0.007743
dpd_phase,period_ns,0.90422
dpd_phase,power_mw,26.9249
dpd_phase,setup_slack_ns,0.007698
dpd_phase,synth_cells,48744
dpd_phase,timed_endpoints,17324
dpd_phase,wire_length_um,203297
