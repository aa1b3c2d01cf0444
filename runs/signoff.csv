name,figure,value
fpc_bank,bench_headers_per_cycle,1
fpc_bank,bench_headers_per_cycle_code0,1
fpc_bank,bench_idle_latency_cycles,21
fpc_bank,bench_reverse_headers_per_cycle,0.9972
fpc_bank,cell_area_um2,3136.22
fpc_bank,core_area_um2,13471.7
fpc_bank,die_area_um2,13729.8
fpc_bank,excepted_endpoints,0
fpc_bank,exceptions,1
fpc_bank,hold_slack_ns,0.002066
fpc_bank,period_ns,0.833
fpc_bank,power_mw,89.3029
fpc_bank,setup_slack_ns,0.009803
fpc_bank,synth_cells,12542
fpc_bank,timed_endpoints,22151
fpc_bank,wire_length_um,268891
fpc_bank_frr,bench_headers_per_cycle,1
fpc_bank_frr,bench_headers_per_cycle_code0,1
fpc_bank_frr,bench_idle_latency_cycles,21
fpc_bank_frr,bench_reverse_headers_per_cycle,0.9972
fpc_bank_frr,cell_area_um2,3182.38
fpc_bank_frr,core_area_um2,13471.7
fpc_bank_frr,die_area_um2,13729.8
fpc_bank_frr,eco_cells,290
fpc_bank_frr,excepted_endpoints,0
fpc_bank_frr,exceptions,1
fpc_bank_frr,hold_slack_ns,0.003278
fpc_bank_frr,period_ns,0.833
fpc_bank_frr,power_mw,89.3677
fpc_bank_frr,setup_slack_ns,0.009421
fpc_bank_frr,synth_cells,12911
fpc_bank_frr,timed_endpoints,22168
fpc_bank_frr,wire_length_um,269268
fpc_front,bench_headers_per_cycle,1
fpc_front,bench_headers_per_cycle_code0,1
fpc_front,bench_idle_latency_cycles,21
fpc_front,bench_reverse_headers_per_cycle,0.9972
fpc_front,cell_area_um2,3562.01
fpc_front,core_area_um2,5400.43
fpc_front,die_area_um2,5567.93
fpc_front,excepted_endpoints,0
fpc_front,exceptions,1
fpc_front,hold_slack_ns,0.004345
fpc_front,period_ns,0.833
fpc_front,power_mw,24.1897
fpc_front,setup_slack_ns,0.004681
fpc_front,synth_cells,17400
fpc_front,timed_endpoints,26408
fpc_front,wire_length_um,177925
fpc_top,bench_headers_per_cycle,1
fpc_top,bench_headers_per_cycle_code0,1
fpc_top,bench_idle_latency_cycles,21
fpc_top,bench_reverse_headers_per_cycle,0.9948
fpc_top,cell_area_um2,4670.98
fpc_top,core_area_um2,92474.4
fpc_top,die_area_um2,93165.3
fpc_top,excepted_endpoints,6961
fpc_top,exceptions,14
fpc_top,hold_slack_ns,0.00371
fpc_top,max_delays_ns,0.833
fpc_top,period_ns,0.833
fpc_top,power_mw,411.133
fpc_top,setup_slack_ns,0.006479
fpc_top,synth_cells,20332
fpc_top,timed_endpoints,36964
fpc_top,wire_length_um,324921
fpc_top_frr,bench_headers_per_cycle,1
fpc_top_frr,bench_headers_per_cycle_code0,1
fpc_top_frr,bench_idle_latency_cycles,21
fpc_top_frr,bench_reverse_headers_per_cycle,0.9948
fpc_top_frr,cell_area_um2,4671.5
fpc_top_frr,core_area_um2,92474.4
fpc_top_frr,die_area_um2,93165.3
fpc_top_frr,excepted_endpoints,6961
fpc_top_frr,exceptions,14
fpc_top_frr,hold_slack_ns,0.004048
fpc_top_frr,max_delays_ns,0.833
fpc_top_frr,period_ns,0.833
fpc_top_frr,power_mw,411.076
fpc_top_frr,setup_slack_ns,0.006479
fpc_top_frr,synth_cells,20332
fpc_top_frr,timed_endpoints,37012
fpc_top_frr,top_cells_changed,0
fpc_top_frr,wire_length_um,324925
