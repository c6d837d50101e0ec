source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name CLK -period 1000 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks CLK]

# DRIVERS AND LOADS
if {![info exists ::writing_views] || !$::writing_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# PORTS (CLK)
set io [at_mean_arrival CLK]
set_input_delay {*}$io -max 400 [get_ports d]
set_input_delay {*}$io -min 0 [get_ports d]
set_output_delay {*}$io -max 400 [get_ports q]
set_output_delay {*}$io -min 0 [get_ports q]
