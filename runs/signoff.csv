name,figure,value
fcsa_port,bench_emu_gbps,33.15
fcsa_port,bench_rrdy_cycles,6
fcsa_port,bench_stream_stall_cycles,0
fcsa_port,cell_area_um2,8583.49
fcsa_port,core_area_um2,14079.5
fcsa_port,die_area_um2,14606.8
fcsa_port,excepted_endpoints,0
fcsa_port,exceptions,2
fcsa_port,hold_slack_ns,0.009463
fcsa_port,period_ns,0.888889
fcsa_port,power_mw,11.4456
fcsa_port,setup_slack_ns,0.059367
fcsa_port,synth_cells,50067
fcsa_port,timed_endpoints,50848
fcsa_port,wire_length_um,277135
fcsa_top,bench_emu_gbps,33.15
fcsa_top,bench_rrdy_cycles,6
fcsa_top,bench_stream_stall_cycles,0
fcsa_top,cell_area_um2,13006.6
fcsa_top,core_area_um2,262578
fcsa_top,die_area_um2,264842
fcsa_top,excepted_endpoints,178
fcsa_top,exceptions,11
fcsa_top,hold_slack_ns,0.012537
fcsa_top,max_delays_ns,0.8889
fcsa_top,period_ns,0.888889
fcsa_top,power_mw,215.477
fcsa_top,setup_slack_ns,0.081209
fcsa_top,synth_cells,58898
fcsa_top,timed_endpoints,54621
fcsa_top,wire_length_um,1.30758e+06
