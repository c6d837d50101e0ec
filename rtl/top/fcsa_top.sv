// Pinerolo-FCSA: eight Fibre Channel ports, the frame pool and the emulator streams.
module fcsa_top
  import fcsa_pkg::*;
  import fcsa_top_pkg::*;
(
  // CLOCKS, RESETS AND SCAN
  input  logic         clk_link,
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [127:0] scan_in,
  output logic [127:0] scan_out,
  input  logic         rst_link_n,
  input  logic         rst_fab_n,
  input  logic         rst_sys_n,

  // PCS
  input  logic         pcs0_rx_valid,
  input  logic [31:0]  pcs0_rx_data,
  input  logic [3:0]   pcs0_rx_ctrl,
  output logic [31:0]  pcs0_tx_data,
  output logic [3:0]   pcs0_tx_ctrl,
  input  logic         pcs0_tx_ready,
  input  logic         pcs1_rx_valid,
  input  logic [31:0]  pcs1_rx_data,
  input  logic [3:0]   pcs1_rx_ctrl,
  output logic [31:0]  pcs1_tx_data,
  output logic [3:0]   pcs1_tx_ctrl,
  input  logic         pcs1_tx_ready,
  input  logic         pcs2_rx_valid,
  input  logic [31:0]  pcs2_rx_data,
  input  logic [3:0]   pcs2_rx_ctrl,
  output logic [31:0]  pcs2_tx_data,
  output logic [3:0]   pcs2_tx_ctrl,
  input  logic         pcs2_tx_ready,
  input  logic         pcs3_rx_valid,
  input  logic [31:0]  pcs3_rx_data,
  input  logic [3:0]   pcs3_rx_ctrl,
  output logic [31:0]  pcs3_tx_data,
  output logic [3:0]   pcs3_tx_ctrl,
  input  logic         pcs3_tx_ready,
  input  logic         pcs4_rx_valid,
  input  logic [31:0]  pcs4_rx_data,
  input  logic [3:0]   pcs4_rx_ctrl,
  output logic [31:0]  pcs4_tx_data,
  output logic [3:0]   pcs4_tx_ctrl,
  input  logic         pcs4_tx_ready,
  input  logic         pcs5_rx_valid,
  input  logic [31:0]  pcs5_rx_data,
  input  logic [3:0]   pcs5_rx_ctrl,
  output logic [31:0]  pcs5_tx_data,
  output logic [3:0]   pcs5_tx_ctrl,
  input  logic         pcs5_tx_ready,
  input  logic         pcs6_rx_valid,
  input  logic [31:0]  pcs6_rx_data,
  input  logic [3:0]   pcs6_rx_ctrl,
  output logic [31:0]  pcs6_tx_data,
  output logic [3:0]   pcs6_tx_ctrl,
  input  logic         pcs6_tx_ready,
  input  logic         pcs7_rx_valid,
  input  logic [31:0]  pcs7_rx_data,
  input  logic [3:0]   pcs7_rx_ctrl,
  output logic [31:0]  pcs7_tx_data,
  output logic [3:0]   pcs7_tx_ctrl,
  input  logic         pcs7_tx_ready,

  // EMULATOR RECEIVE STREAM
  output logic         emu_clk,
  output logic         emu_rx_valid,
  input  logic         emu_rx_ready,
  output logic [127:0] emu_rx_data,
  output logic         emu_rx_first,
  output logic         emu_rx_last,
  output logic [3:0]   emu_rx_bytes,
  output logic [2:0]   emu_rx_port,
  output logic [5:0]   emu_rx_index,
  output logic         emu_rx_seq_end,
  output logic         emu_rx_drop,

  // EMULATOR TRANSMIT STREAM
  input  logic         emu_tx_valid,
  output logic         emu_tx_ready,
  input  logic [127:0] emu_tx_data,
  input  logic         emu_tx_first,
  input  logic         emu_tx_last,
  input  logic [3:0]   emu_tx_bytes,
  input  logic [2:0]   emu_tx_port,
  input  logic         emu_tx_sofi,
  input  logic         emu_tx_class2,
  output logic [7:0]   emu_tx_port_ready,

  // AHB-LITE
  output logic         ahb_hclk,
  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata
);

  localparam int G = GROUP_BANKS;
  localparam int CENTRE = 4;

  if (NUM_BANKS % 2 != 0 || NUM_BANKS < 12 || NUM_BANKS > 20) begin : gen_bank_check
    $fatal(1, "NUM_BANKS must be even and from 12 to 20");
  end

  // CLOCKS AND RESETS
  logic [4:0] tap_clk_link;
  logic [4:0] tap_clk_fab;
  logic [4:0] tap_clk_sys;
  logic [4:0] tap_rst_link;
  logic [4:0] tap_rst_fab;
  logic [4:0] tap_rst_sys;
  logic       clk_fab;
  logic       clk_sys;
  logic       rst_fab;
  logic       rst_sys;

  fcsa_clocking u_clocking (
    .clk_link     (clk_link),
    .scan_clk     (scan_clk),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .rst_link_n   (rst_link_n),
    .rst_fab_n    (rst_fab_n),
    .rst_sys_n    (rst_sys_n),
    .tap_clk_link (tap_clk_link),
    .tap_clk_fab  (tap_clk_fab),
    .tap_clk_sys  (tap_clk_sys),
    .tap_rst_link (tap_rst_link),
    .tap_rst_fab  (tap_rst_fab),
    .tap_rst_sys  (tap_rst_sys),
    .emu_clk      (emu_clk),
    .ahb_hclk     (ahb_hclk)
  );

  assign clk_fab = tap_clk_fab[CENTRE];
  assign clk_sys = tap_clk_sys[CENTRE];
  assign rst_fab = tap_rst_fab[CENTRE];
  assign rst_sys = tap_rst_sys[CENTRE];

  // A fabric reset of one CLK_FAB cycle can fall between CLK_SYS edges, so CLK_SYS logic sees it one cycle longer.
  logic fab_reset_seen;
  logic fab_reset_hold;

  always_ff @(posedge clk_fab) begin
    fab_reset_seen <= rst_fab;
  end

  assign fab_reset_hold = rst_fab || fab_reset_seen;

  // PORT SIGNALS
  logic [PORTS-1:0]                 pcs_rx_valid;
  logic [PORTS-1:0][31:0]           pcs_rx_data;
  logic [PORTS-1:0][3:0]            pcs_rx_ctrl;
  logic [PORTS-1:0][31:0]           pcs_tx_data;
  logic [PORTS-1:0][3:0]            pcs_tx_ctrl;
  logic [PORTS-1:0]                 pcs_tx_ready;

  logic [PORTS-1:0]                 rxq_req;
  logic [PORTS-1:0][4:0]            rxq_words;
  logic [PORTS-1:0]                 rxq_end;
  logic [PORTS-1:0]                 rxq_grant;
  logic [PORTS-1:0]                 rxq_valid;
  logic [PORTS-1:0][63:0]           rxq_data;
  logic [PORTS-1:0]                 rxd_valid;
  logic [PORTS-1:0]                 rxd_ready;
  logic [PORTS-1:0][5:0]            rxd_index;
  logic [PORTS-1:0][7:0]            rxd_seq_id;
  logic [PORTS-1:0][15:0]           rxd_seq_cnt;
  logic [PORTS-1:0]                 rxd_sofi;
  logic [PORTS-1:0]                 rxd_end_seq;
  logic [PORTS-1:0]                 rxd_last_seq;
  logic [PORTS-1:0]                 rxd_drop;
  logic [PORTS-1:0]                 rxd_abort;
  logic [PORTS-1:0]                 rxd_notice;
  logic [PORTS-1:0]                 seq_done;
  logic [PORTS-1:0][5:0]            seq_done_index;
  logic [PORTS-1:0]                  seq_done_last;
  logic [PORTS-1:0]                 notice_done;
  logic [PORTS-1:0]                 slot_ready;
  logic [PORTS-1:0]                 slot_take;
  logic [PORTS-1:0]                 link_up;
  logic [PORTS-1:0]                 link_active;
  logic [PORTS-1:0][5:0]            slot_size;
  logic [PORTS-1:0]                 txq_valid;
  logic [PORTS-1:0]                 txq_ready;
  logic [PORTS-1:0]                 txq_room;
  logic [127:0]                     txq_data;
  logic                             txq_first;
  logic                             txq_last;
  logic [3:0]                       txq_bytes;
  logic                             txq_sofi;
  logic                             txq_class2;
  logic [PORTS-1:0]                 reg_sel;
  logic                             reg_write;
  logic [6:0]                       reg_addr;
  logic [31:0]                      reg_wdata;
  logic [PORTS-1:0][31:0]           reg_rdata;

  assign pcs_rx_valid = {pcs7_rx_valid, pcs6_rx_valid, pcs5_rx_valid, pcs4_rx_valid,
                         pcs3_rx_valid, pcs2_rx_valid, pcs1_rx_valid, pcs0_rx_valid};
  assign pcs_rx_data = {pcs7_rx_data, pcs6_rx_data, pcs5_rx_data, pcs4_rx_data,
                        pcs3_rx_data, pcs2_rx_data, pcs1_rx_data, pcs0_rx_data};
  assign pcs_rx_ctrl = {pcs7_rx_ctrl, pcs6_rx_ctrl, pcs5_rx_ctrl, pcs4_rx_ctrl,
                        pcs3_rx_ctrl, pcs2_rx_ctrl, pcs1_rx_ctrl, pcs0_rx_ctrl};
  assign pcs_tx_ready = {pcs7_tx_ready, pcs6_tx_ready, pcs5_tx_ready, pcs4_tx_ready,
                         pcs3_tx_ready, pcs2_tx_ready, pcs1_tx_ready, pcs0_tx_ready};
  assign {pcs7_tx_data, pcs6_tx_data, pcs5_tx_data, pcs4_tx_data,
          pcs3_tx_data, pcs2_tx_data, pcs1_tx_data, pcs0_tx_data} = pcs_tx_data;
  assign {pcs7_tx_ctrl, pcs6_tx_ctrl, pcs5_tx_ctrl, pcs4_tx_ctrl,
          pcs3_tx_ctrl, pcs2_tx_ctrl, pcs1_tx_ctrl, pcs0_tx_ctrl} = pcs_tx_ctrl;

  // PORTS
  // Tap c drives ports c and c + 4.
  fcsa_port u_port0 (
    .clk_link     (tap_clk_link[0]),
    .clk_fab      (tap_clk_fab[0]),
    .clk_sys      (tap_clk_sys[0]),
    .rst_link     (tap_rst_link[0]),
    .rst_fab      (tap_rst_fab[0]),
    .rst_sys      (tap_rst_sys[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[13:0]),
    .scan_out     (scan_out[13:0]),
    .pcs_rx_valid (pcs_rx_valid[0]),
    .pcs_rx_data  (pcs_rx_data[0]),
    .pcs_rx_ctrl  (pcs_rx_ctrl[0]),
    .pcs_tx_data  (pcs_tx_data[0]),
    .pcs_tx_ctrl  (pcs_tx_ctrl[0]),
    .pcs_tx_ready (pcs_tx_ready[0]),
    .rxq_req      (rxq_req[0]),
    .rxq_words    (rxq_words[0]),
    .rxq_end      (rxq_end[0]),
    .rxq_grant    (rxq_grant[0]),
    .rxq_valid    (rxq_valid[0]),
    .rxq_data     (rxq_data[0]),
    .rxd_valid    (rxd_valid[0]),
    .rxd_ready    (rxd_ready[0]),
    .rxd_index    (rxd_index[0]),
    .rxd_seq_id   (rxd_seq_id[0]),
    .rxd_seq_cnt  (rxd_seq_cnt[0]),
    .rxd_sofi     (rxd_sofi[0]),
    .rxd_end_seq  (rxd_end_seq[0]),
    .rxd_last_seq (rxd_last_seq[0]),
    .rxd_drop     (rxd_drop[0]),
    .rxd_abort    (rxd_abort[0]),
    .rxd_notice   (rxd_notice[0]),
    .seq_done     (seq_done[0]),
    .seq_done_index (seq_done_index[0]),
    .seq_done_last  (seq_done_last[0]),
    .notice_done    (notice_done[0]),
    .slot_ready   (slot_ready[0]),
    .slot_take    (slot_take[0]),
    .link_up      (link_up[0]),
    .link_active  (link_active[0]),
    .slot_size    (slot_size[0]),
    .txq_valid    (txq_valid[0]),
    .txq_ready    (txq_ready[0]),
    .txq_room     (txq_room[0]),
    .txq_data     (txq_data),
    .txq_first    (txq_first),
    .txq_last     (txq_last),
    .txq_bytes    (txq_bytes),
    .txq_sofi     (txq_sofi),
    .txq_class2   (txq_class2),
    .reg_sel      (reg_sel[0]),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata[0])
  );

  fcsa_port u_port1 (
    .clk_link     (tap_clk_link[1]),
    .clk_fab      (tap_clk_fab[1]),
    .clk_sys      (tap_clk_sys[1]),
    .rst_link     (tap_rst_link[1]),
    .rst_fab      (tap_rst_fab[1]),
    .rst_sys      (tap_rst_sys[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[27:14]),
    .scan_out     (scan_out[27:14]),
    .pcs_rx_valid (pcs_rx_valid[1]),
    .pcs_rx_data  (pcs_rx_data[1]),
    .pcs_rx_ctrl  (pcs_rx_ctrl[1]),
    .pcs_tx_data  (pcs_tx_data[1]),
    .pcs_tx_ctrl  (pcs_tx_ctrl[1]),
    .pcs_tx_ready (pcs_tx_ready[1]),
    .rxq_req      (rxq_req[1]),
    .rxq_words    (rxq_words[1]),
    .rxq_end      (rxq_end[1]),
    .rxq_grant    (rxq_grant[1]),
    .rxq_valid    (rxq_valid[1]),
    .rxq_data     (rxq_data[1]),
    .rxd_valid    (rxd_valid[1]),
    .rxd_ready    (rxd_ready[1]),
    .rxd_index    (rxd_index[1]),
    .rxd_seq_id   (rxd_seq_id[1]),
    .rxd_seq_cnt  (rxd_seq_cnt[1]),
    .rxd_sofi     (rxd_sofi[1]),
    .rxd_end_seq  (rxd_end_seq[1]),
    .rxd_last_seq (rxd_last_seq[1]),
    .rxd_drop     (rxd_drop[1]),
    .rxd_abort    (rxd_abort[1]),
    .rxd_notice   (rxd_notice[1]),
    .seq_done     (seq_done[1]),
    .seq_done_index (seq_done_index[1]),
    .seq_done_last  (seq_done_last[1]),
    .notice_done    (notice_done[1]),
    .slot_ready   (slot_ready[1]),
    .slot_take    (slot_take[1]),
    .link_up      (link_up[1]),
    .link_active  (link_active[1]),
    .slot_size    (slot_size[1]),
    .txq_valid    (txq_valid[1]),
    .txq_ready    (txq_ready[1]),
    .txq_room     (txq_room[1]),
    .txq_data     (txq_data),
    .txq_first    (txq_first),
    .txq_last     (txq_last),
    .txq_bytes    (txq_bytes),
    .txq_sofi     (txq_sofi),
    .txq_class2   (txq_class2),
    .reg_sel      (reg_sel[1]),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata[1])
  );

  fcsa_port u_port2 (
    .clk_link     (tap_clk_link[2]),
    .clk_fab      (tap_clk_fab[2]),
    .clk_sys      (tap_clk_sys[2]),
    .rst_link     (tap_rst_link[2]),
    .rst_fab      (tap_rst_fab[2]),
    .rst_sys      (tap_rst_sys[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[41:28]),
    .scan_out     (scan_out[41:28]),
    .pcs_rx_valid (pcs_rx_valid[2]),
    .pcs_rx_data  (pcs_rx_data[2]),
    .pcs_rx_ctrl  (pcs_rx_ctrl[2]),
    .pcs_tx_data  (pcs_tx_data[2]),
    .pcs_tx_ctrl  (pcs_tx_ctrl[2]),
    .pcs_tx_ready (pcs_tx_ready[2]),
    .rxq_req      (rxq_req[2]),
    .rxq_words    (rxq_words[2]),
    .rxq_end      (rxq_end[2]),
    .rxq_grant    (rxq_grant[2]),
    .rxq_valid    (rxq_valid[2]),
    .rxq_data     (rxq_data[2]),
    .rxd_valid    (rxd_valid[2]),
    .rxd_ready    (rxd_ready[2]),
    .rxd_index    (rxd_index[2]),
    .rxd_seq_id   (rxd_seq_id[2]),
    .rxd_seq_cnt  (rxd_seq_cnt[2]),
    .rxd_sofi     (rxd_sofi[2]),
    .rxd_end_seq  (rxd_end_seq[2]),
    .rxd_last_seq (rxd_last_seq[2]),
    .rxd_drop     (rxd_drop[2]),
    .rxd_abort    (rxd_abort[2]),
    .rxd_notice   (rxd_notice[2]),
    .seq_done     (seq_done[2]),
    .seq_done_index (seq_done_index[2]),
    .seq_done_last  (seq_done_last[2]),
    .notice_done    (notice_done[2]),
    .slot_ready   (slot_ready[2]),
    .slot_take    (slot_take[2]),
    .link_up      (link_up[2]),
    .link_active  (link_active[2]),
    .slot_size    (slot_size[2]),
    .txq_valid    (txq_valid[2]),
    .txq_ready    (txq_ready[2]),
    .txq_room     (txq_room[2]),
    .txq_data     (txq_data),
    .txq_first    (txq_first),
    .txq_last     (txq_last),
    .txq_bytes    (txq_bytes),
    .txq_sofi     (txq_sofi),
    .txq_class2   (txq_class2),
    .reg_sel      (reg_sel[2]),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata[2])
  );

  fcsa_port u_port3 (
    .clk_link     (tap_clk_link[3]),
    .clk_fab      (tap_clk_fab[3]),
    .clk_sys      (tap_clk_sys[3]),
    .rst_link     (tap_rst_link[3]),
    .rst_fab      (tap_rst_fab[3]),
    .rst_sys      (tap_rst_sys[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[55:42]),
    .scan_out     (scan_out[55:42]),
    .pcs_rx_valid (pcs_rx_valid[3]),
    .pcs_rx_data  (pcs_rx_data[3]),
    .pcs_rx_ctrl  (pcs_rx_ctrl[3]),
    .pcs_tx_data  (pcs_tx_data[3]),
    .pcs_tx_ctrl  (pcs_tx_ctrl[3]),
    .pcs_tx_ready (pcs_tx_ready[3]),
    .rxq_req      (rxq_req[3]),
    .rxq_words    (rxq_words[3]),
    .rxq_end      (rxq_end[3]),
    .rxq_grant    (rxq_grant[3]),
    .rxq_valid    (rxq_valid[3]),
    .rxq_data     (rxq_data[3]),
    .rxd_valid    (rxd_valid[3]),
    .rxd_ready    (rxd_ready[3]),
    .rxd_index    (rxd_index[3]),
    .rxd_seq_id   (rxd_seq_id[3]),
    .rxd_seq_cnt  (rxd_seq_cnt[3]),
    .rxd_sofi     (rxd_sofi[3]),
    .rxd_end_seq  (rxd_end_seq[3]),
    .rxd_last_seq (rxd_last_seq[3]),
    .rxd_drop     (rxd_drop[3]),
    .rxd_abort    (rxd_abort[3]),
    .rxd_notice   (rxd_notice[3]),
    .seq_done     (seq_done[3]),
    .seq_done_index (seq_done_index[3]),
    .seq_done_last  (seq_done_last[3]),
    .notice_done    (notice_done[3]),
    .slot_ready   (slot_ready[3]),
    .slot_take    (slot_take[3]),
    .link_up      (link_up[3]),
    .link_active  (link_active[3]),
    .slot_size    (slot_size[3]),
    .txq_valid    (txq_valid[3]),
    .txq_ready    (txq_ready[3]),
    .txq_room     (txq_room[3]),
    .txq_data     (txq_data),
    .txq_first    (txq_first),
    .txq_last     (txq_last),
    .txq_bytes    (txq_bytes),
    .txq_sofi     (txq_sofi),
    .txq_class2   (txq_class2),
    .reg_sel      (reg_sel[3]),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata[3])
  );

  fcsa_port u_port4 (
    .clk_link     (tap_clk_link[0]),
    .clk_fab      (tap_clk_fab[0]),
    .clk_sys      (tap_clk_sys[0]),
    .rst_link     (tap_rst_link[0]),
    .rst_fab      (tap_rst_fab[0]),
    .rst_sys      (tap_rst_sys[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[69:56]),
    .scan_out     (scan_out[69:56]),
    .pcs_rx_valid (pcs_rx_valid[4]),
    .pcs_rx_data  (pcs_rx_data[4]),
    .pcs_rx_ctrl  (pcs_rx_ctrl[4]),
    .pcs_tx_data  (pcs_tx_data[4]),
    .pcs_tx_ctrl  (pcs_tx_ctrl[4]),
    .pcs_tx_ready (pcs_tx_ready[4]),
    .rxq_req      (rxq_req[4]),
    .rxq_words    (rxq_words[4]),
    .rxq_end      (rxq_end[4]),
    .rxq_grant    (rxq_grant[4]),
    .rxq_valid    (rxq_valid[4]),
    .rxq_data     (rxq_data[4]),
    .rxd_valid    (rxd_valid[4]),
    .rxd_ready    (rxd_ready[4]),
    .rxd_index    (rxd_index[4]),
    .rxd_seq_id   (rxd_seq_id[4]),
    .rxd_seq_cnt  (rxd_seq_cnt[4]),
    .rxd_sofi     (rxd_sofi[4]),
    .rxd_end_seq  (rxd_end_seq[4]),
    .rxd_last_seq (rxd_last_seq[4]),
    .rxd_drop     (rxd_drop[4]),
    .rxd_abort    (rxd_abort[4]),
    .rxd_notice   (rxd_notice[4]),
    .seq_done     (seq_done[4]),
    .seq_done_index (seq_done_index[4]),
    .seq_done_last  (seq_done_last[4]),
    .notice_done    (notice_done[4]),
    .slot_ready   (slot_ready[4]),
    .slot_take    (slot_take[4]),
    .link_up      (link_up[4]),
    .link_active  (link_active[4]),
    .slot_size    (slot_size[4]),
    .txq_valid    (txq_valid[4]),
    .txq_ready    (txq_ready[4]),
    .txq_room     (txq_room[4]),
    .txq_data     (txq_data),
    .txq_first    (txq_first),
    .txq_last     (txq_last),
    .txq_bytes    (txq_bytes),
    .txq_sofi     (txq_sofi),
    .txq_class2   (txq_class2),
    .reg_sel      (reg_sel[4]),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata[4])
  );

  fcsa_port u_port5 (
    .clk_link     (tap_clk_link[1]),
    .clk_fab      (tap_clk_fab[1]),
    .clk_sys      (tap_clk_sys[1]),
    .rst_link     (tap_rst_link[1]),
    .rst_fab      (tap_rst_fab[1]),
    .rst_sys      (tap_rst_sys[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[83:70]),
    .scan_out     (scan_out[83:70]),
    .pcs_rx_valid (pcs_rx_valid[5]),
    .pcs_rx_data  (pcs_rx_data[5]),
    .pcs_rx_ctrl  (pcs_rx_ctrl[5]),
    .pcs_tx_data  (pcs_tx_data[5]),
    .pcs_tx_ctrl  (pcs_tx_ctrl[5]),
    .pcs_tx_ready (pcs_tx_ready[5]),
    .rxq_req      (rxq_req[5]),
    .rxq_words    (rxq_words[5]),
    .rxq_end      (rxq_end[5]),
    .rxq_grant    (rxq_grant[5]),
    .rxq_valid    (rxq_valid[5]),
    .rxq_data     (rxq_data[5]),
    .rxd_valid    (rxd_valid[5]),
    .rxd_ready    (rxd_ready[5]),
    .rxd_index    (rxd_index[5]),
    .rxd_seq_id   (rxd_seq_id[5]),
    .rxd_seq_cnt  (rxd_seq_cnt[5]),
    .rxd_sofi     (rxd_sofi[5]),
    .rxd_end_seq  (rxd_end_seq[5]),
    .rxd_last_seq (rxd_last_seq[5]),
    .rxd_drop     (rxd_drop[5]),
    .rxd_abort    (rxd_abort[5]),
    .rxd_notice   (rxd_notice[5]),
    .seq_done     (seq_done[5]),
    .seq_done_index (seq_done_index[5]),
    .seq_done_last  (seq_done_last[5]),
    .notice_done    (notice_done[5]),
    .slot_ready   (slot_ready[5]),
    .slot_take    (slot_take[5]),
    .link_up      (link_up[5]),
    .link_active  (link_active[5]),
    .slot_size    (slot_size[5]),
    .txq_valid    (txq_valid[5]),
    .txq_ready    (txq_ready[5]),
    .txq_room     (txq_room[5]),
    .txq_data     (txq_data),
    .txq_first    (txq_first),
    .txq_last     (txq_last),
    .txq_bytes    (txq_bytes),
    .txq_sofi     (txq_sofi),
    .txq_class2   (txq_class2),
    .reg_sel      (reg_sel[5]),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata[5])
  );

  fcsa_port u_port6 (
    .clk_link     (tap_clk_link[2]),
    .clk_fab      (tap_clk_fab[2]),
    .clk_sys      (tap_clk_sys[2]),
    .rst_link     (tap_rst_link[2]),
    .rst_fab      (tap_rst_fab[2]),
    .rst_sys      (tap_rst_sys[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[97:84]),
    .scan_out     (scan_out[97:84]),
    .pcs_rx_valid (pcs_rx_valid[6]),
    .pcs_rx_data  (pcs_rx_data[6]),
    .pcs_rx_ctrl  (pcs_rx_ctrl[6]),
    .pcs_tx_data  (pcs_tx_data[6]),
    .pcs_tx_ctrl  (pcs_tx_ctrl[6]),
    .pcs_tx_ready (pcs_tx_ready[6]),
    .rxq_req      (rxq_req[6]),
    .rxq_words    (rxq_words[6]),
    .rxq_end      (rxq_end[6]),
    .rxq_grant    (rxq_grant[6]),
    .rxq_valid    (rxq_valid[6]),
    .rxq_data     (rxq_data[6]),
    .rxd_valid    (rxd_valid[6]),
    .rxd_ready    (rxd_ready[6]),
    .rxd_index    (rxd_index[6]),
    .rxd_seq_id   (rxd_seq_id[6]),
    .rxd_seq_cnt  (rxd_seq_cnt[6]),
    .rxd_sofi     (rxd_sofi[6]),
    .rxd_end_seq  (rxd_end_seq[6]),
    .rxd_last_seq (rxd_last_seq[6]),
    .rxd_drop     (rxd_drop[6]),
    .rxd_abort    (rxd_abort[6]),
    .rxd_notice   (rxd_notice[6]),
    .seq_done     (seq_done[6]),
    .seq_done_index (seq_done_index[6]),
    .seq_done_last  (seq_done_last[6]),
    .notice_done    (notice_done[6]),
    .slot_ready   (slot_ready[6]),
    .slot_take    (slot_take[6]),
    .link_up      (link_up[6]),
    .link_active  (link_active[6]),
    .slot_size    (slot_size[6]),
    .txq_valid    (txq_valid[6]),
    .txq_ready    (txq_ready[6]),
    .txq_room     (txq_room[6]),
    .txq_data     (txq_data),
    .txq_first    (txq_first),
    .txq_last     (txq_last),
    .txq_bytes    (txq_bytes),
    .txq_sofi     (txq_sofi),
    .txq_class2   (txq_class2),
    .reg_sel      (reg_sel[6]),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata[6])
  );

  fcsa_port u_port7 (
    .clk_link     (tap_clk_link[3]),
    .clk_fab      (tap_clk_fab[3]),
    .clk_sys      (tap_clk_sys[3]),
    .rst_link     (tap_rst_link[3]),
    .rst_fab      (tap_rst_fab[3]),
    .rst_sys      (tap_rst_sys[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[111:98]),
    .scan_out     (scan_out[111:98]),
    .pcs_rx_valid (pcs_rx_valid[7]),
    .pcs_rx_data  (pcs_rx_data[7]),
    .pcs_rx_ctrl  (pcs_rx_ctrl[7]),
    .pcs_tx_data  (pcs_tx_data[7]),
    .pcs_tx_ctrl  (pcs_tx_ctrl[7]),
    .pcs_tx_ready (pcs_tx_ready[7]),
    .rxq_req      (rxq_req[7]),
    .rxq_words    (rxq_words[7]),
    .rxq_end      (rxq_end[7]),
    .rxq_grant    (rxq_grant[7]),
    .rxq_valid    (rxq_valid[7]),
    .rxq_data     (rxq_data[7]),
    .rxd_valid    (rxd_valid[7]),
    .rxd_ready    (rxd_ready[7]),
    .rxd_index    (rxd_index[7]),
    .rxd_seq_id   (rxd_seq_id[7]),
    .rxd_seq_cnt  (rxd_seq_cnt[7]),
    .rxd_sofi     (rxd_sofi[7]),
    .rxd_end_seq  (rxd_end_seq[7]),
    .rxd_last_seq (rxd_last_seq[7]),
    .rxd_drop     (rxd_drop[7]),
    .rxd_abort    (rxd_abort[7]),
    .rxd_notice   (rxd_notice[7]),
    .seq_done     (seq_done[7]),
    .seq_done_index (seq_done_index[7]),
    .seq_done_last  (seq_done_last[7]),
    .notice_done    (notice_done[7]),
    .slot_ready   (slot_ready[7]),
    .slot_take    (slot_take[7]),
    .link_up      (link_up[7]),
    .link_active  (link_active[7]),
    .slot_size    (slot_size[7]),
    .txq_valid    (txq_valid[7]),
    .txq_ready    (txq_ready[7]),
    .txq_room     (txq_room[7]),
    .txq_data     (txq_data),
    .txq_first    (txq_first),
    .txq_last     (txq_last),
    .txq_bytes    (txq_bytes),
    .txq_sofi     (txq_sofi),
    .txq_class2   (txq_class2),
    .reg_sel      (reg_sel[7]),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata[7])
  );

  // The top's own chains are stitched in layout.
  assign scan_out[127:112] = '0;

  // POOL WRITE: ALLOCATOR, CROSSBAR AND BANKS
  logic [PORTS-1:0]                 port_ok;
  logic [PORTS-1:0]                 port_cut;
  logic [PORTS-1:0]                 burst_room;
  logic [PORTS-1:0]                 frame_slot;
  logic [1:0]                       event_valid;
  logic [1:0][2:0]                  event_port;
  logic [1:0]                       event_cut;
  logic [1:0][8:0]                  event_granule;
  logic [1:0][ROT_BITS-1:0]         event_rot;
  logic [1:0][WORDS_BITS-1:0]       event_words;
  logic [1:0]                       event_end;
  logic [1:0][G-1:0]                write_enable;
  logic [1:0][G-1:0][7:0]           write_row;
  logic [1:0][G-1:0][2:0]           write_port;
  logic [ROT_BITS-1:0]              reserved_bank;
  logic [1:0]                       free_valid;
  logic [1:0][8:0]                  free_granule;
  logic [1:0][2:0]                  free_port;
  logic                             pool_read_enable;
  logic                             pool_read_group;
  logic [7:0]                       pool_read_row;
  logic [63:0]                      pool_read_data;

  assign port_ok = burst_room & frame_slot;

  fcsa_allocator u_allocator (
    .clk           (clk_fab),
    .rst           (rst_fab),
    .rxq_req       (rxq_req),
    .rxq_words     (rxq_words),
    .rxq_end       (rxq_end),
    .rxq_grant     (rxq_grant),
    .port_ok       (port_ok),
    .port_cut      (port_cut),
    .event_valid   (event_valid),
    .event_port    (event_port),
    .event_cut     (event_cut),
    .event_granule (event_granule),
    .event_rot     (event_rot),
    .event_words   (event_words),
    .event_end     (event_end),
    .write_enable  (write_enable),
    .write_row     (write_row),
    .write_port    (write_port),
    .reserved_bank (reserved_bank),
    .free_valid    (free_valid),
    .free_granule  (free_granule)
  );

  fcsa_pool u_pool (
    .clk           (clk_fab),
    .rst           (rst_fab),
    .rxq_valid     (rxq_valid),
    .rxq_data      (rxq_data),
    .write_enable  (write_enable),
    .write_row     (write_row),
    .write_port    (write_port),
    .reserved_bank (reserved_bank),
    .read_enable   (pool_read_enable),
    .read_group    (pool_read_group),
    .read_row      (pool_read_row),
    .read_data     (pool_read_data)
  );

  // WRITE CONTEXTS
  logic [PORTS-1:0]                  frame_open;
  logic [PORTS-1:0][COUNT_BITS-1:0]  frame_granules;
  logic [PORTS-1:0]                  context_link_req;
  logic [PORTS-1:0][8:0]             context_link_granule;
  logic [PORTS-1:0][LINK_BITS-1:0]   context_link_data;
  logic [PORTS-1:0]                  context_link_ack;
  logic [PORTS-1:0]                  context_link_idle;
  logic [PORTS-1:0]                  record_valid;
  frame_record_t [PORTS-1:0]         record;
  logic [PORTS-1:0]                  record_pop;

  for (genvar p = 0; p < PORTS; p++) begin : gen_context
    logic event_hit;
    logic event_second;
    logic port_event_valid;

    // pick this port's grant event
    assign event_hit = event_valid[0] && event_port[0] == 3'(p);
    assign event_second = event_valid[1] && event_port[1] == 3'(p);
    assign port_event_valid = event_hit || event_second;

    fcsa_write_context u_context (
      .clk            (clk_fab),
      .rst            (rst_fab),
      .slot_size      (slot_size[p]),
      .event_valid    (port_event_valid),
      .event_cut      (event_cut[event_second]),
      .event_granule  (event_granule[event_second]),
      .event_rot      (event_rot[event_second]),
      .event_words    (event_words[event_second]),
      .event_end      (event_end[event_second]),
      .burst_room     (burst_room[p]),
      .cut            (port_cut[p]),
      .frame_open     (frame_open[p]),
      .frame_granules (frame_granules[p]),
      .link_req       (context_link_req[p]),
      .link_granule   (context_link_granule[p]),
      .link_data      (context_link_data[p]),
      .link_ack       (context_link_ack[p]),
      .link_idle      (context_link_idle[p]),
      .record_valid   (record_valid[p]),
      .record         (record[p]),
      .record_pop     (record_pop[p])
    );
  end

  // STAGING
  logic [PORTS-1:0]                  stage_link_req;
  logic [PORTS-1:0][8:0]             stage_link_granule;
  logic [PORTS-1:0][LINK_BITS-1:0]   stage_link_data;
  logic [PORTS-1:0]                  stage_link_ack;
  logic [PORTS-1:0]                  release_req;
  release_entry_t [PORTS-1:0]        release_entry;
  logic [PORTS-1:0]                  release_last;
  logic [PORTS-1:0]                  release_ack;
  logic [PORTS-1:0]                  walk_req;
  walk_entry_t [PORTS-1:0]           walk_entry;
  logic [PORTS-1:0]                  walk_ack;
  logic [PORTS-1:0]                  quota_drop;
  logic [PORTS-1:0]                  quota_drop_done;
  logic [PORTS-1:0]                  sequence_dropped;
  logic [PORTS-1:0]                  complete_waiting;
  logic [PORTS-1:0]                  walks_pending;
  logic [PORTS-1:0][31:0]            pool_drops;

  // Every context is written once after a fabric reset, before staging takes
  // a descriptor, because a closed context's owed notice is read at the
  // index's next exchange. Frames cannot come before the link is up again.
  logic [6:0]                        clear_count;
  logic                              context_clear;

  assign context_clear = !clear_count[6];

  always_ff @(posedge clk_fab) begin
    if (rst_fab) begin
      clear_count <= '0;
    end else if (context_clear) begin
      clear_count <= clear_count + 1'b1;
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : gen_staging
    fcsa_staging u_staging (
      .clk             (clk_fab),
      .rst             (rst_fab),
      .rxd_valid       (rxd_valid[p]),
      .rxd_ready       (rxd_ready[p]),
      .rxd_index       (rxd_index[p]),
      .rxd_seq_id      (rxd_seq_id[p]),
      .rxd_seq_cnt     (rxd_seq_cnt[p]),
      .rxd_sofi        (rxd_sofi[p]),
      .rxd_end_seq     (rxd_end_seq[p]),
      .rxd_last_seq    (rxd_last_seq[p]),
      .rxd_drop        (rxd_drop[p]),
      .rxd_abort       (rxd_abort[p]),
      .rxd_notice      (rxd_notice[p]),
      .record_valid    (record_valid[p]),
      .record          (record[p]),
      .record_pop      (record_pop[p]),
      .links_written   (context_link_idle[p]),
      .clear           (context_clear),
      .clear_index     (clear_count[5:0]),
      .link_req        (stage_link_req[p]),
      .link_granule    (stage_link_granule[p]),
      .link_data       (stage_link_data[p]),
      .link_ack        (stage_link_ack[p]),
      .release_req     (release_req[p]),
      .release_entry   (release_entry[p]),
      .release_last    (release_last[p]),
      .release_ack     (release_ack[p]),
      .walk_req        (walk_req[p]),
      .walk_entry      (walk_entry[p]),
      .walk_ack        (walk_ack[p]),
      .quota_drop      (quota_drop[p]),
      .quota_drop_done (quota_drop_done[p]),
      .dropped         (sequence_dropped[p])
    );

    // The drop pulse is registered first, because it ends a long handshake path.
    logic drop_seen;

    always_ff @(posedge clk_fab) begin
      if (rst_fab) begin
        drop_seen <= 1'b0;
        pool_drops[p] <= '0;
      end else begin
        drop_seen <= sequence_dropped[p];
        if (drop_seen) begin
          pool_drops[p] <= pool_drops[p] + 1'b1;
        end
      end
    end
  end

  // LINK MEMORIES
  // Writers 0 to 7 are the write contexts, 8 to 15 the staging pipelines.
  logic [1:0]                        release_link_req;
  logic [1:0]                        release_link_write;
  logic [1:0][7:0]                   release_link_row;
  logic [LINK_BITS-1:0]              release_link_wdata;
  logic [1:0]                        walk_link_req;
  logic [1:0][7:0]                   walk_link_row;
  logic [1:0]                        walk_link_ack;
  logic [1:0][LINK_BITS-1:0]         link_read_data;
  logic [1:0]                        release_link_valid;
  logic [1:0]                        walk_link_valid;
  logic [1:0][2*PORTS-1:0]           link_write_req;
  logic [1:0][2*PORTS-1:0][7:0]      link_write_row;
  logic [1:0][2*PORTS-1:0][LINK_BITS-1:0] link_write_data;
  logic [1:0][2*PORTS-1:0]           link_write_ack;

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      for (int p = 0; p < PORTS; p++) begin
        link_write_req[g][p] = context_link_req[p] && context_link_granule[p][8] == 1'(g);
        link_write_row[g][p] = context_link_granule[p][7:0];
        link_write_data[g][p] = context_link_data[p];
        link_write_req[g][PORTS+p] = stage_link_req[p] && stage_link_granule[p][8] == 1'(g);
        link_write_row[g][PORTS+p] = stage_link_granule[p][7:0];
        link_write_data[g][PORTS+p] = stage_link_data[p];
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      context_link_ack[p] = link_write_ack[0][p] || link_write_ack[1][p];
      stage_link_ack[p] = link_write_ack[0][PORTS+p] || link_write_ack[1][PORTS+p];
    end
  end

  for (genvar g = 0; g < 2; g++) begin : gen_link
    fcsa_link_arbiter #(
      .WRITERS (2 * PORTS)
    ) u_link (
      .clk                (clk_fab),
      .rst                (rst_fab),
      .release_req        (release_link_req[g]),
      .release_write      (release_link_write[g]),
      .release_row        (release_link_row[g]),
      .release_wdata      (release_link_wdata),
      .walk_req           (walk_link_req[g]),
      .walk_row           (walk_link_row[g]),
      .walk_ack           (walk_link_ack[g]),
      .read_data          (link_read_data[g]),
      .release_data_valid (release_link_valid[g]),
      .walk_data_valid    (walk_link_valid[g]),
      .write_req          (link_write_req[g]),
      .write_row          (link_write_row[g]),
      .write_data         (link_write_data[g]),
      .write_ack          (link_write_ack[g])
    );
  end

  // CREDIT AND QUOTA
  logic [PORTS-1:0][9:0]             pool_quota;
  logic [PORTS-1:0][9:0]             pool_used;
  logic [9:0]                        pool_free;

  fcsa_credit u_credit (
    .clk              (clk_fab),
    .rst              (rst_fab),
    .link_up          (link_up),
    .link_active      (link_active),
    .slot_take        (slot_take),
    .slot_size        (slot_size),
    .quota            (pool_quota),
    .event_valid      (event_valid),
    .event_port       (event_port),
    .event_cut        (event_cut),
    .event_end        (event_end),
    .frame_open       (frame_open),
    .frame_granules   (frame_granules),
    .free_valid       (free_valid),
    .free_port        (free_port),
    .complete_waiting (complete_waiting),
    .walks_pending    (walks_pending),
    .slot_ready       (slot_ready),
    .frame_slot       (frame_slot),
    .quota_drop       (quota_drop),
    .quota_drop_done  (quota_drop_done),
    .pool_used        (pool_used),
    .pool_free        (pool_free)
  );

  // RELEASE
  fcsa_resequencer u_resequencer (
    .clk_fab            (clk_fab),
    .rst_fab            (rst_fab),
    .clk_sys            (clk_sys),
    .rst_sys            (rst_sys),
    .fab_reset_hold     (fab_reset_hold),
    .release_req        (release_req),
    .release_entry      (release_entry),
    .release_ack        (release_ack),
    .walk_req           (walk_req),
    .walk_entry         (walk_entry),
    .walk_ack           (walk_ack),
    .complete_waiting   (complete_waiting),
    .walks_pending      (walks_pending),
    .notice_done        (notice_done),
    .release_link_req   (release_link_req),
    .release_link_write (release_link_write),
    .release_link_row   (release_link_row),
    .release_link_wdata (release_link_wdata),
    .release_link_valid (release_link_valid),
    .walk_link_req      (walk_link_req),
    .walk_link_row      (walk_link_row),
    .walk_link_ack      (walk_link_ack),
    .walk_link_valid    (walk_link_valid),
    .link_read_data     (link_read_data),
    .reserved_bank      (reserved_bank),
    .pool_read_enable   (pool_read_enable),
    .pool_read_group    (pool_read_group),
    .pool_read_row      (pool_read_row),
    .pool_read_data     (pool_read_data),
    .free_valid         (free_valid),
    .free_granule       (free_granule),
    .free_port          (free_port),
    .emu_rx_valid       (emu_rx_valid),
    .emu_rx_ready       (emu_rx_ready),
    .emu_rx_data        (emu_rx_data),
    .emu_rx_first       (emu_rx_first),
    .emu_rx_last        (emu_rx_last),
    .emu_rx_bytes       (emu_rx_bytes),
    .emu_rx_port        (emu_rx_port),
    .emu_rx_index       (emu_rx_index),
    .emu_rx_seq_end     (emu_rx_seq_end),
    .emu_rx_drop        (emu_rx_drop)
  );

  // SEQUENCE COMPLETION
  // A sequence is complete when the re-sequencer takes it from staging. The
  // port then removes its tag, and frees its index if the sequence ends the
  // exchange (its End_Sequence frame has Last_Sequence).
  always_ff @(posedge clk_fab) begin
    for (int p = 0; p < PORTS; p++) begin
      if (rst_fab) begin
        seq_done[p] <= 1'b0;
      end else begin
        seq_done[p] <= release_req[p] && release_ack[p] && !release_entry[p].notice;
      end
      seq_done_index[p] <= release_entry[p].index;
      seq_done_last[p] <= release_last[p];
    end
  end

  // TRANSMIT STEERING
  logic [31:0] emu_tx_errors;

  fcsa_tx_steer u_tx_steer (
    .clk               (clk_sys),
    .rst               (rst_sys),
    .hold              (fab_reset_hold),
    .emu_tx_valid      (emu_tx_valid),
    .emu_tx_ready      (emu_tx_ready),
    .emu_tx_data       (emu_tx_data),
    .emu_tx_first      (emu_tx_first),
    .emu_tx_last       (emu_tx_last),
    .emu_tx_bytes      (emu_tx_bytes),
    .emu_tx_port       (emu_tx_port),
    .emu_tx_sofi       (emu_tx_sofi),
    .emu_tx_class2     (emu_tx_class2),
    .emu_tx_port_ready (emu_tx_port_ready),
    .txq_valid         (txq_valid),
    .txq_ready         (txq_ready),
    .txq_room          (txq_room),
    .txq_data          (txq_data),
    .txq_first         (txq_first),
    .txq_last          (txq_last),
    .txq_bytes         (txq_bytes),
    .txq_sofi          (txq_sofi),
    .txq_class2        (txq_class2),
    .errors            (emu_tx_errors)
  );

  // REGISTERS
  logic        access;
  logic        access_write;
  logic [13:0] access_address;
  logic [31:0] access_wdata;
  logic        access_done;
  logic        access_refused;
  logic [31:0] access_rdata;

  fcsa_ahb_slave u_ahb_slave (
    .clk            (clk_sys),
    .reset          (rst_sys),
    .hsel           (ahb_hsel),
    .haddr          (ahb_haddr),
    .htrans         (ahb_htrans),
    .hwrite         (ahb_hwrite),
    .hsize          (ahb_hsize),
    .hwdata         (ahb_hwdata),
    .hready         (ahb_hready),
    .hreadyout      (ahb_hreadyout),
    .hresp          (ahb_hresp),
    .hrdata         (ahb_hrdata),
    .access         (access),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_refused (access_refused),
    .access_rdata   (access_rdata)
  );

  fcsa_regs u_regs (
    .clk            (clk_sys),
    .reset          (rst_sys),
    .access         (access),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_refused (access_refused),
    .access_rdata   (access_rdata),
    .pool_free      (pool_free),
    .emu_tx_errors  (emu_tx_errors),
    .pool_drops     (pool_drops),
    .pool_used      (pool_used),
    .pool_quota     (pool_quota),
    .reg_sel        (reg_sel),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata)
  );

endmodule
