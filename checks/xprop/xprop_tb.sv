// Starts fcsa_top from X, applies the three resets and checks that no control output stays unknown.
`timescale 1ns/1ps
module xprop_tb;

  localparam real LINK_HALF = 0.444444;   // CLK_LINK at 888.889 ps
  localparam int RESET_CYCLES = 128;      // CLK_LINK cycles, 32 of CLK_SYS
  localparam int RUN_CYCLES = 1600;       // CLK_LINK cycles after release, 400 of CLK_SYS
  localparam int SETTLE_CYCLES = 32;      // 8 of CLK_SYS, within which every domain leaves reset
  localparam int PORTS = 8;

  // WATCHED OUTPUTS
  localparam int PCS_DATA = 0;            // 8 entries
  localparam int PCS_CTRL = 8;            // 8 entries
  localparam int EMU_CLK = 16;
  localparam int AHB_HCLK = 17;
  localparam int EMU_RX_VALID = 18;
  localparam int EMU_TX_READY = 19;
  localparam int EMU_TX_PORT_READY = 20;
  localparam int AHB_HREADYOUT = 21;
  localparam int AHB_HRESP = 22;
  localparam int EMU_RX_BEAT = 23;        // the beat's fields while emu_rx_valid is high
  localparam int PARTITION = 24;          // 8 entries: control pins of each port instance
  localparam int PARTITION_BEAT = 32;     // 8 entries: qualified pins of each port instance
  localparam int WATCHED = 40;

  // Control pins of a port instance, both directions, bit 0 first.
  localparam int FIELDS = 25;
  localparam string FIELD [FIELDS] = '{"rxq_req", "rxq_valid", "rxd_valid", "slot_take", "link_up", "txq_ready",
    "txq_room", "slot_size[0]", "slot_size[1]", "slot_size[2]", "slot_size[3]", "slot_size[4]", "slot_size[5]",
    "rxq_grant", "rxd_ready", "slot_ready", "txq_valid", "reg_sel", "clk_link", "clk_fab", "clk_sys", "rst_link",
    "rst_fab", "rst_sys", "scan_en"};

  logic clk_link = 1'b0;
  logic reset_n;
  bit   checking = 1'b0;

  string   names [WATCHED];
  realtime first_unknown [WATCHED];
  int      unknown_events [WATCHED];
  string   first_value [WATCHED];

  wire [31:0]  pcs_tx_data [PORTS];
  wire [3:0]   pcs_tx_ctrl [PORTS];
  wire         emu_clk;
  wire         emu_rx_valid;
  wire [127:0] emu_rx_data;
  wire         emu_rx_first;
  wire         emu_rx_last;
  wire [3:0]   emu_rx_bytes;
  wire [2:0]   emu_rx_port;
  wire [5:0]   emu_rx_index;
  wire         emu_rx_seq_end;
  wire         emu_rx_drop;
  wire         emu_tx_ready;
  wire [7:0]   emu_tx_port_ready;
  wire         ahb_hclk;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire [31:0]  ahb_hrdata;
  wire [127:0] scan_out;

  // DESIGN
  // Inputs are idle: no words from the PCS, which takes every word, the
  // emulator ready and sending nothing, and the AHB bus idle.
  fcsa_top dut (
    .clk_link          (clk_link),
    .scan_clk          (1'b0),
    .scan_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           (128'd0),
    .scan_out          (scan_out),
    .rst_link_n        (reset_n),
    .rst_fab_n         (reset_n),
    .rst_sys_n         (reset_n),
    .pcs0_rx_valid     (1'b0), .pcs0_rx_data (32'd0), .pcs0_rx_ctrl (4'd0), .pcs0_tx_ready (1'b1),
    .pcs0_tx_data      (pcs_tx_data[0]), .pcs0_tx_ctrl (pcs_tx_ctrl[0]),
    .pcs1_rx_valid     (1'b0), .pcs1_rx_data (32'd0), .pcs1_rx_ctrl (4'd0), .pcs1_tx_ready (1'b1),
    .pcs1_tx_data      (pcs_tx_data[1]), .pcs1_tx_ctrl (pcs_tx_ctrl[1]),
    .pcs2_rx_valid     (1'b0), .pcs2_rx_data (32'd0), .pcs2_rx_ctrl (4'd0), .pcs2_tx_ready (1'b1),
    .pcs2_tx_data      (pcs_tx_data[2]), .pcs2_tx_ctrl (pcs_tx_ctrl[2]),
    .pcs3_rx_valid     (1'b0), .pcs3_rx_data (32'd0), .pcs3_rx_ctrl (4'd0), .pcs3_tx_ready (1'b1),
    .pcs3_tx_data      (pcs_tx_data[3]), .pcs3_tx_ctrl (pcs_tx_ctrl[3]),
    .pcs4_rx_valid     (1'b0), .pcs4_rx_data (32'd0), .pcs4_rx_ctrl (4'd0), .pcs4_tx_ready (1'b1),
    .pcs4_tx_data      (pcs_tx_data[4]), .pcs4_tx_ctrl (pcs_tx_ctrl[4]),
    .pcs5_rx_valid     (1'b0), .pcs5_rx_data (32'd0), .pcs5_rx_ctrl (4'd0), .pcs5_tx_ready (1'b1),
    .pcs5_tx_data      (pcs_tx_data[5]), .pcs5_tx_ctrl (pcs_tx_ctrl[5]),
    .pcs6_rx_valid     (1'b0), .pcs6_rx_data (32'd0), .pcs6_rx_ctrl (4'd0), .pcs6_tx_ready (1'b1),
    .pcs6_tx_data      (pcs_tx_data[6]), .pcs6_tx_ctrl (pcs_tx_ctrl[6]),
    .pcs7_rx_valid     (1'b0), .pcs7_rx_data (32'd0), .pcs7_rx_ctrl (4'd0), .pcs7_tx_ready (1'b1),
    .pcs7_tx_data      (pcs_tx_data[7]), .pcs7_tx_ctrl (pcs_tx_ctrl[7]),
    .emu_clk           (emu_clk),
    .emu_rx_valid      (emu_rx_valid),
    .emu_rx_ready      (1'b1),
    .emu_rx_data       (emu_rx_data),
    .emu_rx_first      (emu_rx_first),
    .emu_rx_last       (emu_rx_last),
    .emu_rx_bytes      (emu_rx_bytes),
    .emu_rx_port       (emu_rx_port),
    .emu_rx_index      (emu_rx_index),
    .emu_rx_seq_end    (emu_rx_seq_end),
    .emu_rx_drop       (emu_rx_drop),
    .emu_tx_valid      (1'b0),
    .emu_tx_ready      (emu_tx_ready),
    .emu_tx_data       (128'd0),
    .emu_tx_first      (1'b0),
    .emu_tx_last       (1'b0),
    .emu_tx_bytes      (4'd0),
    .emu_tx_port       (3'd0),
    .emu_tx_sofi       (1'b0),
    .emu_tx_class2     (1'b0),
    .emu_tx_port_ready (emu_tx_port_ready),
    .ahb_hclk          (ahb_hclk),
    .ahb_hsel          (1'b0),
    .ahb_haddr         (16'd0),
    .ahb_htrans        (2'b00),
    .ahb_hwrite        (1'b0),
    .ahb_hsize         (3'b010),
    .ahb_hwdata        (32'd0),
    .ahb_hready        (1'b1),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata)
  );

  always #LINK_HALF clk_link = ~clk_link;

  // CHECKS
  function automatic void unknown(int id, string value);
    if (unknown_events[id] == 0) begin
      first_unknown[id] = $realtime;
      first_value[id] = value;
    end
    unknown_events[id]++;
  endfunction

  for (genvar n = 0; n < PORTS; n++) begin : g_pcs
    initial names[PCS_DATA + n] = $sformatf("pcs%0d_tx_data", n);
    initial names[PCS_CTRL + n] = $sformatf("pcs%0d_tx_ctrl", n);
    always @(pcs_tx_data[n] or checking)
      if (checking && $isunknown(pcs_tx_data[n])) unknown(PCS_DATA + n, $sformatf("%b", pcs_tx_data[n]));
    always @(pcs_tx_ctrl[n] or checking)
      if (checking && $isunknown(pcs_tx_ctrl[n])) unknown(PCS_CTRL + n, $sformatf("%b", pcs_tx_ctrl[n]));
  end

  initial begin
    names[EMU_CLK] = "emu_clk";
    names[AHB_HCLK] = "ahb_hclk";
    names[EMU_RX_VALID] = "emu_rx_valid";
    names[EMU_TX_READY] = "emu_tx_ready";
    names[EMU_TX_PORT_READY] = "emu_tx_port_ready";
    names[AHB_HREADYOUT] = "ahb_hreadyout";
    names[AHB_HRESP] = "ahb_hresp";
    names[EMU_RX_BEAT] = "emu_rx_* beat with emu_rx_valid high";
  end

  always @(emu_clk or checking) if (checking && $isunknown(emu_clk)) unknown(EMU_CLK, $sformatf("%b", emu_clk));
  always @(ahb_hclk or checking) if (checking && $isunknown(ahb_hclk)) unknown(AHB_HCLK, $sformatf("%b", ahb_hclk));
  always @(emu_rx_valid or checking)
    if (checking && $isunknown(emu_rx_valid)) unknown(EMU_RX_VALID, $sformatf("%b", emu_rx_valid));
  always @(emu_tx_ready or checking)
    if (checking && $isunknown(emu_tx_ready)) unknown(EMU_TX_READY, $sformatf("%b", emu_tx_ready));
  always @(emu_tx_port_ready or checking)
    if (checking && $isunknown(emu_tx_port_ready))
      unknown(EMU_TX_PORT_READY, $sformatf("%b", emu_tx_port_ready));
  always @(ahb_hreadyout or checking)
    if (checking && $isunknown(ahb_hreadyout)) unknown(AHB_HREADYOUT, $sformatf("%b", ahb_hreadyout));
  always @(ahb_hresp or checking)
    if (checking && $isunknown(ahb_hresp)) unknown(AHB_HRESP, $sformatf("%b", ahb_hresp));

  // PORT INSTANCES
  // The netlist keeps the port as a module, so the same names reach its pins.
  function automatic string unknown_fields(logic [FIELDS-1:0] value);
    string text = "";
    for (int i = 0; i < FIELDS; i++) begin
      if ($isunknown(value[i])) text = {text, " ", FIELD[i]};
    end
    return text;
  endfunction

  `define WATCH_PORT(N, PORT) \
    wire [FIELDS-1:0] control_``N = {PORT.scan_en, PORT.rst_sys, PORT.rst_fab, PORT.rst_link, PORT.clk_sys, \
      PORT.clk_fab, PORT.clk_link, PORT.reg_sel, PORT.txq_valid, PORT.slot_ready, PORT.rxd_ready, PORT.rxq_grant, \
      PORT.slot_size, PORT.txq_room, PORT.txq_ready, PORT.link_up, PORT.slot_take, PORT.rxd_valid, PORT.rxq_valid, \
      PORT.rxq_req}; \
    initial names[PARTITION + N] = `"PORT control pins`"; \
    initial names[PARTITION_BEAT + N] = `"PORT qualified pins while their valid is high`"; \
    always @(control_``N or checking) \
      if (checking && $isunknown(control_``N)) unknown(PARTITION + N, unknown_fields(control_``N)); \
    always @(PORT.rxq_req or PORT.rxq_words or PORT.rxq_end or PORT.rxq_valid or PORT.rxq_data or PORT.rxd_valid \
             or PORT.rxd_index or PORT.rxd_seq_id or PORT.rxd_seq_cnt or PORT.rxd_sofi or PORT.rxd_end_seq \
             or PORT.rxd_last_seq or PORT.rxd_drop or PORT.rxd_abort or PORT.txq_valid or PORT.txq_data \
             or PORT.txq_first or PORT.txq_last or PORT.txq_bytes or PORT.txq_sofi or PORT.txq_class2 \
             or PORT.reg_sel or PORT.reg_write or PORT.reg_addr or PORT.reg_wdata or checking) begin \
      if (checking && PORT.rxq_req !== 1'b0 && $isunknown({PORT.rxq_words, PORT.rxq_end})) \
        unknown(PARTITION_BEAT + N, "rxq_words or rxq_end"); \
      if (checking && PORT.rxq_valid !== 1'b0 && $isunknown(PORT.rxq_data)) \
        unknown(PARTITION_BEAT + N, "rxq_data"); \
      if (checking && PORT.rxd_valid !== 1'b0 && $isunknown({PORT.rxd_index, PORT.rxd_seq_id, PORT.rxd_seq_cnt, \
          PORT.rxd_sofi, PORT.rxd_end_seq, PORT.rxd_last_seq, PORT.rxd_drop, PORT.rxd_abort})) \
        unknown(PARTITION_BEAT + N, "rxd_* descriptor"); \
      if (checking && PORT.txq_valid !== 1'b0 && $isunknown({PORT.txq_data, PORT.txq_first, PORT.txq_last, \
          PORT.txq_bytes, PORT.txq_sofi, PORT.txq_class2})) \
        unknown(PARTITION_BEAT + N, "txq_* beat"); \
      if (checking && PORT.reg_sel !== 1'b0 && $isunknown({PORT.reg_write, PORT.reg_addr, PORT.reg_wdata})) \
        unknown(PARTITION_BEAT + N, "reg_* access"); \
    end

  `WATCH_PORT(0, dut.u_port0)
  `WATCH_PORT(1, dut.u_port1)
  `WATCH_PORT(2, dut.u_port2)
  `WATCH_PORT(3, dut.u_port3)
  `WATCH_PORT(4, dut.u_port4)
  `WATCH_PORT(5, dut.u_port5)
  `WATCH_PORT(6, dut.u_port6)
  `WATCH_PORT(7, dut.u_port7)

  // The beat's fields count only while emu_rx_valid is high.
  wire [146:0] emu_rx_beat = {emu_rx_data, emu_rx_first, emu_rx_last, emu_rx_bytes, emu_rx_port, emu_rx_index,
                              emu_rx_seq_end, emu_rx_drop};
  always @(emu_rx_beat or emu_rx_valid or checking)
    if (checking && emu_rx_valid !== 1'b0 && $isunknown(emu_rx_beat))
      unknown(EMU_RX_BEAT, $sformatf("%h", emu_rx_beat));

  // A run in which CLK_SYS does not reach the pins checks nothing.
  int emu_clk_edges = 0;
  always @(posedge emu_clk) if (checking) emu_clk_edges++;

  // SEQUENCE
  initial begin
    automatic int failed = 0;
    for (int id = 0; id < WATCHED; id++) unknown_events[id] = 0;
    #0.1 reset_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk_link);
    @(negedge clk_link);
    reset_n = 1'b1;

    // The dividers' phase is unknown from an all-X start until the release
    // realigns them, and each domain leaves reset within 8 cycles of its
    // clock after its pin rises, so the watch starts there.
    repeat (SETTLE_CYCLES) @(posedge clk_link);
    checking = 1'b1;
    repeat (RUN_CYCLES - SETTLE_CYCLES) @(posedge clk_link);
    checking = 1'b0;

    // REPORT
    for (int id = 0; id < WATCHED; id++) begin
      if (unknown_events[id] > 0) begin
        failed++;
        $display("XPROP UNKNOWN %s: first at %.3f ns (%0.1f CLK_SYS cycles after release) as %s, %0d times",
                 names[id], first_unknown[id], (first_unknown[id] - RESET_CYCLES * 2 * LINK_HALF) / (8 * LINK_HALF),
                 first_value[id], unknown_events[id]);
      end
    end
    for (int n = 0; n < PORTS; n++) begin
      $display("XPROP INFO at the end: pcs%0d_tx_data %h, pcs%0d_tx_ctrl %b", n, pcs_tx_data[n], n, pcs_tx_ctrl[n]);
    end
    $display("XPROP INFO at the end: emu_tx_port_ready %b, emu_tx_ready %b, ahb_hreadyout %b, ahb_hresp %b",
             emu_tx_port_ready, emu_tx_ready, ahb_hreadyout, ahb_hresp);
    $display("XPROP INFO at the end: ahb_hrdata %h, emu_rx_valid %b, emu_rx_data %h, scan_out %h",
             ahb_hrdata, emu_rx_valid, emu_rx_data, scan_out);
    $display("XPROP INFO %0d rising edges of emu_clk after the reset", emu_clk_edges);
    if (emu_clk_edges < (RUN_CYCLES - SETTLE_CYCLES) / 4 - 2) begin
      $display("XPROP STOPPED emu_clk gave %0d rising edges in %0d CLK_SYS cycles", emu_clk_edges,
               (RUN_CYCLES - SETTLE_CYCLES) / 4);
      failed++;
    end
    $display("XPROP RESULT watched=%0d cycles=%0d unknown=%0d", WATCHED, RUN_CYCLES / 4, failed);
    if (failed != 0) $error("control outputs unknown after the reset");
    $finish;
  end

endmodule
