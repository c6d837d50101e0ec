--timescale 1ns/1ps
../rtl/common/fcsa_pkg.sv
../rtl/port/fcsa_port_pkg.sv
../rtl/top/fcsa_top_pkg.sv
../rtl/common/fcsa_clock_gate.sv
../rtl/common/fcsa_clock_mux.sv
../rtl/common/fcsa_clock_tap.sv
../rtl/common/fcsa_context_ram.sv
../rtl/common/fcsa_link_ram.sv
../rtl/common/fcsa_pool_bank.sv
../rtl/common/fcsa_reset_sync.sv
../rtl/common/fcsa_sync.sv
../rtl/port/fcsa_port.sv
../rtl/port/fcsa_port_checker.sv
../rtl/port/fcsa_port_exchange.sv
../rtl/port/fcsa_port_framer.sv
../rtl/port/fcsa_port_link_ctrl.sv
../rtl/port/fcsa_port_link_rx.sv
../rtl/port/fcsa_port_link_tx.sv
../rtl/port/fcsa_port_regs.sv
../rtl/port/fcsa_port_responder.sv
../rtl/port/fcsa_port_rx_fifo.sv
../rtl/port/fcsa_port_rx_gearbox.sv
../rtl/port/fcsa_port_tx_fifo.sv
../rtl/port/fcsa_port_tx_gearbox.sv
../rtl/top/fcsa_ahb_slave.sv
../rtl/top/fcsa_allocator.sv
../rtl/top/fcsa_clocking.sv
../rtl/top/fcsa_credit.sv
../rtl/top/fcsa_drop_walker.sv
../rtl/top/fcsa_free_rows.sv
../rtl/top/fcsa_link_arbiter.sv
../rtl/top/fcsa_pool.sv
../rtl/top/fcsa_queue.sv
../rtl/top/fcsa_regs.sv
../rtl/top/fcsa_release_buffer.sv
../rtl/top/fcsa_resequencer.sv
../rtl/top/fcsa_staging.sv
../rtl/top/fcsa_top.sv
../rtl/top/fcsa_tx_steer.sv
../rtl/top/fcsa_write_context.sv
../tb/macros/fakeram7_256x32.sv
../tb/macros/fakeram_256x64.sv
../tb/macros/fakeregfile_64x64.sv
../tests/unit/BUFx4_ASAP7_75t_R.sv
../tests/unit/ICGx1_ASAP7_75t_R.sv
../tests/unit/OR2x2_ASAP7_75t_R.sv
fcsa_ref_pkg.sv
fcsa_agents_pkg.sv
fcsa_tb.sv
fcsa_tb_probes.sv
