name,figure,value
tlc_port,bench_port_headers_per_cycle,2
tlc_port,cell_area_um2,11202.8
tlc_port,core_area_um2,19582.9
tlc_port,die_area_um2,19702.8
tlc_port,excepted_endpoints,0
tlc_port,exceptions,2
tlc_port,hold_slack_ns,0.005251
tlc_port,period_ns,1
tlc_port,power_mw,45.2579
tlc_port,setup_slack_ns,0.00346
tlc_port,synth_cells,57974
tlc_port,timed_endpoints,56112
tlc_port,wire_length_um,533156
