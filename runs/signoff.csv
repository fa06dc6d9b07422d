name,figure,value
ipg_port,bench_head_latency_max_cycles,8
ipg_port,bench_phase_capacity_flits,128
ipg_port,bench_port_gbps_min,140.81
ipg_port,bench_window_end_ns,2105.9
ipg_port,bench_window_start_ns,742.4
ipg_port,cell_area_um2,5695.02
ipg_port,core_area_um2,13396.7
ipg_port,die_area_um2,13650.4
ipg_port,excepted_endpoints,0
ipg_port,exceptions,2
ipg_port,hold_slack_ns,0.003472
ipg_port,period_ns,0.909
ipg_port,power_mw,80.1233
ipg_port,setup_slack_ns,0.001167
ipg_port,synth_cells,37810
ipg_port,timed_endpoints,24710
ipg_port,wire_length_um,246460
ipg_top,bench_head_latency_max_cycles,8
ipg_top,bench_phase_capacity_flits,128
ipg_top,bench_port_gbps_min,140.81
ipg_top,bench_window_end_ns,2105.9
ipg_top,bench_window_start_ns,742.4
ipg_top,cell_area_um2,4338.89
ipg_top,core_area_um2,128877
ipg_top,die_area_um2,130038
ipg_top,excepted_endpoints,0
ipg_top,exceptions,2
ipg_top,hold_slack_ns,0.013202
ipg_top,period_ns,0.909
ipg_top,power_mw,649.629
ipg_top,setup_slack_ns,0.014116
ipg_top,synth_cells,12997
ipg_top,timed_endpoints,23342
ipg_top,wire_length_um,723585
