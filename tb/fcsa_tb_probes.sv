module fcsa_tb_probes;

  // TAP OUTPUTS
  // No phase shorter than half a CLK_LINK period, and every output follows scan_clk
  // while scan_en is high.
  localparam int TAP_CLOCKS = 15;

  wire [TAP_CLOCKS-1:0] tap_clocks = {fcsa_tb.dut.u_clocking.tap_clk_sys, fcsa_tb.dut.u_clocking.tap_clk_fab,
                                      fcsa_tb.dut.u_clocking.tap_clk_link};
  string domains [3] = '{"CLK_LINK", "CLK_FAB", "CLK_SYS"};

  for (genvar clock = 0; clock < TAP_CLOCKS; clock++) begin : g_tap
    real edge_time = 0.0;
    string name = $sformatf("%s of tap %0d", domains[clock / 5], clock % 5);

    always @(tap_clocks[clock]) begin
      if (fcsa_tb.pulse_checks && $realtime - edge_time < fcsa_tb.link_period / 2.0 - 0.001)
        fcsa_tb.fail($sformatf("%s %s for %.3f ns", name, tap_clocks[clock] ? "low" : "high", $realtime - edge_time));
      edge_time = $realtime;
    end

    always @(posedge fcsa_tb.scan_clk)
      if (fcsa_tb.scan_en) begin
        #0.01;
        if (!tap_clocks[clock])
          fcsa_tb.fail($sformatf("%s low in a SCAN_CLK high phase during shift", name));
      end

    always @(negedge fcsa_tb.scan_clk)
      if (fcsa_tb.scan_en) begin
        #0.01;
        if (tap_clocks[clock])
          fcsa_tb.fail($sformatf("%s high in a SCAN_CLK low phase during shift", name));
      end
  end

  // COUNTER PRESET
  // The counter is forced for one CLK_FAB cycle of port 0 while no frame is under way.
  // Once released it keeps the value until its next count.
  always @(posedge fcsa_tb.crc_preset_request) begin
    @(negedge fcsa_tb.dut.u_port0.clk_fab);
    force fcsa_tb.dut.u_port0.u_exchange.rx_crc_errors = fcsa_tb.crc_preset_value;
    @(negedge fcsa_tb.dut.u_port0.clk_fab);
    release fcsa_tb.dut.u_port0.u_exchange.rx_crc_errors;
    fcsa_tb.crc_preset_done = 1;
  end

  // POOL WRITE REQUESTS
  // Largest RX FIFO fill of each port and longest wait from rxq_req to rxq_grant, for the order
  // run's grant_wait case and the minframes line-rate cases. Only grant_wait holds the wait to a
  // limit. Both are read on the falling edge of CLK_FAB, where the port's request and the
  // allocator's grant have settled. A wait counts the cycles from the first
  // with rxq_req high to the one with rxq_grant, and the grants to other ports in the cycles
  // between. Grants seen in the request's first cycle were decided before it and do not count.
  localparam int PORTS = fcsa_ref_pkg::PORTS;

  int request_cycles [PORTS];
  int request_grants [PORTS];
  int request_fill [PORTS];

  function automatic int fifo_fill(int n);
    case (n)
      0: return int'(fcsa_tb.dut.u_port0.u_rx_fifo.count);
      1: return int'(fcsa_tb.dut.u_port1.u_rx_fifo.count);
      2: return int'(fcsa_tb.dut.u_port2.u_rx_fifo.count);
      3: return int'(fcsa_tb.dut.u_port3.u_rx_fifo.count);
      4: return int'(fcsa_tb.dut.u_port4.u_rx_fifo.count);
      5: return int'(fcsa_tb.dut.u_port5.u_rx_fifo.count);
      6: return int'(fcsa_tb.dut.u_port6.u_rx_fifo.count);
      default: return int'(fcsa_tb.dut.u_port7.u_rx_fifo.count);
    endcase
  endfunction

  initial
    fcsa_tb.request_probes = 1;

  always @(negedge fcsa_tb.dut.clk_fab)
    for (int n = 0; n < PORTS; n++)
      if (!fcsa_tb.request_watch) begin
        request_cycles[n] = 0;
        request_grants[n] = 0;
      end else begin
        if (fifo_fill(n) > fcsa_tb.fifo_peak[n])
          fcsa_tb.fifo_peak[n] = fifo_fill(n);
        if (fcsa_tb.dut.rxq_grant[n] && request_cycles[n] > 0) begin
          if (request_cycles[n] > fcsa_tb.wait_cycles[n]) begin
            fcsa_tb.wait_cycles[n] = request_cycles[n];
            fcsa_tb.wait_fill[n] = request_fill[n];
          end
          if (request_grants[n] > fcsa_tb.wait_grants[n])
            fcsa_tb.wait_grants[n] = request_grants[n];
          if (fcsa_tb.grants_checked && request_grants[n] > fcsa_tb.GRANTS_AHEAD_LIMIT)
            fcsa_tb.fail($sformatf("port %0d burst granted after %0d grants to other ports (%0d CLK_FAB cycles)",
                                   n, request_grants[n], request_cycles[n]));
          request_cycles[n] = 0;
          request_grants[n] = 0;
        end else if (fcsa_tb.dut.rxq_req[n]) begin
          if (request_cycles[n] == 0)
            request_fill[n] = fifo_fill(n);
          else
            for (int k = 0; k < PORTS; k++)
              request_grants[n] += k != n && fcsa_tb.dut.rxq_grant[k];
          request_cycles[n]++;
        end
      end

  // POOL GROUPS
  // A bench of a release without free-row counts is built with FCSA_NO_GROUP_PROBE.
`ifndef FCSA_NO_GROUP_PROBE
  // Largest difference between the free rows of the two groups, and most free rows in one
  // group while the other had none, over the whole run. A group may run out of rows only
  // with the pool nearly full, because a burst that finds it so has only the other group's
  // four writers.
  localparam int FULL_SPREAD_LIMIT = 8;

  int group_spread = 0;
  int full_spread = -1;
  bit group_counts = 0;                // from the first reset on

  always @(negedge fcsa_tb.dut.clk_fab)
    if (fcsa_tb.dut.u_allocator.rst) begin
      group_counts = 1;
    end else if (group_counts) begin
      int free [2];
      free[0] = int'(fcsa_tb.dut.u_allocator.free_rows[0]);
      free[1] = int'(fcsa_tb.dut.u_allocator.free_rows[1]);
      if (free[0] - free[1] > group_spread)
        group_spread = free[0] - free[1];
      if (free[1] - free[0] > group_spread)
        group_spread = free[1] - free[0];
      for (int g = 0; g < 2; g++)
        if (free[g] == 0 && free[1 - g] > full_spread) begin
          full_spread = free[1 - g];
          if (full_spread > FULL_SPREAD_LIMIT)
            fcsa_tb.fail($sformatf("pool group %0d full while group %0d has %0d free rows", g, 1 - g, full_spread));
        end
    end

  final
    if (full_spread < 0)
      $display("- pool groups: free rows differed by at most %0d, no group was full", group_spread);
    else
      $display("- pool groups: free rows differed by at most %0d, at most %0d free in one group while the other was full",
               group_spread, full_spread);
`endif

endmodule

// The probes reach inside the design, which the sign-off bench must not do, so only
// tb/files.f lists this file, and it binds itself into the bench.
bind fcsa_tb fcsa_tb_probes u_probes ();
