name,figure,value
fcsa_port,bench_emu_gbps,33.14
fcsa_port,bench_rrdy_cycles,6
fcsa_port,cell_area_um2,8488.24
fcsa_port,core_area_um2,14084.8
fcsa_port,die_area_um2,14612.1
fcsa_port,excepted_endpoints,0
fcsa_port,exceptions,2
fcsa_port,hold_slack_ns,0.009731
fcsa_port,period_ns,0.888889
fcsa_port,power_mw,11.5823
fcsa_port,setup_slack_ns,0.052913
fcsa_port,synth_cells,49204
fcsa_port,timed_endpoints,50268
fcsa_port,wire_length_um,277021
