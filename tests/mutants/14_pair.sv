module mutant_14_pair
  import fcsa_port_pkg::*;
(
  input  logic        clk_link,
  input  logic        clk_fab,
  input  logic        rst_fab,
  input  logic        fab_reset,
  input  logic        active,
  input  logic        dec_valid,
  input  logic [31:0] dec_data,
  input  logic        dec_data_word,
  input  logic        dec_sof,
  input  logic        dec_sof_init,
  input  logic        dec_sof_class2,
  input  logic        dec_eof,
  input  logic        dec_eof_a,
  input  logic        dec_fault,
  input  logic [11:0] rdfs,
  input  logic [4:0]  fifo_free,
  input  logic        info_room,
  input  logic [2:0]  answer_room,
  input  logic        hold_room,
  output logic [1:0]  end_valid,
  output logic [19:0] end_words,
  output logic [31:0] bb_credit
);

  logic      entry_valid;
  rx_entry_t entry;

  fcsa_port_rx_gearbox u_rx_gearbox (
    .clk_link (clk_link), .clk_fab (clk_fab), .rst_fab (rst_fab), .fab_reset (fab_reset), .active (active),
    .dec_valid (dec_valid), .dec_data (dec_data), .dec_data_word (dec_data_word), .dec_sof (dec_sof),
    .dec_sof_init (dec_sof_init), .dec_sof_class2 (dec_sof_class2), .dec_eof (dec_eof), .dec_eof_a (dec_eof_a),
    .dec_fault (dec_fault), .frame_end (), .empty (), .entry_valid (entry_valid), .entry (entry)
  );

  fcsa_port_checker u_original (
    .clk_fab (clk_fab), .rst_fab (rst_fab), .entry_valid (entry_valid), .entry (entry), .rdfs (rdfs),
    .fifo_free (fifo_free), .info_room (info_room), .answer_room (answer_room), .hold_room (hold_room),
    .fifo_write (), .fifo_data (), .fifo_last (), .fifo_odd (), .admit (), .admit_need (), .admit_hold (),
    .idle (), .end_valid (end_valid[0]), .end_admitted (), .end_format_bad (), .end_need (), .end_hold (),
    .end_sof_init (), .end_class2 (), .end_words (end_words[9:0]), .hdr_r_ctl (), .hdr_d_id (), .hdr_s_id (),
    .hdr_type (), .hdr_f_ctl (), .hdr_seq_id (), .hdr_seq_cnt (), .hdr_ox_id (), .hdr_rx_id (),
    .hdr_command (), .hdr_bb_credit (bb_credit[15:0]), .crc_valid (), .crc_good ()
  );

  fcsa_port_checker_mutant u_mutant (
    .clk_fab (clk_fab), .rst_fab (rst_fab), .entry_valid (entry_valid), .entry (entry), .rdfs (rdfs),
    .fifo_free (fifo_free), .info_room (info_room), .answer_room (answer_room), .hold_room (hold_room),
    .fifo_write (), .fifo_data (), .fifo_last (), .fifo_odd (), .admit (), .admit_need (), .admit_hold (),
    .idle (), .end_valid (end_valid[1]), .end_admitted (), .end_format_bad (), .end_need (), .end_hold (),
    .end_sof_init (), .end_class2 (), .end_words (end_words[19:10]), .hdr_r_ctl (), .hdr_d_id (), .hdr_s_id (),
    .hdr_type (), .hdr_f_ctl (), .hdr_seq_id (), .hdr_seq_cnt (), .hdr_ox_id (), .hdr_rx_id (),
    .hdr_command (), .hdr_bb_credit (bb_credit[31:16]), .crc_valid (), .crc_good ()
  );

endmodule
