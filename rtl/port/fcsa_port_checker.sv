// Frame checker: frame admission, length checks, header capture, CRC and RX FIFO writes.
module fcsa_port_checker
  import fcsa_pkg::*;
  import fcsa_port_pkg::*;
(
  input  logic        clk_fab,
  input  logic        rst_fab,

  input  logic        entry_valid,
  input  rx_entry_t   entry,
  input  logic [11:0] rdfs,             // CLK_SYS level, changes only in OFFLINE

  input  logic [RX_FIFO_BITS-1:0] fifo_free,
  input  logic        info_room,
  input  logic [2:0]  answer_room,      // responder frames free and not reserved
  input  logic        hold_room,        // an answer may still wait for responder room

  output logic        fifo_write,
  output logic [63:0] fifo_data,
  output logic        fifo_last,
  output logic        fifo_odd,

  output logic        admit,            // pulse: a frame was admitted
  output logic [1:0]  admit_need,       // responder frames reserved for it
  output logic        admit_hold,       // its answer waits and its R_RDY is held back

  output logic        idle,             // no frame open

  // at the end of a frame, valid for one cycle
  output logic        end_valid,
  output logic        end_admitted,
  output logic        end_format_bad,
  output logic [1:0]  end_need,
  output logic        end_hold,
  output logic        end_sof_init,
  output logic        end_class2,
  output logic [9:0]  end_words,
  output logic [7:0]  hdr_r_ctl,
  output logic [23:0] hdr_d_id,
  output logic [23:0] hdr_s_id,
  output logic [7:0]  hdr_type,
  output logic [23:17] hdr_f_ctl,
  output logic [7:0]  hdr_seq_id,
  output logic [15:0] hdr_seq_cnt,
  output logic [15:0] hdr_ox_id,
  output logic [15:0] hdr_rx_id,
  output logic [7:0]  hdr_command,
  output logic [15:0] hdr_bb_credit,

  // two cycles after end_valid
  output logic        crc_valid,
  output logic        crc_good
);

  // FRAME STATE
  logic       open;
  logic       admitted;
  logic       storing;
  logic       overflow;
  logic [1:0] reserve;                  // responder frames reserved at admission
  logic       hold;                     // admitted without responder room
  logic [9:0] words;
  logic [9:0] limit;

  logic       now_admitted;
  logic       now_storing;
  logic       now_overflow;
  logic [1:0] now_need;
  logic [1:0] now_reserve;
  logic       now_hold;
  logic       fits_answer;
  logic [9:0] now_words;
  logic [9:0] next_words;
  logic       fits;
  logic       store_data;
  logic       store_end;
  logic       total_short;
  logic       total_long;

  assign limit = 10'd6 + rdfs[11:2];
  assign idle = !open;

  // A frame needs one free entry for its last doubleword and a descriptor slot.
  // What it reserves for its answers is kept to the end of the frame and
  // released there, even when the frame overflows the RX FIFO on the way.
  // A frame that finds no responder room is stored all the same, and its
  // answers wait in the exchange block.
  assign now_need = entry.sof_class2 ? 2'd2 : 2'd1;
  assign fits_answer = answer_room >= {1'b0, now_need};

  always_comb begin
    if (entry.first) begin
      now_admitted = (fifo_free != '0) && info_room;
      now_storing = now_admitted && (fits_answer || hold_room);
      now_overflow = now_admitted && !now_storing;
      now_reserve = (now_admitted && fits_answer) ? now_need : 2'd0;
      now_hold = now_admitted && !fits_answer && hold_room;
      now_words = 10'd0;
    end else begin
      now_admitted = admitted;
      now_storing = storing;
      now_overflow = overflow;
      now_words = words;
      now_reserve = reserve;
      now_hold = hold;
    end
    if (now_words >= 10'd1020) begin
      next_words = now_words;
    end else begin
      next_words = now_words + {8'd0, entry.words};
    end
    fits = next_words <= limit;
    store_data = now_storing && fits && (fifo_free >= RX_FIFO_BITS'(2));
    store_end = now_storing && fits;
    total_short = !entry.has_crc || (next_words < 10'd6);
    total_long = !fits;
  end

  assign admit = entry_valid && entry.first && now_admitted;
  assign admit_need = now_reserve;
  assign admit_hold = admit && now_hold;

  always_ff @(posedge clk_fab) begin
    if (rst_fab) begin
      open <= 1'b0;
    end else if (entry_valid) begin
      open <= !entry.last;
    end
  end

  always_ff @(posedge clk_fab) begin
    if (entry_valid) begin
      admitted <= now_admitted;
      reserve <= now_reserve;
      hold <= now_hold;
      words <= next_words;
      if (!entry.last && now_storing && !store_data) begin
        storing <= 1'b0;
        overflow <= 1'b1;
      end else begin
        storing <= now_storing;
        overflow <= now_overflow;
      end
    end
  end

  // RX FIFO WRITE
  always_comb begin
    fifo_write = 1'b0;
    fifo_data = 64'h0;
    fifo_last = entry.last;
    fifo_odd = 1'b0;
    if (entry_valid) begin
      if (!entry.last) begin
        fifo_write = store_data;
        fifo_data = entry.data;
      end else begin
        // A frame with nothing left to store still ends with one zero word.
        fifo_write = now_admitted;
        if (store_end && entry.words == 2'd2) begin
          fifo_data = entry.data;
        end else if (store_end && entry.words == 2'd1) begin
          fifo_data = {entry.data[63:32], 32'h0};
          fifo_odd = 1'b1;
        end else begin
          fifo_odd = 1'b1;
        end
      end
    end
  end

  // HEADER CAPTURE
  logic [1:0] double_index;

  assign double_index = now_words[2:1];

  always_ff @(posedge clk_fab) begin
    if (entry_valid && now_words < 10'd8 && entry.words != 2'd0) begin
      case (double_index)
        2'd0: begin
          hdr_r_ctl <= entry.data[63:56];
          hdr_d_id <= entry.data[55:32];
          hdr_s_id <= entry.data[23:0];
        end
        2'd1: begin
          hdr_type <= entry.data[63:56];
          hdr_f_ctl <= entry.data[55:49];
          hdr_seq_id <= entry.data[31:24];
          hdr_seq_cnt <= entry.data[15:0];
        end
        2'd2: begin
          hdr_ox_id <= entry.data[63:48];
          hdr_rx_id <= entry.data[47:32];
        end
        default: begin
          hdr_command <= entry.data[63:56];
          hdr_bb_credit <= (entry.words == 2'd2) ? entry.data[15:0] : 16'h0;
        end
      endcase
    end
    if (entry_valid && entry.first) begin
      end_sof_init <= entry.sof_init;
      end_class2 <= entry.sof_class2;
    end
  end

  // END OF FRAME
  always_ff @(posedge clk_fab) begin
    if (rst_fab) begin
      end_valid <= 1'b0;
    end else begin
      end_valid <= entry_valid && entry.last;
    end
    end_admitted <= now_admitted;
    end_need <= admit_need;
    end_hold <= now_hold;
    end_words <= next_words;
    end_format_bad <= entry.bad || entry.eof_a || total_short || total_long || now_overflow || !now_storing;
  end

  // CRC PIPELINE
  // The data term is registered first, then folded into the remainder.
  logic [31:0] data_term;
  logic [1:0]  term_words;
  logic        term_first;
  logic        term_last;
  logic        term_has_crc;
  logic [31:0] term_crc;
  logic        term_valid;
  logic [31:0] remainder;
  logic [31:0] base;
  logic        final_valid;
  logic        final_has_crc;
  logic [31:0] final_crc;

  always_ff @(posedge clk_fab) begin
    if (rst_fab) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= entry_valid;
    end
    case (entry.words)
      2'd2: data_term <= crc_double(32'h0, entry.data);
      2'd1: data_term <= crc_word(32'h0, entry.data[63:32]);
      default: data_term <= 32'h0;
    endcase
    term_words <= entry.words;
    term_first <= entry.first;
    term_last <= entry.last;
    term_has_crc <= entry.has_crc;
    term_crc <= entry.crc;
  end

  assign base = term_first ? CRC_INIT : remainder;

  always_ff @(posedge clk_fab) begin
    if (rst_fab) begin
      final_valid <= 1'b0;
    end else begin
      final_valid <= term_valid && term_last;
    end
    if (term_valid) begin
      case (term_words)
        2'd2: remainder <= crc_double(base, 64'h0) ^ data_term;
        2'd1: remainder <= crc_word(base, 32'h0) ^ data_term;
        default: remainder <= base;
      endcase
    end
    final_has_crc <= term_has_crc;
    final_crc <= term_crc;
  end

  always_ff @(posedge clk_fab) begin
    if (rst_fab) begin
      crc_valid <= 1'b0;
    end else begin
      crc_valid <= final_valid;
    end
    crc_good <= final_has_crc && (final_crc == ~remainder);
  end

  // CHECKS
  always_ff @(posedge clk_fab) begin
    if (!rst_fab && entry_valid) begin
      assert (entry.first || open) else $error("entry outside a frame");
      assert (!(entry.first && open)) else $error("frame start inside a frame");
      assert (!(fifo_write && fifo_free == '0)) else $error("RX FIFO overflow");
    end
  end

endmodule
