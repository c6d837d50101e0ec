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

endmodule

// The probes reach inside the design, which the sign-off bench must not do, so only
// tb/files.f lists this file, and it binds itself into the bench.
bind fcsa_tb fcsa_tb_probes u_probes ();
