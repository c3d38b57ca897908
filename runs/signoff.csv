name,figure,value
dibang_rwv,bench_cycles_per_track_byte,2.9408
dibang_rwv,bench_record_latency_cycles,12
dibang_rwv,bench_sustained_end_ns,96626
dibang_rwv,bench_sustained_start_ns,13683
dibang_rwv,cell_area_um2,1.65787e+06
dibang_rwv,core_area_um2,5.35792e+06
dibang_rwv,die_area_um2,5.46078e+06
dibang_rwv,excepted_endpoints,1324
dibang_rwv,exceptions,15
dibang_rwv,hold_slack_ns,0.092891
dibang_rwv,max_delays_ns,7.407
dibang_rwv,period_ns,7.407
dibang_rwv,power_mw,69.8516
dibang_rwv,setup_slack_ns,0.22556
dibang_rwv,synth_cells,56438
dibang_rwv,timed_endpoints,96268
dibang_rwv,wire_length_um,5.13469e+06
