name,figure,value
dibang_rwv,bench_cycles_per_track_byte,2.9408
dibang_rwv,bench_record_latency_cycles,12
dibang_rwv,bench_sustained_end_ns,107413
dibang_rwv,bench_sustained_start_ns,14127
dibang_rwv,cell_area_um2,1.59908e+06
dibang_rwv,core_area_um2,5.35792e+06
dibang_rwv,die_area_um2,5.46078e+06
dibang_rwv,excepted_endpoints,1260
dibang_rwv,exceptions,15
dibang_rwv,hold_slack_ns,0.082726
dibang_rwv,max_delays_ns,8.333
dibang_rwv,period_ns,8.333
dibang_rwv,power_mw,57.4903
dibang_rwv,setup_slack_ns,1.06263
dibang_rwv,synth_cells,55960
dibang_rwv,timed_endpoints,92870
dibang_rwv,wire_length_um,5.06251e+06
dibang_rwv_eco,bench_cycles_per_track_byte,2.9408
dibang_rwv_eco,bench_record_latency_cycles,12
dibang_rwv_eco,bench_sustained_end_ns,107413
dibang_rwv_eco,bench_sustained_start_ns,14127
dibang_rwv_eco,cell_area_um2,1.60698e+06
dibang_rwv_eco,core_area_um2,5.35792e+06
dibang_rwv_eco,die_area_um2,5.46078e+06
dibang_rwv_eco,excepted_endpoints,1324
dibang_rwv_eco,exceptions,15
dibang_rwv_eco,hold_slack_ns,0.082714
dibang_rwv_eco,max_delays_ns,8.333
dibang_rwv_eco,period_ns,8.333
dibang_rwv_eco,power_mw,57.8498
dibang_rwv_eco,setup_slack_ns,1.0626
dibang_rwv_eco,synth_cells,55892
dibang_rwv_eco,timed_endpoints,93302
dibang_rwv_eco,wire_length_um,5.10334e+06
