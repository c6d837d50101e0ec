// Link transmit: ordered-set selector, R_RDY insertion and the PCS output register.
module fcsa_port_link_tx
  import fcsa_pkg::*;
  import fcsa_port_pkg::*;
(
  input  logic        clk_link,
  input  logic        rst_link,

  input  logic [1:0]  state,
  input  logic [3:0]  held,
  input  logic [3:0]  credit_target,
  input  logic [3:0]  rrdy_due,
  output logic        rrdy_sent,

  input  logic        head_valid,
  input  logic [33:0] head,
  input  logic [3:0]  count,
  input  logic        framer_open,      // CLK_FAB level
  output logic        pop,
  output logic        flush,
  output logic        eof_sent,         // two cycles long, read by CLK_FAB
  output logic        eof_waiting,      // read by CLK_FAB

  output logic        lr_taken,
  output logic        lrr_taken,

  output logic [31:0] pcs_tx_data,
  output logic [3:0]  pcs_tx_ctrl,
  input  logic        pcs_tx_ready
);

  localparam logic [2:0] GAP_WORDS = 3'd6;
  localparam int START_WORDS = 6;

  // SELECTOR
  // The framer's open flag and the gearbox count are read directly, as they
  // change on the same CLK_FAB edge.
  // The selector register holds the next word; an Idle waiting there is
  // replaced by an R_RDY even while the PCS holds the output.
  logic [31:0] next_word;
  logic        next_ordered;
  logic        next_fill;
  logic        next_end;
  logic        in_frame;
  logic [2:0]  gap;
  logic        active;
  logic        advance;
  logic        replace;
  logic        load;
  logic        frame_start_ok;
  logic [1:0]  head_kind;

  logic [31:0] select_word;
  logic        select_ordered;
  logic        select_fill;
  logic        select_pop;
  logic        select_rrdy;
  logic        select_start;
  logic        select_end;

  assign active = (state == LINK_ACTIVE);
  assign head_kind = head[33:32];
  assign advance = pcs_tx_ready;
  assign replace = !advance && next_fill && active && !in_frame && (rrdy_due != 4'd0);
  assign load = advance || replace;
  assign frame_start_ok = head_valid && (head_kind == TXW_SOF) && (gap == GAP_WORDS)
                          && (count >= 4'(START_WORDS) || !framer_open);
  assign flush = !active;

  always_comb begin
    select_word = OS_IDLE;
    select_ordered = 1'b1;
    select_fill = 1'b0;
    select_pop = 1'b0;
    select_rrdy = 1'b0;
    select_start = 1'b0;
    select_end = 1'b0;
    case (state)
      LINK_OFFLINE: select_word = OS_OLS;
      LINK_LR_SEND: select_word = (held < credit_target) ? OS_OLS : OS_LR;
      LINK_LRR_SEND: select_word = (held < credit_target) ? OS_LR : OS_LRR;
      default: begin
        if (in_frame) begin
          if (head_valid) begin
            select_word = head[31:0];
            select_ordered = (head_kind != TXW_DATA);
            select_pop = 1'b1;
            select_end = (head_kind == TXW_EOF);
          end
        end else if (rrdy_due != 4'd0) begin
          select_word = OS_RRDY;
          select_rrdy = 1'b1;
        end else if (frame_start_ok) begin
          select_word = head[31:0];
          select_pop = 1'b1;
          select_start = 1'b1;
        end else begin
          select_fill = 1'b1;
          select_pop = head_valid && (head_kind != TXW_SOF);
        end
      end
    endcase
  end

  assign pop = load && select_pop;
  assign rrdy_sent = load && select_rrdy;

  always_ff @(posedge clk_link) begin
    if (rst_link) begin
      next_word <= OS_OLS;
      next_ordered <= 1'b1;
      next_fill <= 1'b0;
      next_end <= 1'b0;
      in_frame <= 1'b0;
      gap <= 3'd0;
    end else begin
      if (load) begin
        next_word <= select_word;
        next_ordered <= select_ordered;
        next_fill <= select_fill;
        next_end <= select_end;
      end
      if (!active) begin
        in_frame <= 1'b0;
        gap <= 3'd0;
      end else if (load) begin
        if (select_start) begin
          in_frame <= 1'b1;
        end else if (select_end) begin
          in_frame <= 1'b0;
          gap <= 3'd0;
        end
        if ((select_fill || select_rrdy) && gap != GAP_WORDS && !replace) begin
          gap <= gap + 3'd1;
        end
      end
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk_link) begin
    if (rst_link) begin
      pcs_tx_data <= OS_OLS;
      pcs_tx_ctrl <= CTRL_OS;
    end else if (advance) begin
      pcs_tx_data <= next_word;
      pcs_tx_ctrl <= next_ordered ? CTRL_OS : 4'b0000;
    end
  end

  // FRAME END REPORT
  // The EOF is reported as it enters the output register. The pulse lasts
  // two cycles, so that exactly one CLK_FAB edge samples it.
  logic eof_sent_last;

  assign eof_waiting = next_end;

  always_ff @(posedge clk_link) begin
    if (rst_link) begin
      eof_sent <= 1'b0;
      eof_sent_last <= 1'b0;
    end else begin
      eof_sent <= (advance && next_end) || (eof_sent && !eof_sent_last);
      eof_sent_last <= eof_sent;
    end
  end

  assign lr_taken = pcs_tx_ready && (pcs_tx_data == OS_LR) && (pcs_tx_ctrl == CTRL_OS);
  assign lrr_taken = pcs_tx_ready && (pcs_tx_data == OS_LRR) && (pcs_tx_ctrl == CTRL_OS);

  // CHECKS
  always_ff @(posedge clk_link) begin
    if (!rst_link) begin
      assert (!(active && in_frame && load && !head_valid)) else $error("transmit gearbox ran dry in a frame");
    end
  end

endmodule
