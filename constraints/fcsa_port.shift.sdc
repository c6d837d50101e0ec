source /opt/signoff/sdc.tcl

# CLOCKS
# In shift the top's muxes put SCAN_CLK on all three clock pins.
create_clock -name SCAN_CLK -period 10000 [get_ports {clk_link clk_fab clk_sys}]

set_clock_uncertainty -setup 300 [get_clocks SCAN_CLK]
set_clock_uncertainty -hold 8 [get_clocks SCAN_CLK]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# MODE
# scan_en is a SCAN_CLK input like the other data pins, so its paths to the
# scan registers and clock gates are timed, and so are the registers' D inputs
# that it selects when it falls.

# DRIVERS AND LOADS
if {![info exists ::writing_views] || !$::writing_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# PORTS (SCAN_CLK)
# Every pin, scan or functional, gets half a SCAN_CLK period outside.
set scan [at_mean_arrival SCAN_CLK]

set data_inputs [get_ports {scan_en scan_in* rst_link rst_fab rst_sys pcs_rx_valid pcs_rx_data* pcs_rx_ctrl*
  pcs_tx_ready rxq_grant rxd_ready seq_done seq_done_index* seq_done_last notice_done slot_ready txq_valid txq_data* txq_first
  txq_last txq_bytes* txq_sofi txq_class2 reg_sel reg_write reg_addr* reg_wdata*}]
set data_outputs [all_outputs]
set_input_delay {*}$scan -max 5000 $data_inputs
set_input_delay {*}$scan -min 0 $data_inputs
set_output_delay {*}$scan -max 5000 $data_outputs
set_output_delay {*}$scan -min 0 $data_outputs
