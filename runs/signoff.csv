name,figure,value
bte,bench_blocks_lost,0
bte,bench_passthrough_cycles,2
bte,bench_pilot_symbols_per_cycle,2
bte,bench_retrain_cycles,1082
bte,bench_steer_cycles,48
bte,cell_area_um2,1.23446e+06
bte,core_area_um2,4.02257e+06
bte,die_area_um2,4.11182e+06
bte,excepted_endpoints,612
bte,exceptions,21
bte,hold_slack_ns,0.050179
bte,max_delays_ns,67.407
bte,period_ns,7.407
bte,power_mw,86.6112
bte,setup_slack_ns,0.053836
bte,synth_cells,62210
bte,timed_endpoints,55457
bte,wire_length_um,5.4329e+06
bte_eco,bench_blocks_lost,0
bte_eco,bench_passthrough_cycles,2
bte_eco,bench_pilot_symbols_per_cycle,2
bte_eco,bench_retrain_cycles,1082
bte_eco,bench_steer_cycles,48
bte_eco,cell_area_um2,1.23329e+06
bte_eco,core_area_um2,4.02257e+06
bte_eco,die_area_um2,4.11182e+06
bte_eco,eco_cell_share_pct,0
bte_eco,excepted_endpoints,612
bte_eco,exceptions,21
bte_eco,hold_slack_ns,0.050179
bte_eco,max_delays_ns,67.407
bte_eco,period_ns,7.407
bte_eco,power_mw,86.4485
bte_eco,setup_slack_ns,0.053793
bte_eco,synth_cells,80725
bte_eco,timed_endpoints,55457
bte_eco,wire_length_um,5.30749e+06
