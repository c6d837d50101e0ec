source /opt/signoff/sdc.tcl

# CLOCKS
# The top derives all three from one trunk, so the port's clocks rise together
# and every crossing between them is timed as a register transfer at its ratio.
create_clock -name CLK_LINK -period 888.889 [get_ports clk_link]
create_clock -name CLK_FAB -period 1777.778 -waveform {0 444.444} [get_ports clk_fab]
create_clock -name CLK_SYS -period 3555.556 -waveform {0 444.444} [get_ports clk_sys]

set_clock_uncertainty -setup 26.7 [get_clocks CLK_LINK]
set_clock_uncertainty -setup 53.4 [get_clocks CLK_FAB]
set_clock_uncertainty -setup 106.7 [get_clocks CLK_SYS]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# MODE
# Functional mode: scan shift off.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
# The step that writes the block's timing views sets writing_views, because
# write_timing_model would count the clock driver into every arc.
if {![info exists ::writing_views] || !$::writing_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# LINK INTERFACE (CLK_LINK)
set link [at_mean_arrival CLK_LINK]

set pcs_inputs [get_ports {pcs_rx_valid pcs_rx_data* pcs_rx_ctrl* pcs_tx_ready}]
set pcs_outputs [get_ports {pcs_tx_data* pcs_tx_ctrl*}]
set_input_delay {*}$link -max 355.6 $pcs_inputs
# The top loses its hold margin at these pins to the spread between its
# reference registers and the port's clock pin, so the port takes data from
# 40 ps before its mean clock arrival and adds that delay behind its pins.
set_input_delay {*}$link -min -40 $pcs_inputs
set_output_delay {*}$link -max 355.6 $pcs_outputs
set_output_delay {*}$link -min 0 $pcs_outputs

set_input_delay {*}$link -max 444.4 [get_ports rst_link]
set_input_delay {*}$link -min 0 [get_ports rst_link]

# FABRIC INTERFACES (CLK_FAB)
# Pool write, descriptor, sequence completion and slot handshake. Every input
# but rxq_grant comes from a register at the top and gets half a CLK_LINK
# period, which also covers the link-side registers that take slot_ready and
# rst_fab. rxq_grant drives the RX FIFO read pointer through logic and gets
# half of CLK_FAB.
set fabric [at_mean_arrival CLK_FAB]

set fabric_inputs [get_ports {rxd_ready seq_done seq_done_index* seq_done_last notice_done slot_ready rst_fab}]
set fabric_outputs [get_ports {rxq_req rxq_words* rxq_end rxq_valid rxq_data* rxd_valid rxd_index*
  rxd_seq_id* rxd_seq_cnt* rxd_sofi rxd_end_seq rxd_last_seq rxd_drop rxd_abort rxd_notice slot_take link_up link_active}]
set_input_delay {*}$fabric -max 444.4 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_input_delay {*}$fabric -max 888.9 [get_ports rxq_grant]
set_input_delay {*}$fabric -min 0 [get_ports rxq_grant]
set_output_delay {*}$fabric -max 1333.3 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# SYSTEM INTERFACES (CLK_SYS)
# TX FIFO write and register bus.
set system [at_mean_arrival CLK_SYS]

set system_inputs [get_ports {txq_valid txq_data* txq_first txq_last txq_bytes* txq_sofi txq_class2
  reg_sel reg_write reg_addr* reg_wdata* rst_sys}]
set system_outputs [get_ports {txq_ready txq_room slot_size* reg_rdata*}]
set_input_delay {*}$system -max 444.4 $system_inputs
set_input_delay {*}$system -min 0 $system_inputs
set_output_delay {*}$system -max 2666.7 $system_outputs
set_output_delay {*}$system -min 0 $system_outputs

# SCAN PORTS
# No clock of this mode drives the chains, and with scan_en low the ports carry
# nothing. They are timed on CLK_LINK, the tightest window any chain can see.
set_input_delay {*}$link -max 444.4 [get_ports scan_in*]
set_input_delay {*}$link -min 0 [get_ports scan_in*]
set_output_delay {*}$link -max 444.4 [get_ports scan_out*]
set_output_delay {*}$link -min 0 [get_ports scan_out*]
