source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name CLK_LINK -period 888.889 [get_ports clk_link]
create_clock -name SCAN_CLK -period 10000 [get_ports scan_clk]

# Tap gates
# The link gate's enable is tied high, which leaves the gated CLK_LINK without
# a rising edge in OpenSTA, so it gets a generated clock of its own.
create_generated_clock -name CLK_LINK_TAP -source [get_ports clk_link] -master_clock CLK_LINK \
  -divide_by 1 [get_pins u_clocking.u_tap*.u_gate_link.u_cell/GCLK]

# The phase counters open the other gates on every second and every fourth
# CLK_LINK pulse.
create_generated_clock -name CLK_FAB -source [get_ports clk_link] -master_clock CLK_LINK \
  -edges {1 2 5} [get_pins u_clocking.u_tap*.u_gate_fab.u_cell/GCLK]
create_generated_clock -name CLK_SYS -source [get_ports clk_link] -master_clock CLK_LINK \
  -edges {1 2 9} [get_pins u_clocking.u_tap*.u_gate_sys.u_cell/GCLK]

# Forwarded clocks
# emu_clk and ahb_hclk carry CLK_SYS from the centre tap. Nothing is timed
# against them before the tree exists, so they are created only after it.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  create_generated_clock -name CLK_SYS_EMU -source [get_pins u_clocking.u_emu_clk_buf/A] \
    -master_clock CLK_SYS -divide_by 1 [get_ports emu_clk]
  create_generated_clock -name CLK_SYS_AHB -source [get_pins u_clocking.u_ahb_hclk_buf/A] \
    -master_clock CLK_SYS -divide_by 1 [get_ports ahb_hclk]
}

set_clock_uncertainty -setup 26.7 [get_clocks CLK_LINK*]
set_clock_uncertainty -setup 53.4 [get_clocks CLK_FAB*]
set_clock_uncertainty -setup 106.7 [get_clocks CLK_SYS*]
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
# Functional mode: the muxes pass the functional clocks, scan shift off.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
# The step that writes the block's timing views sets writing_views, because
# write_timing_model would count the clock driver into every arc.
if {![info exists ::writing_views] || !$::writing_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# CLOCK MUXES
# The SCAN_CLK synchronizer of each glitch-free mux drives the enable of the
# mux's functional gate. scan_clk is asynchronous to the functional clocks,
# so the path keeps a bound of one CLK_LINK period and no hold check.
set mux_enables [get_pins u_clocking.u_tap*.u_mux_*.u_gate_func/ENA]
set_max_delay -ignore_clock_latency 888.9 -from [get_clocks SCAN_CLK] -to $mux_enables
set_false_path -hold -from [get_clocks SCAN_CLK] -to $mux_enables

# RESETS
# rst_link_n, rst_fab_n and rst_sys_n are asynchronous. They reach only the
# reset synchronizers and the clears of the mux synchronizers, and keep a
# bound of one CLK_LINK period and no removal check.
set_max_delay -ignore_clock_latency 888.9 -from [get_ports rst_*_n]
set_false_path -hold -from [get_ports rst_*_n]

# PCS (CLK_LINK_TAP)
# Budgets count from the gated CLK_LINK, whose registers at the centre tap
# are built to the latency of the ports' registers.
set link [at_mean_arrival CLK_LINK_TAP]

set pcs_inputs [get_ports {pcs?_rx_valid pcs?_rx_data* pcs?_rx_ctrl* pcs?_tx_ready}]
set pcs_outputs [get_ports {pcs?_tx_data* pcs?_tx_ctrl*}]
set_input_delay {*}$link -max 355.6 $pcs_inputs
set_input_delay {*}$link -min 0 $pcs_inputs
set_output_delay {*}$link -max 355.6 $pcs_outputs
set_output_delay {*}$link -min 0 $pcs_outputs

# EMULATOR AND AHB (CLK_SYS)
# Budgets count from CLK_SYS at the top's registers, not from the emu_clk and
# ahb_hclk pins, which leave the same tap through their own buffers.
set system [at_mean_arrival CLK_SYS]

set emu_inputs [get_ports {emu_rx_ready emu_tx_valid emu_tx_data* emu_tx_first emu_tx_last
  emu_tx_bytes* emu_tx_port[*] emu_tx_sofi emu_tx_class2}]
set emu_outputs [get_ports {emu_rx_valid emu_rx_data* emu_rx_first emu_rx_last emu_rx_bytes*
  emu_rx_port* emu_rx_index* emu_rx_seq_end emu_rx_drop emu_tx_ready emu_tx_port_ready*}]
set_input_delay {*}$system -max 1780 $emu_inputs
set_input_delay {*}$system -min 0 $emu_inputs
set_output_delay {*}$system -max 1780 $emu_outputs
set_output_delay {*}$system -min 0 $emu_outputs

set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_input_delay {*}$system -max 1960 $ahb_inputs
set_input_delay {*}$system -min 0 $ahb_inputs
set_output_delay {*}$system -max 1960 $ahb_outputs
set_output_delay {*}$system -min 0 $ahb_outputs

# SCAN PORTS
# With scan_en low the chains carry nothing, so the pins get 10% of CLK_LINK
# outside the block. The pins of the south ports lie on the far side of
# their partitions, and the wire over a port and the port's own scan input
# setup take most of the period (run top-scan-pin-budget).
set_input_delay {*}$link -max 88.9 [get_ports scan_in*]
set_input_delay {*}$link -min 0 [get_ports scan_in*]
set_output_delay {*}$link -max 88.9 [get_ports scan_out*]
set_output_delay {*}$link -min 0 [get_ports scan_out*]
