name,figure,value
zsm,bench_busy_end_ns,305131
zsm,bench_busy_start_ns,88471
zsm,bench_cycles,83283
zsm,bench_fft_busy_pct,94.55
zsm,bench_frames_dropped,0
zsm,cell_area_um2,2.75331e+06
zsm,core_area_um2,6.4212e+06
zsm,die_area_um2,6.53203e+06
zsm,excepted_endpoints,11940
zsm,exceptions,10
zsm,hold_slack_ns,0.08843
zsm,max_delays_ns,7.692
zsm,period_ns,7.692
zsm,power_mw,181.511
zsm,setup_slack_ns,0.209967
zsm,synth_cells,124152
zsm,timed_endpoints,104700
zsm,wire_length_um,7.58788e+06
