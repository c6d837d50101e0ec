// Clock tap: CLK_LINK, CLK_FAB and CLK_SYS from the trunk, with the scan muxes.
module fcsa_clock_tap (
  input  logic clk_link,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic scan_en,
  input  logic full_reset,                 // synchronous to clk_link
  input  logic full_reset_async_n,         // straight from the reset pins
  output logic clk_link_out,
  output logic clk_fab_out,
  output logic clk_sys_out
);

  logic [1:0] phase;
  logic       fab_enable;
  logic       sys_enable;
  logic       link_gated;
  logic       fab_gated;
  logic       sys_gated;

  // PHASE COUNTER
  always_ff @(posedge clk_link) begin
    if (full_reset) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // The divided gates stay shut while the phase is held. They open on the
  // edge after the release, with the phase at 0, so that edge is a whole
  // divided period after any edge before it.
  assign fab_enable = ~phase[0] & ~full_reset;
  assign sys_enable = (phase == 2'd0) & ~full_reset;

  // DIVIDING GATES
  fcsa_clock_gate u_gate_link (
    .clk         (clk_link),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (link_gated)
  );

  fcsa_clock_gate u_gate_fab (
    .clk         (clk_link),
    .enable      (fab_enable),
    .test_enable (scan_en),
    .gated_clk   (fab_gated)
  );

  fcsa_clock_gate u_gate_sys (
    .clk         (clk_link),
    .enable      (sys_enable),
    .test_enable (scan_en),
    .gated_clk   (sys_gated)
  );

  // SCAN MUXES
  // The reset pins clear the synchronizers of the muxes directly, not through
  // the CLK_LINK pipeline, so the functional clocks come up after power-on
  // with scan_clk idle, and shift never waits on a stopped clk_link.
  fcsa_clock_mux u_mux_link (
    .func_clk  (link_gated),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clear_n   (full_reset_async_n),
    .clk_out   (clk_link_out)
  );

  fcsa_clock_mux u_mux_fab (
    .func_clk  (fab_gated),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clear_n   (full_reset_async_n),
    .clk_out   (clk_fab_out)
  );

  fcsa_clock_mux u_mux_sys (
    .func_clk  (sys_gated),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clear_n   (full_reset_async_n),
    .clk_out   (clk_sys_out)
  );

endmodule
