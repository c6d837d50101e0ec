module mutant_14_miter (
  input        rst_fab,
  input        active,
  input        dec_valid,
  input [31:0] dec_data,
  input        dec_data_word,
  input        dec_sof,
  input        dec_sof_init,
  input        dec_sof_class2,
  input        dec_eof,
  input        dec_eof_a,
  input        dec_fault,
  input [11:0] rdfs,
  input [4:0]  fifo_free,
  input        info_room,
  input [2:0]  answer_room,
  input        hold_room
);

  // CLOCKS
  // A formal step is half a CLK_LINK period. CLK_FAB rises with every second
  // CLK_LINK rising edge and is high for half a CLK_LINK period.
  reg [1:0] phase = 2'd0;
  reg       clk_link = 1'b0;
  reg       clk_fab = 1'b0;

  always @($global_clock) begin
    phase <= phase + 2'd1;
    clk_link <= !clk_link;
    clk_fab <= (phase == 2'd0);
  end

  // RESETS
  // rst_fab is a CLK_FAB register in the port, so it changes only after a
  // CLK_FAB rising edge. It is held for the first three CLK_FAB cycles. The
  // link side samples it, as in the port.
  reg       fab_reset;
  reg [3:0] steps = 4'd0;

  always @(posedge clk_link) begin
    fab_reset <= rst_fab;
  end

  always @($global_clock) begin
    if (steps != 4'hF) begin
      steps <= steps + 4'd1;
    end
  end

  always @* begin
    if (steps < 4'd12) begin
      assume (rst_fab);
    end
  end

  always @($global_clock) begin
    if (steps != 4'd0 && !$rose(clk_fab)) begin
      assume (rst_fab == $past(rst_fab));
    end
  end

  // ORIGINAL AND MUTANT CHECKERS ON ONE ENTRY STREAM
  wire [1:0]  end_valid;
  wire [19:0] end_words;
  wire [31:0] bb_credit;

  mutant_14_pair u_pair (
    .clk_link (clk_link), .clk_fab (clk_fab), .rst_fab (rst_fab), .fab_reset (fab_reset), .active (active),
    .dec_valid (dec_valid), .dec_data (dec_data), .dec_data_word (dec_data_word), .dec_sof (dec_sof),
    .dec_sof_init (dec_sof_init), .dec_sof_class2 (dec_sof_class2), .dec_eof (dec_eof), .dec_eof_a (dec_eof_a),
    .dec_fault (dec_fault), .rdfs (rdfs), .fifo_free (fifo_free), .info_room (info_room),
    .answer_room (answer_room), .hold_room (hold_room), .end_valid (end_valid), .end_words (end_words),
    .bb_credit (bb_credit)
  );

  // CREDIT TERM
  // The exchange block reads hdr_bb_credit only through this term, which it
  // keeps in the cycle of end_valid.
  wire [15:0] term_original = (end_words[9:0] >= 10'd8 && bb_credit[15:0] != 16'h0) ? bb_credit[15:0] : 16'h1;
  wire [15:0] term_mutant = (end_words[19:10] >= 10'd8 && bb_credit[31:16] != 16'h0) ? bb_credit[31:16] : 16'h1;

  always @* begin
    if (steps >= 4'd12) begin
      assert (end_valid[0] == end_valid[1]);
      if (end_valid[0]) begin
        assert (end_words[9:0] == end_words[19:10] && term_original == term_mutant);
      end
    end
  end

endmodule
