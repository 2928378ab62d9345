name,figure,value
duckweed_stage,bench_bus_latency_cycles,5
duckweed_stage,bench_elements_per_kcycle,32000
duckweed_stage,bench_latency_cycles,17
duckweed_stage,cell_area_um2,3540.34
duckweed_stage,core_area_um2,7047.18
duckweed_stage,die_area_um2,7422.42
duckweed_stage,excepted_endpoints,0
duckweed_stage,exceptions,10
duckweed_stage,hold_slack_ns,0.001981
duckweed_stage,period_ns,0.941176
duckweed_stage,power_mw,61.23
duckweed_stage,setup_slack_ns,0.001605
duckweed_stage,synth_cells,18467
duckweed_stage,timed_endpoints,47451
duckweed_stage,wire_length_um,272842
