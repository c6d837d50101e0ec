name,figure,value
fcsa_port,bench_emu_gbps,33.01
fcsa_port,bench_rrdy_cycles,6
fcsa_port,bench_stream_stall_cycles,0
fcsa_port,cell_area_um2,8795.59
fcsa_port,core_area_um2,14342
fcsa_port,die_area_um2,14606.8
fcsa_port,excepted_endpoints,0
fcsa_port,exceptions,1
fcsa_port,hold_slack_ns,0.007349
fcsa_port,period_ns,0.888889
fcsa_port,power_mw,11.6599
fcsa_port,setup_slack_ns,0.051586
fcsa_port,synth_cells,51402
fcsa_port,timed_endpoints,64404
fcsa_port,wire_length_um,300623
fcsa_port-eco1,bench_emu_gbps,33.27
fcsa_port-eco1,bench_rrdy_cycles,6
fcsa_port-eco1,bench_stream_stall_cycles,0
fcsa_port-eco1,cell_area_um2,8672.5
fcsa_port-eco1,core_area_um2,14079.5
fcsa_port-eco1,die_area_um2,14606.8
fcsa_port-eco1,excepted_endpoints,0
fcsa_port-eco1,exceptions,2
fcsa_port-eco1,hold_slack_ns,0.009432
fcsa_port-eco1,period_ns,0.888889
fcsa_port-eco1,power_mw,11.5072
fcsa_port-eco1,setup_slack_ns,0.056853
fcsa_port-eco1,synth_cells,50605
fcsa_port-eco1,timed_endpoints,50912
fcsa_port-eco1,wire_length_um,283834
fcsa_top,bench_emu_gbps,33.01
fcsa_top,bench_rrdy_cycles,6
fcsa_top,bench_stream_stall_cycles,0
fcsa_top,cell_area_um2,16913
fcsa_top,core_area_um2,262578
fcsa_top,die_area_um2,264842
fcsa_top,excepted_endpoints,198
fcsa_top,exceptions,10
fcsa_top,hold_slack_ns,0.007846
fcsa_top,max_delays_ns,0.8889
fcsa_top,period_ns,0.888889
fcsa_top,power_mw,220.662
fcsa_top,setup_slack_ns,0.079418
fcsa_top,synth_cells,82376
fcsa_top,timed_endpoints,81344
fcsa_top,wire_length_um,1.42736e+06
fcsa_top-eco1,bench_emu_gbps,33.27
fcsa_top-eco1,bench_rrdy_cycles,6
fcsa_top-eco1,bench_stream_stall_cycles,0
fcsa_top-eco1,cell_area_um2,13016.1
fcsa_top-eco1,core_area_um2,262578
fcsa_top-eco1,die_area_um2,264842
fcsa_top-eco1,excepted_endpoints,178
fcsa_top-eco1,exceptions,11
fcsa_top-eco1,hold_slack_ns,0.012538
fcsa_top-eco1,max_delays_ns,0.8889
fcsa_top-eco1,period_ns,0.888889
fcsa_top-eco1,power_mw,216.215
fcsa_top-eco1,setup_slack_ns,0.081952
fcsa_top-eco1,synth_cells,59274
fcsa_top-eco1,timed_endpoints,54621
fcsa_top-eco1,wire_length_um,1.31024e+06
