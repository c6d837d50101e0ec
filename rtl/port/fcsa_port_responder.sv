// Responder: queue of ACK_1, P_RJT, LS_ACC and BA_ACC answers and the doublewords of each.
module fcsa_port_responder
  import fcsa_pkg::*;
  import fcsa_port_pkg::*;
(
  input  logic        clk_fab,
  input  logic        rst_fab,
  input  logic        link_offline,

  input  logic        push,
  input  logic [1:0]  push_ack,
  input  logic [1:0]  push_accept,
  input  logic        push_class2,
  input  logic [23:0] push_s_id,        // of the request
  input  logic [23:0] push_d_id,        // of the request
  input  logic [6:0]  push_f_ctl,       // request F_CTL [23:17]
  input  logic [7:0]  push_seq_id,
  input  logic [15:0] push_seq_cnt,
  input  logic [15:0] push_ox_id,
  input  logic [15:0] push_rx_id,
  input  logic [1:0]  push_frames,
  output logic [2:0]  frames,           // frames queued and not yet sent

  input  logic [63:0] template_rows [16], // CLK_SYS level
  input  logic [3:0]  bb_credit,        // CLK_SYS level
  input  logic [11:0] rdfs,             // CLK_SYS level
  input  logic        login_ready,      // CLK_LINK level: BB_CREDIT slots held

  output logic        ready,            // a frame can start
  output logic        login_wait,       // read by CLK_LINK
  output logic        login_toggle,     // read by CLK_LINK
  output logic [31:0] sof_word,
  output logic [31:0] eof_word,

  input  logic        start,            // framer sends the SOF
  input  logic        fetch,            // framer takes doubleword fetch_index
  input  logic [4:0]  fetch_index,
  output logic [63:0] fetch_data,
  output logic        fetch_last,
  output logic        fetch_odd,
  input  logic        done              // framer sent the EOF
);

  localparam int DEPTH = 4;

  typedef struct packed {
    logic [1:0]  ack;
    logic [1:0]  accept;
    logic        class2;
    logic [23:0] s_id;
    logic [23:0] d_id;
    logic [6:0]  f_ctl;
    logic [7:0]  seq_id;
    logic [15:0] seq_cnt;
    logic [15:0] ox_id;
    logic [15:0] rx_id;
  } answer_t;

  // QUEUE
  answer_t    queue [DEPTH];
  answer_t    head;
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic       ack_sent;
  logic       head_valid;
  logic       send_ack;
  logic       head_login;
  logic       pop;

  assign head = queue[read_pointer[1:0]];
  assign head_valid = (write_pointer != read_pointer);
  assign send_ack = (head.ack != ACK_NONE) && !ack_sent;
  assign head_login = head_valid && !send_ack && (head.accept == ACC_LOGIN);
  assign pop = done && !(send_ack && head.accept != ACC_NONE);

  always_ff @(posedge clk_fab) begin
    if (push) begin
      queue[write_pointer[1:0]] <= {push_ack, push_accept, push_class2, push_s_id, push_d_id, push_f_ctl,
                                    push_seq_id, push_seq_cnt, push_ox_id, push_rx_id};
    end
  end

  // Answers for a link that went down are dropped.
  always_ff @(posedge clk_fab) begin
    if (rst_fab || link_offline) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      ack_sent <= 1'b0;
      frames <= 3'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
        ack_sent <= 1'b0;
      end else if (done) begin
        ack_sent <= 1'b1;
      end
      frames <= frames + (push ? {1'b0, push_frames} : 3'd0) - {2'd0, done};
    end
  end

  // LOGIN HANDSHAKE
  // The accept waits until the link holds BB_CREDIT slots.
  logic login_ready_seen;

  always_ff @(posedge clk_fab) begin
    login_ready_seen <= login_ready;
    if (rst_fab) begin
      login_wait <= 1'b0;
      login_toggle <= 1'b0;
    end else begin
      login_wait <= head_login && !start;
      if (start && head_login) begin
        login_toggle <= !login_toggle;
      end
    end
  end

  assign ready = head_valid && (!head_login || login_ready_seen);

  // DELIMITERS
  always_comb begin
    if (send_ack) begin
      sof_word = OS_SOFN2;
      eof_word = head.f_ctl[2] ? OS_EOFT : OS_EOFN;
    end else begin
      sof_word = head.class2 ? OS_SOFI2 : OS_SOFI3;
      eof_word = OS_EOFT;
    end
  end

  // HEADER
  logic [7:0]  r_ctl;
  logic [7:0]  type_field;
  logic [23:0] f_ctl;
  logic [7:0]  seq_id;
  logic [15:0] seq_cnt;
  logic [31:0] parameter_word;
  logic [4:0]  last_index;

  always_comb begin
    f_ctl = {~head.f_ctl[6], ~head.f_ctl[5], head.f_ctl[4:0], 17'h0};
    if (send_ack) begin
      r_ctl = (head.ack == ACK_ACK1) ? 8'hC0 : 8'hC3;
      type_field = 8'h00;
      seq_id = head.seq_id;
      seq_cnt = head.seq_cnt;
      parameter_word = (head.ack == ACK_ACK1) ? 32'h00000001 : 32'h01290000;
      last_index = 5'd2;
    end else if (head.accept == ACC_ABTS) begin
      r_ctl = 8'h84;
      type_field = 8'h00;
      f_ctl[20:19] = 2'b11;
      seq_id = 8'h00;
      seq_cnt = 16'h0000;
      parameter_word = 32'h00000000;
      last_index = 5'd4;
    end else begin
      r_ctl = 8'h23;
      type_field = 8'h01;
      f_ctl[21:19] = 3'b111;
      seq_id = 8'h00;
      seq_cnt = 16'h0000;
      parameter_word = 32'h00000000;
      last_index = (head.accept == ACC_LOGIN) ? 5'd17 : 5'd5;
    end
  end

  // PAYLOAD
  // Each row is read whole in one cycle; its second word is kept for the
  // next doubleword, so a row written meanwhile is sent old or new, not mixed.
  // The BA_ACC payload takes the place of a row: no SEQ_ID, the exchange's
  // OX_ID and RX_ID, and SEQ_CNT 0000h to FFFFh for the whole exchange.
  logic [3:0]  row_base;
  logic [4:0]  payload_index;
  logic [3:0]  row_index;
  logic [63:0] row;
  logic [31:0] row_low_kept;
  logic [31:0] first_word;
  logic [31:0] upper_word;

  assign row_base = (head.accept == ACC_LOGIN) ? 4'd0 : 4'd14;
  assign payload_index = fetch_index - 5'd3;
  assign row_index = row_base + payload_index[3:0];

  always_comb begin
    case (head.accept)
      ACC_LOGIN: first_word = 32'h02000000;
      ACC_PRLI: first_word = 32'h02100014;
      default: first_word = 32'h00000000;
    endcase
  end

  always_comb begin
    row = template_rows[row_index];
    if (row_index == 4'd0) begin
      row[47:32] = {12'h0, bb_credit};
      row[11:0] = rdfs;
    end
    if (head.accept == ACC_ABTS) begin
      row = {head.ox_id, head.rx_id, 32'h0000FFFF};
    end
  end

  always_ff @(posedge clk_fab) begin
    if (fetch) begin
      row_low_kept <= row[31:0];
    end
  end

  assign upper_word = (payload_index == 5'd0) ? first_word : row_low_kept;

  always_comb begin
    fetch_data = 64'h0;
    case (fetch_index)
      5'd0: fetch_data = {r_ctl, head.s_id, 8'h00, head.d_id};
      5'd1: fetch_data = {type_field, f_ctl, seq_id, 8'h00, seq_cnt};
      5'd2: fetch_data = {head.ox_id, head.rx_id, parameter_word};
      default: fetch_data = {upper_word, (fetch_index == last_index) ? 32'h0 : row[63:32]};
    endcase
  end

  assign fetch_last = (fetch_index == last_index);
  assign fetch_odd = !send_ack;

  // CHECKS
  always_ff @(posedge clk_fab) begin
    if (!rst_fab) begin
      assert (!(push && (write_pointer - read_pointer) == 3'(DEPTH))) else $error("responder queue overflow");
      assert (!((start || fetch || done) && !head_valid)) else $error("responder used while empty");
    end
  end

endmodule
