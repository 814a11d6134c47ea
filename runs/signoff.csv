name,figure,value
zsm,bench_busy_end_ns,305131
zsm,bench_busy_start_ns,88471
zsm,bench_cycles,83283
zsm,bench_fft_busy_pct,94.55
zsm,bench_frames_dropped,0
zsm,cell_area_um2,2.69532e+06
zsm,core_area_um2,6.4212e+06
zsm,die_area_um2,6.53203e+06
zsm,excepted_endpoints,11940
zsm,exceptions,10
zsm,hold_slack_ns,0.111518
zsm,max_delays_ns,7.692
zsm,period_ns,7.692
zsm,power_mw,182.229
zsm,setup_slack_ns,0.217739
zsm,synth_cells,124152
zsm,timed_endpoints,104700
zsm,wire_length_um,7.57939e+06
zsm_eco,bench_busy_end_ns,305131
zsm_eco,bench_busy_start_ns,88471
zsm_eco,bench_cycles,83283
zsm_eco,bench_fft_busy_pct,94.55
zsm_eco,bench_frames_dropped,0
zsm_eco,cell_area_um2,2.69644e+06
zsm_eco,core_area_um2,6.4212e+06
zsm_eco,die_area_um2,6.53203e+06
zsm_eco,eco_cells,65
zsm_eco,excepted_endpoints,11956
zsm_eco,exceptions,10
zsm_eco,hold_slack_ns,0.111725
zsm_eco,max_delays_ns,7.692
zsm_eco,period_ns,7.692
zsm_eco,power_mw,182.287
zsm_eco,setup_slack_ns,0.217331
zsm_eco,synth_cells,124469
zsm_eco,timed_endpoints,104748
zsm_eco,wire_length_um,7.59457e+06
