// Shifts a pseudo-random pattern through every scan chain and compares scan_out bit by bit.
`timescale 1ns/1ps
module scan_shift_tb;

  `include "chains.svh"

  localparam real HALF_PERIOD = 5.0;       // SCAN_CLK at 10 ns
  localparam int REPORTED = 20;

  logic              scan_clk = 1'b0;
  logic              clk_link = 1'b0;
  logic              scan_mode = 1'b0;
  logic              scan_en = 1'b0;
  logic              reset_n = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  bit                sent [CHAINS][SHIFTS];
  int                errors [CHAINS];
  int                first_error [CHAINS];
  int                compared = 0;
  int                mismatches = 0;

  // DESIGN
`ifdef SCAN_SHIFT_TOP
  // clk_link stays low for the whole run, as with the PLL stopped.
  fcsa_top dut (
    .clk_link   (clk_link),
    .scan_clk   (scan_clk),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .rst_link_n (reset_n),
    .rst_fab_n  (reset_n),
    .rst_sys_n  (reset_n)
  );
`else
  // In shift the top's muxes put SCAN_CLK on all three clock pins.
  fcsa_port dut (
    .clk_link (scan_clk),
    .clk_fab  (scan_clk),
    .clk_sys  (scan_clk),
    .rst_link (1'b0),
    .rst_fab  (1'b0),
    .rst_sys  (1'b0),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  task automatic cycles(input int count);
    repeat (count) begin
      #HALF_PERIOD scan_clk = 1'b1;
      #HALF_PERIOD scan_clk = 1'b0;
    end
  endtask

  // PATTERN
  // One xorshift generator per chain, seeded by the chain number, so that
  // no two chains carry the same stream.
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic bit [31:0] state = 32'h9E37_79B9 * (chain + 1);
      for (int shift = 0; shift < SHIFTS; shift++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        sent[chain][shift] = state[0];
      end
      errors[chain] = 0;
      first_error[chain] = -1;
    end
  end

  // SEQUENCE
  initial begin
`ifdef SCAN_SHIFT_TOP
    // A full reset with the clocks stopped clears the mux synchronizers, so
    // every mux starts on its functional side. scan_mode then opens SCAN_CLK
    // on the third rising edge, and the two edges before it shift nothing.
    #1;
    cycles(4);
    reset_n = 1'b1;
    cycles(2);
    scan_mode = 1'b1;
    scan_en = 1'b1;
    cycles(2);
`else
    #1;
    scan_en = 1'b1;
`endif

    // SHIFT
    for (int shift = 0; shift < SHIFTS; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = sent[chain][shift];
      end
      #HALF_PERIOD scan_clk = 1'b1;
      #HALF_PERIOD;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (shift >= LENGTH[chain] - 1) begin
          automatic bit expected = sent[chain][shift - LENGTH[chain] + 1] ^ INVERTING[chain];
          compared++;
          if (scan_out[chain] !== expected) begin
            if (mismatches < REPORTED) begin
              $display("MISMATCH chain %0d shift %0d: scan_out %b, expected %b", chain, shift,
                       scan_out[chain], expected);
            end
            mismatches++;
            errors[chain]++;
            if (first_error[chain] < 0) first_error[chain] = shift;
          end
        end
      end
      scan_clk = 1'b0;
    end

    // REPORT
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] > 0) begin
        $display("SHIFT chain %0d: %0d mismatches of %0d bits, first at shift %0d", chain, errors[chain],
                 SHIFTS - LENGTH[chain] + 1, first_error[chain]);
      end
    end
    $display("SHIFT RESULT level=%s chains=%0d shifts=%0d compared=%0d mismatches=%0d", LEVEL, CHAINS, SHIFTS,
             compared, mismatches);
    $finish;
  end

endmodule
