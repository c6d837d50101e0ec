module fcsa_tb;
  import fcsa_ref_pkg::*;
  import fcsa_agents_pkg::*;

  // CLOCKS
  real period_ns = 0.888889;
  logic clk_link = 1'b0;
  logic scan_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever
      #(period_ns / 2.0) clk_link = ~clk_link;
  end

  always #5 scan_clk = ~scan_clk;

  // SCAN PINS
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;

  // RESETS
  logic rst_link_n = 1'b0;
  logic rst_fab_n = 1'b0;
  logic rst_sys_n = 1'b0;

  // PCS GROUPS
  logic [PORTS-1:0]       pcs_rx_valid = '0;
  logic [PORTS-1:0][31:0] pcs_rx_data = '0;
  logic [PORTS-1:0][3:0]  pcs_rx_ctrl = '0;
  logic [PORTS-1:0]       pcs_tx_ready = '1;
  wire  [PORTS-1:0][31:0] pcs_tx_data;
  wire  [PORTS-1:0][3:0]  pcs_tx_ctrl;

  // EMULATOR STREAMS
  wire          emu_clk;
  wire          emu_rx_valid;
  logic         emu_rx_ready = 1'b0;
  wire  [127:0] emu_rx_data;
  wire          emu_rx_first;
  wire          emu_rx_last;
  wire  [3:0]   emu_rx_bytes;
  wire  [2:0]   emu_rx_port;
  wire  [5:0]   emu_rx_index;
  wire          emu_rx_seq_end;
  wire          emu_rx_drop;
  logic         emu_tx_valid = 1'b0;
  wire          emu_tx_ready;
  logic [127:0] emu_tx_data = '0;
  logic         emu_tx_first = 1'b0;
  logic         emu_tx_last = 1'b0;
  logic [3:0]   emu_tx_bytes = '0;
  logic [2:0]   emu_tx_port = '0;
  logic         emu_tx_sofi = 1'b0;
  logic         emu_tx_class2 = 1'b0;
  wire  [7:0]   emu_tx_port_ready;

  // AHB-LITE
  wire          ahb_hclk;
  logic         ahb_hsel = 1'b0;
  logic [15:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'b010;
  logic [31:0]  ahb_hwdata = '0;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hready = ahb_hreadyout;

  wire  [127:0] scan_out;

  fcsa_top dut (
    .clk_link          (clk_link),
    .scan_clk          (scan_clk),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (128'd0),
    .scan_out          (scan_out),
    .rst_link_n        (rst_link_n),
    .rst_fab_n         (rst_fab_n),
    .rst_sys_n         (rst_sys_n),
    .pcs0_rx_valid     (pcs_rx_valid[0]),
    .pcs0_rx_data      (pcs_rx_data[0]),
    .pcs0_rx_ctrl      (pcs_rx_ctrl[0]),
    .pcs0_tx_data      (pcs_tx_data[0]),
    .pcs0_tx_ctrl      (pcs_tx_ctrl[0]),
    .pcs0_tx_ready     (pcs_tx_ready[0]),
    .pcs1_rx_valid     (pcs_rx_valid[1]),
    .pcs1_rx_data      (pcs_rx_data[1]),
    .pcs1_rx_ctrl      (pcs_rx_ctrl[1]),
    .pcs1_tx_data      (pcs_tx_data[1]),
    .pcs1_tx_ctrl      (pcs_tx_ctrl[1]),
    .pcs1_tx_ready     (pcs_tx_ready[1]),
    .pcs2_rx_valid     (pcs_rx_valid[2]),
    .pcs2_rx_data      (pcs_rx_data[2]),
    .pcs2_rx_ctrl      (pcs_rx_ctrl[2]),
    .pcs2_tx_data      (pcs_tx_data[2]),
    .pcs2_tx_ctrl      (pcs_tx_ctrl[2]),
    .pcs2_tx_ready     (pcs_tx_ready[2]),
    .pcs3_rx_valid     (pcs_rx_valid[3]),
    .pcs3_rx_data      (pcs_rx_data[3]),
    .pcs3_rx_ctrl      (pcs_rx_ctrl[3]),
    .pcs3_tx_data      (pcs_tx_data[3]),
    .pcs3_tx_ctrl      (pcs_tx_ctrl[3]),
    .pcs3_tx_ready     (pcs_tx_ready[3]),
    .pcs4_rx_valid     (pcs_rx_valid[4]),
    .pcs4_rx_data      (pcs_rx_data[4]),
    .pcs4_rx_ctrl      (pcs_rx_ctrl[4]),
    .pcs4_tx_data      (pcs_tx_data[4]),
    .pcs4_tx_ctrl      (pcs_tx_ctrl[4]),
    .pcs4_tx_ready     (pcs_tx_ready[4]),
    .pcs5_rx_valid     (pcs_rx_valid[5]),
    .pcs5_rx_data      (pcs_rx_data[5]),
    .pcs5_rx_ctrl      (pcs_rx_ctrl[5]),
    .pcs5_tx_data      (pcs_tx_data[5]),
    .pcs5_tx_ctrl      (pcs_tx_ctrl[5]),
    .pcs5_tx_ready     (pcs_tx_ready[5]),
    .pcs6_rx_valid     (pcs_rx_valid[6]),
    .pcs6_rx_data      (pcs_rx_data[6]),
    .pcs6_rx_ctrl      (pcs_rx_ctrl[6]),
    .pcs6_tx_data      (pcs_tx_data[6]),
    .pcs6_tx_ctrl      (pcs_tx_ctrl[6]),
    .pcs6_tx_ready     (pcs_tx_ready[6]),
    .pcs7_rx_valid     (pcs_rx_valid[7]),
    .pcs7_rx_data      (pcs_rx_data[7]),
    .pcs7_rx_ctrl      (pcs_rx_ctrl[7]),
    .pcs7_tx_data      (pcs_tx_data[7]),
    .pcs7_tx_ctrl      (pcs_tx_ctrl[7]),
    .pcs7_tx_ready     (pcs_tx_ready[7]),
    .emu_clk           (emu_clk),
    .emu_rx_valid      (emu_rx_valid),
    .emu_rx_ready      (emu_rx_ready),
    .emu_rx_data       (emu_rx_data),
    .emu_rx_first      (emu_rx_first),
    .emu_rx_last       (emu_rx_last),
    .emu_rx_bytes      (emu_rx_bytes),
    .emu_rx_port       (emu_rx_port),
    .emu_rx_index      (emu_rx_index),
    .emu_rx_seq_end    (emu_rx_seq_end),
    .emu_rx_drop       (emu_rx_drop),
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
    .ahb_hclk          (ahb_hclk),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata)
  );

  // AGENTS
  fcsa_model model;
  link_peer peers[PORTS];
  emu_source source;
  emu_sink sink;
  traffic_builder traffic;
  bit agents_on = 0;
  bit reset_checks = 0;
  int link_reset_cycles = 0;
  int link_release_cycles = 0;
  int fab_reset_cycles = 0;
  int sys_reset_cycles = 0;
  bit disturbed = 0;                 // a reset is under way: frames to the ports may be flushed
  string test_name = "workload";
  string scenario = "workload";      // the part of a folded run under way
  int seed = 1;
  bit verbose = 0;
  int max_errors = 1;
  bit [PORTS-1:0] traffic_ports = '1;   // ports that the workload, rrdy and reset runs load

  function automatic bit [PORTS-1:0] link_settled();
    bit [PORTS-1:0] mask;
    for (int n = 0; n < PORTS; n++)
      mask[n] = peers[n].settled() && !disturbed;
    return mask;
  endfunction

  function automatic void fail(string text);
    $display("BENCH FAIL at %.1f ns: %s (test %s)", $realtime, text,
             scenario == test_name ? test_name : {test_name, ", part ", scenario});
    $finish;
  endfunction

  always @(posedge clk_link)
    if (agents_on) begin
      for (int n = 0; n < PORTS; n++) begin
        peers[n].step(pcs_tx_data[n], pcs_tx_ctrl[n], link_reset_cycles > 0 || link_release_cycles < 32);
        pcs_rx_valid[n] <= peers[n].rx_valid;
        pcs_rx_data[n] <= peers[n].rx_data;
        pcs_rx_ctrl[n] <= peers[n].rx_ctrl;
        pcs_tx_ready[n] <= peers[n].tx_ready;
      end
      if (model.errors >= max_errors)
        fail(model.first_error);
    end

  always @(posedge emu_clk)
    if (agents_on) begin
      sink.step(emu_rx_valid, emu_rx_data, emu_rx_first, emu_rx_last, emu_rx_bytes, emu_rx_port,
                emu_rx_index, emu_rx_seq_end, emu_rx_drop, !rst_fab_n || !rst_sys_n);
      source.step(emu_tx_ready, emu_tx_port_ready, link_settled());
      emu_rx_ready <= sink.ready;
      emu_tx_valid <= source.valid;
      emu_tx_data <= source.data;
      emu_tx_first <= source.first;
      emu_tx_last <= source.last;
      emu_tx_bytes <= source.bytes;
      emu_tx_port <= source.port;
      emu_tx_sofi <= source.sofi;
      emu_tx_class2 <= source.class2;
    end

  // INTERFACES HELD IN RESET
  // Checked from 16 cycles of the domain's clock after its pin falls, to allow for the synchronizer
  // and the output registers behind it.

  always @(posedge clk_link) begin
    link_reset_cycles <= rst_link_n ? 0 : link_reset_cycles + 1;
    link_release_cycles <= !rst_link_n ? 0 : link_release_cycles + (link_release_cycles < 1000);
    fab_reset_cycles <= rst_fab_n ? 0 : fab_reset_cycles + 1;
    sys_reset_cycles <= rst_sys_n ? 0 : sys_reset_cycles + 1;
    if (reset_checks && link_reset_cycles > 16)
      for (int n = 0; n < PORTS; n++)
        if (pcs_tx_data[n] != OS_OLS || pcs_tx_ctrl[n] != CTRL_OS)
          fail($sformatf("port %0d sends %s during the link reset", n, os_name(pcs_tx_data[n])));
  end

  // Handshake and link outputs are never unknown once the full reset is over (four-state simulators).
  bit known_checks = 0;

  always @(posedge clk_link)
    if (known_checks && link_reset_cycles == 0 && fab_reset_cycles == 0 && sys_reset_cycles == 0)
      for (int n = 0; n < PORTS; n++)
        if ($isunknown({pcs_tx_data[n], pcs_tx_ctrl[n]}))
          fail($sformatf("port %0d drives an unknown word on pcs_tx", n));

  always @(posedge emu_clk)
    if (known_checks && fab_reset_cycles == 0 && sys_reset_cycles == 0
        && $isunknown({emu_rx_valid, emu_tx_ready, emu_tx_port_ready, ahb_hreadyout, ahb_hresp}))
      fail($sformatf("unknown handshake output: emu_rx_valid %b emu_tx_ready %b emu_tx_port_ready %b ahb_hreadyout %b",
                     emu_rx_valid, emu_tx_ready, emu_tx_port_ready, ahb_hreadyout));

  always @(posedge emu_clk)
    if (reset_checks) begin
      if (fab_reset_cycles > 32 || sys_reset_cycles > 64) begin
        if (emu_rx_valid)
          fail("emu_rx_valid high during a reset");
        if (emu_tx_ready)
          fail("emu_tx_ready high during a reset");
      end
      if (fab_reset_cycles > 32 && emu_tx_port_ready != 0)
        fail($sformatf("emu_tx_port_ready %b during the fabric reset", emu_tx_port_ready));
      if (sys_reset_cycles > 64 && ahb_hreadyout)
        fail("ahb_hreadyout high during the system reset");
    end

  // TIMING HELPERS
  // +case=NAME runs one of the cases that a run marks as selectable, and skips the others
  string case_name = "";

  function automatic bit selected(string name);
    return case_name == "" || case_name == name;
  endfunction

  // The traffic of a run outside its selectable cases runs only when no case is named.
  function automatic bit main_part();
    return case_name == "";
  endfunction

  task automatic link_cycles(int count);
    repeat (count) @(posedge clk_link);
  endtask

  task automatic wait_ns(real delay);
    #(delay);
  endtask

  // FORWARDED CLOCKS ACROSS A FULL RESET
  // From the first rising edge on, no period of emu_clk or ahb_hclk may be shorter than four
  // CLK_LINK periods, inside a full reset, at its release or anywhere else. Case reset_clocks,
  // in every run.
  bit pins_low = 1'b1;                 // the reset pins start low

  always @(rst_link_n or rst_fab_n or rst_sys_n)
    pins_low = !rst_link_n && !rst_fab_n && !rst_sys_n;

  wire [1:0] forwarded_clocks = {ahb_hclk, emu_clk};

  for (genvar clock = 0; clock < 2; clock++) begin : g_forwarded
    string name = clock == 0 ? "emu_clk" : "ahb_hclk";
    real last_rise = -1.0;

    always @(posedge forwarded_clocks[clock]) begin
      real period;
      period = $realtime - last_rise;
      if (last_rise >= 0.0 && period < 4.0 * period_ns - 0.01 && selected("reset_clocks")) begin
        if (pins_low)
          fail($sformatf("%s period of %.3f ns inside a full reset", name, period));
        else
          fail($sformatf("%s period of %.3f ns outside a full reset", name, period));
      end
      last_rise = $realtime;
    end
  end

  // AHB MASTER
  // The bus is driven from its own process so that the pins change with non-blocking
  // assignments; tasks only post a request and wait for its result.
  bit ahb_request = 0;
  bit ahb_done = 0;
  int ahb_phase = 0;
  bit ahb_request_write;
  bit [15:0] ahb_request_address;
  bit [31:0] ahb_request_data;
  bit [2:0] ahb_request_size;
  bit [31:0] ahb_result;
  bit ahb_error;
  bit ahb_error_first;
  int ahb_waits;

  always @(posedge ahb_hclk)
    case (ahb_phase)
      0: if (ahb_request && !ahb_done) begin
        ahb_hsel <= 1'b1;
        ahb_haddr <= ahb_request_address;
        ahb_htrans <= 2'b10;
        ahb_hwrite <= ahb_request_write;
        ahb_hsize <= ahb_request_size;
        ahb_phase = 1;
      end
      1: if (ahb_hreadyout) begin
        ahb_hsel <= 1'b0;
        ahb_htrans <= 2'b00;
        ahb_hwdata <= ahb_request_data;
        ahb_waits = 0;
        ahb_error_first = 0;
        ahb_phase = 2;
      end
      default: if (ahb_hreadyout) begin
        ahb_result = ahb_hrdata;
        ahb_error = ahb_hresp;
        ahb_done = 1;
        ahb_phase = 0;
        if (ahb_waits > 3)
          fail($sformatf("AHB transfer to %h took %0d wait states", ahb_request_address, ahb_waits));
        if (ahb_error && !ahb_error_first)
          fail($sformatf("AHB ERROR response to %h without its first cycle", ahb_request_address));
      end else begin
        ahb_waits++;
        ahb_error_first = ahb_hresp;
      end
    endcase

  task automatic ahb_access(input bit write, input bit [15:0] address, input bit [31:0] write_data,
                            input bit [2:0] size, output bit [31:0] read_data, output bit error);
    ahb_request_write = write;
    ahb_request_address = address;
    ahb_request_data = write_data;
    ahb_request_size = size;
    ahb_done = 0;
    ahb_request = 1;
    while (!ahb_done)
      @(posedge ahb_hclk);
    ahb_request = 0;
    ahb_done = 0;
    read_data = ahb_result;
    error = ahb_error;
  endtask

  task automatic reg_read(input bit [15:0] address, output bit [31:0] value);
    bit error;
    ahb_access(0, address, 32'h0, 3'b010, value, error);
    if (error)
      fail($sformatf("ERROR response to a read of %h", address));
  endtask

  task automatic reg_expect(bit [15:0] address, bit [31:0] expected, string what);
    bit [31:0] value;
    reg_read(address, value);
    if (value !== expected)
      fail($sformatf("%s reads %h, expected %h", what, value, expected));
  endtask

  task automatic reg_write(bit [15:0] address, bit [31:0] value);
    bit [31:0] unused;
    bit error;
    bit expected;
    ahb_access(1, address, value, 3'b010, unused, error);
    expected = model.register_write(address, value);
    if (error != expected)
      fail($sformatf("write of %h to %h ended with %s", value, address, error ? "ERROR" : "OKAY"));
  endtask

  // PORT SET-UP

  // Quotas are written so that their sum never passes the pool on the way.
  task automatic set_quotas(int quotas[PORTS]);
    for (int n = 0; n < PORTS; n++)
      if (quotas[n] < model.ports[n].quota)
        reg_write(REG_POOL_QUOTA + 4 * n, quotas[n]);
    for (int n = 0; n < PORTS; n++)
      if (quotas[n] > model.ports[n].quota)
        reg_write(REG_POOL_QUOTA + 4 * n, quotas[n]);
    for (int n = 0; n < PORTS; n++)
      reg_expect(REG_POOL_QUOTA + 4 * n, quotas[n], $sformatf("POOL_QUOTA[%0d]", n));
  endtask

  task automatic configure_port(int n, int bb_credit, int rdfs);
    reg_write(port_reg(n, BB_CREDIT), bb_credit);
    reg_write(port_reg(n, RDFS), rdfs);
  endtask

  task automatic write_templates(int n);
    for (int r = 0; r < 16; r++) begin
      bit [31:0] high_word;
      bit [31:0] low_word;
      high_word = rng();
      low_word = rng();
      reg_write(port_reg(n, TEMPLATE + 8 * r), high_word);
      reg_write(port_reg(n, TEMPLATE + 8 * r + 4), low_word);
    end
  endtask

  task automatic links_up(bit [PORTS-1:0] ports);
    for (int n = 0; n < PORTS; n++)
      if (ports[n])
        reg_write(port_reg(n, LINK_CTRL), 1);
    for (int n = 0; n < PORTS; n++)
      if (ports[n]) begin
        int waited;
        waited = 0;
        while (!peers[n].active()) begin
          link_cycles(8);
          waited += 8;
          if (waited > 4000)
            stop($sformatf("port %0d link did not come up (peer state %0d)", n, peers[n].state));
        end
      end
    // transmit credit is 1 on entry to ACTIVE, unless a frame went out already
    for (int n = 0; n < PORTS; n++)
      if (ports[n]) begin
        bit [31:0] value;
        reg_read(port_reg(n, LINK_STATUS), value);
        if (value[1:0] != 3 || value[11:8] != model.ports[n].credit_target
            || value[19:16] != 1 && peers[n].frames_since_up == 0)
          stop($sformatf("port %0d LINK_STATUS %h after link up, expected ACTIVE, %0d slots and transmit credit 1",
                         n, value, model.ports[n].credit_target));
      end
  endtask

  // END OF A RUN

  task automatic wait_quiet(int limit_ns, string what);
    real start;
    start = $realtime;
    forever begin
      bit quiet;
      quiet = source.idle() && !sink.busy() && model.exact_releases_pending() == 0
              && model.exact_tx_pending() == 0;
      for (int n = 0; n < PORTS; n++)
        if (peers[n].active() && !peers[n].idle())
          quiet = 0;
      if (quiet)
        break;
      if ($realtime - start > limit_ns) begin
        model.report_pending();
        if (verbose)
          dump_counters();
        for (int n = 0; n < PORTS; n++)
          if (!peers[n].idle())
            $display("port %0d peer: %0d frames queued, %0d outstanding, %0d to answer, state %0d", n,
                     peers[n].queue.size(), peers[n].outstanding, peers[n].buffered, peers[n].state);
        fail($sformatf("traffic did not settle: %s", what));
      end
      link_cycles(32);
    end
    link_cycles(64);
  endtask

  task automatic dump_counters();
    for (int n = 0; n < PORTS; n++) begin
      bit [31:0] values[8];
      bit [15:0] offsets[8];
      offsets = '{LINK_STATUS, RX_FRAMES, RX_CRC_ERRORS, RX_BAD_FRAMES, RX_REFUSED, TX_FRAMES, TX_UNDERRUNS, TX_FLUSHED};
      foreach (offsets[i])
        reg_read(port_reg(n, offsets[i]), values[i]);
      $display("port %0d: LINK_STATUS %h RX_FRAMES %0d RX_CRC_ERRORS %0d RX_BAD_FRAMES %0d RX_REFUSED %0d TX_FRAMES %0d TX_UNDERRUNS %0d TX_FLUSHED %0d",
               n, values[0], values[1], values[2], values[3], values[4], values[5], values[6], values[7]);
      $display("port %0d model: RX_FRAMES %s RX_CRC_ERRORS %s RX_BAD_FRAMES %s RX_REFUSED %s TX_FRAMES %s",
               n, model.ports[n].rx_frames.text(), model.ports[n].rx_crc_errors.text(),
               model.ports[n].rx_bad_frames.text(), model.ports[n].rx_refused.text(), model.ports[n].tx_frames.text());
      reg_read(REG_POOL_USED + 4 * n, values[0]);
      reg_read(REG_POOL_QUOTA + 4 * n, values[1]);
      reg_read(REG_POOL_DROPS + 4 * n, values[2]);
      $display("port %0d pool: POOL_USED %0d POOL_QUOTA %0d POOL_DROPS %0d", n, values[0], values[1], values[2]);
    end
    begin
      bit [31:0] value;
      reg_read(REG_POOL_FREE, value);
      $display("POOL_FREE %0d", value);
    end
  endtask

  // Failure inside a test step. With +verbose one process prints the registers first; it is kept
  // apart because a task that every wait calls is copied into each caller.
  bit stop_pending = 0;
  string stop_text;

  task automatic stop(string text);
    stop_text = text;
    stop_pending = 1;
    forever
      link_cycles(1000);
  endtask

  initial begin
    wait (stop_pending);
    if (verbose)
      dump_counters();
    fail(stop_text);
  end

  string counter_misses;

  task automatic check_counter(bit [15:0] address, counter_range expected, string what);
    bit [31:0] value;
    reg_read(address, value);
    if (!expected.holds(value)) begin
      if (counter_misses.len() > 0)
        counter_misses = {counter_misses, "; "};
      counter_misses = {counter_misses, $sformatf("%s reads %0d, expected %s", what, value, expected.text())};
    end
  endtask

  task automatic expect_counter(bit [15:0] address, counter_range expected, string what);
    counter_misses = "";
    check_counter(address, expected, what);
    if (counter_misses.len() > 0)
      fail(counter_misses);
  endtask

  task automatic check_counters();
    counter_misses = "";
    for (int n = 0; n < PORTS; n++) begin
      port_model p;
      p = model.ports[n];
      check_counter(port_reg(n, RX_FRAMES), p.rx_frames, $sformatf("port %0d RX_FRAMES", n));
      check_counter(port_reg(n, RX_CRC_ERRORS), p.rx_crc_errors, $sformatf("port %0d RX_CRC_ERRORS", n));
      check_counter(port_reg(n, RX_BAD_FRAMES), p.rx_bad_frames, $sformatf("port %0d RX_BAD_FRAMES", n));
      check_counter(port_reg(n, RX_REFUSED), p.rx_refused, $sformatf("port %0d RX_REFUSED", n));
      check_counter(port_reg(n, TX_FRAMES), p.tx_frames, $sformatf("port %0d TX_FRAMES", n));
      check_counter(port_reg(n, TX_UNDERRUNS), p.tx_underruns, $sformatf("port %0d TX_UNDERRUNS", n));
      check_counter(port_reg(n, TX_FLUSHED), p.tx_flushed, $sformatf("port %0d TX_FLUSHED", n));
      check_counter(REG_POOL_DROPS + 4 * n, p.pool_drops, $sformatf("POOL_DROPS[%0d]", n));
    end
    check_counter(REG_EMU_TX_ERRORS, model.emu_tx_errors, "EMU_TX_ERRORS");
    if (counter_misses.len() > 0)
      fail(counter_misses);
  endtask

  // Links down: every exchange still open ends with a notice, and the pool must be whole again.
  task automatic teardown();
    for (int n = 0; n < PORTS; n++)
      if (model.ports[n].enable) begin
        reg_write(port_reg(n, LINK_CTRL), 0);
        model.link_loss(n);
      end
    wait_quiet(20000, "notices after the links were disabled");
    link_cycles(200);
    for (int n = 0; n < PORTS; n++) begin
      bit [31:0] value;
      reg_read(port_reg(n, LINK_STATUS), value);
      if (value[11:0] != 0)
        fail($sformatf("port %0d LINK_STATUS %h after disable, expected OFFLINE with no slot", n, value));
    end
    reg_expect(REG_POOL_FREE, POOL_GRANULES, "POOL_FREE after all links went down");
    for (int n = 0; n < PORTS; n++)
      reg_expect(REG_POOL_USED + 4 * n, 0, $sformatf("POOL_USED[%0d] after all links went down", n));
  endtask

  task automatic end_scenario();
    wait_quiet(40000, "end of the run");
    check_counters();
    teardown();
    model.settle();
    model.report_pending();
    if (model.errors > 0)
      fail(model.first_error);
    $display("run %s: %0d sequences and %0d notices released, %0d bytes on emu_rx, release order within %.1f ns",
             scenario, model.sequences_released, model.notices_released, sink.data_bytes, model.order_worst_ns);
    for (int n = 0; n < PORTS; n++)
      $display("port %0d: %0d frames in, %0d R_RDY back, %0d frames out, %0d link-ups", n, peers[n].frames_sent,
               peers[n].rrdy_received, peers[n].frames_received, peers[n].link_ups);
  endtask

  task automatic finish_run();
    end_scenario();
    $display("BENCH PASS");
    $finish;
  endtask

  // AGENTS AND FULL RESET
  function automatic void build_agents();
    model = new();
    model.verbose = verbose;
    for (int n = 0; n < PORTS; n++) begin
      peers[n] = new(n, model);
      void'($value$plusargs("empty=%d", peers[n].empty_percent));
    end
    source = new(model);
    traffic = new(peers);
    sink = new(model);
  endfunction

  // The design's own assertions wait until the reset has reached every
  // register, because gate-level runs start from random state.
  task automatic full_reset();
    $assertoff;
    agents_on = 1;
    link_cycles(32);
    $asserton;
    rst_link_n = 1'b1;
    rst_fab_n = 1'b1;
    rst_sys_n = 1'b1;
    link_cycles(32);
    for (int n = 0; n < PORTS; n++)
      peers[n].monitor_on = 1;
    known_checks = 1;
    reg_expect(REG_ID, ID_VALUE, "ID");
  endtask

  // Second part of a run. The first part is closed as a run would be, then all three reset pins
  // fall together and the model and agents start again from their state after reset, with the
  // random numbers back at the seed.
  task automatic next_scenario(string name);
    end_scenario();
    agents_on = 0;
    known_checks = 0;
    rst_link_n = 1'b0;
    rst_fab_n = 1'b0;
    rst_sys_n = 1'b0;
    link_cycles(4);
    scenario = name;
    rng_seed(seed);
    build_agents();
    full_reset();
  endtask

  // RUN: WORKLOAD
  // Ports 0 and 1 take full 2,112-byte frames, ports 2 to 7 a 1,024-byte receive size.
  // Quotas leave room for two slots beside the unfinished part of each sequence.
  bit generating = 0;

  function automatic void workload_sequence(int n);
    int sizes[$];
    int shape;
    shape = rng_range(0, 4);
    if (n < 2) begin
      case (shape)
        0: sizes = '{2112};
        1: sizes = '{512, 2112};
        2: sizes = '{256, 256, payload(0, 2112)};
        3: sizes = '{payload(0, 900), payload(1024, 2112)};
        default: sizes = '{payload(0, 2112)};
      endcase
    end else begin
      case (shape)
        0: sizes = '{1024};
        1: sizes = '{1024, 1024};
        2: sizes = '{512, 512, 1024};
        3: sizes = '{256, 256, 256, payload(0, 1024)};
        default: sizes = '{payload(0, 1024)};
      endcase
    end
    traffic.send_exchange(n, n == 1 || n == 5 ? rng_chance(30) : 0, sizes);
  endfunction

  task automatic run_workload();
    int quotas[PORTS];
    real window_ns;
    real start;
    longint start_bytes;
    real gbps;
    window_ns = 12000;
    void'($value$plusargs("window_ns=%f", window_ns));
    sink.ready_percent = 100;

    for (int n = 0; n < PORTS; n++)
      configure_port(n, 1, n < 2 ? 2112 : 1024);
    quotas = '{100, 100, 52, 52, 52, 52, 52, 52};
    set_quotas(quotas);
    links_up('1);

    generating = 1;
    fork
      while (generating) begin
        for (int n = 0; n < PORTS; n++)
          if (peers[n].queue.size() < 4 && traffic_ports[n])
            workload_sequence(n);
        for (int n = 0; n < PORTS; n++)
          if (source.queued(n) < 2 && rng_chance(5) && traffic_ports[n])
            source.send(traffic.emulator_frame(n, payload(0, 2112)));
        link_cycles(16);
      end
    join_none

    wait_ns(3000);
    start = $realtime;
    start_bytes = sink.data_bytes;
    wait_ns(window_ns);
    gbps = 8.0 * real'(sink.data_bytes - start_bytes) / ($realtime - start);
    generating = 0;
    $display("FIGURE emu_gbps %.2f", gbps);
    if (gbps < 27.9)
      $display("emu_rx carried %.2f Gb/s, below the 27.9 Gb/s goal", gbps);
    for (int n = 0; n < PORTS; n++)
      peers[n].queue.delete();
    link_cycles(64);
  endtask

  // RUN: RRDY
  // Transmitter idle and a 512-byte receive size. Each port sends a frame every microsecond or
  // so, which keeps the eight together well below what the emulator stream drains, so the pool
  // stays free and every port has its next slot set aside before its next EOF.
  task automatic run_rrdy();
    int worst;
    int samples;
    for (int n = 0; n < PORTS; n++) begin
      configure_port(n, 1, 512);
      peers[n].measure_rrdy = 1;
      peers[n].min_gap = 800;
      peers[n].ready_low_isolated = 1;
      peers[n].ready_low_percent = 3;
      peers[n].rrdy_inside_percent = 0;
    end
    links_up('1);
    for (int n = 0; n < PORTS; n++)
      for (int k = 0; k < 16 && traffic_ports[n]; k++) begin
        int sizes[$];
        sizes = '{payload(0, 256)};
        traffic.send_exchange(n, 0, sizes);
        if (rng_chance(15))
          peers[n].queue[$].fault = FAULT_CRC;
      end
    wait_quiet(60000, "rrdy frames");
    worst = 0;
    samples = 0;
    for (int n = 0; n < PORTS; n++) begin
      samples += peers[n].rrdy_samples;
      if (peers[n].rrdy_worst > worst)
        worst = peers[n].rrdy_worst;
    end
    if (samples < $countones(traffic_ports) * 16)
      fail($sformatf("only %0d R_RDY latencies measured", samples));
    $display("FIGURE rrdy_cycles %0d", worst);
  endtask

  // WAITS
  task automatic wait_released(int limit_ns, string what);
    real start;
    for (int n = 0; n < PORTS; n++)
      if (peers[n].active())
        wait_sent(n, limit_ns);
    start = $realtime;
    while (model.exact_releases_pending() > 0 || sink.busy()) begin
      if ($realtime - start > limit_ns) begin
        model.report_pending();
        stop($sformatf("release did not finish: %s", what));
      end
      link_cycles(16);
    end
  endtask

  task automatic wait_transmitted(int limit_ns, string what);
    real start;
    start = $realtime;
    while (model.exact_tx_pending() > 0 || !source.idle()) begin
      if ($realtime - start > limit_ns) begin
        model.report_pending();
        stop($sformatf("transmission did not finish: %s", what));
      end
      link_cycles(16);
    end
  endtask

  task automatic wait_sent(int n, int limit_ns);
    real start;
    start = $realtime;
    while (peers[n].queue.size() > 0 || peers[n].current != null) begin
      if ($realtime - start > limit_ns)
        stop($sformatf("port %0d peer could not send its frames (%0d queued, %0d outstanding of %0d)", n,
                       peers[n].queue.size(), peers[n].outstanding, peers[n].credit_limit));
      link_cycles(8);
    end
  endtask

  task automatic wait_accepts(int n, int count, int limit_ns);
    real start;
    start = $realtime;
    while (peers[n].accepts < count) begin
      if ($realtime - start > limit_ns)
        stop($sformatf("port %0d sent %0d accepts, expected %0d", n, peers[n].accepts, count));
      link_cycles(8);
    end
  endtask

  task automatic wait_index(int n, bit [23:0] s_id, bit [15:0] ox_id, output int index);
    real start;
    wait_sent(n, 20000);
    start = $realtime;
    index = model.index_of(n, s_id, ox_id);
    while (index < 0) begin
      if (index == -2)
        stop($sformatf("port %0d has no open exchange S_ID %h OX_ID %h", n, s_id, ox_id));
      if ($realtime - start > 20000)
        stop($sformatf("index of port %0d OX_ID %h never seen", n, ox_id));
      link_cycles(16);
      index = model.index_of(n, s_id, ox_id);
    end
  endtask

  task automatic wait_link_state(int n, int state, int limit_ns);
    bit [31:0] value;
    real start;
    start = $realtime;
    reg_read(port_reg(n, LINK_STATUS), value);
    while (value[1:0] != state) begin
      if ($realtime - start > limit_ns)
        stop($sformatf("port %0d LINK_STATUS state %0d, expected %0d", n, value[1:0], state));
      link_cycles(16);
      reg_read(port_reg(n, LINK_STATUS), value);
    end
  endtask

  task automatic expect_slots_held(int n, int held);
    bit [31:0] value;
    reg_read(port_reg(n, LINK_STATUS), value);
    if (value[11:8] != held)
      fail($sformatf("port %0d holds %0d slots, expected %0d (LINK_STATUS %h)", n, value[11:8], held, value));
  endtask

  // RUN: LOGIN
  // BB_Credit 2 and full-size slots on every port cannot all be backed by the pool,
  // so the quotas decide which ports may accept their login.
  task automatic run_login();
    int quotas[PORTS];
    int credits_before;
    bit [31:0] value;
    bit error;

    // register port rules
    ahb_access(0, 16'h0002, 32'h0, 3'b010, value, error);
    if (!error)
      fail("unaligned read answered OKAY");
    ahb_access(0, REG_ID, 32'h0, 3'b000, value, error);
    if (!error)
      fail("byte read answered OKAY");
    ahb_access(1, port_reg(2, BB_CREDIT), 32'h3, 3'b001, value, error);
    if (!error)
      fail("halfword write answered OKAY");
    reg_expect(port_reg(2, BB_CREDIT), 1, "BB_CREDIT after a refused halfword write");
    reg_write(REG_ID, 32'hFFFFFFFF);
    reg_expect(REG_ID, ID_VALUE, "ID after a write");
    reg_write(16'h0010, 32'h5A5A5A5A);
    reg_expect(16'h0010, 0, "unused top address");
    reg_write(port_reg(3, 16'h040), 32'h5A5A5A5A);
    reg_expect(port_reg(3, 16'h040), 0, "unused port address");
    reg_write(port_reg(1, RX_FRAMES), 32'h77);
    reg_expect(port_reg(1, RX_FRAMES), 0, "RX_FRAMES after a write");
    reg_write(port_reg(0, BB_CREDIT), 0);
    reg_write(port_reg(0, BB_CREDIT), 16);
    reg_expect(port_reg(0, BB_CREDIT), 1, "BB_CREDIT after out-of-range writes");
    reg_write(port_reg(0, RDFS), 2114);
    reg_write(port_reg(0, RDFS), 252);
    reg_write(port_reg(0, RDFS), 2116);
    reg_expect(port_reg(0, RDFS), 2112, "RDFS after out-of-range writes");
    reg_expect(REG_POOL_FREE, POOL_GRANULES, "POOL_FREE after reset");
    check_counters();

    // templates on five ports, reset rows on the others
    foreach (quotas[n])
      if (n < 4 || n == 7)
        write_templates(n);
    for (int r = 0; r < 16; r += 5) begin
      reg_expect(port_reg(7, TEMPLATE + 8 * r), model.ports[7].rows[r][63:32], "TEMPLATE row, first word");
      reg_expect(port_reg(7, TEMPLATE + 8 * r + 4), model.ports[7].rows[r][31:0], "TEMPLATE row, second word");
      reg_expect(port_reg(5, TEMPLATE + 8 * r), 0, "TEMPLATE row after reset");
    end
    for (int n = 0; n < PORTS; n++)
      configure_port(n, 2, 2112);
    reg_expect(port_reg(6, BB_CREDIT), 2, "BB_CREDIT");

    quotas = '{72, 72, 72, 72, 72, 72, 40, 40};
    set_quotas(quotas);
    reg_write(REG_POOL_QUOTA + 4 * 7, 72);
    reg_expect(REG_POOL_QUOTA + 4 * 7, 40, "POOL_QUOTA[7] after a refused write");
    links_up('1);
    reg_write(port_reg(0, BB_CREDIT), 5);
    reg_write(port_reg(0, RDFS), 1024);
    reg_expect(port_reg(0, BB_CREDIT), 2, "BB_CREDIT written outside OFFLINE");
    reg_expect(port_reg(0, RDFS), 2112, "RDFS written outside OFFLINE");

    peers[0].send(traffic.els_request(0, ELS_FLOGI, 0, 3));
    peers[1].send(traffic.els_request(1, ELS_PLOGI, 0, 2));
    peers[2].send(traffic.els_request(2, ELS_FLOGI, 1, 2));
    peers[3].send(traffic.els_request(3, ELS_PLOGI, 0, 1));
    peers[4].send(traffic.els_request(4, ELS_FLOGI, 0, 0));
    peers[5].send(traffic.els_request(5, ELS_PLOGI, 1, 4));
    peers[6].send(traffic.els_request(6, ELS_FLOGI, 0, 2));
    peers[7].send(traffic.els_request(7, ELS_FLOGI, 0, 2));

    // a row rewritten while port 3's accept is queued goes out whole, old or new
    wait_sent(3, 2000);
    reg_write(port_reg(3, TEMPLATE + 8 * 5), rng());
    reg_write(port_reg(3, TEMPLATE + 8 * 5 + 4), rng());

    for (int n = 0; n < 6; n++)
      wait_accepts(n, 1, 10000);
    link_cycles(1000);
    for (int n = 0; n < 6; n++) begin
      expect_slots_held(n, 2);
      reg_expect(REG_POOL_USED + 4 * n, 68, $sformatf("POOL_USED[%0d] after login", n));
    end
    link_cycles(2000);
    for (int n = 6; n < 8; n++) begin
      if (peers[n].accepts != 0)
        fail($sformatf("port %0d accepted its login without room for BB_Credit slots", n));
      expect_slots_held(n, 1);
      reg_expect(REG_POOL_USED + 4 * n, 34, $sformatf("POOL_USED[%0d] while the accept waits", n));
    end

    // port 6 gives its quota to port 7
    reg_write(port_reg(6, LINK_CTRL), 0);
    model.link_loss(6);
    wait_link_state(6, 0, 2000);
    link_cycles(100);
    reg_expect(REG_POOL_USED + 4 * 6, 0, "POOL_USED[6] with the link disabled");
    reg_write(REG_POOL_QUOTA + 4 * 6, 0);
    reg_write(REG_POOL_QUOTA + 4 * 7, 72);
    wait_accepts(7, 1, 5000);
    expect_slots_held(7, 2);

    // process login
    peers[1].send(traffic.els_request(1, ELS_PRLI, 0, 0));
    peers[4].send(traffic.els_request(4, ELS_PRLI, 1, 0));
    wait_accepts(1, 2, 5000);
    wait_accepts(4, 2, 5000);

    // port 0's transmit credit is the 3 of its FLOGI request
    wait_transmitted(5000, "accepts");
    link_cycles(100);
    peers[0].hold_rrdy = 1;
    credits_before = peers[0].frames_received;
    for (int k = 0; k < 5; k++)
      source.send(traffic.emulator_frame(0, payload(0, 80)));
    link_cycles(3000);
    if (peers[0].frames_received - credits_before != 3)
      fail($sformatf("port 0 sent %0d frames on a transmit credit of 3", peers[0].frames_received - credits_before));
    reg_read(port_reg(0, LINK_STATUS), value);
    if (value[19:16] != 0)
      fail($sformatf("port 0 shows transmit credit %0d with none left", value[19:16]));
    peers[0].hold_rrdy = 0;

    // R_CTL 22h with another TYPE, or with a command the responder leaves alone, goes to the emulator
    begin
      fc_frame frame;
      frame = traffic.els_request(2, ELS_PLOGI, 0, 1);
      frame.words[2][31:24] = 8'h21;
      peers[2].send(frame);
      frame = traffic.els_request(4, ELS_FLOGI, 1, 1);
      frame.words[2][31:24] = 8'h21;
      peers[4].send(frame);
      frame = traffic.els_request(5, ELS_PRLI, 0, 0);
      frame.words[2][31:24] = 8'h21;
      peers[5].send(frame);
      peers[3].send(traffic.els_request(3, ELS_ADISC, 1, 0));
    end

    // full-size frames within BB_Credit 2
    for (int n = 0; n < PORTS; n++)
      if (n != 6)
        for (int k = 0; k < 4; k++)
          traffic.send_exchange(n, rng_chance(30), '{2112});
  endtask

  // RUN: CLASS2
  task automatic run_class2();
    fc_frame frames[$];
    fc_frame first[$];
    fc_frame second[$];
    bit [15:0] ox_ids[64];
    bit [23:0] other_id;
    tx_request reply;
    real start;

    for (int n = 0; n < PORTS; n++)
      configure_port(n, 1, 1024);
    links_up('1);
    sink.ready_percent = 80;

    // port 0: ACK_1 for every class 2 frame
    // The peer keeps back its R_RDYs at first, so the ACK_1 frames fill the responder queue
    // and the answers of the later frames wait for room, holding back their R_RDYs.
    peers[0].hold_rrdy = 1;
    for (int k = 0; k < 6; k++)
      traffic.send_exchange(0, 1, '{payload(0, 512), payload(0, 512), payload(0, 1024)});

    // port 1: 64 open exchanges, each one finished first sequence of two frames
    // The exchanges of a pair share an OX_ID and their S_IDs differ in one bit, another bit for each
    // pair, so the second frames must match the whole tag. The peer returns credit inside its frames
    // to let the ACK_1 frames keep pace, because a full responder queue drops class 2 frames.
    peers[1].rrdy_inside_percent = 50;
    for (int k = 0; k < 64; k += 2) begin
      bit [23:0] s_id;
      s_id = fabric_id(1) ^ (24'h1 << (k / 2 % 24));
      ox_ids[k] = traffic.take_ox(1);
      ox_ids[k + 1] = ox_ids[k];
      traffic.build_sequence(first, 1, 1, '{payload(0, 128), payload(0, 128)}, fabric_id(1), ox_ids[k], 16'hFFFF,
                             8'(k), 16'h0, 1, 0);
      traffic.build_sequence(second, 1, 1, '{payload(0, 128), payload(0, 128)}, s_id, ox_ids[k], 16'hFFFF,
                             8'(k + 1), 16'h0, 1, 0);
      foreach (first[f]) begin
        peers[1].send(first[f]);
        peers[1].send(second[f]);
      end
    end

    // port 2: low OX_ID bits that collide, and two initiators on one OX_ID
    other_id = fabric_id(2) + 24'h10;
    traffic.build_sequence(first, 2, 0, '{128, 128, 128, 128}, fabric_id(2), 16'h0005, 16'hFFFF, 8'h31, 16'h0, 1, 1);
    traffic.build_sequence(second, 2, 0, '{128, 128, 128, 128}, fabric_id(2), 16'h0045, 16'hFFFF, 8'h32, 16'h0, 1, 1);
    foreach (first[k]) begin
      peers[2].send(first[k]);
      peers[2].send(second[k]);
    end
    traffic.build_sequence(first, 2, 1, '{128, 128, 128}, fabric_id(2), 16'h0033, 16'hFFFF, 8'h41, 16'h0, 1, 1);
    traffic.build_sequence(second, 2, 1, '{128, 128, 128}, other_id, 16'h0033, 16'hFFFF, 8'h41, 16'h0, 1, 1);
    foreach (first[k]) begin
      peers[2].send(second[k]);
      peers[2].send(first[k]);
    end

    // port 3: refused and damaged frames
    traffic.send_exchange(3, 1, '{256});
    traffic.build_sequence(frames, 3, 1, '{64}, fabric_id(3), traffic.take_ox(3), 16'd50, 8'h07, 16'h0, 0, 1);
    traffic.send_frames(3, frames);
    traffic.build_sequence(frames, 3, 0, '{64, 64}, fabric_id(3), traffic.take_ox(3), 16'hFFFF, 8'h08, 16'h5, 1, 1);
    peers[3].send(frames[1]);
    traffic.build_sequence(frames, 3, 1, '{64}, fabric_id(3), traffic.take_ox(3), 16'hFFFF, 8'h09, 16'h0, 1, 1);
    frames[0].fault = FAULT_CRC;
    traffic.send_frames(3, frames);
    traffic.build_sequence(frames, 3, 1, '{64}, fabric_id(3), traffic.take_ox(3), 16'hFFFF, 8'h0A, 16'h0, 1, 1);
    frames[0].words[2][FCTL_EXCHANGE_CONTEXT] = 1;
    traffic.send_frames(3, frames);
    traffic.send_exchange(3, 1, '{256, 256});

    for (int n = 4; n < PORTS; n++)
      for (int k = 0; k < 4; k++)
        traffic.send_exchange(n, rng_chance(50), '{payload(0, 512), payload(0, 1024)});

    // port 0 stalls with an answer waiting, then the ACK_1 frames drain
    start = $realtime;
    while (peers[0].frames_sent < 5 || $realtime - start < 2000) begin
      if ($realtime - start > 10000)
        fail($sformatf("port 0 took only %0d class 2 frames", peers[0].frames_sent));
      link_cycles(16);
    end
    if (peers[0].outstanding == 0)
      fail("port 0 returned every R_RDY while its ACK_1 frames could not be sent");
    peers[0].hold_rrdy = 0;

    wait_released(40000, "class 2 traffic");
    wait_transmitted(10000, "ACK_1 frames");
    if (model.ports[1].open_list.size() != 64)
      fail($sformatf("model holds %0d open exchanges on port 1", model.ports[1].open_list.size()));

    // the 65th exchange is refused
    traffic.send_exchange(1, 1, '{64});
    wait_sent(1, 2000);
    wait_transmitted(5000, "P_RJT");

    // the emulator ends the exchange of index 17, which the next exchange then takes
    reply = traffic.emulator_frame(1, 64);
    reply.frame.words[2][FCTL_LAST_SEQUENCE] = 1;
    reply.frame.words[2][FCTL_END_SEQUENCE] = 1;
    reply.frame.eof = OS_EOFT;
    reply.frame.words[4] = {ox_ids[17], 16'd17};
    source.send(reply);
    wait_transmitted(5000, "reply that ends index 17");
    link_cycles(64);
    model.emulator_ended(1, 17);
    traffic.build_sequence(frames, 1, 1, '{64}, fabric_id(1), traffic.take_ox(1), 16'hFFFF, 8'h56, 16'h0, 1, 0);
    traffic.send_frames(1, frames);
    wait_released(10000, "exchange on the freed index");
    wait_transmitted(5000, "ACK_1 on the freed index");
    if (model.ports[1].open_list.size() != 64)
      fail("port 1 exchange count after reuse");

    // a second sequence on index 40
    traffic.build_sequence(frames, 1, 1, '{256, 256}, fabric_id(1), ox_ids[40], 16'd40, 8'h55, 16'h0, 0, 0);
    traffic.send_frames(1, frames);
  endtask

  // RUN: ORDER
  task automatic run_order();
    fc_frame frames[$];
    bit [15:0] ox_id;
    int index;

    for (int n = 0; n < PORTS; n++)
      configure_port(n, 1, 1024);
    links_up('1);
    sink.ready_percent = 70;

    // port 0: End_Sequence frames ahead of an earlier frame of their sequence
    if (selected("early_end_first"))
      early_end_first(0);
    if (selected("early_end_last"))
      early_end_last(0);

    if (main_part()) begin
      // port 0: frames ahead of the expected one are parked, up to four
      traffic.build_sequence(frames, 0, 0, '{64, 64, 64, 64, 64, 64}, fabric_id(0), traffic.take_ox(0), 16'hFFFF, 8'h01, 16'd100, 1, 1);
      traffic.send_order(0, frames, '{0, 2, 3, 4, 1, 5});
      ox_id = traffic.take_ox(0);
      traffic.build_sequence(frames, 0, 0, '{64}, fabric_id(0), ox_id, 16'hFFFF, 8'h02, 16'h0, 1, 0);
      traffic.send_frames(0, frames);
      wait_index(0, fabric_id(0), ox_id, index);
      traffic.build_sequence(frames, 0, 0, '{64, 64, 64, 64, 64, 64, 64}, fabric_id(0), ox_id, 16'(index), 8'h03, 16'd7, 0, 1);
      traffic.send_order(0, frames, '{0, 2, 3, 4, 5, 1, 6});
      traffic.send_exchange(0, 0, '{128, 128});

      // port 1: a fifth frame ahead cannot be parked, so its sequence is never released
      traffic.build_sequence(frames, 1, 0, '{64, 64, 64, 64, 64, 64, 64, 64}, fabric_id(1), traffic.take_ox(1), 16'hFFFF, 8'h04, 16'h0, 1, 1);
      traffic.send_order(1, frames, '{0, 2, 3, 4, 5, 6, 1, 7});
      traffic.send_exchange(1, 0, '{128, 128});

      // port 2: a sequence without its End_Sequence frame
      traffic.build_sequence(frames, 2, 0, '{256, 256, 256}, fabric_id(2), traffic.take_ox(2), 16'hFFFF, 8'h05, 16'h0, 1, 1);
      frames.pop_back();
      traffic.send_frames(2, frames);
      traffic.send_exchange(2, 0, '{256, 256});

      // port 3: a CRC error inside a sequence
      traffic.build_sequence(frames, 3, 0, '{128, 128, 128, 128}, fabric_id(3), traffic.take_ox(3), 16'hFFFF, 8'h06, 16'h0, 1, 1);
      frames[1].fault = FAULT_CRC;
      traffic.send_frames(3, frames);
      traffic.send_exchange(3, 0, '{128});

      // port 4: the SOFi frame lost, in a first sequence and in a later one
      traffic.build_sequence(frames, 4, 0, '{64, 64, 64, 64}, fabric_id(4), traffic.take_ox(4), 16'hFFFF, 8'h07, 16'h0, 1, 1);
      frames[0].fault = FAULT_CRC;
      traffic.send_frames(4, frames);
      ox_id = traffic.take_ox(4);
      traffic.build_sequence(frames, 4, 0, '{64}, fabric_id(4), ox_id, 16'hFFFF, 8'h08, 16'h0, 1, 0);
      traffic.send_frames(4, frames);
      wait_index(4, fabric_id(4), ox_id, index);
      traffic.build_sequence(frames, 4, 0, '{64, 64, 64}, fabric_id(4), ox_id, 16'(index), 8'h09, 16'h0, 0, 0);
      frames[0].fault = FAULT_CRC;
      traffic.send_frames(4, frames);
      traffic.build_sequence(frames, 4, 0, '{64, 64}, fabric_id(4), ox_id, 16'(index), 8'h0A, 16'h0, 0, 1);
      traffic.send_frames(4, frames);

      // port 5: a new SEQ_ID without SOFi
      traffic.build_sequence(frames, 5, 0, '{64, 64, 64, 64}, fabric_id(5), traffic.take_ox(5), 16'hFFFF, 8'h0B, 16'h0, 1, 1);
      frames[1].words[3][31:24] = 8'h0C;
      traffic.send_frames(5, frames);
      traffic.send_exchange(5, 0, '{64, 64});

      // port 6: format faults, each on its own exchange between good ones
      for (int fault = FAULT_EOFA; fault <= FAULT_LONG + 1; fault++) begin
        traffic.build_sequence(frames, 6, 0, '{fault == FAULT_LONG ? 1100 : 128}, fabric_id(6), traffic.take_ox(6), 16'hFFFF,
                       8'(fault), 16'h0, 1, 1);
        if (fault == FAULT_SHORT)
          frames[0].words = '{frames[0].words[0], frames[0].words[1], frames[0].words[2], frames[0].words[3],
                              frames[0].words[4]};
        if (fault > FAULT_LONG)
          frames[0].words[2][FCTL_EXCHANGE_CONTEXT] = 1;
        else
          frames[0].fault = fault;
        traffic.send_frames(6, frames);
        traffic.send_exchange(6, 0, '{payload(0, 256)});
      end

      // port 7: SEQ_CNT wrapping, out of order, and frames of two exchanges back to back
      traffic.build_sequence(frames, 7, 0, '{64, 64, 64, 64}, fabric_id(7), traffic.take_ox(7), 16'hFFFF, 8'h0D, 16'hFFFE, 1, 1);
      traffic.send_order(7, frames, '{0, 2, 1, 3});
      peers[7].empty_percent = 0;
      begin
        fc_frame other[$];
        traffic.build_sequence(frames, 7, 0, '{32, 32, 32}, fabric_id(7), traffic.take_ox(7), 16'hFFFF, 8'h0E, 16'h10, 1, 1);
        traffic.build_sequence(other, 7, 0, '{32, 32, 32}, fabric_id(7), traffic.take_ox(7), 16'hFFFF, 8'h0F, 16'h20, 1, 1);
        foreach (frames[k]) begin
          peers[7].send(frames[k]);
          peers[7].send(other[k]);
        end
      end

      // port 3: payload words that read as ordered sets are data
      traffic.build_sequence(frames, 3, 0, '{64, 64}, fabric_id(3), traffic.take_ox(3), 16'hFFFF, 8'h10, 16'h0, 1, 1);
      foreach (frames[f]) begin
        bit [31:0] codes[$];
        codes = '{OS_IDLE, OS_RRDY, OS_SOFI3, OS_SOFN2, OS_EOFN, OS_EOFT, OS_EOFA, other_form(OS_EOFN), other_form(OS_RRDY),
                  OS_LR, OS_LR, OS_LR, OS_NOS, OS_NOS, OS_NOS, OS_OLS};
        foreach (codes[i])
          frames[f].words[6 + i] = codes[i];
      end
      traffic.send_frames(3, frames);

      // ports 2 to 6: two frames parked in reverse, released one after the other when the gap closes
      for (int n = 2; n <= 6; n++) begin
        traffic.build_sequence(frames, n, 0, '{64, 64, 64, 64, 64}, fabric_id(n), traffic.take_ox(n), 16'hFFFF,
                               8'h20 + 8'(n), 16'h0, 1, 1);
        traffic.send_order(n, frames, '{0, 3, 2, 1, 4});
      end
    end

    if (selected("granule_tails"))
      granule_tails(1);
  endtask

  // ORDER: FRAME ENDS ON EVERY DOUBLEWORD OF A GRANULE
  // Frames of 6 to 40 words, one exchange each, end on both halves of every doubleword of a
  // granule and fill one or two whole granules at every bank count from 12 to 20.
  task automatic granule_tails(int n);
    for (int bytes = 0; bytes <= 136; bytes += 4)
      traffic.send_exchange(n, 0, '{bytes});
  endtask

  // RUN: ORDER, NOTICES AND PORTS
  // Notices of a LOGO wait behind 24 complete sequences of their port while the emulator is
  // held. Staging must go on, so every frame sent on the credit that the port returns is staged.
  // The frames follow once the LOGO's aborts are staged, because staging takes one descriptor
  // in two cycles and 24 aborts at once already hold the port's bursts.
  function automatic void short_sequence(int n, bit last_sequence);
    fc_frame frames[$];
    traffic.build_sequence(frames, n, 0, '{4 * rng_range(0, 8)}, fabric_id(n), traffic.take_ox(n), 16'hFFFF,
                           8'(rng()), 16'(rng_range(0, 1000)), 1, last_sequence);
    traffic.send_frames(n, frames);
  endfunction

  task automatic order_notice_wait();
    int quotas[PORTS];
    configure_port(0, 6, 2112);
    quotas = '{500, 1, 1, 1, 1, 1, 1, 1};
    set_quotas(quotas);
    links_up(8'h01);
    peers[0].send(traffic.els_request(0, ELS_FLOGI, 0, 4));
    wait_accepts(0, 1, 5000);
    wait_transmitted(5000, "FLOGI accept");

    sink.hold_ready = 1;
    repeat (24)
      short_sequence(0, 0);
    wait_sent(0, 20000);
    link_cycles(200);
    peers[0].send(traffic.els_request(0, ELS_LOGO, 0, 0));
    wait_sent(0, 5000);
    link_cycles(200);
    repeat (20)
      short_sequence(0, 0);
    for (int waited = 0; peers[0].queue.size() > 0 || peers[0].current != null; waited += 8) begin
      if (waited > 6000)
        fail($sformatf("port 0 held with notices waiting: %0d of 20 frames not sent", peers[0].queue.size()));
      link_cycles(8);
    end
    link_cycles(400);
    expect_counter(port_reg(0, RX_BAD_FRAMES), model.ports[0].rx_bad_frames,
                   "port 0 RX_BAD_FRAMES with notices waiting");
    sink.hold_ready = 0;
  endtask

  // Eight ports at the line rate with registers at their reset values, one short frame a
  // sequence, so the intake meets requests of every port in most cycles.
  task automatic order_ports();
    links_up('1);
    for (int n = 0; n < PORTS; n++)
      peers[n].empty_percent = 0;
    for (int k = 0; k < 40; k++)
      for (int n = 0; n < PORTS; n++)
        traffic.send_exchange(n, 0, '{4 * rng_range(0, 1)});
  endtask

  // ORDER: NOTICES AND ABORT WALKS AFTER A LOGO
  // A LOGO's notices may be passed by later sequences, since its aborts wait for the port's
  // notice places. The new originators start 3 us after the LOGO, once the walk has gone as far
  // as those places allow.
  localparam real WALK_NS = 3000.0;
  int kept_max_errors;

  function automatic string count_of(int count, string noun);
    if (count == 1)
      return $sformatf("1 %s", noun);
    return $sformatf("%0d %ss", count, noun);
  endfunction

  function automatic void originator_sequences(int n, bit [23:0] s_id, int count, bit last_sequence);
    fc_frame frames[$];
    repeat (count) begin
      traffic.build_sequence(frames, n, 0, '{4 * rng_range(0, 8)}, s_id, traffic.take_ox(n), 16'hFFFF, 8'(rng()),
                             16'(rng_range(0, 1000)), 1, last_sequence);
      traffic.send_frames(n, frames);
    end
  endfunction

  task automatic login_ports(bit [PORTS-1:0] ports, int bb_credit, int rdfs);
    for (int n = 0; n < PORTS; n++)
      if (ports[n])
        configure_port(n, bb_credit, rdfs);
    links_up(ports);
    for (int n = 0; n < PORTS; n++)
      if (ports[n])
        peers[n].send(traffic.els_request(n, ELS_FLOGI, 0, 4));
    for (int n = 0; n < PORTS; n++)
      if (ports[n])
        wait_accepts(n, 1, 5000);
    wait_transmitted(5000, "FLOGI accepts");
  endtask

  task automatic logo_walks(bit [PORTS-1:0] ports);
    for (int n = 0; n < PORTS; n++)
      if (ports[n])
        peers[n].send(traffic.els_request(n, ELS_LOGO, 0, 0));
    for (int n = 0; n < PORTS; n++)
      if (ports[n])
        wait_sent(n, 5000);
    wait_ns(WALK_NS);
  endtask

  // Model errors are gathered from here to expect_staged, which reports them with the counters.
  task automatic watch_losses();
    kept_max_errors = max_errors;
    max_errors = model.errors + 100000;
  endtask

  // Every frame sent within credit must be staged, with RX_BAD_FRAMES and RX_FRAMES as the model
  // counts them. The emulator is let go before a miss is reported, so that the failure also names
  // the first sequence that never came. The release counts as over once it has stood still for 4 us.
  task automatic expect_staged(bit [PORTS-1:0] ports, string what);
    int missed_ports;
    int first_missed;
    int dropped;
    int refused;
    int unstaged;
    int held;
    int progress;
    real start;
    real moved;
    string text;

    start = $realtime;
    for (int n = 0; n < PORTS; n++)
      while (ports[n] && (peers[n].queue.size() > 0 || peers[n].current != null) && $realtime - start < 10000)
        link_cycles(8);
    link_cycles(400);

    missed_ports = 0;
    first_missed = -1;
    dropped = 0;
    refused = 0;
    unstaged = 0;
    held = 0;
    for (int n = 0; n < PORTS; n++)
      if (ports[n]) begin
        bit [31:0] bad;
        bit [31:0] no_index;
        bit [31:0] staged;
        port_model p;
        p = model.ports[n];
        reg_read(port_reg(n, RX_BAD_FRAMES), bad);
        reg_read(port_reg(n, RX_REFUSED), no_index);
        reg_read(port_reg(n, RX_FRAMES), staged);
        held += peers[n].queue.size();
        if (p.rx_bad_frames.holds(bad) && p.rx_refused.holds(no_index) && p.rx_frames.holds(staged))
          continue;
        $display("port %0d: RX_BAD_FRAMES reads %0d, expected %s; RX_REFUSED reads %0d, expected %s; RX_FRAMES reads %0d, expected %s; %0d frames held back",
                 n, bad, p.rx_bad_frames.text(), no_index, p.rx_refused.text(), staged, p.rx_frames.text(),
                 peers[n].queue.size());
        missed_ports++;
        if (first_missed < 0)
          first_missed = n;
        if (bad > p.rx_bad_frames.high)
          dropped += bad - p.rx_bad_frames.high;
        if (no_index > p.rx_refused.high)
          refused += no_index - p.rx_refused.high;
        if (staged < p.rx_frames.low)
          unstaged += p.rx_frames.low - staged;
      end

    // RELEASE
    sink.hold_ready = 0;
    start = $realtime;
    moved = $realtime;
    progress = sink.sequences + sink.notices;
    while ((model.exact_releases_pending() > 0 || sink.busy()) && $realtime - moved < 4000
           && $realtime - start < 40000) begin
      link_cycles(64);
      if (sink.sequences + sink.notices != progress) begin
        progress = sink.sequences + sink.notices;
        moved = $realtime;
      end
    end
    if (model.exact_releases_pending() > 0)
      model.report_pending();
    if (missed_ports == 0 && model.errors == 0) begin
      max_errors = kept_max_errors;
      return;
    end

    text = what;
    if (missed_ports > 0) begin
      text = {text, ": ", missed_ports == 1 ? $sformatf("port %0d", first_missed) : $sformatf("%0d ports", missed_ports)};
      if (dropped > 0)
        text = {text, $sformatf(" dropped %s as bad,", count_of(dropped, "frame"))};
      if (refused > 0)
        text = {text, $sformatf(" refused %s for want of an exchange index,", count_of(refused, "frame"))};
      text = {text, $sformatf(" staged %0d fewer than the model", unstaged)};
    end
    if (held > 0)
      text = {text, $sformatf(", %s held back for want of credit", count_of(held, "frame"))};
    if (model.errors > 0)
      text = {text, $sformatf("; %s, the first: %s", count_of(model.errors, "release error"), model.first_error)};
    fail(text);
  endtask

  // Originator A's 40 first sequences wait for the held emulator when A's LOGO ends their exchanges,
  // so 40 notices wait, more than the 32 places that the notice queue has. After the walk,
  // originator B sends 20 first sequences on the credit that the port returns. Every frame must be
  // staged, and once the emulator is let go every sequence and notice released, A's notices after
  // A's sequences.
  task automatic order_notice_flood();
    int quotas[PORTS];
    quotas = '{500, 1, 1, 1, 1, 1, 1, 1};
    set_quotas(quotas);
    login_ports(8'h01, 6, 2112);

    sink.hold_ready = 1;
    originator_sequences(0, fabric_id(0), 40, 0);
    wait_sent(0, 20000);
    link_cycles(200);
    logo_walks(8'h01);
    watch_losses();
    originator_sequences(0, fabric_id(0) + 24'h10, 20, 0);
    expect_staged(8'h01, "frames sent within credit with 40 notices waiting for the emulator");
  endtask

  // Each port has 64 exchanges whose first sequences were released, so a LOGO on every port finds
  // no free index, is refused, and ends all 64: 512 notices wait while the emulator is held. New
  // originators then send 16 first sequences on every port. Quotas of 64 hold four 5-granule slots
  // (RDFS 256), the ready one and the 16 sequences. The peers leave half their cycles empty: at the
  // full line rate, one-frame sequences on eight ports reach the release faster than it takes them
  // in while sequences wait for the emulator, and frames are then lost whatever the notices do.
  task automatic order_notice_flood_all();
    login_ports('1, 4, 256);
    for (int n = 0; n < PORTS; n++)
      peers[n].empty_percent = 50;
    for (int n = 0; n < PORTS; n++)
      originator_sequences(n, fabric_id(n), INDEXES, 0);
    wait_released(40000, "first sequences on all 64 indexes of every port");

    sink.hold_ready = 1;
    logo_walks('1);
    watch_losses();
    for (int n = 0; n < PORTS; n++)
      originator_sequences(n, fabric_id(n) + 24'h10, 16, 0);
    expect_staged('1, "frames sent within credit with 512 notices waiting for the emulator");
  endtask

  // Port 0 with BB_CREDIT 6 and a fabric logged in with BB_Credit 8. Originator A's first
  // sequences are released on 63 indexes, then the emulator is held and A's 64th first sequence
  // (400 payload words) waits for it. A's LOGO finds no free index, is refused, and ends all 64
  // exchanges. Originator B's 16 first sequences then need the indexes that the LOGO ended, so
  // every one of them must be staged while 64 notices wait for the emulator.
  task automatic logo_port(int n);
    int quotas[PORTS];
    quotas = '{500, 1, 1, 1, 1, 1, 1, 1};
    set_quotas(quotas);
    configure_port(n, 6, 2112);
    links_up(8'h01 << n);
    peers[n].send(traffic.els_request(n, ELS_FLOGI, 0, 8));
    wait_accepts(n, 1, 5000);
    wait_transmitted(5000, "FLOGI accept");
  endtask

  function automatic void long_first_sequence(int n);
    fc_frame frames[$];
    traffic.build_sequence(frames, n, 0, '{1600}, fabric_id(n), traffic.take_ox(n), 16'hFFFF, 8'(rng()),
                           16'(rng_range(0, 1000)), 1, 0);
    traffic.send_frames(n, frames);
  endfunction

  task automatic order_logo_refused();
    logo_port(0);
    originator_sequences(0, fabric_id(0), INDEXES - 1, 0);
    wait_released(20000, "first sequences on 63 indexes");

    sink.hold_ready = 1;
    long_first_sequence(0);
    wait_sent(0, 5000);
    link_cycles(200);
    logo_walks(8'h01);
    watch_losses();
    originator_sequences(0, fabric_id(0) + 24'h10, 16, 0);
    expect_staged(8'h01, "new exchanges after a refused LOGO ended 64 with the emulator held");
  endtask

  // A's first sequences on indexes 0 to 3 are released. On indexes 4 to 7 A sends three-frame
  // first sequences whose second frame is lost, so their third frames fill the four park places.
  // With the emulator held behind A's ninth first sequence, A's LOGO ends the nine exchanges,
  // which frees the park places. B's three-frame first sequence then arrives with its last two
  // frames swapped, so its third frame must be parked and the sequence released.
  task automatic order_logo_parked();
    fc_frame frames[$];
    logo_port(0);
    originator_sequences(0, fabric_id(0), 4, 0);
    wait_released(20000, "first sequences on indexes 0 to 3");
    repeat (PARK_LIMIT) begin
      traffic.build_sequence(frames, 0, 0, '{64, 64, 64}, fabric_id(0), traffic.take_ox(0), 16'hFFFF, 8'(rng()),
                             16'(rng_range(0, 1000)), 1, 0);
      traffic.send_order(0, frames, '{0, 2});
    end
    wait_sent(0, 5000);
    link_cycles(200);

    sink.hold_ready = 1;
    long_first_sequence(0);
    wait_sent(0, 5000);
    link_cycles(200);
    logo_walks(8'h01);
    watch_losses();
    traffic.build_sequence(frames, 0, 0, '{64, 64, 64}, fabric_id(0) + 24'h10, traffic.take_ox(0), 16'hFFFF,
                           8'(rng()), 16'(rng_range(0, 1000)), 1, 0);
    traffic.send_order(0, frames, '{0, 2, 1});
    expect_staged(8'h01, "out-of-order sequence after a LOGO ended exchanges with parked frames");
  endtask

  // Originator A's LOGO ends 24 exchanges, and six fill words after its EOF originator B sends 24
  // one-frame exchanges back to back at the line rate, 31 words in 40 cycles. A second round ends
  // all 64 indexes (the LOGO itself is refused for want of one). The walk must leave room for the
  // descriptors of B's frames, so every frame is staged.
  task automatic order_abort_burst();
    int quotas[PORTS];
    quotas = '{500, 1, 1, 1, 1, 1, 1, 1};
    set_quotas(quotas);
    peers[0].line_words = 31;
    peers[0].line_cycles = 40;
    peers[0].empty_percent = 0;
    peers[0].rrdy_inside_percent = 0;
    login_ports(8'h01, 6, 2112);
    abort_burst_round(24);
    abort_burst_round(INDEXES - model.ports[0].open_list.size());
  endtask

  task automatic abort_burst_round(int opened);
    int ended;
    originator_sequences(0, fabric_id(0), opened, 0);
    wait_released(20000, "first sequences ahead of the LOGO");
    ended = model.ports[0].open_list.size();
    watch_losses();
    peers[0].send(traffic.els_request(0, ELS_LOGO, 0, 0));
    originator_sequences(0, fabric_id(0) + 24'h10, 24, 1);
    expect_staged(8'h01, $sformatf("frames sent within credit during the abort walk of %0d exchanges", ended));
  endtask

  // ORDER: EVERY INDEX ENDED BY ITS OWN LAST SEQUENCE
  // Every port fills its 64 indexes with first sequences, then gives each exchange, in index
  // order, a sequence that does not end it and then a last sequence whose End_Sequence frame
  // comes ahead of the frame before it. With the release behind, the top may take the second
  // sequence only after the last one's End_Sequence frame has come. Whether a sequence ends its
  // exchange follows from that sequence and its own index's frames alone: each index stays
  // through its second sequence, is freed by its last, and the 64 exchanges opened after that
  // all get an index. In the first round each index's second sequence comes just ahead of its
  // last; in the second the next index's second sequence comes between the last sequence's
  // End_Sequence frame and the frame before it.
  task automatic order_index_sweep();
    for (int n = 0; n < PORTS; n++)
      configure_port(n, 4, 1024);
    links_up('1);
    for (int n = 0; n < PORTS; n++)
      index_sweep_open(n);
    wait_released(40000, "first sequences on all 64 indexes of every port");
    for (int round = 0; round < 2; round++) begin
      for (int n = 0; n < PORTS; n++)
        index_sweep_end(n, round == 1);
      wait_released(40000, $sformatf("second and last sequences on every index, round %0d", round));
      for (int n = 0; n < PORTS; n++)
        if (model.ports[n].open_list.size() != 0)
          fail($sformatf("model holds %0d open exchanges on port %0d after every last sequence",
                         model.ports[n].open_list.size(), n));
      for (int n = 0; n < PORTS; n++)
        index_sweep_open(n);
      wait_released(40000, $sformatf("64 new exchanges on every port, round %0d", round));
    end
    for (int n = 0; n < PORTS; n++)
      expect_counter(port_reg(n, RX_REFUSED), model.ports[n].rx_refused,
                     $sformatf("port %0d RX_REFUSED after the index sweep", n));
  endtask

  function automatic void index_sweep_open(int n);
    fc_frame frames[$];
    for (int k = 0; k < INDEXES; k++) begin
      traffic.build_sequence(frames, n, 0, '{4 * rng_range(0, 4)}, fabric_id(n), traffic.take_ox(n), 16'hFFFF,
                             8'(rng()), 16'(rng_range(0, 1000)), 1, 0);
      traffic.send_frames(n, frames);
    end
  endfunction

  function automatic void index_sweep_end(int n, bit interleave);
    fc_frame frames[$];
    fc_frame seconds[INDEXES];
    fc_frame lasts[INDEXES][3];
    exchange owner[INDEXES];
    port_model p;
    p = model.ports[n];
    if (p.open_list.size() != INDEXES) begin
      fail($sformatf("model holds %0d open exchanges on port %0d, expected %0d", p.open_list.size(), n, INDEXES));
      return;
    end
    foreach (p.open_list[i]) begin
      if (p.open_list[i].index < 0) begin
        fail($sformatf("port %0d has an exchange whose index is not known", n));
        return;
      end
      owner[p.open_list[i].index] = p.open_list[i];
    end
    for (int i = 0; i < INDEXES; i++) begin
      if (owner[i] == null) begin
        fail($sformatf("port %0d index %0d holds no exchange", n, i));
        return;
      end
      traffic.build_sequence(frames, n, 0, '{4 * rng_range(0, 4)}, fabric_id(n), owner[i].ox_id, 16'(i), 8'h40,
                             16'(rng_range(0, 1000)), 0, 0);
      seconds[i] = frames[0];
      traffic.build_sequence(frames, n, 0, '{16, 16, 16}, fabric_id(n), owner[i].ox_id, 16'(i), 8'h41,
                             16'(rng_range(0, 1000)), 0, 1);
      foreach (lasts[i][k])
        lasts[i][k] = frames[k];
    end
    if (interleave) begin
      peers[n].send(seconds[0]);
      for (int i = 0; i < INDEXES; i++) begin
        peers[n].send(lasts[i][0]);
        peers[n].send(lasts[i][2]);
        if (i + 1 < INDEXES)
          peers[n].send(seconds[i + 1]);
        peers[n].send(lasts[i][1]);
      end
    end else begin
      for (int i = 0; i < INDEXES; i++) begin
        peers[n].send(seconds[i]);
        peers[n].send(lasts[i][0]);
        peers[n].send(lasts[i][2]);
        peers[n].send(lasts[i][1]);
      end
    end
  endfunction

  // ORDER: BURSTS WAITING FOR THEIR GRANTS
  // Eight ports at the line rate, each with its own receive size and BB_Credit. Every port first
  // takes its credit's worth of full-size frames, all started in the same cycle, so that the
  // eight request their granules together, and then sequences of one to three frames of mixed
  // sizes. Then the emulator is held while port 0 alone stages 258 one-granule frames, which
  // the allocator spreads over both groups. Port 5 receives two frames of 117 payload words, and
  // 60 cycles into the first the other ports' header-only frames take the groups' writers, so
  // its bursts wait for their grants while the frame keeps arriving. Every frame is sent within
  // credit and must be staged.
  bit request_probes = 0;              // set by tb/fcsa_tb_probes.sv
  bit request_watch = 0;
  bit grants_checked = 0;              // the probes fail a burst granted behind too many others
  int fifo_peak[PORTS];
  int wait_cycles[PORTS];
  int wait_grants[PORTS];
  int wait_fill[PORTS];                // RX FIFO fill when the longest wait began
  localparam int GRANTS_AHEAD_LIMIT = 8;

  int grant_wait_credit[PORTS] = '{1, 1, 1, 2, 1, 2, 4, 3};
  int grant_wait_rdfs[PORTS] = '{256, 1056, 768, 512, 1024, 528, 256, 256};

  // Slots are counted in 48-byte granules, the smallest (12 banks). While the emulator is held,
  // port 0 keeps 258 staged granules beside two slots, and every other port its twelve short
  // frames, or port 5 its two long ones, beside its credit.
  int grant_wait_mixed_quota[PORTS] = '{18, 69, 51, 48, 66, 48, 36, 30};
  int grant_wait_held_quota[PORTS] = '{270, 38, 32, 39, 37, 24, 39, 33};
  localparam int GRANT_WAIT_FILL = 86;
  localparam int GRANT_WAIT_DELAY = 60;      // CLK_LINK cycles from port 5's first frame
  fc_frame grant_wait_sent[PORTS][$];
  int grant_wait_base[PORTS];
  int grant_wait_checked[PORTS];             // frames already held to RX_BAD_FRAMES
  int grant_wait_ended[PORTS];
  real grant_wait_eof[PORTS];

  task automatic order_grant_wait();
    real start;
    bit pending;

    for (int n = 0; n < PORTS; n++) begin
      configure_port(n, grant_wait_credit[n], grant_wait_rdfs[n]);
      peers[n].line_words = 31;
      peers[n].line_cycles = 40;
      peers[n].empty_percent = 0;
      peers[n].rrdy_inside_percent = 0;
    end
    set_quotas(grant_wait_mixed_quota);
    links_up('1);
    for (int n = 0; n < PORTS; n++)
      peers[n].send(traffic.els_request(n, ELS_PLOGI, 0, 1));
    for (int n = 0; n < PORTS; n++)
      wait_accepts(n, 1, 5000);
    wait_transmitted(5000, "PLOGI accepts");
    grant_wait_clear();
    request_watch = 1;
    grants_checked = 1;

    // full-size frames started together, then mixed sequences
    for (int n = 0; n < PORTS; n++)
      peers[n].hold_frames = 1;
    for (int n = 0; n < PORTS; n++)
      repeat (grant_wait_credit[n])
        traffic.send_exchange(n, 0, '{grant_wait_rdfs[n]});
    for (int n = 0; n < PORTS; n++)
      peers[n].hold_frames = 0;
    wait_released(20000, "full-size frames started together");
    for (int n = 0; n < PORTS; n++)
      peers[n].hold_frames = 1;
    for (int n = 0; n < PORTS; n++)
      repeat (3) begin
        int sizes[$];
        sizes.delete();
        repeat (rng_range(1, 3))
          case (rng_range(0, 2))
            0: sizes.push_back(payload(0, 32));
            1: sizes.push_back(payload(0, grant_wait_rdfs[n]));
            default: sizes.push_back(grant_wait_rdfs[n]);
          endcase
        traffic.send_exchange(n, 0, sizes);
      end
    traffic.send_exchange(5, 0, '{468});
    for (int n = 0; n < PORTS; n++)
      peers[n].hold_frames = 0;
    wait_released(40000, "mixed sequences");
    grant_wait_report("both groups");

    // half of the pool filled by port 0 alone
    grant_wait_clear();
    set_quotas(grant_wait_held_quota);
    sink.hold_ready = 1;
    repeat (GRANT_WAIT_FILL)
      traffic.send_exchange(0, 0, '{payload(0, 24), payload(0, 24), payload(0, 24)});
    wait_sent(0, 20000);
    link_cycles(200);

    // port 5's long frames against short frames
    for (int n = 0; n < PORTS; n++)
      peers[n].hold_frames = 1;
    repeat (2)
      traffic.send_exchange(5, 0, '{468});
    for (int n = 1; n < PORTS; n++)
      if (n != 5)
        repeat (4)
          traffic.send_exchange(n, 0, '{0, 0, 0});
    for (int n = 0; n < PORTS; n++) begin
      grant_wait_sent[n] = peers[n].queue;
      grant_wait_base[n] = peers[n].frames_sent;
      grant_wait_checked[n] = 0;
      grant_wait_ended[n] = 0;
    end
    peers[5].hold_frames = 0;
    link_cycles(GRANT_WAIT_DELAY);
    for (int n = 0; n < PORTS; n++)
      peers[n].hold_frames = 0;

    // The counters are read while the frames arrive and before the emulator takes anything,
    // because a later release of the port would report the lost sequence without its cause.
    start = $realtime;
    do begin
      pending = 0;
      grant_wait_drops();
      for (int n = 0; n < PORTS; n++)
        pending |= peers[n].queue.size() > 0 || peers[n].current != null
                   || peers[n].frames_sent - grant_wait_base[n] != grant_wait_checked[n];
      if ($realtime - start > 20000)
        stop("frames after port 0's not sent and counted within 20 us");
      link_cycles(8);
    end while (pending);
    grant_wait_report("after port 0's frames");
    sink.hold_ready = 0;
    wait_released(40000, "sequences held after port 0's frames");
    request_watch = 0;
    grants_checked = 0;
  endtask

  // A frame counts in RX_BAD_FRAMES a few cycles after its EOF, so a port's counter is read once
  // 64 cycles have passed since its latest EOF, and held to the frames that ended since its
  // last reading.
  task automatic grant_wait_drops();
    for (int n = 0; n < PORTS; n++) begin
      bit [31:0] value;
      int ended;
      int first;
      ended = peers[n].frames_sent - grant_wait_base[n];
      if (ended != grant_wait_ended[n]) begin
        grant_wait_ended[n] = ended;
        grant_wait_eof[n] = $realtime;
      end
      if (ended == grant_wait_checked[n] || $realtime - grant_wait_eof[n] < 64 * period_ns)
        continue;
      reg_read(port_reg(n, RX_BAD_FRAMES), value);
      if (peers[n].frames_sent - grant_wait_base[n] != ended)
        continue;
      first = grant_wait_checked[n];
      if (!model.ports[n].rx_bad_frames.holds(value)) begin
        grant_wait_report("after port 0's frames");
        if (ended - first == 1)
          fail($sformatf("port %0d dropped %s as bad while its bursts waited for their grants (RX_BAD_FRAMES %0d, expected %s)",
                         n, grant_wait_sent[n][first].name(), value, model.ports[n].rx_bad_frames.text()));
        else
          fail($sformatf("port %0d dropped one of %s to %s as bad while its bursts waited for their grants (RX_BAD_FRAMES %0d, expected %s)",
                         n, grant_wait_sent[n][first].name(), grant_wait_sent[n][ended - 1].name(), value,
                         model.ports[n].rx_bad_frames.text()));
      end
      grant_wait_checked[n] = ended;
    end
  endtask

  function automatic void grant_wait_clear();
    for (int n = 0; n < PORTS; n++) begin
      fifo_peak[n] = 0;
      wait_cycles[n] = 0;
      wait_grants[n] = 0;
      wait_fill[n] = 0;
    end
  endfunction

  function automatic void grant_wait_report(string part);
    if (!request_probes) begin
      $display("- grant_wait, %s: RX FIFO fill and grant waits not measured (no probes in this build)", part);
      return;
    end
    for (int n = 0; n < PORTS; n++)
      $display("- grant_wait, %s: port %0d RX FIFO peak %0d, longest wait %0d CLK_FAB cycles (from %0d entries), most grants ahead %0d",
               part, n, fifo_peak[n], wait_cycles[n], wait_fill[n], wait_grants[n]);
  endfunction

  // ORDER: END_SEQUENCE FRAME AHEAD OF AN EARLIER FRAME
  // The frame behind the End_Sequence frame is found by its tag in a first
  // sequence and by its index in a later one, so both must stay until the
  // sequence has all its frames.
  task automatic early_end_first(int n);
    fc_frame frames[$];

    traffic.build_sequence(frames, n, 0, '{16, 16, 16}, fabric_id(n), traffic.take_ox(n), 16'hFFFF, 8'h30, 16'h0, 1, 0);
    traffic.send_order(n, frames, '{0, 2, 1});
    wait_released(10000, "first sequence whose End_Sequence frame came early");
  endtask

  task automatic early_end_last(int n);
    fc_frame frames[$];
    bit [15:0] ox_id;
    bit [63:0] bound;
    int index;
    int lowest;
    int reused;

    ox_id = traffic.take_ox(n);
    traffic.build_sequence(frames, n, 0, '{16, 16}, fabric_id(n), ox_id, 16'hFFFF, 8'h31, 16'h0, 1, 0);
    traffic.send_frames(n, frames);
    wait_index(n, fabric_id(n), ox_id, index);
    wait_released(10000, "first sequence ahead of the early End_Sequence frame");

    traffic.build_sequence(frames, n, 0, '{16, 16, 16}, fabric_id(n), ox_id, 16'(index), 8'h32, 16'h0, 0, 1);
    traffic.send_order(n, frames, '{0, 2, 1});
    wait_released(10000, "last sequence whose End_Sequence frame came early");

    // the exchange is over, so the next one takes the lowest free index
    foreach (model.ports[n].open_list[i])
      if (model.ports[n].open_list[i].index < 0)
        fail($sformatf("port %0d has an exchange whose index is not known", n));
    bound = model.ports[n].bound_mask();
    lowest = -1;
    for (int i = INDEXES - 1; i >= 0; i--)
      if (!bound[i])
        lowest = i;
    ox_id = traffic.take_ox(n);
    traffic.build_sequence(frames, n, 0, '{16}, fabric_id(n), ox_id, 16'hFFFF, 8'h33, 16'h0, 1, 0);
    traffic.send_frames(n, frames);
    wait_index(n, fabric_id(n), ox_id, reused);
    if (reused != lowest)
      fail($sformatf("port %0d gave index %0d to a new exchange after index %0d ended, expected %0d", n, reused,
                     index, lowest));
  endtask

  // RUN: QUOTA
  // Port 3 takes 256-byte slots of 5 granules; its long sequence needs more than its 64.
  task automatic run_quota();
    fc_frame frames[$];
    int sizes[$];
    for (int n = 0; n < PORTS; n++)
      configure_port(n, 1, n == 3 ? 256 : 1024);
    links_up('1);
    sink.ready_percent = 90;

    if (main_part()) begin
      for (int n = 0; n < PORTS; n++)
        if (n != 3)
          for (int k = 0; k < 6; k++)
            traffic.send_exchange(n, 0, '{payload(0, 1024), payload(0, 1024)});
      sizes.delete();
      for (int k = 0; k < 16; k++)
        sizes.push_back(256);
      traffic.build_sequence(frames, 3, 0, sizes, fabric_id(3), traffic.take_ox(3), 16'hFFFF, 8'h21, 16'h0, 1, 1);
      frames[0].quota_drop = 1;
      traffic.send_frames(3, frames);
      for (int k = 0; k < 4; k++)
        traffic.send_exchange(3, 0, '{256, 256, 256});
      for (int n = 0; n < PORTS; n++)
        if (n != 3)
          for (int k = 0; k < 6; k++)
            traffic.send_exchange(n, 0, '{payload(0, 1024)});

      // the other ports also meet their quota, once their earlier sequences have been released
      for (int n = 0; n < PORTS; n++)
        if (n != 3) begin
          traffic.build_sequence(frames, n, 0, '{1024, 1024, 1024, 1024, 1024, 1024}, fabric_id(n), traffic.take_ox(n),
                                 16'hFFFF, 8'h22, 16'h0, 1, 1);
          frames[0].quota_drop = 1;
          traffic.send_frames(n, frames);
          traffic.send_exchange(n, 0, '{payload(0, 1024)});
        end
    end

    if (selected("held_slot")) begin
      next_scenario("held_slot");
      quota_held_slot();
    end
    if (selected("long_gap")) begin
      next_scenario("long_gap");
      quota_long_gap();
    end
    if (selected("lr_blocked")) begin
      next_scenario("lr_blocked");
      quota_lr_blocked();
    end
    if (selected("group_full")) begin
      next_scenario("group_full");
      quota_group_full();
    end
    if (selected("pair_drift")) begin
      next_scenario("pair_drift");
      quota_pair_drift();
    end
    if (selected("pairs_full")) begin
      next_scenario("pairs_full");
      quota_pairs_full();
    end
    if (selected("oldest_wrap")) begin
      next_scenario("oldest_wrap");
      quota_oldest_wrap(100, 0);
      quota_oldest_wrap(2 ** OLDEST_STAMP_BITS - 2, 1);
    end
    if (selected("oldest_ports")) begin
      next_scenario("oldest_ports");
      quota_oldest_ports();
    end
  endtask

  // QUOTA: A SEQUENCE BEHIND A HELD SLOT
  // After the first frame port 0 holds the fabric's slot but gets no ready one, and the second
  // frame is longer on the wire than the 255 cycles of a quota drop. The 64 granules fit in the
  // quota of 100 less one 34-granule slot, so the sequence must be released.
  task automatic quota_held_slot();
    int quotas[PORTS];
    fc_frame frames[$];
    configure_port(0, 1, 2112);
    quotas = '{100, 58, 58, 58, 58, 58, 58, 58};
    set_quotas(quotas);
    peers[0].line_words = 31;
    peers[0].line_cycles = 40;
    peers[0].empty_percent = 0;
    peers[0].rrdy_inside_percent = 0;
    links_up(8'h01);

    traffic.build_sequence(frames, 0, 0, '{2112, 1896}, fabric_id(0), traffic.take_ox(0), 16'hFFFF, 8'h31, 16'h0, 1, 1);
    traffic.send_frames(0, frames);
    wait_released(5000, "a 64-granule sequence on a quota of 100 and 34-granule slots");
  endtask

  // QUOTA: A LONG GAP INSIDE A SEQUENCE
  // The sequence of held_slot, with the fabric logged in with BB_Credit 8 and 12,000 fill words
  // (about 13.8 us) between the two frames, which Fibre Channel allows up to E_D_TOV. Port 0
  // holds the slot behind the fabric's credit through the gap, and the 64 granules stay within
  // the quota of 100 less that slot, so no drop may come however long the second frame takes.
  localparam int LONG_GAP_WORDS = 12000;

  task automatic quota_long_gap();
    int quotas[PORTS];
    fc_frame frames[$];
    bit [31:0] drops;
    real first_end;
    configure_port(0, 1, 2112);
    quotas = '{100, 58, 58, 58, 58, 58, 58, 58};
    set_quotas(quotas);
    peers[0].line_words = 31;
    peers[0].line_cycles = 40;
    peers[0].empty_percent = 0;
    peers[0].rrdy_inside_percent = 0;
    links_up(8'h01);
    peers[0].send(traffic.els_request(0, ELS_FLOGI, 0, 8));
    wait_accepts(0, 1, 5000);
    wait_transmitted(5000, "FLOGI accept");

    traffic.build_sequence(frames, 0, 0, '{2112, 1896}, fabric_id(0), traffic.take_ox(0), 16'hFFFF, 8'h32, 16'h0, 1, 1);
    peers[0].send(frames[0]);
    wait_sent(0, 3000);
    first_end = $realtime;
    peers[0].min_gap = LONG_GAP_WORDS;
    peers[0].send(frames[1]);
    while (peers[0].current == null) begin
      if ($realtime - first_end > 20000)
        stop("port 0 peer never sent the second frame of the sequence");
      link_cycles(8);
    end
    peers[0].min_gap = 6;
    $display("run quota: long_gap: second frame started %.0f ns after the first frame's EOF", $realtime - first_end);
    reg_read(REG_POOL_DROPS, drops);
    if (drops != 0)
      fail($sformatf("POOL_DROPS[0] reads %0d as the second frame starts %0d fill words after the first: the top dropped a 64-granule sequence within the quota of 100 less one 34-granule slot",
                     drops, LONG_GAP_WORDS));
    wait_released(5000, "a 64-granule sequence with a long gap, on a quota of 100 and 34-granule slots");
  endtask

  // QUOTA: A LINK RESET WITH THE QUOTA BLOCKED
  // Port 0 holds its two slots after its login, and the first frame of a sequence larger than
  // the quota blocks every new slot. The fabric then resets the link. Slots held in a link reset
  // back no credit until the LRR, which waits for a slot, so the quota drop must still come
  // after its longer wait and the link must return to ACTIVE.
  localparam real LR_BLOCKED_NS = 12000.0;   // 4,095 CLK_FAB cycles and the LR exchange

  task automatic quota_lr_blocked();
    int quotas[PORTS];
    fc_frame frames[$];
    bit [31:0] value;
    real start;
    configure_port(0, 2, 2112);
    quotas = '{100, 58, 58, 58, 58, 58, 58, 58};
    set_quotas(quotas);
    links_up(8'h01);
    peers[0].send(traffic.els_request(0, ELS_PLOGI, 0, 1));
    wait_accepts(0, 1, 5000);
    wait_transmitted(5000, "accept");
    expect_slots_held(0, 2);

    traffic.build_sequence(frames, 0, 0, '{2112, 2112, 2112}, fabric_id(0), traffic.take_ox(0), 16'hFFFF, 8'h31, 16'h0, 1, 1);
    frames[0].quota_drop = 1;
    peers[0].send(frames[0]);
    wait_sent(0, 3000);
    link_cycles(400);

    peers[0].start_link_reset();
    start = $realtime;
    reg_read(port_reg(0, LINK_STATUS), value);
    while (value[1:0] != 2'd3) begin
      if ($realtime - start > LR_BLOCKED_NS)
        fail($sformatf("port 0 in link state %0d %.0f ns after an LR with its quota blocked", value[1:0],
                       $realtime - start));
      link_cycles(100);
      reg_read(port_reg(0, LINK_STATUS), value);
    end
  endtask

  // QUOTA: ONE PORT'S GRANULES, THEN SEVEN FULL FRAMES AT ONCE
  // With the emulator held, port 0 alone stages 256 granules, as many as a group has rows, in
  // one-frame sequences of 256 payload bytes topped up with header-only frames. Then ports 1 to
  // 7 each receive one full-size frame, all started in the same cycle at the line rate. The
  // quotas add up to at most 512, so the pool has room for all of it, and a group that is full
  // while the other has rows leaves the seven ports only four writers. Every frame is sent
  // within credit and must be staged.
  localparam int GROUP_FULL_ROWS = 256;

  // The bank count is not visible at the pins, so a first part reads what one port holds at
  // RDFS 2,112 on the reset quota of 64. That is one or two slots, and the slot differs at
  // every bank count from 12 to 20.
  task automatic group_full_granule(output int granule_bytes);
    bit [31:0] value;
    configure_port(1, 1, 2112);
    links_up(8'h02);
    link_cycles(64);
    reg_read(REG_POOL_USED + 4, value);
    granule_bytes = 0;
    for (int banks = 12; banks <= 20; banks += 2) begin
      int slot;
      slot = (24 + 2112 + 4 * banks - 1) / (4 * banks);
      if (int'(value) == slot || int'(value) == 2 * slot)
        granule_bytes = 4 * banks;
    end
    if (granule_bytes == 0)
      fail($sformatf("POOL_USED[1] reads %0d at RDFS 2112, which is no slot or two at any bank count from 12 to 20",
                     value));
  endtask

  task automatic quota_group_full();
    int granule_bytes;
    int quotas[PORTS];
    int fill_slot;
    int long_slot;
    int long_rdfs;
    fc_frame sent[PORTS];
    bit [31:0] value;
    real start;

    group_full_granule(granule_bytes);
    next_scenario("group_full");

    // quotas: port 0's rows and one slot, the rest shared by the other seven
    fill_slot = (24 + 256 + granule_bytes - 1) / granule_bytes;
    quotas[0] = GROUP_FULL_ROWS + fill_slot;
    for (int n = 1; n < PORTS; n++)
      quotas[n] = (POOL_GRANULES - quotas[0]) / (PORTS - 1);
    // At 12 and 14 banks a slot at RDFS 2,112 is larger than that share, so the size shrinks to it.
    long_rdfs = 2112;
    if ((24 + long_rdfs + granule_bytes - 1) / granule_bytes > quotas[1])
      long_rdfs = quotas[1] * granule_bytes - 24;
    long_slot = (24 + long_rdfs + granule_bytes - 1) / granule_bytes;
    $display("run quota: group_full: %0d-byte granules, quotas %0d and %0d, slots of %0d and %0d granules, RDFS %0d on ports 1 to 7",
             granule_bytes, quotas[0], quotas[1], fill_slot, long_slot, long_rdfs);

    for (int n = 0; n < PORTS; n++) begin
      peers[n].line_words = 31;
      peers[n].line_cycles = 40;
      peers[n].empty_percent = 0;
      peers[n].rrdy_inside_percent = 0;
    end
    set_quotas(quotas);
    login_ports(8'h01, 1, 256);
    login_ports(8'hFE, 1, long_rdfs);

    // port 0 fills one group's worth
    sink.hold_ready = 1;
    repeat (GROUP_FULL_ROWS / fill_slot)
      traffic.send_exchange(0, 0, '{256});
    repeat (GROUP_FULL_ROWS % fill_slot)
      traffic.send_exchange(0, 0, '{0});
    wait_sent(0, 40000);
    link_cycles(400);
    reg_read(port_reg(0, RX_FRAMES), value);
    if (!model.ports[0].rx_frames.holds(value))
      fail($sformatf("port 0 staged %0d frames of its %0d granules, expected %s", value, GROUP_FULL_ROWS,
                     model.ports[0].rx_frames.text()));

    // seven full-size frames started together
    for (int n = 1; n < PORTS; n++) begin
      peers[n].hold_frames = 1;
      traffic.send_exchange(n, 0, '{long_rdfs});
      sent[n] = peers[n].queue[0];
    end
    for (int n = 1; n < PORTS; n++)
      peers[n].hold_frames = 0;
    start = $realtime;
    for (int n = 1; n < PORTS; n++)
      while (peers[n].queue.size() > 0 || peers[n].current != null) begin
        if ($realtime - start > 10000)
          stop($sformatf("port %0d peer could not send its full-size frame", n));
        link_cycles(8);
      end
    link_cycles(400);

    // counters read before the emulator takes anything
    for (int n = 1; n < PORTS; n++) begin
      reg_read(port_reg(n, RX_BAD_FRAMES), value);
      if (!model.ports[n].rx_bad_frames.holds(value))
        fail($sformatf("port %0d dropped %s as bad with %0d granules of port 0 staged (RX_BAD_FRAMES %0d, expected %s)",
                       n, sent[n].name(), GROUP_FULL_ROWS, value, model.ports[n].rx_bad_frames.text()));
      reg_read(port_reg(n, RX_FRAMES), value);
      if (!model.ports[n].rx_frames.holds(value))
        fail($sformatf("port %0d staged %0d frames with %0d granules of port 0 staged, expected %s", n, value,
                       GROUP_FULL_ROWS, model.ports[n].rx_frames.text()));
    end
    sink.hold_ready = 0;
    wait_released(40000, "sequences held while port 0's granules filled the pool");
  endtask

  // QUOTA: PAIRED GRANTS WHILE ONE PORT'S GRANULES STAY
  // Ports 0 and 1 receive the same stream of 256-byte frames at the line rate, in the same
  // cycles, so their bursts ask together and are granted in pairs. The emulator takes port 0's
  // one-frame sequences at once, while port 1's frames stay staged in one open sequence, as many
  // as leave a group rows for more than one frame. A pair leaves the gap between the groups'
  // free rows as it is, so if every pair splits the same way, all of port 1's granules land in
  // one group. Then the emulator is held and ports 0 and 2 to 7 each receive four one-frame
  // sequences at the line rate, all started in the same cycle, which needs the writers of both
  // groups. Every frame is sent within credit and quota and must be staged. Port 1's sequence
  // is closed at the end.
  localparam int PAIR_DRIFT_ROWS = 256;

  task automatic quota_pair_drift();
    int granule_bytes;
    int frame_granules;
    int frames;
    int quotas[PORTS];
    int sizes[$];
    fc_frame drift[$];
    string what;

    group_full_granule(granule_bytes);
    next_scenario("pair_drift");

    // quotas: port 0 eight frames, port 1 its sequence and seven frames, the rest shared
    frame_granules = (24 + 256 + granule_bytes - 1) / granule_bytes;
    frames = (PAIR_DRIFT_ROWS - frame_granules - 1) / frame_granules;
    quotas[0] = 8 * frame_granules;
    quotas[1] = (frames + 7) * frame_granules;
    for (int n = 2; n < PORTS; n++)
      quotas[n] = (POOL_GRANULES - quotas[0] - quotas[1]) / (PORTS - 2);
    $display("run quota: pair_drift: %0d-byte granules, %0d frames of %0d granules on ports 0 and 1, quotas %0d, %0d and %0d",
             granule_bytes, frames, frame_granules, quotas[0], quotas[1], quotas[2]);

    // The line phase is set alike on every peer, so that frames started together stay in step.
    for (int n = 0; n < PORTS; n++) begin
      peers[n].line_words = 31;
      peers[n].line_cycles = 40;
      peers[n].line_tokens = 0;
      peers[n].empty_percent = 0;
      peers[n].rrdy_inside_percent = 0;
    end
    sink.ready_percent = 100;
    set_quotas(quotas);
    for (int n = 0; n < PORTS; n++)
      configure_port(n, n < 2 ? 6 : 4, 256);
    links_up('1);
    for (int n = 0; n < PORTS; n++)
      peers[n].send(traffic.els_request(n, ELS_FLOGI, 0, 8));
    for (int n = 0; n < PORTS; n++)
      wait_accepts(n, 1, 5000);
    wait_transmitted(5000, "FLOGI accepts");

    // ports 0 and 1 in step
    sizes.delete();
    repeat (frames)
      sizes.push_back(256);
    sizes.push_back(0);
    traffic.build_sequence(drift, 1, 0, sizes, fabric_id(1), traffic.take_ox(1), 16'hFFFF, 8'h70, 16'h0, 1, 1);
    watch_losses();
    peers[0].hold_frames = 1;
    peers[1].hold_frames = 1;
    for (int k = 0; k < frames; k++) begin
      traffic.send_exchange(0, 0, '{256});
      peers[1].send(drift[k]);
    end
    peers[0].hold_frames = 0;
    peers[1].hold_frames = 0;
    expect_staged(8'h03, $sformatf("%0d frames on ports 0 and 1 in step", frames));

    // seven ports at once with the emulator held
    what = $sformatf("four frames on seven ports at once with %0d granules of port 1 staged", frames * frame_granules);
    sink.hold_ready = 1;
    watch_losses();
    for (int n = 0; n < PORTS; n++)
      if (n != 1) begin
        peers[n].hold_frames = 1;
        repeat (4)
          traffic.send_exchange(n, 0, '{256});
      end
    for (int n = 0; n < PORTS; n++)
      peers[n].hold_frames = 0;
    expect_staged(8'hFD, what);

    peers[1].send(drift[frames]);
    wait_released(10000, $sformatf("port 1's sequence of %0d frames", frames + 1));
  endtask

  // QUOTA: EIGHT PORTS WITH THE POOL NEARLY FULL
  // Every port receives eight one-frame sequences of its receive size at the line rate, all
  // started in the same cycle, and the emulator takes beats in 90% of its cycles, far fewer than
  // eight links bring. The quota of 64 holds two slots, as many as BB_CREDIT, so the pool fills
  // and every fabric is held back by credit until a release frees a slot. Freed granules return
  // to their own group, which moves the groups' free rows apart. With eight ports at the line
  // rate the writers of both groups stay busy, so a burst that waits a cycle for the groups to
  // even out leaves less room in the RX FIFOs of the ports behind it. Every frame is sent within
  // credit and quota and must be staged.
  localparam int PAIRS_FULL_SLOTS = 2;
  localparam int PAIRS_FULL_FRAMES = 8;

  task automatic quota_pairs_full();
    int granule_bytes;
    int rdfs;
    int quotas[PORTS];
    bit [PORTS-1:0] credit_waited;
    real start;

    group_full_granule(granule_bytes);
    next_scenario("pairs_full");

    // the largest frame of which two fit in the quota
    for (int n = 0; n < PORTS; n++)
      quotas[n] = POOL_GRANULES / PORTS;
    rdfs = quotas[0] / PAIRS_FULL_SLOTS * granule_bytes - 24;
    if (rdfs > 2112)
      rdfs = 2112;
    $display("run quota: pairs_full: %0d-byte granules, RDFS %0d, quota %0d", granule_bytes, rdfs, quotas[0]);

    for (int n = 0; n < PORTS; n++) begin
      peers[n].line_words = 31;
      peers[n].line_cycles = 40;
      peers[n].line_tokens = 0;
      peers[n].empty_percent = 0;
      peers[n].rrdy_inside_percent = 0;
    end
    sink.ready_percent = 90;
    set_quotas(quotas);
    for (int n = 0; n < PORTS; n++)
      configure_port(n, PAIRS_FULL_SLOTS, rdfs);
    links_up('1);
    for (int n = 0; n < PORTS; n++)
      peers[n].send(traffic.els_request(n, ELS_FLOGI, 0, 8));
    for (int n = 0; n < PORTS; n++)
      wait_accepts(n, 1, 5000);
    wait_transmitted(5000, "FLOGI accepts");

    // all ports start in the same cycle
    watch_losses();
    for (int n = 0; n < PORTS; n++) begin
      peers[n].hold_frames = 1;
      repeat (PAIRS_FULL_FRAMES)
        traffic.send_exchange(n, 0, '{rdfs});
    end
    for (int n = 0; n < PORTS; n++)
      peers[n].hold_frames = 0;

    grant_wait_clear();
    request_watch = 1;
    credit_waited = '0;
    start = $realtime;
    for (int n = 0; n < PORTS; n++)
      while ((peers[n].queue.size() > 0 || peers[n].current != null) && $realtime - start < 60000) begin
        for (int m = 0; m < PORTS; m++)
          if (peers[m].outstanding >= peers[m].credit_limit)
            credit_waited[m] = 1;
        link_cycles(4);
      end
    request_watch = 0;
    line_rate_report();
    expect_staged('1, $sformatf("%0d frames of %0d bytes on every port with the pool nearly full", PAIRS_FULL_FRAMES, rdfs));
    for (int n = 0; n < PORTS; n++)
      if (!credit_waited[n])
        fail($sformatf("port %0d never held its fabric back by credit: the pool did not fill", n));
  endtask

  // QUOTA: THE OLDEST SEQUENCE AFTER MANY OPENINGS
  // Port 0 takes 256-byte frames with BB_Credit 1, and its quota holds two such frames and a slot
  // less one granule. Sequence X sends its first frame, then a run of one-frame sequences of
  // another S_ID is received and released, then sequence Y sends its first frame, which leaves
  // the quota without a slot. The top must drop X, whose first frame was staged first, however
  // many sequences lie between the two, so Y's last frame releases Y and X's completes nothing.
  // The longer round wraps an opening stamp kept in the spare bits of the 64-bit context, which
  // then makes Y look one opening older than X. Indexes go lowest free first, so X's index is
  // below Y's in the first round. In the second a sequence W opens just before X and is released
  // before the run, which leaves X's index above Y's.
  localparam int OLDEST_STAMP_BITS = 64 - (8 + 16 + 9 + 9 + 1 + fcsa_top_pkg::WORDS_BITS + fcsa_top_pkg::ROT_BITS);  // context bits beside its fields
  localparam int OLDEST_GRANULE_BYTES = 4 * fcsa_pkg::NUM_BANKS;
  localparam bit [23:0] OLDEST_OTHER_SID = 24'h0A0F01;

  task automatic quota_oldest_wrap(int between, bit x_above);
    int quotas[PORTS];
    int frame_granules;
    fc_frame first[$];
    fc_frame second[$];
    fc_frame earlier[$];
    fc_frame frames[$];
    bit [31:0] drops;
    bit [31:0] drops_before;
    real start;

    // quota of two 256-byte frames and one slot, less a granule
    frame_granules = (24 + 256 + OLDEST_GRANULE_BYTES - 1) / OLDEST_GRANULE_BYTES;
    quotas = '{3 * frame_granules - 1, 64, 64, 64, 64, 64, 64, 64};
    if (!peers[0].active()) begin
      configure_port(0, 1, 256);
      set_quotas(quotas);
      links_up(8'h01);
      peers[0].send(traffic.els_request(0, ELS_FLOGI, 0, 8));
      wait_accepts(0, 1, 5000);
      wait_transmitted(5000, "FLOGI accept");
    end
    reg_read(REG_POOL_DROPS, drops_before);

    traffic.build_sequence(first, 0, 0, '{256, 8}, fabric_id(0), traffic.take_ox(0), 16'hFFFF, 8'h51, 16'h0, 1, 1);
    first[0].quota_drop = 1;
    traffic.build_sequence(second, 0, 0, '{256, 8}, fabric_id(0), traffic.take_ox(0), 16'hFFFF, 8'h52, 16'h0, 1, 1);
    if (x_above) begin
      traffic.build_sequence(earlier, 0, 0, '{0, 0}, OLDEST_OTHER_SID, traffic.take_ox(0), 16'hFFFF, 8'h50, 16'h0, 1, 1);
      earlier.insert(1, first[0]);
      traffic.send_frames(0, earlier);
      wait_released(5000, "W, opened just before X");
    end else begin
      peers[0].send(first[0]);
      wait_sent(0, 3000);
    end

    start = $realtime;
    for (int k = 0; k < between; k++) begin
      traffic.build_sequence(frames, 0, 0, '{0}, OLDEST_OTHER_SID, traffic.take_ox(0), 16'hFFFF, 8'(k), 16'h0, 1, 1);
      traffic.send_frames(0, frames);
      if (k % 64 == 63)
        wait_sent(0, 20000);
    end
    wait_released(5000, $sformatf("%0d one-frame sequences between the first frames of X and Y", between));
    $display("run quota: oldest_wrap: %0d sequences between X and Y in %.0f ns", between, $realtime - start);

    // Y's first frame leaves no slot, and the drop must come before the last frames are sent
    peers[0].send(second[0]);
    wait_sent(0, 3000);
    start = $realtime;
    reg_read(REG_POOL_DROPS, drops);
    while (drops == drops_before) begin
      if ($realtime - start > 5000)
        stop($sformatf("no quota drop %.0f ns after Y's first frame left port 0 without a slot (POOL_DROPS %0d)",
                       $realtime - start, drops));
      link_cycles(100);
      reg_read(REG_POOL_DROPS, drops);
    end
    peers[0].send(second[1]);
    peers[0].send(first[1]);
    wait_released(5000, $sformatf("Y after the quota drop, %0d sequences behind X", between));
  endtask

  // QUOTA: THE OLDEST SEQUENCE ON EVERY PORT
  // Every port receives the same traffic at once. Sequence W opens, then X, then W completes, so
  // X becomes the oldest only once the order has moved down. U and Y open next, and X and Y each
  // take a middle frame that leaves them open, with U completing between the two. Runs of
  // one-frame sequences of another S_ID are received and released between these steps. Indexes
  // go lowest free first, and U waits for W's release, so U takes W's index and Y one with a bit
  // that X's lacks, which keeps a wrong pick from landing on X by chance. X's first frame and Z's
  // are 256 bytes, the others header-only, and the quota holds them and a slot less one granule,
  // so Z's first frame leaves no slot. The top must then drop X on every port, once, and the last frames of Y, Z and X
  // release Y and Z and complete nothing of X.
  localparam int OLDEST_PORTS_BETWEEN = 4;

  task automatic oldest_ports_between();
    fc_frame frames[$];
    for (int n = 0; n < PORTS; n++)
      repeat (OLDEST_PORTS_BETWEEN) begin
        traffic.build_sequence(frames, n, 0, '{0}, OLDEST_OTHER_SID, traffic.take_ox(n), 16'hFFFF, 8'h64, 16'h0, 1, 1);
        traffic.send_frames(n, frames);
      end
  endtask

  task automatic quota_oldest_ports();
    int quotas[PORTS];
    int frame_granules;
    fc_frame frames[$];
    fc_frame earlier[PORTS][$];
    fc_frame oldest[PORTS][$];
    fc_frame later[PORTS][$];
    fc_frame middle[PORTS][$];
    fc_frame young[PORTS][$];
    bit [31:0] drops_before[PORTS];
    bit [31:0] drops;
    bit [PORTS-1:0] dropped;
    string missing;
    real start;

    // two 256-byte frames, three header-only ones and a slot, less a granule
    frame_granules = (24 + 256 + OLDEST_GRANULE_BYTES - 1) / OLDEST_GRANULE_BYTES;
    for (int n = 0; n < PORTS; n++) begin
      quotas[n] = 3 * frame_granules + 2;
      configure_port(n, 1, 256);
    end
    set_quotas(quotas);
    links_up('1);
    for (int n = 0; n < PORTS; n++)
      peers[n].send(traffic.els_request(n, ELS_FLOGI, 0, 8));
    for (int n = 0; n < PORTS; n++)
      wait_accepts(n, 1, 5000);
    wait_transmitted(5000, "FLOGI accepts");
    for (int n = 0; n < PORTS; n++)
      reg_read(REG_POOL_DROPS + 4 * n, drops_before[n]);

    // W, X, W's end, U, Y, X's middle, U's end, Y's middle
    for (int n = 0; n < PORTS; n++) begin
      traffic.build_sequence(frames, n, 0, '{0, 0}, OLDEST_OTHER_SID, traffic.take_ox(n), 16'hFFFF, 8'h60, 16'h0, 1, 1);
      earlier[n] = frames;
      traffic.build_sequence(frames, n, 0, '{256, 8, 8}, fabric_id(n), traffic.take_ox(n), 16'hFFFF, 8'h61, 16'h0, 1, 1);
      frames[0].quota_drop = 1;
      oldest[n] = frames;
      traffic.build_sequence(frames, n, 0, '{0, 8, 8}, fabric_id(n), traffic.take_ox(n), 16'hFFFF, 8'h62, 16'h0, 1, 1);
      middle[n] = frames;
      traffic.build_sequence(frames, n, 0, '{256, 8}, fabric_id(n), traffic.take_ox(n), 16'hFFFF, 8'h63, 16'h0, 1, 1);
      young[n] = frames;
      traffic.build_sequence(frames, n, 0, '{0, 0}, OLDEST_OTHER_SID, traffic.take_ox(n), 16'hFFFF, 8'h65, 16'h0, 1, 1);
      later[n] = frames;
      peers[n].send(earlier[n][0]);
      peers[n].send(oldest[n][0]);
      peers[n].send(earlier[n][1]);
    end
    wait_released(5000, "W, opened just before X, on every port");
    for (int n = 0; n < PORTS; n++) begin
      peers[n].send(later[n][0]);
      peers[n].send(middle[n][0]);
    end
    oldest_ports_between();
    for (int n = 0; n < PORTS; n++)
      peers[n].send(oldest[n][1]);
    oldest_ports_between();
    for (int n = 0; n < PORTS; n++)
      peers[n].send(later[n][1]);
    oldest_ports_between();
    for (int n = 0; n < PORTS; n++)
      peers[n].send(middle[n][1]);
    oldest_ports_between();
    wait_released(10000, "W, U and the one-frame sequences around X and Y on every port");

    // Z's first frame leaves no slot
    for (int n = 0; n < PORTS; n++)
      peers[n].send(young[n][0]);
    for (int n = 0; n < PORTS; n++)
      wait_sent(n, 3000);
    start = $realtime;
    dropped = '0;
    while (dropped != '1) begin
      if ($realtime - start > 5000) begin
        missing = "";
        for (int n = 0; n < PORTS; n++)
          if (!dropped[n])
            missing = {missing, $sformatf(" %0d", n)};
        stop($sformatf("no quota drop on port(s)%s %.0f ns after Z's first frame left them without a slot", missing,
                       $realtime - start));
      end
      link_cycles(100);
      for (int n = 0; n < PORTS; n++) begin
        reg_read(REG_POOL_DROPS + 4 * n, drops);
        dropped[n] = drops != drops_before[n];
      end
    end

    // one drop each, then the last frames
    link_cycles(400);
    for (int n = 0; n < PORTS; n++) begin
      reg_read(REG_POOL_DROPS + 4 * n, drops);
      if (drops != drops_before[n] + 1)
        fail($sformatf("POOL_DROPS[%0d] rose by %0d when Z's first frame left no slot, expected one drop of X",
                       n, drops - drops_before[n]));
    end
    for (int n = 0; n < PORTS; n++) begin
      peers[n].send(middle[n][2]);
      peers[n].send(young[n][1]);
      peers[n].send(oldest[n][2]);
    end
    for (int n = 0; n < PORTS; n++)
      wait_sent(n, 3000);
    // X's last frame comes after Y's and Z's, so a release of X would follow theirs within 2 us
    start = $realtime;
    while (model.exact_releases_pending() > 0 || sink.busy() || $realtime - start < 2000) begin
      if (model.errors > 0)
        fail($sformatf("after the quota drop of X on every port: %s", model.first_error));
      if ($realtime - start > 5000) begin
        model.report_pending();
        fail($sformatf("Y and Z not released after the quota drop on every port: %s", model.first_error));
      end
      link_cycles(16);
    end
    if (model.errors > 0)
      fail($sformatf("after the quota drop of X on every port: %s", model.first_error));
  endtask

  // RUN: MINFRAMES
  task automatic run_minframes();
    for (int n = 0; n < PORTS; n++) begin
      configure_port(n, 4, 256);
      peers[n].empty_percent = 0;
      peers[n].rrdy_inside_percent = 0;
    end
    links_up('1);
    for (int n = 0; n < PORTS; n++)
      peers[n].send(traffic.els_request(n, ELS_FLOGI, 0, 4));
    for (int n = 0; n < PORTS; n++)
      wait_accepts(n, 1, 5000);
    wait_transmitted(5000, "accepts");
    if (main_part())
      for (int n = 0; n < PORTS; n++)
        for (int k = 0; k < 24; k++) begin
          int sizes[$];
          fc_frame frames[$];
          sizes.delete();
          repeat (rng_range(1, 4))
            sizes.push_back(0);

          // a frame without its EOF, ended by the next frame's SOF
          if (k % 8 == 3) begin
            traffic.build_sequence(frames, n, k % 16 == 3, '{payload(0, 128)}, fabric_id(n), traffic.take_ox(n),
                                   16'hFFFF, 8'(k), 16'h0, 1, 1);
            frames[0].fault = FAULT_NO_EOF;
            traffic.send_frames(n, frames);
          end
          traffic.send_exchange(n, 0, sizes);
        end

    if (selected("line_rate_single")) begin
      next_scenario("line_rate_single");
      line_rate(LINE_RATE_SEQUENCES, 1, "one-frame sequences at the line rate on every port");
    end
    if (selected("line_rate_open")) begin
      next_scenario("line_rate_open");
      line_rate(INDEXES, 0, "64 exchanges opened by one-frame first sequences at the line rate on every port");
    end
  endtask

  // MINFRAMES: ONE-FRAME SEQUENCES AT THE LINE RATE
  // Every fabric logs in with BB_Credit 8 and sends one-frame sequences of header-only frames,
  // 2 payload words on every seventh, six fill words apart at 31 words in 40 cycles. The
  // emulator takes every beat but drains far fewer sequences than eight links bring, so the
  // pool fills while the release queue is full. Every frame sent within credit must be staged,
  // and every port must end up holding its fabric back by credit, which shows that the pool
  // did fill. In line_rate_single each sequence ends its exchange, in line_rate_open each one
  // opens a new exchange until the port's 64 indexes are taken.
  localparam int LINE_RATE_SEQUENCES = 96;

  task automatic line_rate(int count, bit last_sequence, string what);
    int quotas[PORTS];
    bit [PORTS-1:0] credit_waited;
    real start;

    for (int n = 0; n < PORTS; n++) begin
      quotas[n] = 64;
      configure_port(n, 8, 256);
      peers[n].line_words = 31;
      peers[n].line_cycles = 40;
      peers[n].empty_percent = 0;
      peers[n].rrdy_inside_percent = 0;
    end
    set_quotas(quotas);
    links_up('1);
    for (int n = 0; n < PORTS; n++)
      peers[n].send(traffic.els_request(n, ELS_FLOGI, 0, 8));
    for (int n = 0; n < PORTS; n++)
      wait_accepts(n, 1, 5000);
    wait_transmitted(5000, "FLOGI accepts");

    // all ports start in the same cycle
    watch_losses();
    for (int n = 0; n < PORTS; n++)
      peers[n].hold_frames = 1;
    for (int n = 0; n < PORTS; n++)
      for (int k = 0; k < count; k++) begin
        fc_frame frames[$];
        traffic.build_sequence(frames, n, 0, '{k % 7 == 6 ? 8 : 0}, fabric_id(n), traffic.take_ox(n), 16'hFFFF,
                               8'(rng()), 16'(rng_range(0, 1000)), 1, last_sequence);
        traffic.send_frames(n, frames);
      end
    for (int n = 0; n < PORTS; n++)
      peers[n].hold_frames = 0;

    grant_wait_clear();
    request_watch = 1;
    credit_waited = '0;
    start = $realtime;
    for (int n = 0; n < PORTS; n++)
      while ((peers[n].queue.size() > 0 || peers[n].current != null) && $realtime - start < 10000) begin
        for (int m = 0; m < PORTS; m++)
          if (peers[m].outstanding >= peers[m].credit_limit)
            credit_waited[m] = 1;
        link_cycles(4);
      end
    request_watch = 0;
    line_rate_report();
    expect_staged('1, $sformatf("frames sent within credit, %s", what));
    for (int n = 0; n < PORTS; n++)
      if (!credit_waited[n])
        fail($sformatf("port %0d never held its fabric back by credit: the pool did not fill with %s", n, what));
  endtask

  function automatic void line_rate_report();
    if (!request_probes) begin
      $display("- %s: RX FIFO fill and grant waits not measured (no probes in this build)", scenario);
      return;
    end
    for (int n = 0; n < PORTS; n++)
      $display("- %s: port %0d RX FIFO peak %0d, longest wait %0d CLK_FAB cycles, most grants ahead %0d",
               scenario, n, fifo_peak[n], wait_cycles[n], wait_grants[n]);
  endfunction

  // RUN: TXPATH
  task automatic run_txpath();
    real start;
    tx_request request;
    for (int n = 0; n < PORTS; n++)
      configure_port(n, 1, 1024);
    links_up('1);

    // every port but 2: back-to-back frames on a transmit credit of 8 while its PCS often holds
    // the word, so that a low pcs_tx_ready meets every point of the six fill words between frames
    // (the peers check that at least six go out between two frames)
    for (int n = 0; n < PORTS; n++)
      if (n != 2)
        peers[n].send(traffic.els_request(n, ELS_FLOGI, 0, 8));
    for (int n = 0; n < PORTS; n++)
      if (n != 2)
        wait_accepts(n, 1, 5000);
    wait_transmitted(5000, "accepts");
    // One port at a time, so that the emulator stream keeps that port's TX FIFO full.
    for (int n = 0; n < PORTS; n++)
      if (n != 2) begin
        peers[n].ready_low_percent = 30;
        for (int k = 0; k < 24; k++)
          source.send(traffic.emulator_frame(n, payload(0, 64)));
        start = $realtime;
        while (source.queued(n) > 0) begin
          if ($realtime - start > 5000)
            fail($sformatf("port %0d did not take its short frames", n));
          link_cycles(8);
        end
      end
    wait_transmitted(20000, "short frames back to back");
    for (int n = 0; n < PORTS; n++)
      peers[n].ready_low_percent = 5;

    // port 2's one credit goes to the first of its small frames: its flag falls and the rest wait
    peers[2].hold_rrdy = 1;
    for (int k = 0; k < 4; k++)
      source.send(traffic.emulator_frame(2, 88));
    start = $realtime;
    while (emu_tx_port_ready[2] || source.queued(2) > 3 || model.ports[2].data.size() > 0) begin
      if ($realtime - start > 3000)
        fail("port 2 ready flag stayed high with its credit spent");
      link_cycles(8);
    end

    // the other ports keep sending meanwhile
    for (int k = 0; k < 3; k++)
      for (int n = 0; n < PORTS; n++)
        if (n != 2)
          source.send(traffic.emulator_frame(n, payload(0, 2112)));
    start = $realtime;
    while (model.exact_tx_pending() > model.ports[2].data.size() + model.ports[2].responses.size()) begin
      if ($realtime - start > 8000)
        fail("ports stalled behind port 2");
      link_cycles(16);
    end

    // port 2's link fails: what it queued is flushed, and so is what comes while it is down
    source.queue[2].delete();
    while (source.current != null)
      link_cycles(4);
    peers[2].start_nos();
    model.flush_expected(2);
    model.link_loss(2);
    wait_link_state(2, 0, 2000);
    for (int k = 0; k < 3; k++) begin
      request = traffic.emulator_frame(2, payload(0, 400));
      request.flushed = 1;
      source.send(request);
    end
    while (source.queued(2) > 0)
      link_cycles(8);
    link_cycles(200);
    expect_counter(port_reg(2, TX_FLUSHED), model.ports[2].tx_flushed, "port 2 TX_FLUSHED while down");

    // the link comes back in the middle of a long frame whose first beat was discarded
    request = traffic.emulator_frame(2, 2112);
    request.flushed = 1;
    source.send(request);
    start = $realtime;
    while (source.current == null || source.current.port != 2 || source.beat < 8) begin
      if ($realtime - start > 3000)
        fail("long frame to port 2 did not start");
      link_cycles(1);
    end
    peers[2].hold_rrdy = 0;
    peers[2].end_nos();
    start = $realtime;
    while (!peers[2].settled()) begin
      if ($realtime - start > 3000)
        fail("port 2 link did not come back");
      link_cycles(8);
    end
    if (source.queued(2) == 0)
      fail("port 2 link came back only after the long frame");

    // A class 2 login keeps the transmitter busy while the rest of that frame arrives. The rest
    // is discarded too, so the FIFO stays empty and the emulator is never held back. The flag may
    // fall only while an answer waits for the one credit.
    peers[2].send(traffic.els_request(2, ELS_PLOGI, 1, 4));
    while (source.queued(2) > 0) begin
      if (!emu_tx_port_ready[2] && model.ports[2].responses.size() == 0)
        fail("port 2 ready flag fell while it discarded the rest of a frame");
      link_cycles(1);
    end
    if (request.stalls != 0)
      fail($sformatf("port 2 held back a frame that it discards for %0d cycles", request.stalls));
    wait_accepts(2, 1, 5000);
    for (int k = 0; k < 2; k++)
      source.send(traffic.emulator_frame(2, payload(0, 600)));

    // port 2 too, back to back on the transmit credit of 4 of its login, its PCS often holding the word
    wait_transmitted(10000, "port 2 frames after its login");
    peers[2].ready_low_percent = 30;
    for (int k = 0; k < 24; k++)
      source.send(traffic.emulator_frame(2, payload(0, 64)));
    wait_transmitted(10000, "short frames back to back on port 2");
    peers[2].ready_low_percent = 5;

    // a gap inside an emulator frame runs port 5's FIFO dry
    wait_transmitted(10000, "before the underrun");
    request = traffic.emulator_frame(5, 640);
    request.gap_beat = 10;
    request.gap_cycles = 60;
    source.send(request);
    source.send(traffic.emulator_frame(5, 200));

    // a gap before a port may start the frame leaves the frame whole, on every port
    for (int n = 0; n < PORTS; n++) begin
      request = traffic.emulator_frame(n, payload(320, 640));
      request.gap_beat = rng_range(0, TX_START_BEATS - 2);
      request.gap_cycles = 60;
      source.send(request);
    end

    // a beat without emu_tx_first outside a frame
    wait_transmitted(10000, "underrun");
    request = traffic.emulator_frame(4, 64);
    request.stray = 1;
    source.send(request);
    while (!source.idle())
      link_cycles(8);
    source.send(traffic.emulator_frame(4, 100));
    for (int n = 0; n < PORTS; n++)
      traffic.send_exchange(n, 0, '{payload(0, 1024)});
  endtask

  // RUN: TXCREDIT
  // Port 3 is left without transmit credit while its flag is high: its R_RDYs are held and the last
  // credit goes to an ACK_1, a PRLI accept or a short emulator frame. The emulator's sample of the
  // flag is moved across the EOF of the frame that is answered, so that it falls before, inside and
  // after the race. The emulator then has a full-size frame for port 3 and frames for the other ports.
  // A stall counts while another port has room, and also while the addressed port's PCS takes words
  // and no answer of that port waits, which are the terms of the limit itself. The second is needed
  // because the other ports' flags stay low while the stream is inside a frame for a port without room.
  bit stream_watch = 0;
  int stream_limit = 16;             // emu_clk cycles of emu_tx_ready low
  int stream_run = 0;
  int stream_worst = 0;
  bit [2:0] stream_port = 0;

  always @(posedge emu_clk)
    if (stream_watch) begin
      bit [2:0] target;
      bit counted;
      target = emu_tx_first ? emu_tx_port : stream_port;
      if (emu_tx_valid && emu_tx_ready && emu_tx_first)
        stream_port <= emu_tx_port;
      counted = (emu_tx_port_ready & ~(8'b1 << target)) != 0
                || pcs_tx_ready[target] && model.ports[target].responses.size() == 0;
      if (emu_tx_valid && !emu_tx_ready && counted) begin
        stream_run++;
        if (stream_run > stream_worst)
          stream_worst = stream_run;
        if (stream_run > stream_limit)
          fail($sformatf("emu_tx_ready low for %0d cycles on a beat for port %0d (flags %b, %0d answers waiting)",
                         stream_run, target, emu_tx_port_ready, model.ports[target].responses.size()));
      end else begin
        stream_run = 0;
      end
    end

  int race_hits[3];

  task automatic credit_trial(int kind, int delay);
    tx_request request;
    bit [31:0] value;
    int sent_before;
    int answers_before;
    bit picked;
    bit answer_gone;
    real start;

    // port 3 back to one credit, then its R_RDYs are held
    peers[3].hold_rrdy = 0;
    wait_transmitted(10000, "port 3 before the trial");
    start = $realtime;
    reg_read(port_reg(3, LINK_STATUS), value);
    while (value[19:16] != 1) begin
      if ($realtime - start > 2000)
        fail($sformatf("port 3 transmit credit %0d before the trial, expected 1", value[19:16]));
      link_cycles(16);
      reg_read(port_reg(3, LINK_STATUS), value);
    end
    peers[3].hold_rrdy = 1;
    source.hold = 1;
    link_cycles(8);

    // what takes the last credit: an answer, or a two-beat frame just ahead of the long one
    sent_before = peers[3].frames_sent;
    answers_before = model.ports[3].responses.size();
    if (kind == 2)
      source.send(traffic.emulator_frame(3, 0));
    request = traffic.emulator_frame(3, 2112);
    source.send(request);
    if (kind == 0)
      traffic.send_exchange(3, 1, '{payload(0, 64)});
    if (kind == 1)
      peers[3].send(traffic.els_request(3, ELS_PRLI, 0, 0));
    start = $realtime;
    while (kind < 2 && peers[3].frames_sent == sent_before) begin
      if ($realtime - start > 2000)
        fail("port 3 peer did not send its frame");
      link_cycles(1);
    end
    link_cycles(delay);
    source.hold = 0;

    // the emulator takes port 3's frame only on a high flag
    picked = 0;
    answer_gone = 0;
    for (int k = 0; k < 200 && !picked; k++) begin
      @(posedge emu_clk);
      if (model.ports[3].responses.size() == answers_before)
        answer_gone = 1;
      if (source.current == request)
        picked = 1;
    end
    if (picked && (kind == 2 || !answer_gone))
      race_hits[kind]++;

    // the other ports are not held behind port 3
    for (int n = 0; n < PORTS; n++)
      if (n != 3)
        source.send(traffic.emulator_frame(n, payload(200, 800)));
    start = $realtime;
    forever begin
      int waiting;
      waiting = model.exact_tx_pending() - model.ports[3].data.size() - model.ports[3].responses.size();
      for (int n = 0; n < PORTS; n++)
        if (n != 3)
          waiting += source.queued(n);
      if (waiting == 0)
        break;
      if ($realtime - start > 6000)
        fail($sformatf("frames of the other ports held behind port 3 (%0d waiting)", waiting));
      link_cycles(16);
    end
    link_cycles(400);

    // the credit returns, and port 3's frame goes whole
    peers[3].hold_rrdy = 0;
    wait_transmitted(10000, "port 3 frame after its credit returned");
    if (verbose)
      $display("%.1f ns: trial %0d delay %0d: picked %0d with the answer %s, longest stall %0d", $realtime,
               kind, delay, picked, answer_gone ? "sent" : "waiting", stream_worst);
  endtask

  task automatic wait_credit(int n, int credit, string what);
    bit [31:0] value;
    real start;
    start = $realtime;
    reg_read(port_reg(n, LINK_STATUS), value);
    while (value[19:16] != credit) begin
      if ($realtime - start > 2000)
        fail($sformatf("port %0d transmit credit %0d %s, expected %0d", n, value[19:16], what, credit));
      link_cycles(16);
      reg_read(port_reg(n, LINK_STATUS), value);
    end
  endtask

  // HELD FIRST BEAT
  // Port 5's PCS holds its word, so the last beats of a 19-beat frame for port 5 stay in the steering
  // and a frame for port 3 queued behind it cannot go. Port 3's peer lets the EOF of a class 2 frame or
  // of a PRLI go as port 5's last beat is taken, so an answer then waits for port 3's one credit.
  // From the first beat of port 3's frame on, the peer keeps its R_RDYs back until that frame is on
  // the link, since a frame started on a high flag has its credit and needs none.
  localparam int HELD_PORT = 3;
  localparam int HOLDING_PORT = 5;
  localparam int HOLDER_BYTES = 280;
  localparam int HOLD_RELEASE = 3;   // emu_clk cycles before the end of the hold that port 5's PCS lets go
  localparam int START_LIMIT = 32;   // emu_clk cycles from the first beat taken to its SOF on the link
  localparam int TX_STALL_LIMIT = 16;
  localparam int HELD_CYCLES[3] = '{25, 60, 140};

  task automatic held_start_trial(int hold, bit prli);
    tx_request holder;
    tx_request request;
    bit [31:0] value;
    int cycle;
    int presented;
    int taken;
    int started;
    int low_run;
    bit last_taken;
    string answer;
    real start;

    answer = "an ACK_1";
    if (prli)
      answer = "a PRLI accept";
    wait_transmitted(10000, "before a held first beat");
    wait_credit(HELD_PORT, 1, "before a held first beat");
    wait_credit(HOLDING_PORT, 1, "before a held first beat");
    source.idle_percent = 0;

    // port 5's PCS holds the word, and port 3's peer waits at an EOF
    peers[HOLDING_PORT].ready_low_percent = 100;
    peers[HELD_PORT].hold_eof = 1;
    if (prli)
      peers[HELD_PORT].send(traffic.els_request(HELD_PORT, ELS_PRLI, 0, 0));
    else
      traffic.send_exchange(HELD_PORT, 1, '{64});
    start = $realtime;
    while (peers[HELD_PORT].current == null
           || peers[HELD_PORT].position != peers[HELD_PORT].stream_word.size() - 1) begin
      if ($realtime - start > 3000)
        fail("port 3 peer did not reach the EOF of its frame");
      link_cycles(1);
    end

    holder = traffic.emulator_frame(HOLDING_PORT, HOLDER_BYTES);
    request = traffic.emulator_frame(HELD_PORT, 600);
    request.sofi = 0;
    request.class2 = 0;
    request.frame.sof = OS_SOFN3;
    source.send(holder);
    start = $realtime;
    while (source.current != holder) begin
      if ($realtime - start > 3000)
        fail("port 5 did not take the frame that holds the stream");
      @(posedge emu_clk);
    end
    source.send(request);
    start = $realtime;
    forever begin
      @(posedge emu_clk);
      if (emu_tx_valid && emu_tx_ready && emu_tx_last && emu_tx_port == HOLDING_PORT)
        break;
      if ($realtime - start > 3000)
        fail("the last beat for port 5 never went in behind its held PCS");
    end
    peers[HELD_PORT].hold_eof = 0;

    // cycles counted from port 5's last beat
    presented = -1;
    taken = -1;
    started = -1;
    low_run = 0;
    last_taken = 0;
    for (cycle = 1; started < 0 || !last_taken; cycle++) begin
      @(posedge emu_clk);
      if (cycle == hold - HOLD_RELEASE)
        peers[HOLDING_PORT].ready_low_percent = 0;
      if (presented < 0 && emu_tx_valid && emu_tx_first && emu_tx_port == HELD_PORT) begin
        presented = cycle;
        peers[HELD_PORT].hold_rrdy = 1;
      end
      if (taken >= 0 && !last_taken) begin
        low_run = emu_tx_valid && !emu_tx_ready ? low_run + 1 : 0;
        if (low_run > TX_STALL_LIMIT)
          fail($sformatf("emu_tx_ready low for %0d cycles on port 3's frame, whose first beat was held %0d cycles",
                         low_run, taken - presented));
      end
      if (presented >= 0 && emu_tx_valid && emu_tx_ready && emu_tx_port == HELD_PORT) begin
        if (emu_tx_first)
          taken = cycle;
        if (emu_tx_last)
          last_taken = 1;
      end
      if (taken >= 0 && started < 0 && peers[HELD_PORT].in_frame && peers[HELD_PORT].incoming.sof == OS_SOFN3) begin
        started = cycle;
        peers[HELD_PORT].hold_rrdy = 0;
      end
      if (taken >= 0 && started < 0 && cycle - taken > START_LIMIT) begin
        reg_read(port_reg(HELD_PORT, LINK_STATUS), value);
        if (model.ports[HELD_PORT].responses.size() == 0)
          answer = {answer, " sent"};
        else
          answer = {answer, " waiting"};
        fail($sformatf("port 3's frame not on the link %0d cycles after its first beat, held %0d cycles, was taken (transmit credit %0d, %s)",
                       START_LIMIT, taken - presented, value[19:16], answer));
      end
      if (presented < 0 && cycle > hold + 400)
        fail("port 3's frame never started behind port 5's");
    end

    wait_transmitted(10000, "port 3 frame after its held first beat");
    source.idle_percent = 10;
    $display("txcredit: port 5 held %0d cycles with %s waiting on port 3: first beat for port 3 presented %0d cycles after port 5's last, held %0d, on the link %0d cycles after it was taken",
             hold, answer, presented, taken - presented, started - taken);
  endtask

  // LOGIN BELOW THE KEPT FRAMES
  // Port 6 logs in with a transmit credit of 3, then its PCS holds the word while it starts a 3-beat
  // frame and keeps its credit for two 2-beat frames behind it. A PLOGI then gives a BB_Credit of 1,
  // which the first frame already fills, so each of the other two must wait for an R_RDY, and the
  // login accept comes after both. The peer keeps its R_RDYs back for 400 link cycles after the PCS
  // lets go, so that a frame sent early shows as one beyond the credit.
  localparam int LOGIN_PORT = 6;

  task automatic login_below_kept();
    tx_request frames[3];
    bit [31:0] value;
    int kept_credit;
    int login_credit;
    int data_before;
    int accepts_before;
    real start;

    peers[LOGIN_PORT].send(traffic.els_request(LOGIN_PORT, ELS_FLOGI, 0, 3));
    wait_accepts(LOGIN_PORT, 1, 5000);
    wait_transmitted(5000, "accept on port 6");
    wait_credit(LOGIN_PORT, 3, "after its FLOGI");

    peers[LOGIN_PORT].ready_low_percent = 100;
    link_cycles(16);
    for (int k = 0; k < 3; k++) begin
      frames[k] = traffic.emulator_frame(LOGIN_PORT, k == 0 ? 24 : 8);
      source.send(frames[k]);
    end
    start = $realtime;
    while (source.queued(LOGIN_PORT) > 0) begin
      if ($realtime - start > 3000)
        fail($sformatf("port 6 took %0d of three frames on a transmit credit of 3", 3 - source.queued(LOGIN_PORT)));
      link_cycles(8);
    end
    link_cycles(64);
    reg_read(port_reg(LOGIN_PORT, LINK_STATUS), value);
    kept_credit = value[19:16];
    if (kept_credit != 2)
      fail($sformatf("port 6 transmit credit %0d with one frame started and two kept, expected 2", kept_credit));

    peers[LOGIN_PORT].hold_rrdy = 1;
    peers[LOGIN_PORT].send(traffic.els_request(LOGIN_PORT, ELS_PLOGI, 0, 1));
    wait_sent(LOGIN_PORT, 3000);
    link_cycles(200);
    reg_read(port_reg(LOGIN_PORT, LINK_STATUS), value);
    login_credit = value[19:16];
    data_before = peers[LOGIN_PORT].frames_received;
    accepts_before = peers[LOGIN_PORT].accepts;

    // the started frame goes, and the kept ones wait for R_RDYs that the peer still holds
    peers[LOGIN_PORT].ready_low_percent = 0;
    link_cycles(400);
    if (peers[LOGIN_PORT].frames_received - data_before != 1)
      fail($sformatf("port 6 sent %0d frames on a BB_Credit of 1 without an R_RDY", peers[LOGIN_PORT].frames_received - data_before));
    peers[LOGIN_PORT].hold_rrdy = 0;
    start = $realtime;
    while (model.ports[LOGIN_PORT].data.size() > 0 || model.ports[LOGIN_PORT].responses.size() > 0) begin
      if (peers[LOGIN_PORT].accepts > accepts_before && model.ports[LOGIN_PORT].data.size() > 0)
        fail("port 6 sent its login accept ahead of a frame whose credit it kept");
      if ($realtime - start > 2000)
        fail($sformatf("port 6 kept frames and login accept not sent within 2 us of the R_RDYs (%0d frames, %0d answers left)",
                       model.ports[LOGIN_PORT].data.size(), model.ports[LOGIN_PORT].responses.size()));
      link_cycles(4);
    end
    $display("txcredit: port 6 PLOGI with BB_Credit 1 at a credit of %0d with two frames kept: credit %0d after the request",
             kept_credit, login_credit);
  endtask

  // LOGIN BELOW THE FRAMES IN FLIGHT
  // Port 7 logs in with a transmit credit of 3 and sends two frames whose R_RDYs the peer keeps back.
  // A PLOGI then gives a BB_Credit of 1, so the port owes one R_RDY more than its new credit: neither
  // the login accept nor a new frame may go until both R_RDYs are back.
  localparam int OWING_PORT = 7;

  task automatic login_below_sent();
    bit [31:0] value;
    int sent_before;

    peers[OWING_PORT].send(traffic.els_request(OWING_PORT, ELS_FLOGI, 0, 3));
    wait_accepts(OWING_PORT, 1, 5000);
    wait_transmitted(5000, "accept on port 7");
    wait_credit(OWING_PORT, 3, "after its FLOGI");

    peers[OWING_PORT].hold_rrdy = 1;
    for (int k = 0; k < 2; k++)
      source.send(traffic.emulator_frame(OWING_PORT, 64));
    wait_transmitted(3000, "two frames on port 7");
    wait_credit(OWING_PORT, 1, "with two frames in flight");

    peers[OWING_PORT].send(traffic.els_request(OWING_PORT, ELS_PLOGI, 0, 1));
    wait_sent(OWING_PORT, 3000);
    link_cycles(200);
    source.send(traffic.emulator_frame(OWING_PORT, 64));
    sent_before = peers[OWING_PORT].frames_received;
    link_cycles(400);
    if (peers[OWING_PORT].frames_received != sent_before)
      fail($sformatf("port 7 sent %0d frames with two in flight on a BB_Credit of 1", peers[OWING_PORT].frames_received - sent_before));
    reg_read(port_reg(OWING_PORT, LINK_STATUS), value);
    if (value[19:16] != 0)
      fail($sformatf("port 7 shows transmit credit %0d while it owes the fabric a frame", value[19:16]));

    peers[OWING_PORT].hold_rrdy = 0;
    wait_transmitted(2000, "port 7 login accept and frame once its R_RDYs came back");
  endtask

  task automatic run_txcredit();
    bit [31:0] value;
    real start;
    for (int n = 0; n < PORTS; n++) begin
      configure_port(n, 1, 1024);
      peers[n].ready_low_percent = 0;
    end
    write_templates(3);
    links_up('1);
    sink.ready_percent = 100;
    stream_watch = 1;

    // port 0, on 8 credits, takes full-size frames back to back while the others have room
    peers[0].send(traffic.els_request(0, ELS_FLOGI, 0, 8));
    wait_accepts(0, 1, 5000);
    wait_transmitted(5000, "accept on port 0");
    for (int k = 0; k < 24; k++)
      source.send(traffic.emulator_frame(0, payload(0, 2112)));
    wait_transmitted(40000, "frames back to back on port 0");

    // credit gone well before the emulator looks, then the race at every few cycles after the EOF
    for (int kind = 0; kind < 2; kind++) begin
      credit_trial(kind, 400);
      for (int delay = 0; delay <= 48; delay += 4)
        credit_trial(kind, delay);
    end
    // a short frame takes the last credit and the long one follows at once
    for (int k = 0; k < 6; k++)
      credit_trial(2, 0);
    $display("txcredit: long frames taken while the answer still waited: %0d behind ACK_1, %0d behind LS_ACC",
             race_hits[0], race_hits[1]);
    $display("txcredit: long frames taken before the credit of a short frame came back: %0d", race_hits[2]);
    $display("FIGURE stream_stall_cycles %0d", stream_worst);
    if (race_hits[0] < 2 || race_hits[1] < 2)
      fail("the emulator never sampled a high flag while an answer waited for the last credit");
    stream_watch = 0;

    // a first beat held behind another port, and logins below the credit in use
    foreach (HELD_CYCLES[k]) begin
      if (selected($sformatf("held%0d_ack", HELD_CYCLES[k])))
        held_start_trial(HELD_CYCLES[k], 0);
      if (selected($sformatf("held%0d_accept", HELD_CYCLES[k])))
        held_start_trial(HELD_CYCLES[k], 1);
    end
    if (selected("login_below_kept"))
      login_below_kept();
    if (selected("login_below_sent"))
      login_below_sent();

    // port 0's link fails with whole frames queued behind its held PCS, which the FIFO discards
    peers[0].ready_low_percent = 100;
    for (int k = 0; k < 4; k++)
      source.send(traffic.emulator_frame(0, payload(0, 8)));
    start = $realtime;
    while (!source.idle()) begin
      if ($realtime - start > 3000)
        fail("port 0 did not take its frames behind a held PCS");
      link_cycles(8);
    end
    link_cycles(64);
    model.link_loss(0);
    peers[0].ready_low_percent = 0;
    peers[0].start_nos();
    wait_link_state(0, 0, 2000);
    peers[0].end_nos();
    start = $realtime;
    while (!peers[0].settled()) begin
      if ($realtime - start > 3000)
        fail("port 0 link did not come back");
      link_cycles(8);
    end
    reg_read(port_reg(0, TX_FLUSHED), value);
    if (value == 0)
      fail("port 0 discarded none of the frames queued when its link failed");

    for (int n = 0; n < PORTS; n++)
      peers[n].ready_low_percent = 5;
  endtask

  // LINK LOSS BEHIND AN EOF
  // The last frame of an unfinished first sequence is sent with the link lost just behind its EOF:
  // OLS after gap fill words, or a LINK_CTRL write that starts gap cycles before the EOF is let go.
  // Its descriptor comes before every abort, so once staged its sequence is released ahead of the
  // notices. Near a disable the frame may be cut instead, but a whole frame is never refused, since
  // its exchange ends only when link_up falls.
  int behind_staged = 0;
  int behind_refused = 0;
  int behind_cut = 0;

  task automatic loss_behind_eof(bit by_disable, int gap);
    fc_frame frames[$];
    fc_frame last_frame;
    bit [31:0] staged_before;
    bit [31:0] refused_before;
    bit [31:0] staged;
    bit [31:0] refused;
    bit [31:0] value;
    int released;
    int sent;
    real start;

    traffic.build_sequence(frames, 0, 0, '{64, 64}, fabric_id(0), traffic.take_ox(0), 16'hFFFF, 8'h40, 16'h0, 1, 0);
    last_frame = frames.pop_back();
    last_frame.at_loss = by_disable;
    traffic.send_frames(0, frames);
    for (int k = 0; k < 2; k++) begin
      traffic.build_sequence(frames, 0, 0, '{64}, fabric_id(0), traffic.take_ox(0), 16'hFFFF, 8'(k), 16'h0, 1, 0);
      traffic.send_frames(0, frames);
    end
    wait_sent(0, 3000);
    wait_released(10000, "port 0 sequences before the loss");
    reg_read(port_reg(0, RX_FRAMES), staged_before);
    reg_read(port_reg(0, RX_REFUSED), refused_before);
    released = model.sequences_released;
    sent = peers[0].frames_sent;

    // loss
    if (by_disable) begin
      peers[0].hold_eof = 1;
      peers[0].send(last_frame);
      start = $realtime;
      while (peers[0].current != last_frame || peers[0].position != peers[0].stream_word.size() - 1) begin
        if ($realtime - start > 3000)
          fail("port 0 peer did not reach the EOF of its frame");
        link_cycles(1);
      end
      link_cycles(8);
      @(posedge ahb_hclk);
      fork
        begin
          link_cycles(gap);
          peers[0].hold_eof = 0;
        end
        reg_write(port_reg(0, LINK_CTRL), 0);
      join

      // The peer ends the frame, or drops it once it sees the port's OLS.
      start = $realtime;
      while (peers[0].current != null) begin
        if ($realtime - start > 1000)
          fail("port 0 peer kept its frame after the disable");
        link_cycles(1);
      end
    end else begin
      peers[0].ols_gap = gap;
      peers[0].send(last_frame);
      start = $realtime;
      while (peers[0].active()) begin
        if ($realtime - start > 3000)
          fail("port 0 peer did not start OLS behind its frame");
        link_cycles(1);
      end
    end
    model.link_loss(0);
    wait_released(10000, "notices of port 0 after a loss behind an EOF");

    // outcome of the frame
    reg_read(port_reg(0, RX_FRAMES), value);
    staged = value - staged_before;
    reg_read(port_reg(0, RX_REFUSED), value);
    refused = value - refused_before;
    if (staged + refused > 1 || peers[0].frames_sent == sent && staged + refused != 0 || refused != 0)
      fail($sformatf("port 0 counted %0d staged and %0d refused for one frame at the %s (gap %0d)", staged,
                     refused, by_disable ? "disable" : "OLS", gap));
    if (staged != model.sequences_released - released)
      fail($sformatf("port 0 staged %0d frame at the %s (gap %0d) and released %0d sequences before the notices",
                     staged, by_disable ? "disable" : "OLS", gap, model.sequences_released - released));
    if (by_disable && peers[0].frames_sent != sent) begin
      model.ports[0].rx_frames.unmaybe();
      model.ports[0].rx_refused.unmaybe();
      model.ports[0].rx_frames.add(staged);
      model.ports[0].rx_refused.add(refused);
    end
    if (by_disable) begin
      behind_staged += staged;
      behind_refused += refused;
      behind_cut += 1 - staged - refused;
    end

    // link back
    if (by_disable)
      reg_write(port_reg(0, LINK_CTRL), 1);
    start = $realtime;
    while (!peers[0].settled()) begin
      if ($realtime - start > 5000)
        fail("port 0 link did not come back after a loss behind an EOF");
      link_cycles(8);
    end
    link_cycles(100);
    reg_read(REG_POOL_USED, value);
    if (value % slot_granules(model.ports[0].rdfs) != 0)
      fail($sformatf("POOL_USED[0] reads %0d after a loss behind an EOF, not whole slots of %0d", value,
                     slot_granules(model.ports[0].rdfs)));
  endtask

  // FRAMES PAST BB_CREDIT, THEN LINK LOSS
  // Port 0 logs in with BB_Credit credit and POOL_QUOTA[0] at exactly that many slots. The peer sends
  // credit full-slot frames, whose sequences the emulator holds in the pool, and then extra short
  // frames past its credit, which wait in the RX FIFO with no slot behind them. The link is lost
  // (kind 0 OLS, 1 NOS, 2 LINK_CTRL disable) and let back, and only then is the quota raised.
  // link_up must fall within 24 + 6 x extra CLK_FAB cycles of the raise, which the bench sees as LR
  // from the port at most BEYOND_EXIT_CYCLES later. The extra frames are staged and released ahead
  // of the loss's notices.
  localparam int BEYOND_RDFS = 256;
  localparam int BEYOND_PAYLOAD = 8;
  localparam int BEYOND_EXIT_CYCLES = 4;              // CLK_FAB, link_up falling to LR on pcs_tx
  int beyond_worst = 0;

  task automatic loss_beyond_credit(int credit, int extra, int kind);
    fc_frame frames[$];
    int sizes[$];
    string what;
    int slot;
    int staged;
    int accepts;
    int cycles;
    bit [31:0] frames_before;
    bit [31:0] status;
    bit [31:0] value;
    longint raised;
    real start;

    case (kind)
      0: what = "OLS";
      1: what = "NOS";
      2: what = "disable";
      default: what = "rst_link";
    endcase
    what = $sformatf("%s with %0d frames past BB_Credit %0d", what, extra, credit);
    slot = slot_granules(BEYOND_RDFS);

    // login with the quota at the login's slots
    reg_write(port_reg(0, LINK_CTRL), 0);
    model.link_loss(0);
    wait_link_state(0, 0, 2000);
    configure_port(0, credit, BEYOND_RDFS);
    reg_write(REG_POOL_QUOTA, credit * slot);
    reg_write(port_reg(0, LINK_CTRL), 1);
    start = $realtime;
    while (!peers[0].settled()) begin
      if ($realtime - start > 3000)
        fail("port 0 link did not come up for a login");
      link_cycles(8);
    end
    accepts = peers[0].accepts;
    peers[0].send(traffic.els_request(0, ELS_PLOGI, 0, 1));
    wait_accepts(0, accepts + 1, 5000);
    wait_transmitted(5000, "port 0 login accept");
    expect_slots_held(0, credit);

    // the frames within the credit fill its slots and stay in the pool
    sink.hold_ready = 1;
    reg_read(port_reg(0, RX_FRAMES), frames_before);
    for (int k = 0; k < credit + extra; k++) begin
      sizes = '{k < credit ? BEYOND_RDFS : BEYOND_PAYLOAD};
      traffic.build_sequence(frames, 0, 0, sizes, fabric_id(0), traffic.take_ox(0), 16'hFFFF, 8'(k), 16'h0, 1, 0);
      traffic.send_frames(0, frames);
    end
    peers[0].beyond_credit = extra;
    wait_sent(0, 5000);
    peers[0].beyond_credit = 0;
    link_cycles(200);
    reg_read(REG_POOL_USED, value);
    if (value <= (credit - 1) * slot || value > credit * slot || peers[0].outstanding != credit + extra)
      fail($sformatf("port 0 POOL_USED %0d with %0d frames outstanding before the %s, expected no room for a slot and %0d",
                     value, peers[0].outstanding, what, credit + extra));
    staged = value + extra * frame_granules(24 + BEYOND_PAYLOAD);

    // loss while the extra frames wait, then the link is let back
    case (kind)
      0: peers[0].start_ols();
      1: peers[0].start_nos();
      2: reg_write(port_reg(0, LINK_CTRL), 0);
      default: begin
        reset_checks = 1;
        disturbed = 1;
        model.settling = 1;
        #(period_ns / 3.0);
        rst_link_n = 1'b0;
      end
    endcase
    for (int n = 0; n < PORTS; n++)
      if (n == 0 || kind == 3)
        model.link_loss(n);
    link_cycles(300);
    reg_read(port_reg(0, LINK_STATUS), status);
    if (status[1:0] != 0)
      fail($sformatf("port 0 LINK_STATUS %h after the %s, expected OFFLINE", status, what));
    if (kind == 1) begin
      peers[0].login_credit = 0;
      peers[0].port_login_limit = 0;
      peers[0].end_nos();
    end
    if (kind == 2)
      reg_write(port_reg(0, LINK_CTRL), 1);

    // quota raised, with room for the extra frames and a slot beyond: link_up falls once the extra
    // frames are written, and OFFLINE ends with LR. Under rst_link the quota is raised while the
    // reset holds, so a slot is ready from the reset's release on.
    if (kind == 3) begin
      reg_write(REG_POOL_QUOTA, (credit + 3) * slot + extra);
      link_cycles(60);
      release_pin(rst_link_n);
      reset_checks = 0;
    end else begin
      link_cycles(300);
      reg_read(port_reg(0, LINK_STATUS), status);
      if (status[1:0] != 0)
        fail($sformatf("port 0 left OFFLINE after the %s while its quota allowed no slot (LINK_STATUS %h)", what,
                       status));
      reg_write(REG_POOL_QUOTA, (credit + 3) * slot + extra);
    end
    raised = peers[0].cycle;
    while (pcs_tx_data[0] == OS_OLS && peers[0].cycle - raised < 4000)
      link_cycles(1);
    cycles = int'(peers[0].cycle - raised) / 2;
    if (pcs_tx_data[0] == OS_OLS) begin
      reg_read(port_reg(0, LINK_STATUS), status);
      reg_read(REG_POOL_USED, value);
      fail($sformatf("port 0 held in OFFLINE %0d CLK_FAB cycles after its quota allowed slots for the %s (LINK_STATUS %h, POOL_USED %0d)",
                     cycles, what, status, value));
    end
    if (cycles > 24 + 6 * extra + BEYOND_EXIT_CYCLES)
      fail($sformatf("port 0 left OFFLINE %0d CLK_FAB cycles after its quota allowed slots for the %s, limit %0d",
                     cycles, what, 24 + 6 * extra + BEYOND_EXIT_CYCLES));
    if (cycles > beyond_worst)
      beyond_worst = cycles;

    // LINK_STATUS and POOL_USED from the first AHB cycle after the port is back in ACTIVE
    start = $realtime;
    while (pcs_tx_data[0] != OS_IDLE && pcs_tx_data[0] != OS_RRDY) begin
      if ($realtime - start > 3000)
        fail($sformatf("port 0 link did not come back after the %s", what));
      link_cycles(1);
    end
    reg_read(port_reg(0, LINK_STATUS), status);
    reg_read(REG_POOL_USED, value);
    if (status[1:0] != 3 || status[11:8] != 1 || status[19:16] != 1)
      fail($sformatf("port 0 LINK_STATUS %h as its link came back after the %s, expected ACTIVE, 1 slot and transmit credit 1",
                     status, what));
    if (value != staged + slot && value != staged + 2 * slot)
      fail($sformatf("POOL_USED[0] reads %0d as the link came back after the %s, expected %0d staged and 1 or 2 slots",
                     value, what, staged));
    if (kind == 3) begin
      wait_links_settled(5000);
      disturbed = 0;
      model.settling = 0;
    end

    // the extra frames are staged, and released ahead of the notices
    sink.hold_ready = 0;
    wait_released(20000, $sformatf("port 0 sequences and notices after the %s", what));
    reg_read(port_reg(0, RX_FRAMES), value);
    if (value - frames_before != credit + extra)
      fail($sformatf("port 0 staged %0d of the %0d frames sent before the %s", value - frames_before, credit + extra,
                     what));

    // traffic both ways
    traffic.send_exchange(0, 0, '{64});
    source.send(traffic.emulator_frame(0, 64));
    wait_released(10000, $sformatf("port 0 exchange after the %s", what));
    wait_transmitted(10000, $sformatf("port 0 emulator frame after the %s", what));
    reg_read(REG_POOL_USED, value);
    if (value % slot != 0)
      fail($sformatf("POOL_USED[0] reads %0d after the %s, not whole slots of %0d", value, what, slot));
  endtask

  // RUN: LINKRESET
  task automatic run_linkreset();
    int quotas[PORTS];
    int lost_ports[$] = '{1, 2, 4, 6, 7};
    int frames_before;
    bit [31:0] value;
    fc_frame frames[$];
    real start;

    for (int n = 0; n < PORTS; n++)
      configure_port(n, n == 3 ? 2 : 1, 512);
    quotas = '{64, 64, 64, 18, 64, 64, 64, 64};
    set_quotas(quotas);
    links_up('1);
    peers[3].send(traffic.els_request(3, ELS_PLOGI, 0, 1));
    wait_accepts(3, 1, 5000);
    wait_transmitted(5000, "accept");
    expect_slots_held(3, 2);

    // port 3 owes two R_RDYs that its quota cannot back while the emulator holds its frames
    sink.hold_ready = 1;
    traffic.send_exchange(3, 0, '{512});
    traffic.send_exchange(3, 0, '{512});
    wait_sent(3, 3000);
    link_cycles(800);
    if (peers[3].outstanding != 2)
      fail($sformatf("port 3 returned R_RDY without a slot (%0d outstanding)", peers[3].outstanding));

    // link reset from the fabric: owed R_RDYs cancelled, LRR only with two slots held
    peers[3].lrr_seen_cycle = -1;
    peers[3].start_link_reset();
    link_cycles(2000);
    if (peers[3].lrr_seen_cycle >= 0)
      fail("port 3 answered LRR before it held its BB_Credit slots");
    reg_read(port_reg(3, LINK_STATUS), value);
    if (value[1:0] != 2 || value[11:8] != 0)
      fail($sformatf("port 3 LINK_STATUS %h during the link reset, expected LRR_SEND with no slot", value));
    sink.hold_ready = 0;
    start = $realtime;
    while (!peers[3].active()) begin
      if ($realtime - start > 5000)
        fail("port 3 did not finish the link reset once its frames were released");
      link_cycles(8);
    end
    expect_slots_held(3, 2);
    for (int k = 0; k < 4; k++)
      traffic.send_exchange(3, 0, '{512});

    // a plain link reset on port 0 with R_RDYs owed
    for (int k = 0; k < 3; k++)
      traffic.send_exchange(0, 0, '{512});
    wait_sent(0, 3000);
    peers[0].start_link_reset();
    start = $realtime;
    while (!peers[0].active()) begin
      if ($realtime - start > 3000)
        fail("port 0 link reset did not finish");
      link_cycles(8);
    end
    traffic.send_exchange(0, 0, '{512});

    // link loss on port 5 with five exchanges open, two of them unfinished
    for (int k = 0; k < 3; k++) begin
      traffic.build_sequence(frames, 5, 0, '{128, 128}, fabric_id(5), traffic.take_ox(5), 16'hFFFF, 8'(k), 16'h0, 1, 0);
      traffic.send_frames(5, frames);
    end
    for (int k = 0; k < 2; k++) begin
      traffic.build_sequence(frames, 5, 0, '{128, 128, 128}, fabric_id(5), traffic.take_ox(5), 16'hFFFF, 8'(k), 16'h0, 1, 1);
      frames.pop_back();
      traffic.send_frames(5, frames);
    end
    wait_sent(5, 3000);
    wait_released(10000, "port 5 first sequences");
    link_cycles(200);
    peers[5].start_nos();
    model.link_loss(5);
    wait_released(10000, "notices of port 5");
    link_cycles(200);
    reg_expect(REG_POOL_USED + 4 * 5, 0, "POOL_USED[5] after link loss");
    peers[5].end_nos();
    start = $realtime;
    while (!peers[5].active()) begin
      if ($realtime - start > 3000)
        fail("port 5 link did not come back");
      link_cycles(8);
    end
    traffic.send_exchange(5, 0, '{256, 256});

    // link loss by disable on port 6 with one exchange open
    traffic.build_sequence(frames, 6, 0, '{128}, fabric_id(6), traffic.take_ox(6), 16'hFFFF, 8'h33, 16'h0, 1, 0);
    traffic.send_frames(6, frames);
    wait_sent(6, 3000);
    wait_released(10000, "port 6 first sequence");
    reg_write(port_reg(6, LINK_CTRL), 0);
    model.link_loss(6);
    wait_released(10000, "notice of port 6");
    reg_write(port_reg(6, LINK_CTRL), 1);
    start = $realtime;
    while (!peers[6].active()) begin
      if ($realtime - start > 3000)
        fail("port 6 link did not come back");
      link_cycles(8);
    end
    traffic.send_exchange(6, 0, '{256});

    // port 6: an ACK_1 waits for transmit credit through a link reset
    // The peer keeps back its R_RDYs, so the second ACK_1 of a class 2 sequence is still queued
    // when the link reset restores the credit. The PCS then holds most words, so the ACK_1 is
    // ready before six fill words have gone out after the LRR, and must wait for them.
    wait_sent(6, 3000);
    wait_transmitted(5000, "port 6 frames before its link reset");
    peers[6].hold_rrdy = 1;
    frames_before = peers[6].frames_received;
    traffic.send_exchange(6, 1, '{64, 64});
    wait_sent(6, 3000);
    link_cycles(300);
    if (peers[6].frames_received != frames_before + 1)
      fail($sformatf("port 6 sent %0d frames on a transmit credit of 1", peers[6].frames_received - frames_before));
    peers[6].ready_low_percent = 85;
    peers[6].start_link_reset();
    peers[6].hold_rrdy = 0;
    start = $realtime;
    while (peers[6].frames_received != frames_before + 2) begin
      if ($realtime - start > 3000)
        stop($sformatf("port 6 sent %0d of its 2 ACK_1 frames by the end of the link reset (peer state %0d)",
                       peers[6].frames_received - frames_before, peers[6].state));
      link_cycles(8);
    end
    peers[6].ready_low_percent = 5;

    // OLS from the fabric in ACTIVE, twice on each of five ports, one port at a time. Each port has
    // two exchanges open after their first sequence and then two with a sequence unfinished, of two
    // and of three frames. The lengths differ so that a walk of one in place of the other shows in
    // POOL_USED, which afterwards holds whole slots only.
    for (int round = 0; round < 2; round++)
      foreach (lost_ports[i]) begin
        int n;
        n = lost_ports[i];
        for (int k = 0; k < 4; k++) begin
          int sizes[$];
          sizes = k == 3 ? '{64, 64, 64, 64} : '{64, 64, 64};
          if (k < 2)
            sizes = '{128};
          traffic.build_sequence(frames, n, 0, sizes, fabric_id(n), traffic.take_ox(n), 16'hFFFF, 8'(k), 16'h0, 1, 0);
          if (k >= 2)
            frames.pop_back();
          traffic.send_frames(n, frames);
        end
        wait_sent(n, 3000);
        wait_released(10000, "first sequences before OLS");
        link_cycles(rng_range(1, 7));
        peers[n].start_ols();
        model.link_loss(n);
        wait_released(10000, "notices after OLS");
        start = $realtime;
        while (!peers[n].settled()) begin
          if ($realtime - start > 5000)
            fail($sformatf("port %0d link did not come back after OLS", n));
          link_cycles(8);
        end
        link_cycles(200);
        reg_read(REG_POOL_USED + 4 * n, value);
        if (value % slot_granules(model.ports[n].rdfs) != 0)
          fail($sformatf("POOL_USED[%0d] reads %0d after the notices, not whole slots of %0d", n, value,
                         slot_granules(model.ports[n].rdfs)));
      end
    // port 0: link loss just behind an EOF, by OLS and by a disable
    peers[0].empty_percent = 0;
    peers[0].line_words = peers[0].line_cycles;
    peers[0].rrdy_inside_percent = 0;
    for (int gap = 0; gap < 4; gap++)
      loss_behind_eof(0, gap);
    for (int gap = 0; gap < 24; gap++)
      loss_behind_eof(1, gap);
    $display("run linkreset: frames behind a disable on port 0: %0d staged, %0d refused, %0d cut", behind_staged,
             behind_refused, behind_cut);
    peers[0].line_words = 7;
    peers[0].rrdy_inside_percent = 2;

    // port 0: frames past BB_Credit waiting in the RX FIFO at a link loss
    peers[0].ready_low_percent = 0;
    if (selected("beyond_ols"))
      loss_beyond_credit(2, 3, 0);
    if (selected("beyond_nos"))
      loss_beyond_credit(2, 3, 1);
    if (selected("beyond_disable"))
      loss_beyond_credit(2, 3, 2);
    if (selected("beyond_credit1"))
      loss_beyond_credit(1, 3, 0);
    if (selected("beyond_credit15"))
      loss_beyond_credit(15, 3, 0);
    if (selected("beyond_rst_link"))
      loss_beyond_credit(2, 3, 3);
    $display("run linkreset: frames past BB_Credit on port 0: OFFLINE left at most %0d CLK_FAB cycles after the quota allowed their slots",
             beyond_worst);
    peers[0].empty_percent = 5;
    peers[0].ready_low_percent = 5;
    reg_write(REG_POOL_QUOTA, 64);
    traffic.send_exchange(4, 0, '{256});

    // port 2: frames cut by a link reset behind their last data word and behind their CRC
    if (selected("cut_after_data"))
      foreach (cut_holds[i])
        cut_after_data(2, cut_holds[i]);
    if (selected("cut_answer"))
      cut_answer(2);

    // port 3: the PCS holds the EOF as the link leaves ACTIVE
    if (selected("eof_held"))
      foreach (eof_delays[i])
        foreach (eof_triggers[k])
          cut_after_data(3, 0, eof_delays[i], eof_triggers[k]);

    // port 7: a short link reset while emulator frames stream back to back
    if (selected("split_frames") || selected("cut_at_sof"))
      split_frames_setup(7);
    if (selected("split_frames"))
      foreach (split_delays[i])
        foreach (split_holds[k])
          split_frames(7, split_delays[i], split_holds[k]);

    // port 7: the link reset comes as the framer starts B or C
    if (selected("cut_at_sof")) begin
      for (int trial = 0; trial < CUT_SOF_TRIALS; trial++)
        cut_at_sof(7, trial);
      $display("run linkreset: cut_at_sof: %0d trials, %0d with a frame cut before its SOF reached the pins, %0d with frames flushed",
               CUT_SOF_TRIALS, cut_sof_unseen, cut_sof_flushed);
    end
    if (selected("split_frames") || selected("cut_at_sof"))
      split_frames_done(7);
  endtask

  // LINK RESET: FRAMES CUT BEHIND THEIR LAST DATA WORD
  // The fabric starts LR as the frame's SOF is on the pins, and the PCS
  // then holds the frame for a few cycles, which moves the cut earlier in
  // it. Holds of 1 and 0 cycles cut the emulator frame right behind its last
  // data word and one word away from it, in an order set by the CLK_FAB
  // phase of the SOF.
  int cut_holds[$] = '{1, 0};

  // LINK RESET: AN EOF HELD BY THE PCS AS THE LINK LEAVES ACTIVE
  // The fabric starts LR 1 to 3 cycles after the frame's SOF, and the PCS
  // holds pcs_tx_ready low for 32 cycles from the frame's seventh or eighth
  // word on, so that the link leaves ACTIVE while the EOF waits behind the
  // held word or in it. An EOF that reaches the pins still counts the frame
  // in TX_FRAMES; one that does not counts it in TX_UNDERRUNS.
  int eof_delays[$] = '{1, 2, 3};
  int eof_triggers[$] = '{7, 8};

  task automatic link_reset_at_eof(int n, int delay, int trigger);
    real start;
    link_cycles(delay);
    peers[n].start_link_reset();
    start = $realtime;
    while (peers[n].in_frame && peers[n].incoming.words.size() < trigger) begin
      if ($realtime - start > 500)
        break;
      link_cycles(1);
    end
    peers[n].ready_low_percent = 100;
    link_cycles(32);
    peers[n].ready_low_percent = 0;
    start = $realtime;
    while (!peers[n].settled()) begin
      if ($realtime - start > 5000)
        fail($sformatf("port %0d did not finish the link reset", n));
      link_cycles(8);
    end
  endtask

  task automatic wait_tx_sof(int n, string what);
    real start;
    start = $realtime;
    do begin
      link_cycles(1);
      if ($realtime - start > 5000)
        fail($sformatf("port %0d never sent %s", n, what));
    end while (!(pcs_tx_ctrl[n] == CTRL_OS && pcs_tx_data[n] inside {OS_SOFI2, OS_SOFN2, OS_SOFI3, OS_SOFN3}));
  endtask

  task automatic link_reset_at_sof(int n, int hold);
    real start;
    peers[n].start_link_reset();
    peers[n].ready_low_percent = 100;
    link_cycles(hold);
    peers[n].ready_low_percent = 0;
    start = $realtime;
    while (!peers[n].settled()) begin
      if ($realtime - start > 5000)
        fail($sformatf("port %0d did not finish the link reset", n));
      link_cycles(8);
    end
  endtask

  task automatic cut_after_data(int n, int hold, int eof_delay = -1, int eof_trigger = 0);
    fc_frame frames[$];
    tx_request reply;
    bit [15:0] ox_id;
    bit [31:0] sent_before;
    bit [31:0] cut_before;
    bit [31:0] sent;
    bit [31:0] cut;
    int received;
    int index;
    int reused;
    bit whole;
    string how;

    peers[n].empty_percent = 0;
    peers[n].ready_low_percent = 0;
    ox_id = traffic.take_ox(n);
    traffic.build_sequence(frames, n, 0, '{16}, fabric_id(n), ox_id, 16'hFFFF, 8'h40, 16'h0, 1, 0);
    traffic.send_frames(n, frames);
    wait_index(n, fabric_id(n), ox_id, index);
    wait_released(10000, "exchange that the cut frame ends");
    wait_transmitted(5000, "frames ahead of the cut frame");
    reg_read(port_reg(n, TX_FRAMES), sent_before);
    reg_read(port_reg(n, TX_UNDERRUNS), cut_before);
    received = peers[n].frames_received;

    reply = traffic.emulator_frame(n, 8);
    reply.frame.words[2][FCTL_LAST_SEQUENCE] = 1;
    reply.frame.words[2][FCTL_END_SEQUENCE] = 1;
    reply.frame.eof = OS_EOFT;
    reply.frame.words[4] = {ox_id, 16'(index)};
    source.send(reply);
    wait_tx_sof(n, "the frame that ends its exchange");
    model.data_at_risk(model.ports[n]);
    if (eof_delay < 0)
      link_reset_at_sof(n, hold);
    else
      link_reset_at_eof(n, eof_delay, eof_trigger);

    reg_read(port_reg(n, TX_FRAMES), sent);
    reg_read(port_reg(n, TX_UNDERRUNS), cut);
    whole = peers[n].frames_received != received;
    how = eof_delay < 0 ? $sformatf("LR at its SOF, %0d cycles held", hold)
                        : $sformatf("LR %0d cycles after its SOF, held from word %0d", eof_delay, eof_trigger);
    $display("run linkreset: %s: %0d of %0d words and %s, TX_FRAMES +%0d, TX_UNDERRUNS +%0d",
             how, peers[n].incoming.words.size(), reply.frame.words.size() + 1, whole ? "the EOF" : "no EOF",
             sent - sent_before, cut - cut_before);
    if (whole && (sent != sent_before + 1 || cut != cut_before))
      fail($sformatf("port %0d frame whole on the link, %s: TX_FRAMES +%0d, TX_UNDERRUNS +%0d",
                     n, how, sent - sent_before, cut - cut_before));
    if (!whole && (sent != sent_before || cut != cut_before + 1))
      fail($sformatf("port %0d frame cut on the link, %s: TX_FRAMES +%0d, TX_UNDERRUNS +%0d",
                     n, how, sent - sent_before, cut - cut_before));
    if (whole)
      model.emulator_ended(n, index);

    // a new exchange takes the index only if the frame got out whole
    ox_id = traffic.take_ox(n);
    traffic.build_sequence(frames, n, 0, '{16}, fabric_id(n), ox_id, 16'hFFFF, 8'h41, 16'h0, 1, 0);
    traffic.send_frames(n, frames);
    wait_index(n, fabric_id(n), ox_id, reused);
    if (!whole && reused == index)
      fail($sformatf("port %0d gave index %0d to a new exchange after a frame cut on the link had named it", n, index));
    peers[n].empty_percent = 5;
    peers[n].ready_low_percent = 5;
  endtask

  // LINK RESET: EMULATOR FRAMES ACROSS A SHORT LINK RESET
  // The emulator sends three class 3 frames back to back, each on a high flag: A of 29
  // payload words, B of 164 and C of 21. The fabric starts LR 0 to 3 cycles after A's SOF is
  // on the pins, and the PCS, which takes words in 31 of 40 cycles, holds the first LRR for 0,
  // 3 or 6 more cycles, so the TX FIFO sees the link out of ACTIVE for about 4 to 8 CLK_FAB
  // cycles with B stored in part. Every frame on the link must be a prefix of exactly one
  // emulator frame (the model rejects any other), none may be cut once the link is back, C
  // must go out whole as its own frame, and the three frames count once each: TX_FRAMES for
  // those whole on the link, TX_UNDERRUNS for those cut on it and TX_FLUSHED for the rest.
  // TX_UNDERRUNS may also hold one frame whose SOF the framer had issued but the pins had not
  // yet taken when the link left ACTIVE.
  int split_delays[$] = '{1, 0, 2, 3};
  int split_holds[$] = '{0, 3, 6};
  int split_words[3] = '{29, 164, 21};

  // BB_CREDIT 4 is written with the link down, and the fabric logs in with BB_Credit 8.
  task automatic split_frames_setup(int n);
    real start;
    wait_released(10000, $sformatf("port %0d traffic ahead of its BB_CREDIT change", n));
    wait_transmitted(5000, $sformatf("port %0d frames ahead of its BB_CREDIT change", n));
    reg_write(port_reg(n, LINK_CTRL), 0);
    model.link_loss(n);
    wait_released(10000, $sformatf("notices of port %0d before its BB_CREDIT change", n));
    configure_port(n, 4, 512);
    reg_write(port_reg(n, LINK_CTRL), 1);
    start = $realtime;
    while (!peers[n].settled()) begin
      if ($realtime - start > 5000)
        fail($sformatf("port %0d link did not come back with BB_CREDIT 4", n));
      link_cycles(8);
    end
    peers[n].send(traffic.els_request(n, ELS_FLOGI, 0, 8));
    wait_accepts(n, peers[n].accepts + 1, 5000);
    wait_transmitted(5000, $sformatf("FLOGI accept on port %0d", n));
    expect_slots_held(n, 4);
    peers[n].empty_percent = 0;
    peers[n].ready_low_percent = 0;
    peers[n].ready_share = 31;
    peers[n].ready_cycles = 40;
    source.idle_percent = 0;
  endtask

  task automatic split_frames_done(int n);
    peers[n].ready_cycles = 0;
    peers[n].empty_percent = 5;
    peers[n].ready_low_percent = 5;
    source.idle_percent = 10;
  endtask

  function automatic tx_request split_frame(int n, int payload_words);
    tx_request request;
    request = traffic.emulator_frame(n, 4 * payload_words);
    request.sofi = 1;
    request.class2 = 0;
    request.frame.sof = OS_SOFI3;
    request.frame.eof = OS_EOFN;
    request.frame.words[2][FCTL_END_SEQUENCE] = 0;
    request.frame.words[2][FCTL_LAST_SEQUENCE] = 0;
    return request;
  endfunction

  task automatic split_frames(int n, int delay, int hold);
    tx_request requests[3];
    bit [15:0] counters[3] = '{TX_FRAMES, TX_UNDERRUNS, TX_FLUSHED};
    bit [31:0] counts_before[3];
    bit [31:0] counts_after[3];
    int counted[3];
    int received;
    int aborted;
    int cuts;
    int returned_cut;
    int whole;
    int cut;
    string how;
    real start;

    wait_transmitted(5000, "frames ahead of the link reset");
    foreach (counters[i])
      reg_read(port_reg(n, counters[i]), counts_before[i]);
    received = peers[n].frames_received;
    aborted = peers[n].frames_aborted;
    cuts = peers[n].frames_cut;

    foreach (requests[i]) begin
      requests[i] = split_frame(n, split_words[i]);
      source.send(requests[i]);
    end
    wait_tx_sof(n, "frame A");
    link_cycles(delay);
    peers[n].start_link_reset();
    model.data_at_risk(model.ports[n]);
    start = $realtime;
    while (!(pcs_tx_ctrl[n] == CTRL_OS && pcs_tx_data[n] == OS_LRR)) begin
      if ($realtime - start > 2000)
        fail($sformatf("port %0d never answered LR with LRR", n));
      link_cycles(1);
    end
    peers[n].ready_low_percent = 100;
    link_cycles(hold);
    peers[n].ready_low_percent = 0;
    start = $realtime;
    while (!peers[n].settled()) begin
      if ($realtime - start > 5000)
        fail($sformatf("port %0d did not finish the link reset", n));
      link_cycles(8);
    end
    returned_cut = peers[n].frames_cut + peers[n].frames_aborted;
    wait_transmitted(5000, "frames B and C after a short link reset");
    link_cycles(64);

    foreach (counters[i]) begin
      reg_read(port_reg(n, counters[i]), counts_after[i]);
      counted[i] = counts_after[i] - counts_before[i];
    end
    whole = peers[n].frames_received - received - (peers[n].frames_aborted - aborted);
    cut = peers[n].frames_cut - cuts + peers[n].frames_aborted - aborted;
    how = $sformatf("LR %0d cycles after A's SOF, LRR held %0d cycles", delay, hold);
    $display("run linkreset: split_frames, %s: %0d whole and %0d cut on the link, TX_FRAMES +%0d, TX_UNDERRUNS +%0d, TX_FLUSHED +%0d",
             how, whole, cut, counted[0], counted[1], counted[2]);
    if (peers[n].frames_cut + peers[n].frames_aborted != returned_cut)
      fail($sformatf("port %0d cut a frame on the link after the link reset had ended, %s", n, how));
    if (peers[n].incoming == null || peers[n].incoming.words != requests[2].frame.words
        || peers[n].incoming.eof != OS_EOFN)
      fail($sformatf("port %0d did not send frame C whole as its own frame after the link reset, %s", n, how));
    if (counted[0] != whole || counted[1] < cut || counted[1] > cut + 1 || counted[0] + counted[1] + counted[2] != 3)
      fail($sformatf("port %0d counted 3 emulator frames as TX_FRAMES +%0d, TX_UNDERRUNS +%0d, TX_FLUSHED +%0d with %0d whole and %0d cut on the link, %s",
                     n, counted[0], counted[1], counted[2], whole, cut, how));
  endtask

  // LINK RESET: FRAMES CUT AT THEIR SOF
  // The emulator sends three class 3 frames back to back: A of 0 to 120 payload words, B of 20
  // to 200 and C of 0 to 30. The fabric starts LR 17 to 28 cycles after A's SOF is on the pins
  // and then lets the link return. The PCS takes words in 31 of 40 cycles, and in odd trials
  // also drops pcs_tx_ready at random, which moves the cut across A's end and B's start. Each
  // frame taken must count once: TX_FRAMES for those whole on the link, TX_UNDERRUNS for those
  // cut on it and for at most one more whose SOF the framer had issued but the pins had not
  // taken, and TX_FLUSHED for the rest.
  localparam int CUT_SOF_TRIALS = 96;
  int cut_sof_unseen = 0;              // trials with an issued SOF that never reached the pins
  int cut_sof_flushed = 0;             // trials with a frame flushed

  task automatic cut_at_sof(int n, int trial);
    tx_request requests[3];
    int words[3];
    bit [15:0] counters[3] = '{TX_FRAMES, TX_UNDERRUNS, TX_FLUSHED};
    bit [31:0] counts_before[3];
    bit [31:0] counts_after[3];
    int counted[3];
    int taken;
    int received;
    int aborted;
    int cuts;
    int whole;
    int cut;
    int delay;
    int quiet;
    string lows;
    string how;
    real start;

    words[0] = rng_range(0, 120);
    words[1] = rng_range(20, 200);
    words[2] = rng_range(0, 30);
    delay = rng_range(17, 28);
    peers[n].ready_low_percent = 0;
    lows = "";
    if (trial % 2 == 1) begin
      peers[n].ready_low_percent = 10;
      lows = ", pcs_tx_ready also low at random";
    end
    how = $sformatf("trial %0d, A %0d, B %0d and C %0d payload words, LR %0d cycles after A's SOF%s", trial,
                    words[0], words[1], words[2], delay, lows);

    wait_transmitted(5000, "frames ahead of the link reset");
    foreach (counters[i])
      reg_read(port_reg(n, counters[i]), counts_before[i]);
    taken = source.frames_taken[n];
    received = peers[n].frames_received;
    aborted = peers[n].frames_aborted;
    cuts = peers[n].frames_cut;

    foreach (requests[i]) begin
      requests[i] = split_frame(n, words[i]);
      source.send(requests[i]);
    end
    wait_tx_sof(n, "frame A");
    link_cycles(delay);
    peers[n].start_link_reset();
    model.data_at_risk(model.ports[n]);
    start = $realtime;
    while (!peers[n].settled()) begin
      if ($realtime - start > 5000)
        fail($sformatf("port %0d did not finish the link reset, %s", n, how));
      link_cycles(8);
    end
    wait_transmitted(5000, "frames behind a link reset at an SOF");

    // Frames at risk are not waited for above, so the counters are read only once the line
    // has been out of a frame for 100 cycles, well beyond the gap between two frames.
    quiet = 0;
    start = $realtime;
    while (quiet < 100) begin
      if ($realtime - start > 5000)
        fail($sformatf("port %0d line never went quiet after the link reset, %s", n, how));
      link_cycles(1);
      quiet = peers[n].in_frame ? 0 : quiet + 1;
    end

    foreach (counters[i]) begin
      reg_read(port_reg(n, counters[i]), counts_after[i]);
      counted[i] = counts_after[i] - counts_before[i];
    end
    taken = source.frames_taken[n] - taken;
    whole = peers[n].frames_received - received - (peers[n].frames_aborted - aborted);
    cut = peers[n].frames_cut - cuts + peers[n].frames_aborted - aborted;
    if (taken != 3 || counted[0] != whole || counted[1] < cut || counted[1] > cut + 1
        || counted[0] + counted[1] + counted[2] != taken)
      fail($sformatf("port %0d counted %0d emulator frames taken as TX_FRAMES +%0d, TX_UNDERRUNS +%0d, TX_FLUSHED +%0d with %0d whole and %0d cut on the link, %s",
                     n, taken, counted[0], counted[1], counted[2], whole, cut, how));
    cut_sof_unseen += counted[1] - cut;
    cut_sof_flushed += counted[2] != 0;
  endtask

  // An ACK_1 cut behind its last data word counts in TX_UNDERRUNS and is
  // sent again whole after the link reset. It has two data words fewer than
  // the emulator frame above, so the PCS holds it two cycles longer.
  task automatic cut_answer(int n);
    fc_frame frames[$];
    bit [31:0] sent_before;
    bit [31:0] cut_before;
    bit [31:0] sent;
    bit [31:0] cut;
    int received;

    peers[n].empty_percent = 0;
    peers[n].ready_low_percent = 0;
    wait_released(10000, "frames ahead of the cut ACK_1");
    wait_transmitted(5000, "frames ahead of the cut ACK_1");
    reg_read(port_reg(n, TX_FRAMES), sent_before);
    reg_read(port_reg(n, TX_UNDERRUNS), cut_before);
    received = peers[n].frames_received;
    traffic.build_sequence(frames, n, 1, '{16}, fabric_id(n), traffic.take_ox(n), 16'hFFFF, 8'h42, 16'h0, 1, 1);
    traffic.send_frames(n, frames);
    wait_tx_sof(n, "the ACK_1");
    link_reset_at_sof(n, 3);
    $display("run linkreset: ACK_1 with LR at the SOF, 3 cycles held: %0d words before the cut",
             peers[n].incoming.words.size());
    wait_transmitted(5000, "ACK_1 cut on the link");
    reg_read(port_reg(n, TX_FRAMES), sent);
    reg_read(port_reg(n, TX_UNDERRUNS), cut);
    if (peers[n].frames_received != received + 1 || sent != sent_before + 1 || cut != cut_before + 1)
      fail($sformatf("port %0d ACK_1 cut on the link: %0d frames whole at the peer, TX_FRAMES +%0d, TX_UNDERRUNS +%0d",
                     n, peers[n].frames_received - received, sent - sent_before, cut - cut_before));
    model.ports[n].tx_underruns.add();
    peers[n].empty_percent = 5;
    peers[n].ready_low_percent = 5;
  endtask

  // RUN: EXCHANGES
  // Two initiators open exchanges on port 0, then a LOGO, a PLOGI and three ABTS end some of them.
  // Each event frame is followed on the link by a new exchange, after the six fill words, so that
  // its allocation meets the abort walk, and then by a frame for an exchange that the event ended.
  int exchange_notices;

  task automatic expect_notices(int count, string what);
    wait_released(20000, what);
    if (model.notices_released - exchange_notices != count)
      fail($sformatf("%s: %0d notices on emu_rx, expected %0d", what, model.notices_released - exchange_notices,
                     count));
    exchange_notices = model.notices_released;
  endtask

  // A first sequence of one frame, or of two with the second kept back; the exchange stays open.
  function automatic fc_frame open_exchange(bit [23:0] s_id, bit [15:0] ox_id, bit class2, bit unfinished,
                                            int bytes);
    fc_frame frames[$];
    traffic.build_sequence(frames, 0, class2, unfinished ? '{bytes, bytes} : '{bytes}, s_id, ox_id, 16'hFFFF,
                           8'(rng()), 16'h0, 1, 0);
    peers[0].send(frames[0]);
    return unfinished ? frames[1] : null;
  endfunction

  task automatic run_exchanges();
    int quotas[PORTS];
    bit [23:0] first_id;
    bit [23:0] second_id;
    bit [23:0] third_id;
    fc_frame kept_first;
    fc_frame kept_second;
    fc_frame kept_third;
    fc_frame frame;
    bit [15:0] ox_id;
    bit [15:0] logo_ox;
    bit [15:0] abts_ox;
    int index;
    int opened;
    tx_request reply;
    bit [63:0] unused;

    first_id = fabric_id(0);
    second_id = fabric_id(0) + 24'h10;
    third_id = fabric_id(0) + 24'h20;
    configure_port(0, 4, 1024);
    quotas = '{100, 64, 64, 64, 64, 64, 64, 28};
    set_quotas(quotas);
    links_up(8'h01);
    peers[0].empty_percent = 0;
    peers[0].rrdy_inside_percent = 50;
    sink.ready_percent = 80;
    peers[0].send(traffic.els_request(0, ELS_FLOGI, 0, 4));
    wait_accepts(0, 1, 5000);
    wait_transmitted(5000, "FLOGI accept");

    // 16 exchanges from each initiator on shared OX_IDs, the last one's first sequence unfinished
    for (int k = 0; k < 16; k++) begin
      ox_id = traffic.take_ox(0);
      kept_first = open_exchange(first_id, ox_id, k % 5 == 2, k == 15, payload(0, 256));
      kept_second = open_exchange(second_id, ox_id, k % 5 == 3, k == 15, payload(0, 256));
    end
    wait_released(20000, "first sequences");
    exchange_notices = model.notices_released;
    if (model.ports[0].open_list.size() != 32)
      fail($sformatf("model holds %0d open exchanges before the events, expected 32",
                     model.ports[0].open_list.size()));

    // LOGO from the first initiator: 16 notices, the LOGO's own exchange stays open
    frame = traffic.els_request(0, ELS_LOGO, 0, 0);
    frame.words[1] = {8'h00, first_id};
    logo_ox = frame.ox_id();
    peers[0].send(frame);
    void'(open_exchange(third_id, traffic.take_ox(0), 0, 0, 0));
    peers[0].send(kept_first);
    expect_notices(16, "LOGO");

    // the emulator answers the LOGO on the LOGO's own index
    wait_index(0, first_id, logo_ox, index);
    reply = traffic.emulator_frame(0, 64);
    reply.frame.words[2][FCTL_LAST_SEQUENCE] = 1;
    reply.frame.words[2][FCTL_END_SEQUENCE] = 1;
    reply.frame.eof = OS_EOFT;
    reply.frame.words[4] = {logo_ox, 16'(index)};
    source.send(reply);
    wait_transmitted(5000, "reply to the LOGO");
    link_cycles(64);
    model.emulator_ended(0, index);

    // PLOGI from the second initiator, class 2: ACK_1 and LS_ACC, and 16 notices
    frame = traffic.els_request(0, ELS_PLOGI, 1, 4);
    frame.words[1] = {8'h00, second_id};
    peers[0].send(frame);
    void'(open_exchange(first_id, traffic.take_ox(0), 0, 0, 0));
    kept_second.sof = OS_SOFN2;
    peers[0].send(kept_second);
    expect_notices(16, "PLOGI");
    wait_accepts(0, 2, 5000);

    // ABTS by RX_ID for an exchange that is past its first sequence
    ox_id = traffic.take_ox(0);
    void'(open_exchange(third_id, ox_id, 0, 0, 64));
    wait_index(0, third_id, ox_id, index);
    wait_released(10000, "exchange before the first ABTS");
    peers[0].send(traffic.abts_request(0, 1, third_id, ox_id, 16'(index)));
    void'(open_exchange(second_id, traffic.take_ox(0), 0, 0, 0));
    expect_notices(1, "ABTS by RX_ID");

    // ABTS by OX_ID for an exchange in its unfinished first sequence, then that sequence's last frame
    abts_ox = traffic.take_ox(0);
    kept_third = open_exchange(third_id, abts_ox, 0, 1, 128);
    wait_sent(0, 5000);
    peers[0].send(traffic.abts_request(0, 0, third_id, abts_ox, 16'hFFFF));
    void'(open_exchange(first_id, traffic.take_ox(0), 1, 0, 0));
    peers[0].send(kept_third);
    expect_notices(1, "ABTS by OX_ID");

    // ABTS that names no exchange: BA_ACC alone
    peers[0].send(traffic.abts_request(0, 0, third_id, traffic.take_ox(0), 16'hFFFF));
    void'(open_exchange(second_id, traffic.take_ox(0), 0, 0, 0));
    expect_notices(0, "ABTS for no exchange");
    wait_transmitted(5000, "answers to the events");

    // Every index that an event freed is taken again, lowest free first.
    opened = 0;
    while (model.ports[0].ended_by_event & ~model.ports[0].used_again) begin
      if (opened == 40)
        fail($sformatf("indexes %h freed by the events were not used again after 40 new exchanges",
                       model.ports[0].ended_by_event & ~model.ports[0].used_again));
      void'(open_exchange(third_id, traffic.take_ox(0), rng_chance(20), 0, payload(0, 128)));
      opened++;
      if (opened % 8 == 0)
        wait_released(10000, "exchanges on freed indexes");
    end
    wait_released(10000, "exchanges on freed indexes");
    unused = model.ports[0].ended_by_event & ~model.ports[0].used_again;
    if (unused != 0)
      fail($sformatf("indexes %h freed by the events were not used again", unused));
    $display("run exchanges: %0d indexes freed by events, all used again by %0d new exchanges",
             $countones(model.ports[0].ended_by_event), opened);
  endtask

  // RUNS: DOMAIN RESETS
  bit reset_traffic = 0;

  task automatic reset_traffic_start();
    for (int n = 0; n < PORTS; n++)
      configure_port(n, 1, 1024);
    links_up('1);
    sink.ready_percent = 70;
    reset_traffic = 1;
    fork
      while (reset_traffic) begin
        for (int n = 0; n < PORTS; n++)
          if (peers[n].queue.size() < 3 && traffic_ports[n])
            traffic.send_exchange(n, 0, rng_chance(50) ? '{payload(0, 1024)} : '{512, payload(0, 1024)});
        for (int n = 0; n < PORTS; n++)
          if (source.queued(n) < 2 && rng_chance(10) && traffic_ports[n])
            source.send(traffic.emulator_frame(n, payload(0, 1024)));
        link_cycles(16);
      end
    join_none
  endtask

  task automatic reset_traffic_stop();
    reset_traffic = 0;
    link_cycles(32);
    for (int n = 0; n < PORTS; n++)
      peers[n].queue.delete();
    for (int n = 0; n < PORTS; n++)
      source.queue[n].delete();
  endtask

  // EOF words are held back around the reset so that every frame is either whole before it or cut.
  // The peers also send a word in every cycle until the hold ends, so that one is on the pins
  // in the first cycle after the release.
  task automatic hold_eofs(bit hold);
    for (int n = 0; n < PORTS; n++) begin
      peers[n].hold_eof = hold;
      peers[n].empty_percent = hold ? 0 : 5;
      peers[n].line_words = hold ? peers[n].line_cycles : 7;
    end
    if (hold)
      link_cycles(64);
  endtask

  task automatic wait_links_settled(int limit_ns);
    real start;
    start = $realtime;
    for (int n = 0; n < PORTS; n++)
      while (!peers[n].settled()) begin
        if ($realtime - start > limit_ns)
          stop($sformatf("port %0d link did not come back after the reset", n));
        link_cycles(8);
      end
  endtask

  task automatic release_pin(ref logic pin);
    @(posedge clk_link);
    #(period_ns / 4.0);
    pin = 1'b1;
  endtask

  task automatic run_rst_link();
    bit [31:0] value;
    reset_traffic_start();
    wait_ns(4000);

    hold_eofs(1);
    reset_checks = 1;
    disturbed = 1;
    model.settling = 1;
    #(period_ns / 3.0);
    rst_link_n = 1'b0;
    for (int n = 0; n < PORTS; n++)
      model.link_loss(n);
    link_cycles(100);
    release_pin(rst_link_n);
    reg_read(port_reg(0, LINK_CTRL), value);
    if (value[0] != 1)
      fail("LINK_CTRL lost its value in the link reset");
    hold_eofs(0);
    reset_checks = 0;
    // LRR waits for its slots, which can wait for the pool to drain at the sink's rate: a full
    // pool of 32 KB at 16 bytes per emu_clk cycle and 70% ready takes about 10.4 us.
    wait_links_settled(15000);
    disturbed = 0;
    model.settling = 0;

    wait_ns(4000);
    reset_traffic_stop();
  endtask

  task automatic run_rst_fab();
    reset_traffic_start();
    wait_ns(4000);

    hold_eofs(1);
    reset_checks = 1;
    disturbed = 1;
    model.settling = 1;
    #(period_ns / 3.0);
    rst_fab_n = 1'b0;
    sink.cut();
    model.fab_reset();
    for (int n = 0; n < PORTS; n++)
      peers[n].hold_frames = 1;
    link_cycles(200);
    release_pin(rst_fab_n);

    // receive and transmit counters start again from zero
    for (int n = 0; n < PORTS; n++) begin
      reg_expect(port_reg(n, RX_FRAMES), 0, $sformatf("port %0d RX_FRAMES after the fabric reset", n));
      reg_expect(port_reg(n, RX_CRC_ERRORS), 0, $sformatf("port %0d RX_CRC_ERRORS after the fabric reset", n));
      reg_expect(port_reg(n, RX_REFUSED), 0, $sformatf("port %0d RX_REFUSED after the fabric reset", n));
      reg_expect(REG_POOL_DROPS + 4 * n, 0, $sformatf("POOL_DROPS[%0d] after the fabric reset", n));
    end

    // nothing staged survives: a port holds at most its slot and the one set aside
    for (int n = 0; n < PORTS; n++) begin
      bit [31:0] value;
      int slot;
      slot = slot_granules(model.ports[n].rdfs);
      reg_read(REG_POOL_USED + 4 * n, value);
      if (value % slot != 0 || value > 2 * slot)
        fail($sformatf("POOL_USED[%0d] reads %0d after the fabric reset, more than slots of %0d", n, value, slot));
    end
    hold_eofs(0);
    reset_checks = 0;
    wait_links_settled(5000);
    disturbed = 0;
    model.settling = 0;
    for (int n = 0; n < PORTS; n++)
      peers[n].hold_frames = 0;

    wait_ns(4000);
    reset_traffic_stop();
  endtask

  task automatic run_rst_sys();
    bit [31:0] value;
    bit error;
    reset_traffic_start();
    wait_ns(4000);

    hold_eofs(1);
    reset_checks = 1;
    disturbed = 1;
    model.settling = 1;
    #(period_ns / 3.0);
    rst_sys_n = 1'b0;
    for (int n = 0; n < PORTS; n++)
      peers[n].hold_frames = 1;
    source.abandon();
    source.hold = 1;
    begin
      bit partial;
      partial = sink.busy();
      sink.cut();
      model.sys_reset();
      model.release_loss_allowance = partial ? 0 : 1;
    end
    link_cycles(200);

    // the first access is posted before the release and taken once the port is out of reset
    fork
      ahb_access(0, REG_ID, 32'h0, 3'b010, value, error);
      begin
        link_cycles(8);
        release_pin(rst_sys_n);
        source.hold = 0;
      end
    join
    if (error || value != ID_VALUE)
      fail($sformatf("first access after the system reset read %h", value));

    // registers back at their reset values, receive counters kept
    for (int n = 0; n < PORTS; n++) begin
      reg_expect(port_reg(n, LINK_CTRL), 0, $sformatf("port %0d LINK_CTRL after the system reset", n));
      reg_expect(port_reg(n, BB_CREDIT), 1, $sformatf("port %0d BB_CREDIT after the system reset", n));
      reg_expect(port_reg(n, RDFS), 2112, $sformatf("port %0d RDFS after the system reset", n));
      reg_expect(REG_POOL_QUOTA + 4 * n, 64, $sformatf("POOL_QUOTA[%0d] after the system reset", n));
      expect_counter(port_reg(n, RX_FRAMES), model.ports[n].rx_frames, $sformatf("port %0d RX_FRAMES kept", n));
    end
    for (int n = 0; n < PORTS; n++) begin
      reg_read(port_reg(n, LINK_STATUS), value);
      if (value[1:0] != 0)
        fail($sformatf("port %0d LINK_STATUS %h after the system reset, expected OFFLINE", n, value));
      expect_counter(port_reg(n, TX_FLUSHED), model.ports[n].tx_flushed, $sformatf("port %0d TX_FLUSHED", n));
    end
    reg_expect(port_reg(2, TEMPLATE + 8), 0, "TEMPLATE row after the system reset");
    reg_expect(REG_EMU_TX_ERRORS, 0, "EMU_TX_ERRORS after the system reset");
    hold_eofs(0);
    reset_checks = 0;

    for (int n = 0; n < PORTS; n++)
      configure_port(n, 1, 1024);
    links_up('1);
    wait_links_settled(5000);
    disturbed = 0;
    model.settling = 0;
    for (int n = 0; n < PORTS; n++)
      peers[n].hold_frames = 0;
    wait_ns(4000);
    reset_traffic_stop();
  endtask

  // RUN: MODECHANGE
  // func to shift and back with clk_link and scan_clk running, once for each CLK_LINK phase of
  // CLK_SYS, each round followed by a full reset. emu_clk and ahb_hclk are the tap outputs that
  // reach the pins: neither phase of them may be shorter than half a CLK_LINK period, and the
  // divider phase must survive shift. tb/fcsa_tb_probes.sv checks the other tap outputs.
  bit pulse_checks = 0;
  real link_period = 0.0;
  real sys_reference = 0.0;            // a CLK_SYS rising edge in func
  int emu_clk_rises = 0;
  int ahb_hclk_rises = 0;
  real emu_clk_edge = 0.0;
  real ahb_hclk_edge = 0.0;

  always @(emu_clk) begin
    if (pulse_checks && $realtime - emu_clk_edge < link_period / 2.0 - 0.001)
      fail($sformatf("emu_clk %s for %.3f ns", emu_clk ? "low" : "high", $realtime - emu_clk_edge));
    emu_clk_edge = $realtime;
    if (emu_clk)
      emu_clk_rises++;
  end

  always @(ahb_hclk) begin
    if (pulse_checks && $realtime - ahb_hclk_edge < link_period / 2.0 - 0.001)
      fail($sformatf("ahb_hclk %s for %.3f ns", ahb_hclk ? "low" : "high", $realtime - ahb_hclk_edge));
    ahb_hclk_edge = $realtime;
    if (ahb_hclk)
      ahb_hclk_rises++;
  end

  // CLK_LINK phase of a time within CLK_SYS, 0 at a CLK_SYS rising edge
  function automatic int sys_phase(real when);
    real periods;
    periods = (when - sys_reference) / link_period;
    return int'($floor(periods + 0.01)) % 4;
  endfunction

  function automatic bit on_sys_edge(real when);
    real periods;
    periods = (when - sys_reference) / link_period;
    return periods - $floor(periods + 0.01) < 0.01 && int'($floor(periods + 0.01)) % 4 == 0;
  endfunction

  // scan_mode rises a quarter period into the CLK_LINK high phase of the given phase
  task automatic enter_shift(int phase);
    int emu_rises;
    int hclk_rises;
    @(posedge emu_clk);
    sys_reference = $realtime;
    repeat (phase) @(posedge clk_link);
    #(link_period / 4.0);
    emu_rises = emu_clk_rises;
    hclk_rises = ahb_hclk_rises;
    scan_mode = 1'b1;

    // the first SCAN_CLK pulse at the third rising edge of scan_clk
    for (int edge_count = 1; edge_count <= 3; edge_count++) begin
      @(posedge scan_clk);
      #0.01;
      if (edge_count < 3 && (emu_clk_rises != emu_rises || ahb_hclk_rises != hclk_rises))
        fail($sformatf("a forwarded clock rose at rising edge %0d of scan_clk after scan_mode rose in phase %0d",
                       edge_count, phase));
    end
    if (emu_clk_rises != emu_rises + 1 || ahb_hclk_rises != hclk_rises + 1 || !emu_clk || !ahb_hclk)
      fail($sformatf("no SCAN_CLK pulse at the third rising edge of scan_clk after scan_mode rose in phase %0d", phase));

    @(negedge scan_clk);
    scan_en = 1'b1;
    repeat (4) begin
      @(posedge scan_clk);
      #0.01;
      if (!emu_clk || !ahb_hclk)
        fail("forwarded clock low in a SCAN_CLK high phase");
      @(negedge scan_clk);
      #0.01;
      if (emu_clk || ahb_hclk)
        fail("forwarded clock high in a SCAN_CLK low phase");
    end
  endtask

  // scan_mode falls 1.3 ns into a SCAN_CLK high phase, chosen so that the functional side
  // opens (two rising edges of scan_clk later) in the given phase
  task automatic leave_shift(int phase);
    int emu_rises;
    int hclk_rises;
    real opened;
    scan_en = 1'b0;
    do
      @(posedge scan_clk);
    while (sys_phase($realtime + 20.0) != phase);
    #1.3;
    scan_mode = 1'b0;
    #0.01;
    emu_rises = emu_clk_rises;
    hclk_rises = ahb_hclk_rises;
    repeat (2) @(posedge scan_clk);
    #0.01;
    opened = $realtime;
    if (emu_clk_rises != emu_rises || ahb_hclk_rises != hclk_rises)
      fail($sformatf("a forwarded clock rose before the functional side opened in phase %0d", phase));

    // functional pulses again, on the divider phase from before shift
    @(posedge emu_clk);
    if ($realtime - opened > 4.0 * link_period + 0.01)
      fail($sformatf("emu_clk came back %.3f ns after the functional side opened in phase %0d", $realtime - opened, phase));
    if (!on_sys_edge($realtime))
      fail($sformatf("emu_clk came back out of its divider phase, %.3f CLK_LINK periods after the reference",
                     ($realtime - sys_reference) / link_period));
    repeat (8) begin
      @(posedge emu_clk);
      if (!on_sys_edge($realtime))
        fail("emu_clk off its divider phase after shift");
    end
  endtask

  task automatic full_reset_pins();
    rst_link_n = 1'b0;
    rst_fab_n = 1'b0;
    rst_sys_n = 1'b0;
    link_cycles(64);
    rst_link_n = 1'b1;
    rst_fab_n = 1'b1;
    rst_sys_n = 1'b1;
    link_cycles(32);
  endtask

  task automatic run_modechange();
    real rise;
    @(posedge clk_link);
    rise = $realtime;
    @(posedge clk_link);
    link_period = $realtime - rise;
    pulse_checks = 1;

    // The agents stand still through shift, whose functional state is undefined.
    for (int phase = 0; phase < 4; phase++) begin
      agents_on = 0;
      known_checks = 0;
      enter_shift(phase);
      leave_shift(phase);
      full_reset_pins();
    end
    agents_on = 1;
    known_checks = 1;
    reg_expect(REG_ID, ID_VALUE, "ID after shift and a full reset");

    // traffic on every port
    for (int n = 0; n < PORTS; n++)
      configure_port(n, 1, 1024);
    links_up('1);
    for (int n = 0; n < PORTS; n++) begin
      traffic.send_exchange(n, n % 2, '{payload(0, 1024), payload(0, 1024)});
      source.send(traffic.emulator_frame(n, payload(0, 1024)));
    end
  endtask

  // RUN: CRCWRAP
  // RX_CRC_ERRORS of port 0 is preset near its top bits, since 2^27 errors take far longer
  // than a run. The preset comes from tb/fcsa_tb_probes.sv, which only tb/run.sh compiles.
  bit [31:0] crc_preset_value;
  bit crc_preset_request = 0;
  bit crc_preset_done = 0;

  task automatic set_crc_errors(bit [31:0] value);
    real start;
    crc_preset_value = value;
    crc_preset_done = 0;
    crc_preset_request = 1;
    start = $realtime;
    while (!crc_preset_done) begin
      if ($realtime - start > 200)
        fail("RX_CRC_ERRORS preset not applied (tb/fcsa_tb_probes.sv missing from the build)");
      link_cycles(4);
    end
    crc_preset_request = 0;
    reg_expect(port_reg(0, RX_CRC_ERRORS), value, "RX_CRC_ERRORS after its preset");
  endtask

  task automatic send_crc_errors(int count);
    repeat (count) begin
      traffic.send_exchange(0, 0, '{payload(0, 128)});
      peers[0].queue[$].fault = FAULT_CRC;
    end
    wait_sent(0, 5000);
    link_cycles(100);
  endtask

  // Read twice, 200 cycles apart, so that a bit lost while the counter holds shows too.
  task automatic expect_crc_errors(bit [31:0] value, string what);
    reg_expect(port_reg(0, RX_CRC_ERRORS), value, what);
    link_cycles(200);
    reg_expect(port_reg(0, RX_CRC_ERRORS), value, {what, ", 200 cycles later"});
  endtask

  task automatic run_crcwrap();
    configure_port(0, 1, 1024);
    links_up(8'b1);
    send_crc_errors(1);
    expect_crc_errors(1, "RX_CRC_ERRORS after one CRC error");

    // carry into bit 27 and into the top bit
    set_crc_errors(32'h07FF_FFFE);
    send_crc_errors(2);
    expect_crc_errors(32'h0800_0000, "RX_CRC_ERRORS carried into bit 27");
    set_crc_errors(32'h7FFF_FFFF);
    send_crc_errors(1);
    expect_crc_errors(32'h8000_0000, "RX_CRC_ERRORS carried into bit 31");

    // the counter wraps to zero, and does not saturate
    set_crc_errors(32'hFFFF_FFFE);
    send_crc_errors(1);
    expect_crc_errors(32'hFFFF_FFFF, "RX_CRC_ERRORS at its largest value");
    send_crc_errors(1);
    expect_crc_errors(32'h0000_0000, "RX_CRC_ERRORS after it wrapped");
    send_crc_errors(2);
    expect_crc_errors(32'h0000_0002, "RX_CRC_ERRORS counting on after the wrap");

    // The model counts the frames and knows nothing of the presets.
    model.ports[0].rx_crc_errors.clear();
    model.ports[0].rx_crc_errors.add(2);

    // good frames and bad formats leave it alone
    traffic.send_exchange(0, 0, '{payload(0, 512), payload(0, 512)});
    traffic.send_exchange(0, 0, '{64});
    peers[0].queue[$].fault = FAULT_EOFA;
    wait_sent(0, 5000);
  endtask

  // MAIN
  initial begin
    int watchdog_ns;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if ($test$plusargs("verbose"))
      verbose = 1;
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($value$plusargs("ports=%h", traffic_ports));
    void'($value$plusargs("case=%s", case_name));
    scenario = test_name;
    rng_seed(seed);
    if (!crc_self_test())
      fail("CRC-32/BZIP2 check value");
    build_agents();

    case (test_name)
      "workload": watchdog_ns = 80000;
      "txpath":   watchdog_ns = 200000;
      "txcredit": watchdog_ns = 200000;
      "order":    watchdog_ns = 360000;
      "quota":    watchdog_ns = 480000;
      "linkreset": watchdog_ns = 120000;
      "minframes": watchdog_ns = 120000;
      default:    watchdog_ns = 80000;
    endcase
    fork
      begin
        #(watchdog_ns * 1.0);
        fail($sformatf("watchdog after %0d ns", watchdog_ns));
      end
    join_none

    // full reset, all three pins together
    full_reset();

    case (test_name)
      "workload":  run_workload();
      "rrdy":      run_rrdy();
      "login": begin
        run_login();
        next_scenario("exchanges");
        run_exchanges();
      end
      "class2":    run_class2();
      "order": begin
        run_order();
        if (selected("notice_wait")) begin
          next_scenario("notice_wait");
          order_notice_wait();
        end
        if (selected("notice_flood")) begin
          next_scenario("notice_flood");
          order_notice_flood();
        end
        if (selected("notice_flood_all")) begin
          next_scenario("notice_flood_all");
          order_notice_flood_all();
        end
        if (selected("logo_refused")) begin
          next_scenario("logo_refused");
          order_logo_refused();
        end
        if (selected("logo_parked")) begin
          next_scenario("logo_parked");
          order_logo_parked();
        end
        if (selected("abort_burst")) begin
          next_scenario("abort_burst");
          order_abort_burst();
        end
        if (selected("ports_order")) begin
          next_scenario("ports_order");
          order_ports();
        end
        if (selected("index_sweep")) begin
          next_scenario("index_sweep");
          order_index_sweep();
        end
        if (selected("grant_wait")) begin
          next_scenario("grant_wait");
          order_grant_wait();
        end
      end
      "quota":     run_quota();
      "minframes": run_minframes();
      "txpath": begin
        run_txpath();
        next_scenario("txcredit");
        run_txcredit();
      end
      "rst_link":  run_rst_link();
      "rst_fab":   run_rst_fab();
      "rst_sys":   run_rst_sys();
      "linkreset": run_linkreset();
      "exchanges": run_exchanges();
      "txcredit":  run_txcredit();
      "modechange": run_modechange();
      "crcwrap":   run_crcwrap();
      default:     fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
