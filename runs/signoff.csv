name,figure,value
fpc_bank,bench_headers_per_cycle,1
fpc_bank,bench_idle_latency_cycles,21
fpc_bank,bench_reverse_headers_per_cycle,0.9972
fpc_bank,cell_area_um2,2958.44
fpc_bank,core_area_um2,13471.7
fpc_bank,die_area_um2,13729.8
fpc_bank,excepted_endpoints,0
fpc_bank,exceptions,2
fpc_bank,hold_slack_ns,-0.090711
fpc_bank,period_ns,0.833
fpc_bank,power_mw,86.6107
fpc_bank,setup_slack_ns,-0.135037
fpc_bank,synth_cells,12542
fpc_bank,timed_endpoints,17692
fpc_bank,wire_length_um,259129
fpc_front,bench_headers_per_cycle,1
fpc_front,bench_idle_latency_cycles,21
fpc_front,bench_reverse_headers_per_cycle,0.9972
fpc_front,cell_area_um2,3553.26
fpc_front,core_area_um2,5400.43
fpc_front,die_area_um2,5567.93
fpc_front,excepted_endpoints,0
fpc_front,exceptions,2
fpc_front,hold_slack_ns,-0.004848
fpc_front,period_ns,0.833
fpc_front,power_mw,22.4943
fpc_front,setup_slack_ns,-0.001702
fpc_front,synth_cells,17400
fpc_front,timed_endpoints,21278
fpc_front,wire_length_um,177618
