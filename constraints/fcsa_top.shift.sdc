source /opt/signoff/sdc.tcl

# CLOCKS
# In shift the muxes of every tap pass SCAN_CLK to all registers.
create_clock -name SCAN_CLK -period 10000 [get_ports scan_clk]

# Forwarded clocks
# emu_clk and ahb_hclk carry SCAN_CLK from the centre tap. Nothing is timed
# against them before the tree exists, so they are created only after it.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  create_generated_clock -name SCAN_CLK_EMU -source [get_pins u_clocking.u_emu_clk_buf/A] \
    -master_clock SCAN_CLK -divide_by 1 [get_ports emu_clk]
  create_generated_clock -name SCAN_CLK_AHB -source [get_pins u_clocking.u_ahb_hclk_buf/A] \
    -master_clock SCAN_CLK -divide_by 1 [get_ports ahb_hclk]
}

set_clock_uncertainty -setup 300 [get_clocks SCAN_CLK*]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only.
set srams [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeregfile_64x64}]
set_timing_derate -cell_delay -early 0.90 $srams
set_timing_derate -cell_delay -late 1.10 $srams

# MODE
# Shift mode: the muxes pass SCAN_CLK. scan_en is a SCAN_CLK input like the
# other data pins, so its paths to the scan registers and clock gates are
# timed, and so are the registers' D inputs that it selects when it falls.
set_case_analysis 1 [get_ports scan_mode]

# The clock generators and reset pipelines on the raw trunk are not scanned,
# and scan_mode shuts the functional side of every mux, so shift is timed with
# clk_link stopped.
set_case_analysis 0 [get_ports clk_link]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# RESETS
# rst_link_n, rst_fab_n and rst_sys_n are asynchronous. They reach only the
# reset synchronizers and the clears of the mux synchronizers, and keep the
# bound of func (888.9 ps) and no removal check.
set_max_delay -ignore_clock_latency 888.9 -from [get_ports rst_*_n]
set_false_path -hold -from [get_ports rst_*_n]

# PORTS (SCAN_CLK)
# Every pin, scan or functional, gets 40% of a SCAN_CLK period outside, which
# leaves each port the half period that its own constraints assume.
set scan [at_mean_arrival SCAN_CLK]

set data_inputs [get_ports {scan_en scan_in* pcs?_rx_valid pcs?_rx_data* pcs?_rx_ctrl* pcs?_tx_ready
  emu_rx_ready emu_tx_valid emu_tx_data* emu_tx_first emu_tx_last emu_tx_bytes* emu_tx_port[*]
  emu_tx_sofi emu_tx_class2 ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set data_outputs [get_ports {scan_out* pcs?_tx_data* pcs?_tx_ctrl* emu_rx_valid emu_rx_data* emu_rx_first
  emu_rx_last emu_rx_bytes* emu_rx_port* emu_rx_index* emu_rx_seq_end emu_rx_drop emu_tx_ready
  emu_tx_port_ready* ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_input_delay {*}$scan -max 4000 $data_inputs
set_input_delay {*}$scan -min 0 $data_inputs
set_output_delay {*}$scan -max 4000 $data_outputs
set_output_delay {*}$scan -min 0 $data_outputs
