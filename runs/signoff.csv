name,figure,value
duckweed,bench_bus_latency_cycles,5
duckweed,bench_elements_per_kcycle,32000
duckweed,bench_latency_cycles,17
duckweed,cell_area_um2,5551.89
duckweed,core_area_um2,46852.6
duckweed,die_area_um2,47956.5
duckweed,excepted_endpoints,3394
duckweed,exceptions,30
duckweed,hold_slack_ns,-0.00718
duckweed,max_delays_ns,10.941
duckweed,period_ns,0.941176
duckweed,power_mw,286.554
duckweed,setup_slack_ns,0.01842
duckweed,synth_cells,23682
duckweed,timed_endpoints,145359
duckweed,wire_length_um,382137
duckweed_eco,bench_bus_latency_cycles,5
duckweed_eco,bench_elements_per_kcycle,32000
duckweed_eco,bench_latency_cycles,17
duckweed_eco,cell_area_um2,5574.01
duckweed_eco,core_area_um2,46852.6
duckweed_eco,die_area_um2,47956.5
duckweed_eco,excepted_endpoints,3411
duckweed_eco,exceptions,30
duckweed_eco,hold_slack_ns,0.002791
duckweed_eco,max_delays_ns,10.941
duckweed_eco,period_ns,0.941176
duckweed_eco,power_mw,286.291
duckweed_eco,setup_slack_ns,0.018678
duckweed_eco,synth_cells,23784
duckweed_eco,timed_endpoints,145396
duckweed_eco,wire_length_um,384860
duckweed_stage,bench_bus_latency_cycles,5
duckweed_stage,bench_elements_per_kcycle,32000
duckweed_stage,bench_latency_cycles,17
duckweed_stage,cell_area_um2,3384.98
duckweed_stage,core_area_um2,6757.83
duckweed_stage,die_area_um2,7125.36
duckweed_stage,excepted_endpoints,0
duckweed_stage,exceptions,9
duckweed_stage,hold_slack_ns,0.001752
duckweed_stage,period_ns,0.941176
duckweed_stage,power_mw,60.9122
duckweed_stage,setup_slack_ns,0.014762
duckweed_stage,synth_cells,15435
duckweed_stage,timed_endpoints,52249
duckweed_stage,wire_length_um,270325
