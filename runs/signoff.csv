name,figure,value
privet_tlc,bench_cycles,7555
privet_tlc,bench_port_headers_per_cycle,2
privet_tlc,bench_workload_end_ns,3290
privet_tlc,bench_workload_start_ns,1290
privet_tlc,cell_area_um2,4722.4
privet_tlc,core_area_um2,110509
privet_tlc,die_area_um2,111314
privet_tlc,die_aspect_ratio,1.61138
privet_tlc,excepted_endpoints,399
privet_tlc,exceptions,11
privet_tlc,hold_slack_ns,0.005825
privet_tlc,max_delays_ns,6
privet_tlc,period_ns,1
privet_tlc,power_mw,199.276
privet_tlc,setup_slack_ns,0.05515
privet_tlc,synth_cells,18852
privet_tlc,timed_endpoints,28149
privet_tlc,wire_length_um,350529
tlc_port,bench_port_headers_per_cycle,2
tlc_port,cell_area_um2,10846
tlc_port,core_area_um2,19589
tlc_port,die_area_um2,19706.4
tlc_port,excepted_endpoints,0
tlc_port,exceptions,2
tlc_port,hold_slack_ns,0.007898
tlc_port,period_ns,1
tlc_port,power_mw,46.4834
tlc_port,setup_slack_ns,0.046237
tlc_port,synth_cells,57951
tlc_port,timed_endpoints,56112
tlc_port,wire_length_um,562142
