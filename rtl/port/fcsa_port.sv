// Port partition: one N_Port with its link, receive and transmit paths and registers.
module fcsa_port
  import fcsa_pkg::*;
  import fcsa_port_pkg::*;
(
  input  logic         clk_link,
  input  logic         clk_fab,
  input  logic         clk_sys,
  input  logic         rst_link,
  input  logic         rst_fab,
  input  logic         rst_sys,
  input  logic         scan_en,
  input  logic [13:0]  scan_in,
  output logic [13:0]  scan_out,

  input  logic         pcs_rx_valid,
  input  logic [31:0]  pcs_rx_data,
  input  logic [3:0]   pcs_rx_ctrl,
  output logic [31:0]  pcs_tx_data,
  output logic [3:0]   pcs_tx_ctrl,
  input  logic         pcs_tx_ready,

  output logic         rxq_req,
  output logic [4:0]   rxq_words,
  output logic         rxq_end,
  input  logic         rxq_grant,
  output logic         rxq_valid,
  output logic [63:0]  rxq_data,

  output logic         rxd_valid,
  input  logic         rxd_ready,
  output logic [5:0]   rxd_index,
  output logic [7:0]   rxd_seq_id,
  output logic [15:0]  rxd_seq_cnt,
  output logic         rxd_sofi,
  output logic         rxd_end_seq,
  output logic         rxd_last_seq,
  output logic         rxd_drop,
  output logic         rxd_abort,
  output logic         rxd_notice,
  input  logic         seq_done,
  input  logic [5:0]   seq_done_index,
  input  logic         seq_done_last,
  input  logic         notice_done,

  input  logic         slot_ready,
  output logic         slot_take,
  output logic         link_up,
  output logic         link_active,
  output logic [5:0]   slot_size,

  input  logic         txq_valid,
  output logic         txq_ready,
  output logic         txq_room,
  input  logic [127:0] txq_data,
  input  logic         txq_first,
  input  logic         txq_last,
  input  logic [3:0]   txq_bytes,
  input  logic         txq_sofi,
  input  logic         txq_class2,

  input  logic         reg_sel,
  input  logic         reg_write,
  input  logic [6:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata
);

  // SCAN
  // The chains are stitched in the layout.
  assign scan_out = 14'h0000;

  // CLOCK PHASE
  // A toggle in CLK_FAB lets the link side find the CLK_FAB edges.
  logic fab_toggle;

  always_ff @(posedge clk_fab) begin
    if (rst_fab) begin
      fab_toggle <= 1'b0;
    end else begin
      fab_toggle <= !fab_toggle;
    end
  end

  // LINK RECEIVE
  logic        dec_valid;
  logic [31:0] dec_data;
  logic        dec_data_word;
  logic        dec_idle;
  logic        dec_rrdy;
  logic        dec_sof;
  logic        dec_sof_init;
  logic        dec_sof_class2;
  logic        dec_eof;
  logic        dec_eof_a;
  logic        dec_fault;
  logic        seq_nos;
  logic        seq_ols;
  logic        seq_lr;
  logic        seq_lrr;
  logic [2:0]  rrdy_count;

  fcsa_port_link_rx u_link_rx (
    .clk_link       (clk_link),
    .rst_link       (rst_link),
    .pcs_rx_valid   (pcs_rx_valid),
    .pcs_rx_data    (pcs_rx_data),
    .pcs_rx_ctrl    (pcs_rx_ctrl),
    .dec_valid      (dec_valid),
    .dec_data       (dec_data),
    .dec_data_word  (dec_data_word),
    .dec_idle       (dec_idle),
    .dec_rrdy       (dec_rrdy),
    .dec_sof        (dec_sof),
    .dec_sof_init   (dec_sof_init),
    .dec_sof_class2 (dec_sof_class2),
    .dec_eof        (dec_eof),
    .dec_eof_a      (dec_eof_a),
    .dec_fault      (dec_fault),
    .seq_nos        (seq_nos),
    .seq_ols        (seq_ols),
    .seq_lr         (seq_lr),
    .seq_lrr        (seq_lrr),
    .rrdy_count     (rrdy_count)
  );

  // LINK STATE AND CREDIT
  logic       link_enable;
  logic [3:0] bb_credit;
  logic [11:0] rdfs;
  logic [1:0] link_state;
  logic [3:0] held;
  logic [3:0] credit_target;
  logic [3:0] rrdy_due;
  logic       take_toggle;
  logic       login_ready;
  logic       fab_reset;
  logic       frame_end;
  logic       login_wait;
  logic       login_toggle;
  logic       lr_taken;
  logic       lrr_taken;
  logic       rrdy_sent;
  logic [4:0] holds;

  fcsa_port_link_ctrl u_link_ctrl (
    .clk_link      (clk_link),
    .rst_link      (rst_link),
    .rst_fab       (rst_fab),
    .fab_toggle    (fab_toggle),
    .link_enable   (link_enable),
    .bb_credit     (bb_credit),
    .dec_valid     (dec_valid),
    .dec_idle      (dec_idle),
    .dec_rrdy      (dec_rrdy),
    .seq_nos       (seq_nos),
    .seq_ols       (seq_ols),
    .seq_lr        (seq_lr),
    .seq_lrr       (seq_lrr),
    .frame_end     (frame_end),
    .slot_ready    (slot_ready),
    .login_wait    (login_wait),
    .login_toggle  (login_toggle),
    .holds         (holds),
    .link_down     (!link_up),
    .lr_taken      (lr_taken),
    .lrr_taken     (lrr_taken),
    .rrdy_sent     (rrdy_sent),
    .state         (link_state),
    .held          (held),
    .credit_target (credit_target),
    .rrdy_due      (rrdy_due),
    .take_toggle   (take_toggle),
    .login_ready   (login_ready),
    .fab_reset     (fab_reset)
  );

  // SLOT TAKE AND LINK UP (CLK_FAB)
  // Each change of the link-side take flag is one slot_take pulse. link_up
  // goes through one more register, so a take made just before the link
  // went OFFLINE reaches the top before link_up falls.
  // link_up also stays high until the receive path and the RX FIFO are empty.
  // The top keeps a slot only for a frame whose first burst it has granted,
  // so a cut frame still in the FIFO would otherwise take the first slot
  // after the link comes back.
  logic take_last;
  logic link_up_early;
  logic receive_drained;

  always_ff @(posedge clk_fab) begin
    take_last <= take_toggle;
    if (rst_fab) begin
      slot_take <= 1'b0;
      link_up_early <= 1'b0;
      link_up <= 1'b0;
      link_active <= 1'b0;
    end else begin
      slot_take <= take_toggle ^ take_last;
      link_up_early <= (link_state != LINK_OFFLINE) || !receive_drained;
      link_up <= link_up_early;
      link_active <= (link_state == LINK_ACTIVE);
    end
  end

  // RECEIVE GEARBOX
  logic      gearbox_empty;
  logic      entry_valid;
  rx_entry_t entry;

  fcsa_port_rx_gearbox u_rx_gearbox (
    .clk_link       (clk_link),
    .clk_fab        (clk_fab),
    .rst_fab        (rst_fab),
    .fab_reset      (fab_reset),
    .active         (link_state == LINK_ACTIVE),
    .dec_valid      (dec_valid),
    .dec_data       (dec_data),
    .dec_data_word  (dec_data_word),
    .dec_sof        (dec_sof),
    .dec_sof_init   (dec_sof_init),
    .dec_sof_class2 (dec_sof_class2),
    .dec_eof        (dec_eof),
    .dec_eof_a      (dec_eof_a),
    .dec_fault      (dec_fault),
    .frame_end      (frame_end),
    .empty          (gearbox_empty),
    .entry_valid    (entry_valid),
    .entry          (entry)
  );

  // FRAME CHECKER
  logic [RX_FIFO_BITS-1:0] fifo_free;
  logic        info_room;
  logic [2:0]  answer_room;
  logic        hold_room;
  logic        fifo_write;
  logic [63:0] fifo_data;
  logic        fifo_last;
  logic        fifo_odd;
  logic        admit;
  logic [1:0]  admit_need;
  logic        admit_hold;
  logic        checker_idle;
  logic        end_valid;
  logic        end_admitted;
  logic        end_format_bad;
  logic [1:0]  end_need;
  logic        end_hold;
  logic        end_sof_init;
  logic        end_class2;
  logic [9:0]  end_words;
  logic [7:0]  hdr_r_ctl;
  logic [23:0] hdr_d_id;
  logic [23:0] hdr_s_id;
  logic [7:0]  hdr_type;
  logic [23:17] hdr_f_ctl;
  logic [7:0]  hdr_seq_id;
  logic [15:0] hdr_seq_cnt;
  logic [15:0] hdr_ox_id;
  logic [15:0] hdr_rx_id;
  logic [7:0]  hdr_command;
  logic [15:0] hdr_bb_credit;
  logic        crc_valid;
  logic        crc_good;

  fcsa_port_checker u_checker (
    .clk_fab        (clk_fab),
    .rst_fab        (rst_fab),
    .entry_valid    (entry_valid),
    .entry          (entry),
    .rdfs           (rdfs),
    .fifo_free      (fifo_free),
    .info_room      (info_room),
    .answer_room    (answer_room),
    .hold_room      (hold_room),
    .fifo_write     (fifo_write),
    .fifo_data      (fifo_data),
    .fifo_last      (fifo_last),
    .fifo_odd       (fifo_odd),
    .admit          (admit),
    .admit_need     (admit_need),
    .admit_hold     (admit_hold),
    .idle           (checker_idle),
    .end_valid      (end_valid),
    .end_admitted   (end_admitted),
    .end_format_bad (end_format_bad),
    .end_need       (end_need),
    .end_hold       (end_hold),
    .end_sof_init   (end_sof_init),
    .end_class2     (end_class2),
    .end_words      (end_words),
    .hdr_r_ctl      (hdr_r_ctl),
    .hdr_d_id       (hdr_d_id),
    .hdr_s_id       (hdr_s_id),
    .hdr_type       (hdr_type),
    .hdr_f_ctl      (hdr_f_ctl),
    .hdr_seq_id     (hdr_seq_id),
    .hdr_seq_cnt    (hdr_seq_cnt),
    .hdr_ox_id      (hdr_ox_id),
    .hdr_rx_id      (hdr_rx_id),
    .hdr_command    (hdr_command),
    .hdr_bb_credit  (hdr_bb_credit),
    .crc_valid      (crc_valid),
    .crc_good       (crc_good)
  );

  // EXCHANGE INDEX
  logic        link_offline_fab;
  logic [3:0]  info_count;
  logic [2:0]  answer_count;
  logic        tx_free;
  logic [5:0]  tx_free_index;
  logic        info_push;
  logic        info_abort;
  logic        info_notice;
  logic [5:0]  info_index;
  logic [7:0]  info_seq_id;
  logic [15:0] info_seq_cnt;
  logic        info_sofi;
  logic        info_end_seq;
  logic        info_last_seq;
  logic        info_drop;
  logic        answer_push;
  logic [1:0]  answer_ack;
  logic [1:0]  answer_accept;
  logic        answer_class2;
  logic [23:0] answer_s_id;
  logic [23:0] answer_d_id;
  logic [6:0]  answer_f_ctl;
  logic [7:0]  answer_seq_id;
  logic [15:0] answer_seq_cnt;
  logic [15:0] answer_ox_id;
  logic [15:0] answer_rx_id;
  logic [1:0]  answer_frames;
  logic        login_limit_valid;
  logic [15:0] login_limit;
  logic [31:0] rx_frames;
  logic [31:0] rx_crc_errors;
  logic [31:0] rx_bad_frames;
  logic [31:0] rx_refused;

  always_ff @(posedge clk_fab) begin
    link_offline_fab <= (link_state == LINK_OFFLINE);
  end

  fcsa_port_exchange u_exchange (
    .clk_fab           (clk_fab),
    .rst_fab           (rst_fab),
    .link_offline      (link_offline_fab),
    .admit             (admit),
    .admit_need        (admit_need),
    .admit_hold        (admit_hold),
    .info_room         (info_room),
    .answer_room       (answer_room),
    .hold_room         (hold_room),
    .holds             (holds),
    .info_count        (info_count),
    .answer_count      (answer_count),
    .end_valid         (end_valid),
    .end_admitted      (end_admitted),
    .end_format_bad    (end_format_bad),
    .end_need          (end_need),
    .end_hold          (end_hold),
    .end_sof_init      (end_sof_init),
    .end_class2        (end_class2),
    .end_words         (end_words),
    .hdr_r_ctl         (hdr_r_ctl),
    .hdr_d_id          (hdr_d_id),
    .hdr_s_id          (hdr_s_id),
    .hdr_type          (hdr_type),
    .hdr_f_ctl         (hdr_f_ctl),
    .hdr_seq_id        (hdr_seq_id),
    .hdr_seq_cnt       (hdr_seq_cnt),
    .hdr_ox_id         (hdr_ox_id),
    .hdr_rx_id         (hdr_rx_id),
    .hdr_command       (hdr_command),
    .hdr_bb_credit     (hdr_bb_credit),
    .crc_valid         (crc_valid),
    .crc_good          (crc_good),
    .receive_idle      (checker_idle && gearbox_empty && !entry_valid),
    .tx_free           (tx_free),
    .tx_free_index     (tx_free_index),
    .seq_done          (seq_done),
    .seq_done_index    (seq_done_index),
    .seq_done_last     (seq_done_last),
    .notice_done       (notice_done),
    .info_push         (info_push),
    .info_abort        (info_abort),
    .info_notice       (info_notice),
    .info_index        (info_index),
    .info_seq_id       (info_seq_id),
    .info_seq_cnt      (info_seq_cnt),
    .info_sofi         (info_sofi),
    .info_end_seq      (info_end_seq),
    .info_last_seq     (info_last_seq),
    .info_drop         (info_drop),
    .answer_push       (answer_push),
    .answer_ack        (answer_ack),
    .answer_accept     (answer_accept),
    .answer_class2     (answer_class2),
    .answer_s_id       (answer_s_id),
    .answer_d_id       (answer_d_id),
    .answer_f_ctl      (answer_f_ctl),
    .answer_seq_id     (answer_seq_id),
    .answer_seq_cnt    (answer_seq_cnt),
    .answer_ox_id      (answer_ox_id),
    .answer_rx_id      (answer_rx_id),
    .answer_frames     (answer_frames),
    .login_limit_valid (login_limit_valid),
    .login_limit       (login_limit),
    .rx_frames         (rx_frames),
    .rx_crc_errors     (rx_crc_errors),
    .rx_bad_frames     (rx_bad_frames),
    .rx_refused        (rx_refused)
  );

  // RX FIFO AND DESCRIPTORS
  assign receive_drained = checker_idle && gearbox_empty && !entry_valid && (fifo_free == RX_FIFO_BITS'(RX_FIFO_DEPTH));

  fcsa_port_rx_fifo u_rx_fifo (
    .clk_fab       (clk_fab),
    .rst_fab       (rst_fab),
    .write         (fifo_write),
    .write_data    (fifo_data),
    .write_last    (fifo_last),
    .write_odd     (fifo_odd),
    .free          (fifo_free),
    .info_push     (info_push),
    .info_abort    (info_abort),
    .info_notice   (info_notice),
    .info_index    (info_index),
    .info_seq_id   (info_seq_id),
    .info_seq_cnt  (info_seq_cnt),
    .info_sofi     (info_sofi),
    .info_end_seq  (info_end_seq),
    .info_last_seq (info_last_seq),
    .info_drop     (info_drop),
    .info_count    (info_count),
    .rxq_req       (rxq_req),
    .rxq_words     (rxq_words),
    .rxq_end       (rxq_end),
    .rxq_grant     (rxq_grant),
    .rxq_valid     (rxq_valid),
    .rxq_data      (rxq_data),
    .rxd_valid     (rxd_valid),
    .rxd_ready     (rxd_ready),
    .rxd_index     (rxd_index),
    .rxd_seq_id    (rxd_seq_id),
    .rxd_seq_cnt   (rxd_seq_cnt),
    .rxd_sofi      (rxd_sofi),
    .rxd_end_seq   (rxd_end_seq),
    .rxd_last_seq  (rxd_last_seq),
    .rxd_drop      (rxd_drop),
    .rxd_abort     (rxd_abort),
    .rxd_notice    (rxd_notice)
  );

  // RESPONDER
  logic [63:0] template_rows [16];
  logic        answer_ready;
  logic [31:0] answer_sof;
  logic [31:0] answer_eof;
  logic        answer_start;
  logic        answer_fetch;
  logic [4:0]  answer_index;
  logic [63:0] answer_data;
  logic        answer_last;
  logic        answer_odd;
  logic        answer_done;

  fcsa_port_responder u_responder (
    .clk_fab       (clk_fab),
    .rst_fab       (rst_fab),
    .link_offline  (link_offline_fab),
    .push          (answer_push),
    .push_ack      (answer_ack),
    .push_accept   (answer_accept),
    .push_class2   (answer_class2),
    .push_s_id     (answer_s_id),
    .push_d_id     (answer_d_id),
    .push_f_ctl    (answer_f_ctl),
    .push_seq_id   (answer_seq_id),
    .push_seq_cnt  (answer_seq_cnt),
    .push_ox_id    (answer_ox_id),
    .push_rx_id    (answer_rx_id),
    .push_frames   (answer_frames),
    .frames        (answer_count),
    .template_rows (template_rows),
    .bb_credit     (bb_credit),
    .rdfs          (rdfs),
    .login_ready   (login_ready),
    .ready         (answer_ready),
    .login_wait    (login_wait),
    .login_toggle  (login_toggle),
    .sof_word      (answer_sof),
    .eof_word      (answer_eof),
    .start         (answer_start),
    .fetch         (answer_fetch),
    .fetch_index   (answer_index),
    .fetch_data    (answer_data),
    .fetch_last    (answer_last),
    .fetch_odd     (answer_odd),
    .done          (answer_done)
  );

  // TX FIFO
  logic         framer_idle;
  logic         fifo_start;
  logic         fifo_pop;
  logic [4:0]   fifo_available;
  logic [127:0] fifo_head_data;
  logic         fifo_head_first;
  logic         fifo_head_last;
  logic [3:0]   fifo_head_bytes;
  logic         fifo_head_sofi;
  logic         fifo_head_class2;
  logic         fifo_start_ok;
  logic         answer_spare;
  logic [3:0]   credit_status;
  logic [31:0]  tx_flushed;

  fcsa_port_tx_fifo u_tx_fifo (
    .clk_sys     (clk_sys),
    .clk_fab     (clk_fab),
    .rst_sys     (rst_sys),
    .rst_fab     (rst_fab),
    .link_state  (link_state),
    .txq_valid   (txq_valid),
    .txq_ready   (txq_ready),
    .txq_room    (txq_room),
    .txq_data    (txq_data),
    .txq_first   (txq_first),
    .txq_last    (txq_last),
    .txq_bytes   (txq_bytes),
    .txq_sofi    (txq_sofi),
    .txq_class2  (txq_class2),
    .tx_flushed  (tx_flushed),
    .credit      (credit_status),
    .answer_wait (answer_ready),
    .spare       (answer_spare),
    .framer_idle (framer_idle),
    .start       (fifo_start),
    .pop         (fifo_pop),
    .available   (fifo_available),
    .head_data   (fifo_head_data),
    .head_first  (fifo_head_first),
    .head_last   (fifo_head_last),
    .head_bytes  (fifo_head_bytes),
    .head_sofi   (fifo_head_sofi),
    .head_class2 (fifo_head_class2),
    .start_ok    (fifo_start_ok)
  );

  // FRAMER
  logic        gearbox_room;
  logic [1:0]  write_count;
  logic [33:0] write_word0;
  logic [33:0] write_word1;
  logic        framer_open;
  logic        eof_sent;
  logic        eof_waiting;
  logic [31:0] tx_frames;
  logic [31:0] tx_underruns;

  fcsa_port_framer u_framer (
    .clk_fab           (clk_fab),
    .rst_fab           (rst_fab),
    .link_state        (link_state),
    .rrdy_count        (rrdy_count),
    .login_limit_valid (login_limit_valid),
    .login_limit       (login_limit),
    .credit_status     (credit_status),
    .answer_ready      (answer_ready),
    .answer_spare      (answer_spare),
    .answer_sof        (answer_sof),
    .answer_eof        (answer_eof),
    .answer_start      (answer_start),
    .answer_fetch      (answer_fetch),
    .answer_index      (answer_index),
    .answer_data       (answer_data),
    .answer_last       (answer_last),
    .answer_odd        (answer_odd),
    .answer_done       (answer_done),
    .fifo_available    (fifo_available),
    .fifo_data         (fifo_head_data),
    .fifo_first        (fifo_head_first),
    .fifo_last         (fifo_head_last),
    .fifo_bytes        (fifo_head_bytes),
    .fifo_sofi         (fifo_head_sofi),
    .fifo_class2       (fifo_head_class2),
    .fifo_start_ok     (fifo_start_ok),
    .fifo_start        (fifo_start),
    .fifo_pop          (fifo_pop),
    .idle              (framer_idle),
    .room              (gearbox_room),
    .write_count       (write_count),
    .write_word0       (write_word0),
    .write_word1       (write_word1),
    .open              (framer_open),
    .eof_sent          (eof_sent),
    .eof_waiting       (eof_waiting),
    .tx_free           (tx_free),
    .tx_free_index     (tx_free_index),
    .tx_frames         (tx_frames),
    .tx_underruns      (tx_underruns)
  );

  // TRANSMIT GEARBOX AND LINK TRANSMIT
  logic        tx_pop;
  logic        tx_flush;
  logic        tx_head_valid;
  logic [33:0] tx_head;
  logic [3:0]  tx_count;

  fcsa_port_tx_gearbox u_tx_gearbox (
    .clk_fab     (clk_fab),
    .clk_link    (clk_link),
    .rst_fab     (rst_fab),
    .fab_reset   (fab_reset),
    .write_count (write_count),
    .write_word0 (write_word0),
    .write_word1 (write_word1),
    .room        (gearbox_room),
    .pop         (tx_pop),
    .flush       (tx_flush),
    .head_valid  (tx_head_valid),
    .head        (tx_head),
    .count       (tx_count)
  );

  fcsa_port_link_tx u_link_tx (
    .clk_link      (clk_link),
    .rst_link      (rst_link),
    .state         (link_state),
    .held          (held),
    .credit_target (credit_target),
    .rrdy_due      (rrdy_due),
    .rrdy_sent     (rrdy_sent),
    .head_valid    (tx_head_valid),
    .head          (tx_head),
    .count         (tx_count),
    .framer_open   (framer_open),
    .pop           (tx_pop),
    .flush         (tx_flush),
    .eof_sent      (eof_sent),
    .eof_waiting   (eof_waiting),
    .lr_taken      (lr_taken),
    .lrr_taken     (lrr_taken),
    .pcs_tx_data   (pcs_tx_data),
    .pcs_tx_ctrl   (pcs_tx_ctrl),
    .pcs_tx_ready  (pcs_tx_ready)
  );

  // PORT REGISTERS
  fcsa_port_regs u_regs (
    .clk_sys       (clk_sys),
    .rst_sys       (rst_sys),
    .reg_sel       (reg_sel),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .link_enable   (link_enable),
    .bb_credit     (bb_credit),
    .rdfs          (rdfs),
    .slot_size     (slot_size),
    .template_rows (template_rows),
    .link_state    (link_state),
    .held          (held),
    .credit        (credit_status),
    .rx_frames     (rx_frames),
    .rx_crc_errors (rx_crc_errors),
    .rx_bad_frames (rx_bad_frames),
    .rx_refused    (rx_refused),
    .tx_frames     (tx_frames),
    .tx_underruns  (tx_underruns),
    .tx_flushed    (tx_flushed)
  );

endmodule
