{
  "top": "fcsa_top",
  "files": [
    "rtl/common/fcsa_pkg.sv",
    "rtl/common/fcsa_clock_gate.sv",
    "rtl/common/fcsa_clock_mux.sv",
    "rtl/common/fcsa_clock_tap.sv",
    "rtl/common/fcsa_context_ram.sv",
    "rtl/common/fcsa_link_ram.sv",
    "rtl/common/fcsa_pool_bank.sv",
    "rtl/common/fcsa_reset_sync.sv",
    "rtl/common/fcsa_sync.sv",
    "rtl/port/fcsa_port_pkg.sv",
    "rtl/port/fcsa_port.sv",
    "rtl/port/fcsa_port_checker.sv",
    "rtl/port/fcsa_port_exchange.sv",
    "rtl/port/fcsa_port_framer.sv",
    "rtl/port/fcsa_port_link_ctrl.sv",
    "rtl/port/fcsa_port_link_rx.sv",
    "rtl/port/fcsa_port_link_tx.sv",
    "rtl/port/fcsa_port_regs.sv",
    "rtl/port/fcsa_port_responder.sv",
    "rtl/port/fcsa_port_rx_fifo.sv",
    "rtl/port/fcsa_port_rx_gearbox.sv",
    "rtl/port/fcsa_port_tx_fifo.sv",
    "rtl/port/fcsa_port_tx_gearbox.sv",
    "rtl/top/fcsa_top_pkg.sv",
    "rtl/top/fcsa_ahb_slave.sv",
    "rtl/top/fcsa_allocator.sv",
    "rtl/top/fcsa_clocking.sv",
    "rtl/top/fcsa_credit.sv",
    "rtl/top/fcsa_drop_walker.sv",
    "rtl/top/fcsa_free_rows.sv",
    "rtl/top/fcsa_link_arbiter.sv",
    "rtl/top/fcsa_pool.sv",
    "rtl/top/fcsa_queue.sv",
    "rtl/top/fcsa_regs.sv",
    "rtl/top/fcsa_release_buffer.sv",
    "rtl/top/fcsa_resequencer.sv",
    "rtl/top/fcsa_staging.sv",
    "rtl/top/fcsa_top.sv",
    "rtl/top/fcsa_tx_steer.sv",
    "rtl/top/fcsa_write_context.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_link",
      "period_ns": 0.888889,
      "target_ns": 0.888889
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_link_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_sys_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fcsa_tb",
    "files": [
      "tb/macros/fakeram_256x64.sv",
      "tb/macros/fakeram7_256x32.sv",
      "tb/macros/fakeregfile_64x64.sv",
      "tb/fcsa_ref_pkg.sv",
      "tb/fcsa_agents_pkg.sv",
      "tb/fcsa_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=rrdy",
      "+test=login",
      "+test=class2",
      "+test=order",
      "+test=quota",
      "+test=minframes",
      "+test=txpath",
      "+test=rst_link",
      "+test=rst_fab",
      "+test=rst_sys",
      "+test=linkreset"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/fcsa_ref_pkg.sv",
  "macros": [
    "fcsa_port",
    "fakeram_256x64",
    "fakeregfile_64x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fcsa_top/config.mk",
    "sdc": [
      "constraints/fcsa_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_emu_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
