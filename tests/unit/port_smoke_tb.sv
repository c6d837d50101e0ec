// Smoke test of one port: link bring-up, received frames, responder frames, one emulator frame and link loss.
`timescale 1ps / 1ps

module port_smoke_tb;

  localparam int LINK_PS = 889;
  localparam logic [31:0] IDLE  = 32'hBC95B5B5;
  localparam logic [31:0] RRDY  = 32'hBC954A4A;
  localparam logic [31:0] SOFI2 = 32'hBCB55555;
  localparam logic [31:0] SOFN2 = 32'hBCB53535;
  localparam logic [31:0] SOFI3 = 32'hBCB55656;
  localparam logic [31:0] EOFN  = 32'hBC95D5D5;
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
  logic         pcs_tx_ready = 1'b1;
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
  logic         txq_valid = 1'b0;
  logic [127:0] txq_data = 128'h0;
  logic         txq_first = 1'b0;
  logic         txq_last = 1'b0;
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
    .pcs_tx_ready (pcs_tx_ready),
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
    .txq_valid    (txq_valid),
    .txq_ready    (txq_ready),
    .txq_room     (txq_room),
    .txq_data     (txq_data),
    .txq_first    (txq_first),
    .txq_last     (txq_last),
    .txq_bytes    (4'h0),
    .txq_sofi     (txq_first),
    .txq_class2   (1'b0),
    .reg_sel      (reg_sel),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata)
  );

  int errors = 0;

  task automatic fail(input string message);
    $display("SMOKE FAIL: %s", message);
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
  // Answers the port's primitive sequences and sends queued words in between.
  logic [31:0] send_queue [$];
  logic        send_control [$];
  int          eof_cycle = -1;
  int          rrdy_cycle = -1;
  logic        peer_down = 1'b0;

  always @(posedge clk_link) begin
    logic [31:0] fill;
    case (pcs_tx_data)
      OLS: fill = LR;
      LR: fill = LRR;
      default: fill = IDLE;
    endcase
    if (peer_down) begin
      fill = 32'hBC55BF45;
    end
    pcs_rx_valid <= 1'b1;
    if (send_queue.size() != 0) begin
      pcs_rx_data <= send_queue[0];
      pcs_rx_ctrl <= send_control[0] ? 4'b1000 : 4'b0000;
      if (send_queue[0] == EOFT || send_queue[0] == EOFN) begin
        eof_cycle <= link_cycle;
      end
      void'(send_queue.pop_front());
      void'(send_control.pop_front());
    end else begin
      pcs_rx_data <= fill;
      pcs_rx_ctrl <= 4'b1000;
    end
  end

  task automatic send_frame(input logic [31:0] sof, input logic [31:0] eof, input logic [31:0] words [$]);
    send_queue.push_back(sof);
    send_control.push_back(1'b1);
    foreach (words[i]) begin
      send_queue.push_back(words[i]);
      send_control.push_back(1'b0);
    end
    send_queue.push_back(crc_of(words));
    send_control.push_back(1'b0);
    send_queue.push_back(eof);
    send_control.push_back(1'b1);
    for (int i = 0; i < 6; i++) begin
      send_queue.push_back(IDLE);
      send_control.push_back(1'b1);
    end
  endtask

  // TRANSMIT MONITOR
  logic [31:0] tx_frame [$];
  logic [31:0] tx_frames [$][$];
  logic [31:0] tx_delimiters [$];
  logic        tx_in_frame = 1'b0;
  int          rrdy_count = 0;

  always @(posedge clk_link) begin
    if (pcs_tx_ready) begin
      if (pcs_tx_ctrl == 4'b1000 && pcs_tx_data[31:16] == 16'hBCB5) begin
        tx_in_frame <= 1'b1;
        tx_frame.delete();
        tx_delimiters.push_back(pcs_tx_data);
      end else if (tx_in_frame && pcs_tx_ctrl == 4'b0000) begin
        tx_frame.push_back(pcs_tx_data);
      end else if (tx_in_frame && pcs_tx_ctrl == 4'b1000 && pcs_tx_data != RRDY && pcs_tx_data != IDLE) begin
        tx_in_frame <= 1'b0;
        tx_frames.push_back(tx_frame);
        tx_delimiters.push_back(pcs_tx_data);
        send_queue.push_back(RRDY);
        send_control.push_back(1'b1);
      end
      if (pcs_tx_ctrl == 4'b1000 && pcs_tx_data == RRDY) begin
        rrdy_count++;
        if (rrdy_cycle < 0 && eof_cycle >= 0) begin
          rrdy_cycle = link_cycle - 1;
        end
      end
    end
  end

  // TOP SIDE OF THE PORT
  logic [63:0] burst_data [$];
  int          bursts = 0;
  int          burst_words_seen = 0;
  logic        burst_end_seen = 1'b0;
  logic [5:0]  descriptor_index [$];
  logic        descriptor_drop [$];
  logic        descriptor_sofi [$];
  logic        descriptor_abort [$];

  always @(posedge clk_fab) begin
    if (!link_up || slot_take) begin
      slot_ready <= 1'b0;
    end else if (!slot_ready) begin
      slot_ready <= 1'b1;
    end
    rxq_grant <= rxq_req && !rxq_grant;
    if (rxq_req && rxq_grant) begin
      bursts++;
      burst_words_seen = rxq_words;
      burst_end_seen = rxq_end;
    end
    if (rxq_valid) begin
      burst_data.push_back(rxq_data);
    end
    if (rxd_valid) begin
      descriptor_index.push_back(rxd_index);
      descriptor_drop.push_back(rxd_drop);
      descriptor_sofi.push_back(rxd_sofi);
      descriptor_abort.push_back(rxd_abort);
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

  initial begin
    #(LINK_PS * 20);
    @(posedge clk_sys);
    rst_link <= 1'b0;
    rst_fab <= 1'b0;
    rst_sys <= 1'b0;

    reg_access(1'b1, 7'h00, 32'h1, value);
    for (int i = 0; i < 400 && value[1:0] != 2'd3; i++) begin
      reg_access(1'b0, 7'h01, 32'h0, value);
    end
    if (value[1:0] != 2'd3) begin
      fail($sformatf("link not ACTIVE, LINK_STATUS %08h", value));
    end
    repeat (40) @(posedge clk_link);

    // Class 3 frame opening an exchange, RX_ID FFFFh
    header_words = '{32'h06_010203, 32'h00_0A0B0C, 32'h08_280000, 32'h11_00_0000,
                     32'h1234_FFFF, 32'h0000_0000,
                     32'hA0A1A2A3, 32'hB0B1B2B3, 32'hC0C1C2C3, 32'hD0D1D2D3,
                     32'hE0E1E2E3, 32'hF0F1F2F3, 32'h01020304, 32'h05060708};
    send_frame(SOFI3, EOFT, header_words);
    repeat (200) @(posedge clk_link);

    // Seven doublewords go out as whole granules and the rest with the end.
    if (bursts != (7 + fcsa_pkg::GRANULE_DW - 1) / fcsa_pkg::GRANULE_DW
        || burst_words_seen != 2 * (7 - (7 - 1) / fcsa_pkg::GRANULE_DW * fcsa_pkg::GRANULE_DW)
        || !burst_end_seen) begin
      fail($sformatf("bursts %0d, words %0d, end %0d", bursts, burst_words_seen, burst_end_seen));
    end
    if (burst_data.size() != 7) begin
      fail($sformatf("%0d doublewords", burst_data.size()));
    end else begin
      foreach (burst_data[i]) begin
        if (burst_data[i] != {header_words[2 * i], header_words[2 * i + 1]}) begin
          fail($sformatf("doubleword %0d is %016h", i, burst_data[i]));
        end
      end
    end
    if (descriptor_index.size() != 1 || descriptor_drop[0] || !descriptor_sofi[0] || descriptor_index[0] != 6'd0) begin
      fail("descriptor of the first frame");
    end
    if (rrdy_cycle < 0) begin
      fail("no R_RDY");
    end else if (rrdy_cycle - eof_cycle != 5) begin
      fail($sformatf("EOF to R_RDY %0d cycles", rrdy_cycle - eof_cycle));
    end else begin
      $display("FIGURE rrdy_cycles %0d", rrdy_cycle - eof_cycle);
    end

    // Class 2 frame of a second exchange: staged and acknowledged
    header_words = '{32'h06_010203, 32'h00_0A0B0C, 32'h08_280000, 32'h22_00_0000,
                     32'h5678_FFFF, 32'h0000_0000,
                     32'h11111111, 32'h22222222};
    send_frame(SOFI2, EOFT, header_words);
    repeat (300) @(posedge clk_link);

    if (descriptor_index.size() != 2 || descriptor_drop[1] || descriptor_index[1] != 6'd1) begin
      fail("descriptor of the class 2 frame");
    end
    if (tx_frames.size() != 1) begin
      fail($sformatf("%0d frames sent", tx_frames.size()));
    end else begin
      expected = '{32'hC0_0A0B0C, 32'h00_010203, 32'h00_E80000, 32'h22_00_0000,
                   32'h5678_0001, 32'h00000001};
      tx_frame = tx_frames[0];
      if (tx_frame.size() != 7) begin
        fail($sformatf("ACK_1 has %0d words", tx_frame.size()));
      end else begin
        for (int i = 0; i < 6; i++) begin
          if (tx_frame[i] != expected[i]) begin
            fail($sformatf("ACK_1 word %0d is %08h, expected %08h", i, tx_frame[i], expected[i]));
          end
        end
        void'(tx_frame.pop_back());
        if (tx_frames[0][6] != crc_of(tx_frame)) begin
          fail("ACK_1 CRC");
        end
      end
      if (tx_delimiters[0] != SOFN2 || tx_delimiters[1] != EOFT) begin
        fail($sformatf("ACK_1 delimiters %08h %08h", tx_delimiters[0], tx_delimiters[1]));
      end
    end
    reg_access(1'b0, 7'h04, 32'h0, value);
    if (value != 32'd2) begin
      fail($sformatf("RX_FRAMES %0d", value));
    end


    // FLOGI, class 3: LS_ACC with the login payload and a template row
    reg_access(1'b1, 7'h22, 32'h11223344, value);
    reg_access(1'b1, 7'h23, 32'h55667788, value);
    header_words = '{32'h22_FFFFFE, 32'h00_0A0B0C, 32'h01_290000, 32'h33_00_0000,
                     32'h9ABC_FFFF, 32'h0000_0000,
                     32'h04000000, 32'h20200003, 32'h00000000, 32'h00000000};
    send_frame(SOFI3, EOFT, header_words);
    repeat (400) @(posedge clk_link);
    if (tx_frames.size() != 2) begin
      fail($sformatf("%0d frames sent after FLOGI", tx_frames.size()));
    end else begin
      tx_frame = tx_frames[1];
      if (tx_frame.size() != 36) begin
        fail($sformatf("LS_ACC has %0d words", tx_frame.size()));
      end else begin
        expected = '{32'h23_0A0B0C, 32'h00_FFFFFE, 32'h01_F80000, 32'h00_00_0000,
                     32'h9ABC_FFFF, 32'h00000000, 32'h02000000, 32'h00000001, 32'h00000840,
                     32'h11223344, 32'h55667788, 32'h00000000};
        foreach (expected[i]) begin
          if (tx_frame[i] != expected[i]) begin
            fail($sformatf("LS_ACC word %0d is %08h, expected %08h", i, tx_frame[i], expected[i]));
          end
        end
        void'(tx_frame.pop_back());
        if (tx_frames[1][35] != crc_of(tx_frame)) begin
          fail("LS_ACC CRC");
        end
      end
      if (tx_delimiters[2] != SOFI3 || tx_delimiters[3] != EOFT) begin
        fail($sformatf("LS_ACC delimiters %08h %08h", tx_delimiters[2], tx_delimiters[3]));
      end
    end
    if (descriptor_index.size() != 3 || !descriptor_drop[2]) begin
      fail("descriptor of the FLOGI");
    end

    // Emulator frame ending exchange 1, three beats
    header_words = '{32'h07_0A0B0C, 32'h00_010203, 32'h08_980000, 32'h44_00_0000,
                     32'h5678_0001, 32'h0000_0000, 32'h31323334, 32'h35363738,
                     32'h41424344, 32'h45464748, 32'h51525354, 32'h55565758};
    for (int beat = 0; beat < 3; beat++) begin
      @(posedge clk_sys);
      txq_valid <= 1'b1;
      txq_first <= (beat == 0);
      txq_last <= (beat == 2);
      txq_data <= {header_words[4 * beat], header_words[4 * beat + 1], header_words[4 * beat + 2], header_words[4 * beat + 3]};
      do @(posedge clk_sys); while (!txq_ready);
      txq_valid <= 1'b0;
    end
    repeat (200) @(posedge clk_link);
    if (tx_frames.size() != 3) begin
      fail($sformatf("%0d frames sent after the emulator frame", tx_frames.size()));
    end else begin
      tx_frame = tx_frames[2];
      void'(tx_frame.pop_back());
      if (tx_frame != header_words || tx_frames[2][12] != crc_of(header_words)) begin
        fail("emulator frame words");
      end
      if (tx_delimiters[4] != SOFI3 || tx_delimiters[5] != EOFT) begin
        fail($sformatf("emulator frame delimiters %08h %08h", tx_delimiters[4], tx_delimiters[5]));
      end
    end

    // Link loss: exchange 0 is ended with an abort descriptor
    peer_down = 1'b1;
    repeat (200) @(posedge clk_link);
    if (link_up) begin
      fail("link_up still high after NOS");
    end
    if (descriptor_index.size() != 4 || !descriptor_abort[3] || descriptor_index[3] != 6'd0) begin
      fail($sformatf("%0d descriptors after link loss", descriptor_index.size()));
    end
    reg_access(1'b0, 7'h08, 32'h0, value);
    if (value != 32'd3) begin
      fail($sformatf("TX_FRAMES %0d", value));
    end

    if (errors == 0) begin
      $display("SMOKE PASS");
    end
    $finish;
  end

  initial begin
    #(LINK_PS * 20000);
    $display("SMOKE FAIL: watchdog");
    $finish;
  end

endmodule
