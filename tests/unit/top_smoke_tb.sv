// Smoke test of the top: one sequence in on port 0's PCS pins, out on emu_rx.
`timescale 1ns / 1ps

module top_smoke_tb #(
  parameter bit REAL_PORT = 1'b1
);

  import fcsa_pkg::*;

  localparam real LINK_HALF_NS = 0.444444;
  localparam int  PAYLOAD_WORDS = 61;
  localparam int  FRAMES = 3;

  logic         clk_link = 1'b0;
  logic         scan_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [7:0]   rx_valid;
  logic [7:0][31:0] rx_data;
  logic [7:0][3:0]  rx_ctrl;
  logic         emu_clk;
  logic         emu_rx_valid;
  logic         emu_rx_ready;
  logic [127:0] emu_rx_data;
  logic         emu_rx_first;
  logic         emu_rx_last;
  logic [3:0]   emu_rx_bytes;
  logic [2:0]   emu_rx_port;
  logic [5:0]   emu_rx_index;
  logic         emu_rx_seq_end;
  logic         emu_rx_drop;
  logic         emu_tx_ready;
  logic [7:0]   emu_tx_port_ready;
  logic         ahb_hclk;
  logic         ahb_hsel = 1'b0;
  logic [15:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic [127:0] scan_out;
  logic [31:0]  tx_data0;
  logic [3:0]   tx_ctrl0;
  int           rrdy_count = 0;

  always #(LINK_HALF_NS) clk_link = !clk_link;

  fcsa_top dut (
    .clk_link (clk_link), .scan_clk (scan_clk), .scan_mode (1'b0), .scan_en (1'b0),
    .scan_in ('0), .scan_out (scan_out),
    .rst_link_n (rst_n), .rst_fab_n (rst_n), .rst_sys_n (rst_n),
    .pcs0_rx_valid (rx_valid[0]), .pcs0_rx_data (rx_data[0]), .pcs0_rx_ctrl (rx_ctrl[0]), .pcs0_tx_data (tx_data0), .pcs0_tx_ctrl (tx_ctrl0), .pcs0_tx_ready (1'b1),
    .pcs1_rx_valid (rx_valid[1]), .pcs1_rx_data (rx_data[1]), .pcs1_rx_ctrl (rx_ctrl[1]), .pcs1_tx_data (), .pcs1_tx_ctrl (), .pcs1_tx_ready (1'b1),
    .pcs2_rx_valid (rx_valid[2]), .pcs2_rx_data (rx_data[2]), .pcs2_rx_ctrl (rx_ctrl[2]), .pcs2_tx_data (), .pcs2_tx_ctrl (), .pcs2_tx_ready (1'b1),
    .pcs3_rx_valid (rx_valid[3]), .pcs3_rx_data (rx_data[3]), .pcs3_rx_ctrl (rx_ctrl[3]), .pcs3_tx_data (), .pcs3_tx_ctrl (), .pcs3_tx_ready (1'b1),
    .pcs4_rx_valid (rx_valid[4]), .pcs4_rx_data (rx_data[4]), .pcs4_rx_ctrl (rx_ctrl[4]), .pcs4_tx_data (), .pcs4_tx_ctrl (), .pcs4_tx_ready (1'b1),
    .pcs5_rx_valid (rx_valid[5]), .pcs5_rx_data (rx_data[5]), .pcs5_rx_ctrl (rx_ctrl[5]), .pcs5_tx_data (), .pcs5_tx_ctrl (), .pcs5_tx_ready (1'b1),
    .pcs6_rx_valid (rx_valid[6]), .pcs6_rx_data (rx_data[6]), .pcs6_rx_ctrl (rx_ctrl[6]), .pcs6_tx_data (), .pcs6_tx_ctrl (), .pcs6_tx_ready (1'b1),
    .pcs7_rx_valid (rx_valid[7]), .pcs7_rx_data (rx_data[7]), .pcs7_rx_ctrl (rx_ctrl[7]), .pcs7_tx_data (), .pcs7_tx_ctrl (), .pcs7_tx_ready (1'b1),
    .emu_clk (emu_clk), .emu_rx_valid (emu_rx_valid), .emu_rx_ready (emu_rx_ready), .emu_rx_data (emu_rx_data),
    .emu_rx_first (emu_rx_first), .emu_rx_last (emu_rx_last), .emu_rx_bytes (emu_rx_bytes), .emu_rx_port (emu_rx_port),
    .emu_rx_index (emu_rx_index), .emu_rx_seq_end (emu_rx_seq_end), .emu_rx_drop (emu_rx_drop),
    .emu_tx_valid (1'b0), .emu_tx_ready (emu_tx_ready), .emu_tx_data ('0), .emu_tx_first (1'b0), .emu_tx_last (1'b0),
    .emu_tx_bytes ('0), .emu_tx_port ('0), .emu_tx_sofi (1'b0), .emu_tx_class2 (1'b0), .emu_tx_port_ready (emu_tx_port_ready),
    .ahb_hclk (ahb_hclk), .ahb_hsel (ahb_hsel), .ahb_haddr (ahb_haddr), .ahb_htrans (ahb_htrans), .ahb_hwrite (ahb_hwrite), .ahb_hsize (3'b010),
    .ahb_hwdata (ahb_hwdata), .ahb_hready (1'b1), .ahb_hreadyout (ahb_hreadyout), .ahb_hresp (ahb_hresp), .ahb_hrdata (ahb_hrdata)
  );

  // EXPECTED WORDS
  logic [31:0] expected[$];
  int          frame_words[$];
  int          errors = 0;

  function automatic logic [31:0] payload(int frame, int word);
    return {8'(frame), 8'(word), 16'hA5C3 ^ 16'(word * 37)};
  endfunction

  function automatic logic [31:0] crc_step(logic [31:0] crc, logic [31:0] word);
    for (int b = 31; b >= 0; b--) begin
      crc = (crc[31] ^ word[b]) ? (crc << 1) ^ 32'h04C11DB7 : crc << 1;
    end
    return crc;
  endfunction

  // Every fourth cycle is empty, which keeps the link near its 27.9 Gb/s rather than the 36 Gb/s of the pins.
  int word_slot = 0;

  task automatic send_word(logic [31:0] data, logic [3:0] ctrl);
    @(posedge clk_link);
    if (word_slot % 4 == 3) begin
      rx_valid[0] <= 1'b0;
      @(posedge clk_link);
      word_slot++;
    end
    word_slot++;
    rx_valid[0] <= 1'b1;
    rx_data[0] <= data;
    rx_ctrl[0] <= ctrl;
  endtask

  task automatic send_frame(int frame);
    logic [31:0] header[6];
    logic [31:0] crc;
    header[0] = 32'h01_010203;
    header[1] = 32'h00_0A0B0C;
    header[2] = {8'h08, 24'h000000 | (frame == FRAMES - 1 ? 24'h080000 : 24'h0)};
    header[3] = {8'h11, 8'h00, 16'(frame)};
    header[4] = {16'h1234, REAL_PORT ? 16'hFFFF : 16'h0005};
    header[5] = 32'h0;
    crc = '1;
    send_word(frame == 0 ? OS_SOFI3 : OS_SOFN3, CTRL_OS);
    for (int i = 0; i < 6; i++) begin
      send_word(header[i], 4'b0000);
      expected.push_back(header[i]);
      crc = crc_step(crc, header[i]);
    end
    for (int i = 0; i < PAYLOAD_WORDS; i++) begin
      send_word(payload(frame, i), 4'b0000);
      expected.push_back(payload(frame, i));
      crc = crc_step(crc, payload(frame, i));
    end
    send_word(~crc, 4'b0000);
    send_word(frame == FRAMES - 1 ? OS_EOFT : OS_EOFN, CTRL_OS);
    for (int i = 0; i < 8; i++) begin
      send_word(OS_IDLE, CTRL_OS);
    end
    frame_words.push_back(6 + PAYLOAD_WORDS);
  endtask

  // STIMULUS
  initial begin
    rx_valid = '0;
    rx_data = '0;
    rx_ctrl = '0;
    emu_rx_ready = 1'b1;
    repeat (40) @(posedge clk_link);
    rst_n = 1'b1;
    repeat (40) @(posedge clk_link);
    if (REAL_PORT) begin
      // A slot of RDFS 256 (5 granules) leaves room in the default quota for a held slot, a ready one
      // and the staged sequence, so the quota drop stays out of the way.
      ahb_write(16'h100C, 32'd256);
      ahb_write(16'h1000, 32'd1);
      fork
        begin
          forever send_word(OS_IDLE, CTRL_OS);
        end
        begin
          wait (tx_data0 == OS_LR && tx_ctrl0 == CTRL_OS);
        end
      join_any
      disable fork;
      for (int i = 0; i < 12; i++) begin
        send_word(OS_LRR, CTRL_OS);
      end
      for (int i = 0; i < 12; i++) begin
        send_word(OS_IDLE, CTRL_OS);
      end
    end
    repeat (200) @(posedge clk_link);
    for (int f = 0; f < FRAMES; f++) begin
      while (REAL_PORT && rrdy_count < f) begin
        send_word(OS_IDLE, CTRL_OS);
      end
      send_frame(f);
    end
    forever send_word(OS_IDLE, CTRL_OS);
  end

  // R_RDYs from port 0, one for each frame received; the PCS takes every word
  always @(posedge clk_link) begin
    if (rst_n && tx_data0 == OS_RRDY && tx_ctrl0 == CTRL_OS) begin
      rrdy_count++;
    end
  end

  task automatic ahb_write(logic [15:0] address, logic [31:0] data);
    @(posedge ahb_hclk);
    ahb_hsel <= 1'b1;
    ahb_haddr <= address;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= 1'b1;
    @(posedge ahb_hclk);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwrite <= 1'b0;
    ahb_hwdata <= data;
    do begin
      @(posedge ahb_hclk);
    end while (!ahb_hreadyout);
  endtask

  // CHECK ON EMU_RX
  int beats = 0;
  int frames_seen = 0;
  int word_in_frame = 0;
  int received = 0;
  logic done = 1'b0;

  always @(posedge emu_clk) begin
    if (rst_n && emu_rx_valid && emu_rx_ready) begin
      int valid_words;
      beats++;
      if (emu_rx_first != (word_in_frame == 0)) begin
        $display("BENCH FAIL first flag wrong at beat %0d", beats);
        errors++;
      end
      valid_words = 4;
      if (emu_rx_last) begin
        valid_words = emu_rx_bytes == 4'd0 ? 4 : int'(emu_rx_bytes) / 4;
      end
      for (int i = 0; i < valid_words; i++) begin
        logic [31:0] word;
        word = emu_rx_data[127 - 32 * i -: 32];
        if (expected.size() == 0 || word != expected[0]) begin
          $display("BENCH FAIL word %0d is %08h, expected %08h", received, word,
                   expected.size() == 0 ? 32'hx : expected[0]);
          errors++;
        end
        if (expected.size() != 0) begin
          void'(expected.pop_front());
        end
        received++;
      end
      word_in_frame += valid_words;
      if (emu_rx_port != 3'd0 || emu_rx_index != (REAL_PORT ? 6'd0 : 6'd5) || emu_rx_drop) begin
        $display("BENCH FAIL sideband port %0d index %0d drop %0b", emu_rx_port, emu_rx_index, emu_rx_drop);
        errors++;
      end
      if (emu_rx_last) begin
        if (word_in_frame != frame_words[frames_seen]) begin
          $display("BENCH FAIL frame %0d has %0d words, expected %0d", frames_seen, word_in_frame, frame_words[frames_seen]);
          errors++;
        end
        if (emu_rx_seq_end != (frames_seen == FRAMES - 1)) begin
          $display("BENCH FAIL seq_end wrong on frame %0d", frames_seen);
          errors++;
        end
        frames_seen++;
        word_in_frame = 0;
        if (frames_seen == FRAMES) begin
          done = 1'b1;
        end
      end
    end
  end

  // END
  initial begin
    fork
      wait (done);
      #(60us);
    join_any
    repeat (20) @(posedge emu_clk);
    if (!done) begin
      $display("BENCH FAIL timed out after %0d beats", beats);
      errors++;
    end
    if (emu_rx_valid) begin
      $display("BENCH FAIL extra beat after the sequence");
      errors++;
    end
    if (errors == 0) begin
      $display("top smoke: %0d frames, %0d beats, %0d words", frames_seen, beats, received);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
