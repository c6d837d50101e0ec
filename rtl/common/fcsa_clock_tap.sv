// Clock tap: CLK_LINK, CLK_FAB and CLK_SYS from the trunk, with the scan muxes.
module fcsa_clock_tap (
  input  logic clk_link,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic scan_en,
  input  logic realign,                    // one cycle, as a full reset's release reaches the tap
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
  // The counter runs through a full reset, so the divided clocks keep their
  // rate. The release sets it to 1 at every tap on one edge: the next CLK_FAB
  // edge is then two CLK_LINK periods away and the next CLK_SYS edge four,
  // so no period is ever shorter than its rating.
  always_ff @(posedge clk_link) begin
    if (realign) begin
      phase <= 2'd1;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  assign fab_enable = ~phase[0];
  assign sys_enable = (phase == 2'd0);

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
