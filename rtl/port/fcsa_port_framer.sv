// Framer: transmit credit, frame selection, CRC generation and delimiters.
module fcsa_port_framer
  import fcsa_pkg::*;
  import fcsa_port_pkg::*;
(
  input  logic         clk_fab,
  input  logic         rst_fab,
  input  logic [1:0]   link_state,      // CLK_LINK level
  input  logic [2:0]   rrdy_count,      // CLK_LINK wrapping count

  input  logic         login_limit_valid,
  input  logic [15:0]  login_limit,
  output logic [3:0]   credit_status,

  // responder
  input  logic         answer_ready,
  input  logic         answer_spare,    // CLK_SYS level: credit left for the responder
  input  logic [31:0]  answer_sof,
  input  logic [31:0]  answer_eof,
  output logic         answer_start,
  output logic         answer_fetch,
  output logic [4:0]   answer_index,
  input  logic [63:0]  answer_data,
  input  logic         answer_last,
  input  logic         answer_odd,
  output logic         answer_done,

  // TX FIFO
  input  logic [4:0]   fifo_available,
  input  logic [127:0] fifo_data,
  input  logic         fifo_first,
  input  logic         fifo_last,
  input  logic [3:0]   fifo_bytes,
  input  logic         fifo_sofi,
  input  logic         fifo_class2,
  input  logic         fifo_start_ok,
  output logic         fifo_start,
  output logic         fifo_pop,
  output logic         idle,

  // transmit gearbox
  input  logic         room,            // two words can be written
  output logic [1:0]   write_count,
  output logic [33:0]  write_word0,     // kind and word, first on the link
  output logic [33:0]  write_word1,
  output logic         open,            // read by CLK_LINK
  input  logic         eof_sent,        // CLK_LINK pulse of two cycles: an EOF entered the PCS output
  input  logic         eof_waiting,     // CLK_LINK level: an EOF waits in the selector register

  // index ended by an emulator frame
  output logic         tx_free,
  output logic [5:0]   tx_free_index,

  output logic [31:0]  tx_frames,
  output logic [31:0]  tx_underruns
);

  typedef enum logic [1:0] {
    FRAME_IDLE,
    FRAME_BODY,
    FRAME_CRC,
    FRAME_EOF
  } frame_state_t;

  // LINK STATE
  logic [1:0] state_seen;
  logic       active;
  logic       offline;

  always_ff @(posedge clk_fab) begin
    state_seen <= link_state;
  end

  assign active = (state_seen == LINK_ACTIVE);
  assign offline = (state_seen == LINK_OFFLINE);

  // TRANSMIT CREDIT
  // A login sets the credit to the new limit less the frames not yet answered
  // by an R_RDY, since those still fill buffers of the fabric. Frames beyond
  // the new limit are counted as debt, which the next R_RDYs pay off before
  // the credit grows again.
  logic [2:0]  rrdy_sample;
  logic [2:0]  rrdy_last;
  logic [2:0]  rrdy_new;
  logic [2:0]  rrdy_paid;
  logic [15:0] credit;
  logic [15:0] limit;
  logic [15:0] debt;
  logic [15:0] debt_left;
  logic [16:0] credit_sum;
  logic [15:0] credit_capped;
  logic [16:0] outstanding;
  logic        sent;

  always_ff @(posedge clk_fab) begin
    rrdy_sample <= rrdy_count;
    rrdy_last <= rrdy_sample;
  end

  assign rrdy_new = rrdy_sample - rrdy_last;
  assign rrdy_paid = (debt >= {13'd0, rrdy_new}) ? rrdy_new : debt[2:0];
  assign debt_left = debt - {13'd0, rrdy_paid};
  assign credit_sum = {1'b0, credit} + {14'd0, rrdy_new - rrdy_paid} - {16'd0, sent};
  assign credit_capped = (credit_sum > {1'b0, limit}) ? limit : credit_sum[15:0];
  assign outstanding = {1'b0, limit} - {1'b0, credit_capped} + {1'b0, debt_left};

  always_ff @(posedge clk_fab) begin
    if (rst_fab || offline) begin
      limit <= 16'd1;
      credit <= 16'd1;
      debt <= 16'd0;
    end else if (login_limit_valid) begin
      limit <= login_limit;
      if ({1'b0, login_limit} >= outstanding) begin
        credit <= login_limit - outstanding[15:0];
        debt <= 16'd0;
      end else begin
        credit <= 16'd0;
        debt <= outstanding[15:0] - login_limit;
      end
    end else if (!active) begin
      credit <= limit;
      debt <= 16'd0;
    end else begin
      credit <= credit_capped;
      debt <= debt_left;
    end
    credit_status <= (credit > 16'd15) ? 4'd15 : credit[3:0];
  end

  // FRAME STATE
  frame_state_t frame_state;
  logic         from_fifo;
  logic         half;
  logic [4:0]   index;
  logic [31:0]  crc;
  logic [31:0]  eof_word;
  logic         fifo_end_seq;
  logic         fifo_last_seq;
  logic [15:0]  fifo_rx_id;

  // CURRENT DOUBLEWORD
  logic [63:0] data;
  logic        data_last;
  logic        data_odd;
  logic        data_present;

  always_comb begin
    if (from_fifo) begin
      data = half ? fifo_data[63:0] : fifo_data[127:64];
      data_present = fifo_available != 5'd0;
      if (!fifo_last) begin
        data_last = 1'b0;
        data_odd = 1'b0;
      end else if (!half) begin
        data_last = (fifo_bytes == 4'd4) || (fifo_bytes == 4'd8);
        data_odd = (fifo_bytes == 4'd4);
      end else begin
        data_last = 1'b1;
        data_odd = (fifo_bytes == 4'd12);
      end
    end else begin
      data = answer_data;
      data_present = 1'b1;
      data_last = answer_last;
      data_odd = answer_odd;
    end
  end

  assign answer_index = index;

  // SEQUENCING
  logic        answer_go;
  logic        start_answer;
  logic        start_fifo;
  logic        body;
  logic        underrun;
  logic        finish;
  logic        cut;
  logic        answer_waiting;
  logic [31:0] fifo_sof;
  logic [31:0] crc_odd;

  assign idle = (frame_state == FRAME_IDLE);
  assign open = !idle;
  assign cut = !idle && !active;
  assign answer_go = answer_ready && answer_spare;
  assign start_answer = idle && active && room && (credit != 16'd0) && answer_go && !answer_waiting;
  assign start_fifo = idle && active && room && (credit != 16'd0) && !answer_go && fifo_start_ok;
  assign body = (frame_state == FRAME_BODY) && active && room && data_present;
  assign underrun = (frame_state == FRAME_BODY) && active && room && !data_present;
  assign finish = (frame_state == FRAME_CRC || frame_state == FRAME_EOF) && active && room;
  assign sent = start_answer || start_fifo;
  assign fifo_start = start_fifo;
  assign crc_odd = ~crc_word(crc, data[63:32]);

  always_comb begin
    case ({fifo_sofi, fifo_class2})
      2'b11: fifo_sof = OS_SOFI2;
      2'b10: fifo_sof = OS_SOFI3;
      2'b01: fifo_sof = OS_SOFN2;
      default: fifo_sof = OS_SOFN3;
    endcase
  end

  // Beats left over from an underrun, or with no first beat, are dropped.
  always_comb begin
    fifo_pop = 1'b0;
    if (idle && active && fifo_available != 5'd0 && !fifo_first) begin
      fifo_pop = 1'b1;
    end
    if (body && from_fifo && (half || data_last)) begin
      fifo_pop = 1'b1;
    end
  end

  always_comb begin
    write_count = 2'd0;
    write_word0 = {TXW_DATA, data[63:32]};
    write_word1 = {TXW_DATA, data[31:0]};
    if (start_answer) begin
      write_count = 2'd1;
      write_word0 = {TXW_SOF, answer_sof};
    end else if (start_fifo) begin
      write_count = 2'd1;
      write_word0 = {TXW_SOF, fifo_sof};
    end else if (underrun) begin
      write_count = 2'd1;
      write_word0 = {TXW_EOF, OS_EOFA};
    end else if (body) begin
      write_count = 2'd2;
      if (data_last && data_odd) begin
        write_word1 = {TXW_DATA, crc_odd};
      end
    end else if (finish && frame_state == FRAME_CRC) begin
      write_count = 2'd2;
      write_word0 = {TXW_DATA, ~crc};
      write_word1 = {TXW_EOF, eof_word};
    end else if (finish) begin
      write_count = 2'd1;
      write_word0 = {TXW_EOF, eof_word};
    end
  end

  always_ff @(posedge clk_fab) begin
    if (rst_fab || cut) begin
      frame_state <= FRAME_IDLE;
    end else if (sent) begin
      frame_state <= FRAME_BODY;
    end else if (underrun || finish) begin
      frame_state <= FRAME_IDLE;
    end else if (body && data_last) begin
      frame_state <= data_odd ? FRAME_EOF : FRAME_CRC;
    end
  end

  always_ff @(posedge clk_fab) begin
    if (sent) begin
      from_fifo <= start_fifo;
      half <= 1'b0;
      index <= 5'd0;
      crc <= CRC_INIT;
      eof_word <= start_answer ? answer_eof : OS_EOFN;
      fifo_end_seq <= 1'b0;
      fifo_last_seq <= 1'b0;
      fifo_rx_id <= 16'hFFFF;
    end else if (body) begin
      half <= !half && !data_last;
      if (index != 5'd31) begin
        index <= index + 5'd1;
      end
      crc <= crc_double(crc, data);
      if (from_fifo && index == 5'd1) begin
        eof_word <= data[51] ? OS_EOFT : OS_EOFN;
        fifo_end_seq <= data[51];
        fifo_last_seq <= data[52];
      end
      if (from_fifo && index == 5'd2) begin
        fifo_rx_id <= data[47:32];
      end
    end
  end

  // FRAME ON THE LINK
  // A finished frame is sent only once its EOF is on the pins, some CLK_LINK
  // cycles behind the framer, and a link that leaves ACTIVE meanwhile cuts
  // it. Only one frame waits for this, since the next frame cannot finish
  // until its own SOF has left the gearbox, six fill words after this EOF.
  // The link side's reports are sampled on the edge that samples the link
  // state, so a lost frame is judged on one consistent view.
  logic       eof_seen;
  logic       eof_waiting_seen;
  logic       waiting;
  logic       waiting_fifo;
  logic       waiting_offline;          // the responder has dropped its queue since
  logic       waiting_free;
  logic [5:0] waiting_index;
  logic       landed;
  logic       lost;

  always_ff @(posedge clk_fab) begin
    eof_seen <= eof_sent;
    eof_waiting_seen <= eof_waiting;
  end

  assign landed = waiting && eof_seen;
  assign lost = waiting && !eof_seen && !eof_waiting_seen && !active;
  assign answer_waiting = waiting && !waiting_fifo;

  always_ff @(posedge clk_fab) begin
    if (rst_fab) begin
      waiting <= 1'b0;
    end else if (finish) begin
      waiting <= 1'b1;
    end else if (landed || lost) begin
      waiting <= 1'b0;
    end
    if (finish) begin
      waiting_offline <= 1'b0;
    end else if (offline) begin
      waiting_offline <= 1'b1;
    end
    if (finish) begin
      waiting_fifo <= from_fifo;
      waiting_free <= from_fifo && fifo_end_seq && fifo_last_seq && (fifo_rx_id[15:6] == 10'd0);
      waiting_index <= fifo_rx_id[5:0];
    end
  end

  // A responder frame stays queued until it is on the link, so that one
  // cut by a link reset is sent again from its start. An EOF that the PCS
  // holds back can still leave after the link went OFFLINE, when the queue
  // is already empty, and must then not pop it.
  assign answer_start = start_answer;
  assign answer_fetch = body && !from_fifo;
  assign answer_done = landed && !waiting_fifo && !waiting_offline && !offline;

  // An emulator frame that ends its exchange frees the index it names.
  always_ff @(posedge clk_fab) begin
    if (rst_fab) begin
      tx_free <= 1'b0;
    end else begin
      tx_free <= landed && waiting_free;
    end
    tx_free_index <= waiting_index;
  end

  // COUNTERS
  always_ff @(posedge clk_fab) begin
    if (rst_fab) begin
      tx_frames <= 32'd0;
      tx_underruns <= 32'd0;
    end else begin
      if (landed) begin
        tx_frames <= tx_frames + 32'd1;
      end
      tx_underruns <= tx_underruns + {31'd0, underrun || cut} + {31'd0, lost};
    end
  end

  // CHECKS
  always_ff @(posedge clk_fab) begin
    if (!rst_fab) begin
      assert (!(finish && waiting && !landed && !lost)) else $error("frame finished behind one not yet on the link");
    end
  end

endmodule
