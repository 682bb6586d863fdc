name,figure,value
bte,bench_blocks_lost,0
bte,bench_passthrough_cycles,2
bte,bench_pilot_symbols_per_cycle,2
bte,bench_retrain_cycles,1082
bte,bench_steer_cycles,48
bte,cell_area_um2,1.29022e+06
bte,core_area_um2,4.02257e+06
bte,die_area_um2,4.11182e+06
bte,excepted_endpoints,612
bte,exceptions,21
bte,hold_slack_ns,0.038307
bte,max_delays_ns,67.407
bte,period_ns,7.407
bte,power_mw,101.515
bte,setup_slack_ns,0.049657
bte,synth_cells,61954
bte,timed_endpoints,55358
bte,wire_length_um,5.52492e+06
