// Class 2 frames that meet a full responder queue: stored, answered in order, R_RDYs held back meanwhile.
`timescale 1ps / 1ps

module port_hold_tb;

  localparam int LINK_PS = 889;
  localparam int FRAMES = 12;
  localparam int PEER_CREDIT = 4;
  localparam logic [31:0] IDLE  = 32'hBC95B5B5;
  localparam logic [31:0] RRDY  = 32'hBC954A4A;
  localparam logic [31:0] SOFI2 = 32'hBCB55555;
  localparam logic [31:0] SOFN2 = 32'hBCB53535;
  localparam logic [31:0] SOFI3 = 32'hBCB55656;
  localparam logic [31:0] EOFT  = 32'hBC957575;
  localparam logic [31:0] OLS   = 32'hBC358A55;
  localparam logic [31:0] LR    = 32'hBC49BF49;
  localparam logic [31:0] LRR   = 32'hBC35BF49;

  // CLOCKS
  logic clk_link = 1'b0;
  logic clk_fab = 1'b0;
  logic clk_sys = 1'b0;
  int   link_cycle = 0;

  initial begin
    forever begin
      clk_link = 1'b1;
      clk_fab = (link_cycle % 2 == 0);
      clk_sys = (link_cycle % 4 == 0);
      #(LINK_PS / 2);
      clk_link = 1'b0;
      clk_fab = 1'b0;
      clk_sys = 1'b0;
      #(LINK_PS - LINK_PS / 2);
      link_cycle++;
    end
  end

  // DUT
  logic         rst_link = 1'b1;
  logic         rst_fab = 1'b1;
  logic         rst_sys = 1'b1;
  logic         pcs_rx_valid = 1'b0;
  logic [31:0]  pcs_rx_data = 32'h0;
  logic [3:0]   pcs_rx_ctrl = 4'h0;
  logic [31:0]  pcs_tx_data;
  logic [3:0]   pcs_tx_ctrl;
  logic         rxq_req;
  logic [4:0]   rxq_words;
  logic         rxq_end;
  logic         rxq_grant = 1'b0;
  logic         rxq_valid;
  logic [63:0]  rxq_data;
  logic         rxd_valid;
  logic [5:0]   rxd_index;
  logic [7:0]   rxd_seq_id;
  logic [15:0]  rxd_seq_cnt;
  logic         rxd_sofi;
  logic         rxd_end_seq;
  logic         rxd_last_seq;
  logic         rxd_drop;
  logic         rxd_abort;
  logic         rxd_notice;
  logic         slot_ready = 1'b0;
  logic         slot_take;
  logic         link_up;
  logic [5:0]   slot_size;
  logic         txq_ready;
  logic         txq_room;
  logic         reg_sel = 1'b0;
  logic         reg_write = 1'b0;
  logic [6:0]   reg_addr = 7'h0;
  logic [31:0]  reg_wdata = 32'h0;
  logic [31:0]  reg_rdata;
  logic [13:0]  scan_out;

  fcsa_port dut (
    .clk_link     (clk_link),
    .clk_fab      (clk_fab),
    .clk_sys      (clk_sys),
    .rst_link     (rst_link),
    .rst_fab      (rst_fab),
    .rst_sys      (rst_sys),
    .scan_en      (1'b0),
    .scan_in      (14'h0000),
    .scan_out     (scan_out),
    .pcs_rx_valid (pcs_rx_valid),
    .pcs_rx_data  (pcs_rx_data),
    .pcs_rx_ctrl  (pcs_rx_ctrl),
    .pcs_tx_data  (pcs_tx_data),
    .pcs_tx_ctrl  (pcs_tx_ctrl),
    .pcs_tx_ready (1'b1),
    .rxq_req      (rxq_req),
    .rxq_words    (rxq_words),
    .rxq_end      (rxq_end),
    .rxq_grant    (rxq_grant),
    .rxq_valid    (rxq_valid),
    .rxq_data     (rxq_data),
    .rxd_valid    (rxd_valid),
    .rxd_ready    (1'b1),
    .rxd_index    (rxd_index),
    .rxd_seq_id   (rxd_seq_id),
    .rxd_seq_cnt  (rxd_seq_cnt),
    .rxd_sofi     (rxd_sofi),
    .rxd_end_seq  (rxd_end_seq),
    .rxd_last_seq (rxd_last_seq),
    .rxd_drop     (rxd_drop),
    .rxd_abort    (rxd_abort),
    .rxd_notice   (rxd_notice),
    .notice_done  (rxd_valid && rxd_abort && rxd_notice),
    .slot_ready   (slot_ready),
    .slot_take    (slot_take),
    .link_up      (link_up),
    .link_active  (),
    .slot_size    (slot_size),
    .txq_valid    (1'b0),
    .txq_ready    (txq_ready),
    .txq_room     (txq_room),
    .txq_data     (128'h0),
    .txq_first    (1'b0),
    .txq_last     (1'b0),
    .txq_bytes    (4'h0),
    .txq_sofi     (1'b0),
    .txq_class2   (1'b0),
    .reg_sel      (reg_sel),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata)
  );

  int errors = 0;

  task automatic fail(input string message);
    $display("HOLD FAIL: %s", message);
    errors++;
  endtask

  function automatic logic [31:0] crc_of(input logic [31:0] words [$]);
    logic [31:0] crc;
    crc = 32'hFFFFFFFF;
    foreach (words[w]) begin
      for (int i = 31; i >= 0; i--) begin
        crc = {crc[30:0], 1'b0} ^ ((crc[31] ^ words[w][i]) ? 32'h04C11DB7 : 32'h0);
      end
    end
    return ~crc;
  endfunction

  // PEER
  // Sends whole frames only with BB_Credit, and returns R_RDYs for the
  // port's frames only while rrdy_enable is set.
  logic [31:0] frame_queue [$][$];
  logic [31:0] send_queue [$];
  logic        send_control [$];
  int          limit = 1;
  int          outstanding = 0;
  int          max_outstanding = 0;
  int          rrdy_owed = 0;
  logic        rrdy_enable = 1'b1;

  always @(posedge clk_link) begin
    logic [31:0] fill;
    case (pcs_tx_data)
      OLS: fill = LR;
      LR: fill = LRR;
      default: fill = IDLE;
    endcase
    if (send_queue.size() == 0 && rrdy_enable && rrdy_owed != 0) begin
      send_queue.push_back(RRDY);
      send_control.push_back(1'b1);
      rrdy_owed--;
    end else if (send_queue.size() == 0 && frame_queue.size() != 0 && outstanding < limit) begin
      foreach (frame_queue[0][i]) begin
        send_queue.push_back(frame_queue[0][i]);
        send_control.push_back(frame_queue[0][i][31:24] == 8'hBC);
      end
      void'(frame_queue.pop_front());
      outstanding++;
      if (outstanding > max_outstanding) begin
        max_outstanding = outstanding;
      end
    end
    pcs_rx_valid <= 1'b1;
    if (send_queue.size() != 0) begin
      pcs_rx_data <= send_queue[0];
      pcs_rx_ctrl <= send_control[0] ? 4'b1000 : 4'b0000;
      void'(send_queue.pop_front());
      void'(send_control.pop_front());
    end else begin
      pcs_rx_data <= fill;
      pcs_rx_ctrl <= 4'b1000;
    end
  end

  // The CRC word is data even when its first byte is BCh.
  task automatic queue_frame(input logic [31:0] sof, input logic [31:0] words [$]);
    logic [31:0] frame [$];
    frame.push_back(sof);
    foreach (words[i]) begin
      frame.push_back(words[i]);
    end
    frame.push_back(crc_of(words));
    frame.push_back(EOFT);
    for (int i = 0; i < 6; i++) begin
      frame.push_back(IDLE);
    end
    if (frame[frame.size() - 8][31:24] == 8'hBC) begin
      $fatal(1, "CRC word starts with BCh, change the payload");
    end
    frame_queue.push_back(frame);
  endtask

  // TRANSMIT MONITOR
  logic [31:0] tx_frame [$];
  logic [31:0] tx_frames [$][$];
  logic        tx_in_frame = 1'b0;
  int          rrdy_count = 0;
  int          last_rrdy_cycle = -1;

  always @(posedge clk_link) begin
    if (pcs_tx_ctrl == 4'b1000 && pcs_tx_data[31:16] == 16'hBCB5) begin
      tx_in_frame <= 1'b1;
      tx_frame.delete();
    end else if (tx_in_frame && pcs_tx_ctrl == 4'b0000) begin
      tx_frame.push_back(pcs_tx_data);
    end else if (tx_in_frame && pcs_tx_ctrl == 4'b1000 && pcs_tx_data != RRDY && pcs_tx_data != IDLE) begin
      tx_in_frame <= 1'b0;
      tx_frames.push_back(tx_frame);
      rrdy_owed++;
      if (tx_frame[0][31:24] == 8'h23) begin
        limit = PEER_CREDIT;
      end
    end
    if (pcs_tx_ctrl == 4'b1000 && pcs_tx_data == RRDY) begin
      rrdy_count++;
      outstanding--;
      last_rrdy_cycle = link_cycle;
    end
  end

  // R_RDY RELEASE
  // Cycles from a held count falling at the exchange block to the next R_RDY on the pins.
  int release_cycle = -1;
  int release_figure = -1;
  logic [4:0] holds_last = 5'd0;

  always @(posedge clk_link) begin
    holds_last <= dut.holds;
    if (dut.holds < holds_last && release_cycle < 0) begin
      release_cycle = link_cycle;
    end
    if (release_cycle >= 0 && release_figure < 0 && pcs_tx_ctrl == 4'b1000 && pcs_tx_data == RRDY) begin
      release_figure = link_cycle - release_cycle;
    end
  end

  // TOP SIDE OF THE PORT
  int          descriptors = 0;
  int          dropped = 0;
  int          max_holds = 0;

  always @(posedge clk_fab) begin
    if (!link_up || slot_take) begin
      slot_ready <= 1'b0;
    end else if (!slot_ready) begin
      slot_ready <= 1'b1;
    end
    rxq_grant <= rxq_req && !rxq_grant;
    if (rxd_valid && !rxd_abort) begin
      descriptors++;
      if (rxd_drop) begin
        dropped++;
      end
    end
    if (int'(dut.holds) > max_holds) begin
      max_holds = int'(dut.holds);
    end
  end

  // REGISTER ACCESS
  task automatic reg_access(input logic write, input logic [6:0] address, input logic [31:0] data,
                            output logic [31:0] value);
    @(posedge clk_sys);
    reg_sel <= 1'b1;
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= data;
    @(posedge clk_sys);
    reg_sel <= 1'b0;
    reg_write <= 1'b0;
    @(posedge clk_sys);
    value = reg_rdata;
  endtask

  // SEQUENCE
  logic [31:0] header_words [$];
  logic [31:0] value;
  logic [31:0] expected [$];
  int          stalled_outstanding;
  int          stalled_sent;

  initial begin
    #(LINK_PS * 20);
    @(posedge clk_sys);
    rst_link <= 1'b0;
    rst_fab <= 1'b0;
    rst_sys <= 1'b0;

    reg_access(1'b1, 7'h02, PEER_CREDIT, value);
    reg_access(1'b1, 7'h00, 32'h1, value);
    for (int i = 0; i < 400 && value[1:0] != 2'd3; i++) begin
      reg_access(1'b0, 7'h01, 32'h0, value);
    end
    if (value[1:0] != 2'd3) begin
      fail($sformatf("link not ACTIVE, LINK_STATUS %08h", value));
    end
    repeat (40) @(posedge clk_link);

    // FLOGI, class 3, with a transmit credit of 1 for the port
    header_words = '{32'h22_FFFFFE, 32'h00_0A0B0C, 32'h01_290000, 32'h33_00_0000,
                     32'h9ABC_FFFF, 32'h0000_0000,
                     32'h04000000, 32'h20200001, 32'h00000000, 32'h00000000};
    queue_frame(SOFI3, header_words);
    repeat (600) @(posedge clk_link);
    if (tx_frames.size() != 1 || limit != PEER_CREDIT) begin
      fail($sformatf("%0d frames sent after FLOGI", tx_frames.size()));
    end

    // The peer keeps back its R_RDYs, so the first ACK_1 uses the port's
    // only transmit credit and the rest fill the responder queue.
    rrdy_enable = 1'b0;
    for (int k = 0; k < FRAMES; k++) begin
      header_words = '{32'h06_010203, 32'h00_0A0B0C, 32'h08_380000, {8'(k), 24'h00_0000},
                       {16'h0100 + 16'(k), 16'hFFFF}, 32'h0000_0000,
                       32'h11111111 * (k + 1), 32'h2468ACE0 + k};
      queue_frame(SOFI2, header_words);
    end
    repeat (3000) @(posedge clk_link);
    stalled_outstanding = outstanding;
    stalled_sent = tx_frames.size();
    if (stalled_outstanding != PEER_CREDIT) begin
      fail($sformatf("peer has %0d frames outstanding while answers wait, expected %0d", stalled_outstanding,
                     PEER_CREDIT));
    end
    if (frame_queue.size() == 0) begin
      fail("every frame went out while answers waited");
    end
    if (stalled_sent != 2) begin
      fail($sformatf("%0d frames sent with no transmit credit", stalled_sent));
    end
    if (dut.holds == 5'd0) begin
      fail("no R_RDY held back");
    end

    rrdy_enable = 1'b1;
    repeat (8000) @(posedge clk_link);

    if (frame_queue.size() != 0 || send_queue.size() > 8) begin
      fail($sformatf("%0d frames never sent", frame_queue.size()));
    end
    if (outstanding != 0) begin
      fail($sformatf("%0d frames still without an R_RDY", outstanding));
    end
    if (descriptors != FRAMES + 1 || dropped != 1) begin
      fail($sformatf("%0d descriptors, %0d dropped (FLOGI only expected)", descriptors, dropped));
    end
    if (tx_frames.size() != FRAMES + 1) begin
      fail($sformatf("%0d frames sent, expected %0d", tx_frames.size(), FRAMES + 1));
    end else begin
      for (int k = 0; k < FRAMES; k++) begin
        expected = '{32'hC0_0A0B0C, 32'h00_010203, 32'h00_F80000, {8'(k), 24'h00_0000},
                     {16'h0100 + 16'(k), 16'h0000}, 32'h00000001};
        tx_frame = tx_frames[k + 1];
        if (tx_frame.size() != 7) begin
          fail($sformatf("answer %0d has %0d words", k, tx_frame.size()));
        end else begin
          for (int i = 0; i < 6; i++) begin
            if (tx_frame[i] != expected[i]) begin
              fail($sformatf("answer %0d word %0d is %08h, expected %08h", k, i, tx_frame[i], expected[i]));
            end
          end
        end
      end
    end
    reg_access(1'b0, 7'h06, 32'h0, value);
    if (value != 32'd0) begin
      fail($sformatf("RX_BAD_FRAMES %0d", value));
    end
    reg_access(1'b0, 7'h04, 32'h0, value);
    if (value != FRAMES) begin
      fail($sformatf("RX_FRAMES %0d", value));
    end
    reg_access(1'b0, 7'h01, 32'h0, value);
    if (value[11:8] != PEER_CREDIT) begin
      fail($sformatf("%0d slots held at the end, expected %0d", value[11:8], PEER_CREDIT));
    end

    $display("held at most %0d, peer outstanding at most %0d, R_RDYs %0d", max_holds, max_outstanding, rrdy_count);
    if (release_figure < 0) begin
      fail("no R_RDY after a held answer was queued");
    end else begin
      $display("FIGURE hold_release_cycles %0d", release_figure);
    end
    if (errors == 0) begin
      $display("HOLD PASS");
    end
    $finish;
  end

  initial begin
    #(LINK_PS * 40000);
    $display("HOLD FAIL: watchdog");
    $finish;
  end

endmodule
