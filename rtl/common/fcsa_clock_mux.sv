// Glitch-free clock mux between a functional clock and SCAN_CLK.
module fcsa_clock_mux (
  input  logic func_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic clear_n,                    // asynchronous
  output logic clk_out
);

  logic scan_selected;
  logic func_enable;
  logic scan_enable;
  logic func_gated;
  logic scan_gated;

  // SELECT
  // Only the SCAN_CLK side is synchronized. scan_mode closes the functional
  // side at once, so shift can start with func_clk stopped low, and closes
  // the SCAN_CLK side at once when it falls. The functional side opens again
  // only after the synchronizer has cleared, by which time the SCAN_CLK gate
  // has passed a low phase and is shut. The functional gate sees both
  // enables change asynchronously, so its last or first pulse at a mode
  // change can be cut short, and functional state is undefined across it.
  fcsa_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk      (scan_clk),
    .clear_n  (clear_n),
    .data_in  (scan_mode),
    .data_out (scan_selected)
  );

  assign func_enable = ~scan_mode & ~scan_selected;
  assign scan_enable = scan_mode & scan_selected;

  // GATES AND MERGE
  ICGx1_ASAP7_75t_R u_gate_func (
    .CLK  (func_clk),
    .ENA  (func_enable),
    .SE   (1'b0),
    .GCLK (func_gated)
  );

  ICGx1_ASAP7_75t_R u_gate_scan (
    .CLK  (scan_clk),
    .ENA  (scan_enable),
    .SE   (1'b0),
    .GCLK (scan_gated)
  );

  OR2x2_ASAP7_75t_R u_or (
    .A (func_gated),
    .B (scan_gated),
    .Y (clk_out)
  );

endmodule
