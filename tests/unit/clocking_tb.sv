// Directed unit test of the clock taps, the reset pipelines, the forwarded clocks and the quota refusal.
module clocking_tb;

  import fcsa_pkg::*;

  localparam int LINK_HALF = 444;          // ps
  localparam int SCAN_HALF = 5000;
  localparam int TAPS = 5;
  localparam int CLOCKS = 3 * TAPS;

  // STIMULUS
  logic clk_link = 1'b0;
  logic scan_clk = 1'b0;
  logic link_running = 1'b1;
  logic scan_running = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic rst_link_n = 1'b1;
  logic rst_fab_n = 1'b1;
  logic rst_sys_n = 1'b1;

  // Stopping a clock holds it low from its next half period on.
  always begin
    #(LINK_HALF);
    clk_link = link_running & ~clk_link;
  end

  always begin
    #(SCAN_HALF);
    scan_clk = scan_running & ~scan_clk;
  end

  // CLOCKING UNDER TEST
  logic [4:0] tap_clk_link;
  logic [4:0] tap_clk_fab;
  logic [4:0] tap_clk_sys;
  logic [4:0] tap_rst_link;
  logic [4:0] tap_rst_fab;
  logic [4:0] tap_rst_sys;
  logic       emu_clk;
  logic       ahb_hclk;

  fcsa_clocking dut (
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

  // REGISTER BLOCK UNDER TEST
  logic                   hsel = 1'b0;
  logic [15:0]            haddr = '0;
  logic [1:0]             htrans = 2'b00;
  logic                   hwrite = 1'b0;
  logic [2:0]             hsize = 3'b010;
  logic [31:0]            hwdata = '0;
  logic                   hreadyout;
  logic                   hresp;
  logic [31:0]            hrdata;
  logic                   access;
  logic                   access_write;
  logic [13:0]            access_address;
  logic [31:0]            access_wdata;
  logic                   access_done;
  logic                   access_refused;
  logic [31:0]            access_rdata;
  logic [PORTS-1:0][9:0]  pool_quota;
  logic [PORTS-1:0]       reg_sel;
  logic                   reg_write;
  logic [6:0]             reg_addr;
  logic [31:0]            reg_wdata;
  logic [PORTS-1:0][31:0] reg_rdata;
  logic [PORTS-1:0][31:0] pool_drops;
  logic [PORTS-1:0][9:0]  pool_used;

  for (genvar port = 0; port < PORTS; port++) begin : g_values
    assign pool_drops[port] = 32'(port) + 32'h100;
    assign pool_used[port] = 10'(port) + 10'd16;
  end

  fcsa_ahb_slave u_slave (
    .clk            (tap_clk_sys[4]),
    .reset          (tap_rst_sys[4]),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hwdata         (hwdata),
    .hready         (hreadyout),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .hrdata         (hrdata),
    .access         (access),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_refused (access_refused),
    .access_rdata   (access_rdata)
  );

  fcsa_regs u_regs (
    .clk            (tap_clk_sys[4]),
    .reset          (tap_rst_sys[4]),
    .access         (access),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_refused (access_refused),
    .access_rdata   (access_rdata),
    .pool_free      (10'd300),
    .emu_tx_errors  (32'd7),
    .pool_drops     (pool_drops),
    .pool_used      (pool_used),
    .pool_quota     (pool_quota),
    .reg_sel        (reg_sel),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata)
  );

  // Each port answers a read with its number and the word address.
  always_ff @(posedge tap_clk_sys[4]) begin
    for (int port = 0; port < PORTS; port++) begin
      if (reg_sel[port]) begin
        reg_rdata[port] <= 32'hC0DE0000 | (32'(port) << 8) | 32'(reg_addr);
      end
    end
  end

  // RESULTS
  int failures = 0;
  int tests_passed = 0;
  int tests_failed = 0;
  int failures_at_start = 0;

  function automatic void fail(input string message);
    $display("FAIL %0t ps: %s", $time, message);
    failures++;
    if (failures > 100) begin
      $fatal(1, "too many failures");
    end
  endfunction

  task automatic begin_test(input string name);
    $display("TEST %s", name);
    failures_at_start = failures;
  endtask

  task automatic end_test();
    if (failures == failures_at_start) begin
      tests_passed++;
    end else begin
      tests_failed++;
    end
  endtask

  // DIVIDER PATTERN AND RESET RELEASE
  // Sampled just after each trunk edge. Every tap must show the same clocks,
  // CLK_FAB every second and CLK_SYS every fourth CLK_LINK edge, in a phase
  // that only a full reset may set. The divided clocks run through a full
  // reset, and the realigned dividers give their first CLK_FAB edge on the
  // sixth edge after the release. The pins rise in the time step of an edge, and the
  // synchronizer takes them on it, so that edge counts as the first. emu_clk
  // and ahb_hclk follow the centre tap. Every tap releases a domain reset on
  // one edge, only once the dividers run, and within 8 cycles of its clock
  // after its pin.
  logic functional_checks = 1'b0;
  logic rearm = 1'b0;
  logic pattern_valid = 1'b0;
  int   release_edge = 0;
  int   link_edges = 0;
  int   sys_reference = 0;
  int   phase;
  logic [2:0] previous_resets = 3'b000;
  logic [2:0] resets;
  string      domains [3] = '{"sys", "fab", "link"};
  time        pin_release [3] = '{0, 0, 0};

  always @(posedge rst_sys_n) pin_release[0] = $time;
  always @(posedge rst_fab_n) pin_release[1] = $time;
  always @(posedge rst_link_n) pin_release[2] = $time;

  always @(posedge clk_link) begin
    #1;
    link_edges++;
    if (functional_checks) begin
      if (tap_clk_link != 5'b11111) begin
        fail("CLK_LINK missing at a tap");
      end
      if (tap_clk_fab != 5'b00000 && tap_clk_fab != 5'b11111) begin
        fail("CLK_FAB differs between taps");
      end
      if (tap_clk_sys != 5'b00000 && tap_clk_sys != 5'b11111) begin
        fail("CLK_SYS differs between taps");
      end
      if ((tap_clk_sys & ~tap_clk_fab) != 5'b00000) begin
        fail("CLK_SYS edge without a CLK_FAB edge");
      end
      if (rearm && link_edges - release_edge > 4 && tap_clk_fab[0]) begin
        if (tap_clk_sys[0]) begin
          fail("first divided edge after the realignment is a CLK_SYS edge");
        end
        if (link_edges - release_edge != 6) begin
          fail($sformatf("first CLK_FAB edge of the realigned dividers on CLK_LINK edge %0d after the release",
                         link_edges - release_edge));
        end
        rearm = 1'b0;
        pattern_valid = 1'b1;
        sys_reference = link_edges + 2;
      end
      if ({emu_clk, ahb_hclk} != {2{tap_clk_sys[4]}}) begin
        fail("forwarded clocks differ from CLK_SYS of the centre tap");
      end
      if (pattern_valid) begin
        phase = (link_edges - sys_reference + 4) % 4;
        if (tap_clk_fab[0] != (phase % 2 == 0)) begin
          fail($sformatf("CLK_FAB out of phase (phase %0d)", phase));
        end
        if (tap_clk_sys[0] != (phase == 0)) begin
          fail($sformatf("CLK_SYS out of phase (phase %0d)", phase));
        end
      end

      if (tap_rst_link != 5'b00000 && tap_rst_link != 5'b11111) begin
        fail("link reset differs between taps");
      end
      if (tap_rst_fab != 5'b00000 && tap_rst_fab != 5'b11111) begin
        fail("fab reset differs between taps");
      end
      if (tap_rst_sys != 5'b00000 && tap_rst_sys != 5'b11111) begin
        fail("sys reset differs between taps");
      end
      resets = {tap_rst_link[0], tap_rst_fab[0], tap_rst_sys[0]};
      for (int domain = 0; domain < 3; domain++) begin
        if (previous_resets[domain] && !resets[domain] && !pattern_valid) begin
          fail($sformatf("%s reset released before the dividers started", domains[domain]));
        end
        if (previous_resets[domain] && !resets[domain]
            && $time - pin_release[domain] > 8 * 2 * LINK_HALF * (1 << (2 - domain))) begin
          fail($sformatf("%s reset released %0t ps after its pin", domains[domain], $time - pin_release[domain]));
        end
      end
      previous_resets = resets;
    end
  end

  always @(negedge clk_link) begin
    #1;
    if (functional_checks) begin
      if ({tap_clk_link, tap_clk_fab, tap_clk_sys} != '0) begin
        fail("a clock is high after the CLK_LINK falling edge");
      end
    end
  end

  // PULSE WIDTHS
  // Every high pulse at a tap output is a whole CLK_LINK or SCAN_CLK pulse,
  // and no low phase is shorter than half a CLK_LINK period.
  logic              width_checks = 1'b0;
  logic              scan_only = 1'b0;
  logic [CLOCKS-1:0] tap_clocks;
  int                scan_pulses [CLOCKS];
  time               first_scan_pulse [CLOCKS];

  assign tap_clocks = {tap_clk_sys, tap_clk_fab, tap_clk_link};

  for (genvar clock = 0; clock < CLOCKS; clock++) begin : g_pulse
    time rise_time = 0;
    time fall_time = 0;
    time low_width;
    time high_width;

    always @(posedge tap_clocks[clock]) begin
      low_width = $time - fall_time;
      if (width_checks && low_width < (scan_only ? SCAN_HALF : LINK_HALF)) begin
        fail($sformatf("output %0d low for %0t ps", clock, low_width));
      end
      rise_time = $time;
    end

    always @(negedge tap_clocks[clock]) begin
      high_width = $time - rise_time;
      if (width_checks && high_width != SCAN_HALF && (scan_only || high_width != LINK_HALF)) begin
        fail($sformatf("output %0d high for %0t ps", clock, high_width));
      end
      if (high_width == SCAN_HALF) begin
        if (scan_pulses[clock] == 0) begin
          first_scan_pulse[clock] = rise_time;
        end
        scan_pulses[clock]++;
      end
      fall_time = $time;
    end
  end

  task automatic clear_scan_pulses();
    for (int clock = 0; clock < CLOCKS; clock++) begin
      scan_pulses[clock] = 0;
    end
  endtask

  // FORWARDED CLOCKS
  // From the first full reset on, emu_clk and ahb_hclk have no period shorter
  // than CLK_SYS.
  logic forwarded_checks = 1'b0;
  logic [1:0] forwarded;

  assign forwarded = {ahb_hclk, emu_clk};

  for (genvar clock = 0; clock < 2; clock++) begin : g_forwarded
    time rise_time = 0;
    logic started = 1'b0;

    always @(posedge forwarded[clock]) begin
      if (forwarded_checks && started && $time - rise_time < 8 * LINK_HALF) begin
        fail($sformatf("forwarded clock %0d period %0t ps", clock, $time - rise_time));
      end
      started = forwarded_checks;
      rise_time = $time;
    end
  end

  // PIPELINE TIMING
  // The fab and sys synchronizer outputs and pipeline stages change only on an
  // edge a whole divided period after the previous edge of their clock.
  for (genvar tap = 0; tap < TAPS; tap++) begin : g_pipeline_timing
    time fab_edge = 0;
    time sys_edge = 0;
    logic [2:0] fab_before;
    logic [2:0] sys_before;

    always @(posedge tap_clk_fab[tap]) begin
      fab_before = {dut.g_pipeline[tap].fab_stages, dut.fab_reset};
      #1;
      if (functional_checks && {dut.g_pipeline[tap].fab_stages, dut.fab_reset} != fab_before
          && $time - 1 - fab_edge < 4 * LINK_HALF) begin
        fail($sformatf("tap %0d fab reset moved %0t ps after the previous CLK_FAB edge", tap, $time - 1 - fab_edge));
      end
      fab_edge = $time - 1;
    end

    always @(posedge tap_clk_sys[tap]) begin
      sys_before = {dut.g_pipeline[tap].sys_stages, dut.sys_reset};
      #1;
      if (functional_checks && {dut.g_pipeline[tap].sys_stages, dut.sys_reset} != sys_before
          && $time - 1 - sys_edge < 8 * LINK_HALF) begin
        fail($sformatf("tap %0d sys reset moved %0t ps after the previous CLK_SYS edge", tap, $time - 1 - sys_edge));
      end
      sys_edge = $time - 1;
    end
  end

  // AHB MASTER
  // Inputs are driven and outputs read 1 ps after each AHB clock edge.
  task automatic ahb_cycle();
    @(posedge ahb_hclk);
    #1;
  endtask

  task automatic ahb_transfer(
    input  logic        write,
    input  logic [15:0] address,
    input  logic [2:0]  size,
    input  logic [31:0] data,
    output logic        error,
    output logic [31:0] read_data,
    output int          waits
  );
    logic error_started;
    ahb_cycle();
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    hsize = size;
    while (!hreadyout) begin
      ahb_cycle();
    end
    ahb_cycle();
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    waits = 0;
    error_started = 1'b0;
    while (!hreadyout) begin
      if (hresp) begin
        error_started = 1'b1;
      end
      waits++;
      ahb_cycle();
    end
    error = hresp;
    read_data = hrdata;
    if (error && !error_started) begin
      fail("ERROR response without its first cycle");
    end
    if (waits > 3) begin
      fail($sformatf("%0d wait states", waits));
    end
    ahb_cycle();
  endtask

  task automatic ahb_expect(
    input logic        write,
    input logic [15:0] address,
    input logic [2:0]  size,
    input logic [31:0] data,
    input logic        expect_error,
    input logic [31:0] expect_data
  );
    logic        error;
    logic [31:0] read_data;
    int          waits;
    ahb_transfer(write, address, size, data, error, read_data, waits);
    if (error != expect_error) begin
      fail($sformatf("address %h: response %0d, expected %0d", address, error, expect_error));
    end
    if (!write && !expect_error && read_data != expect_data) begin
      fail($sformatf("address %h: read %h, expected %h", address, read_data, expect_data));
    end
  endtask

  // SEQUENCES
  task automatic wait_link(input int cycles);
    repeat (cycles) @(posedge clk_link);
  endtask

  task automatic full_reset(input int cycles);
    pattern_valid = 1'b0;
    rearm = 1'b0;
    rst_link_n = 1'b0;
    rst_fab_n = 1'b0;
    rst_sys_n = 1'b0;
    wait_link(cycles);
    rearm = 1'b1;
    release_edge = link_edges;
    rst_link_n = 1'b1;
    rst_fab_n = 1'b1;
    rst_sys_n = 1'b1;
  endtask

  // Raise or lower scan_mode 1.3 ns into a SCAN_CLK high phase, where a
  // plain mux would cut a pulse short.
  task automatic set_scan_mode(input logic value);
    @(posedge scan_clk);
    #1300;
    scan_mode = value;
    scan_en = value;
  endtask

  // The first SCAN_CLK pulse must come after the second and by the fourth
  // rising edge of SCAN_CLK that follows scan_mode.
  task automatic check_scan_entry();
    time mode_time;
    time delay;
    clear_scan_pulses();
    set_scan_mode(1'b1);
    mode_time = $time;
    repeat (8) @(posedge scan_clk);
    for (int clock = 0; clock < CLOCKS; clock++) begin
      delay = first_scan_pulse[clock] - mode_time;
      if (scan_pulses[clock] == 0) begin
        fail($sformatf("output %0d has no SCAN_CLK pulse", clock));
      end else if (delay < 4 * SCAN_HALF || delay > 8 * SCAN_HALF) begin
        fail($sformatf("output %0d first SCAN_CLK pulse %0t ps after scan_mode", clock, delay));
      end
    end
    repeat (4) begin
      @(posedge scan_clk);
      #1;
      if (tap_clocks != '1) begin
        fail("output low on a SCAN_CLK high phase");
      end
      @(negedge scan_clk);
      #1;
      if (tap_clocks != '0) begin
        fail("output high on a SCAN_CLK low phase");
      end
    end
  endtask

  logic        error;
  logic [31:0] read_data;
  int          waits;

  initial begin
    clear_scan_pulses();

    // Power-on with SCAN_CLK idle: the pins alone must start the taps. They
    // fall after time 0, because a register that starts at random sees its
    // asynchronous clear only on an edge.
    begin_test("full reset alignment");
    #100;
    forwarded_checks = 1'b1;
    full_reset(40);
    wait_link(4);
    functional_checks = 1'b1;
    width_checks = 1'b1;
    wait_link(200);
    if (!pattern_valid) begin
      fail("dividers never started");
    end
    if (tap_rst_link != '0 || tap_rst_fab != '0 || tap_rst_sys != '0) begin
      fail("domain resets not released");
    end
    end_test();

    begin_test("quota refusal");
    ahb_expect(1'b0, 16'h0000, 3'b010, 32'd0, 1'b0, 32'h46435341);
    ahb_expect(1'b1, 16'h0040, 3'b010, 32'd100, 1'b1, 32'd0);
    ahb_expect(1'b0, 16'h0040, 3'b010, 32'd0, 1'b0, 32'd64);
    ahb_expect(1'b1, 16'h0044, 3'b010, 32'd20, 1'b0, 32'd0);
    ahb_expect(1'b1, 16'h0040, 3'b010, 32'd108, 1'b0, 32'd0);
    ahb_expect(1'b0, 16'h0040, 3'b010, 32'd0, 1'b0, 32'd108);
    ahb_expect(1'b1, 16'h0044, 3'b010, 32'd21, 1'b1, 32'd0);
    ahb_expect(1'b0, 16'h0044, 3'b010, 32'd0, 1'b0, 32'd20);
    if (pool_quota[0] != 10'd108 || pool_quota[1] != 10'd20 || pool_quota[2] != 10'd64) begin
      fail("quota outputs");
    end
    ahb_expect(1'b0, 16'h0042, 3'b010, 32'd0, 1'b1, 32'd0);
    ahb_expect(1'b0, 16'h0040, 3'b001, 32'd0, 1'b1, 32'd0);
    ahb_transfer(1'b0, 16'h1610, 3'b010, 32'd0, error, read_data, waits);
    if (error || read_data != 32'hC0DE0304) begin
      fail($sformatf("port window read %h", read_data));
    end
    end_test();

    begin_test("domain reset keeps the divider phase");
    rst_fab_n = 1'b0;
    wait_link(30);
    rst_fab_n = 1'b1;
    wait_link(40);
    rst_link_n = 1'b0;
    wait_link(30);
    rst_link_n = 1'b1;
    wait_link(40);
    rst_sys_n = 1'b0;
    wait_link(30);
    rst_sys_n = 1'b1;
    wait_link(40);
    rst_link_n = 1'b0;
    rst_sys_n = 1'b0;
    wait_link(30);
    rst_link_n = 1'b1;
    rst_sys_n = 1'b1;
    wait_link(40);
    if (!pattern_valid) begin
      fail("divider pattern lost");
    end
    end_test();

    // A full reset ends when the first pin rises.
    begin_test("staggered release after a full reset");
    full_reset(40);
    rst_link_n = 1'b0;
    rst_sys_n = 1'b0;
    wait_link(20);
    rst_link_n = 1'b1;
    wait_link(20);
    rst_sys_n = 1'b1;
    wait_link(60);
    if (!pattern_valid || tap_rst_link != '0 || tap_rst_fab != '0 || tap_rst_sys != '0) begin
      fail("taps not running after a staggered release");
    end
    end_test();

    begin_test("scan entry with clk_link stopped");
    functional_checks = 1'b0;
    link_running = 1'b0;
    wait (clk_link == 1'b0);
    #5000;
    scan_only = 1'b1;
    scan_running = 1'b1;
    repeat (3) @(posedge scan_clk);
    check_scan_entry();
    end_test();

    begin_test("scan exit with clk_link running");
    scan_only = 1'b0;
    link_running = 1'b1;
    repeat (2) @(posedge scan_clk);
    set_scan_mode(1'b0);
    repeat (6) @(posedge scan_clk);
    wait_link(2);
    functional_checks = 1'b1;
    wait_link(40);
    end_test();

    begin_test("scan entry and exit with clk_link running");
    functional_checks = 1'b0;
    check_scan_entry();
    set_scan_mode(1'b0);
    repeat (6) @(posedge scan_clk);
    scan_running = 1'b0;
    wait_link(2);
    functional_checks = 1'b1;
    wait_link(40);
    end_test();

    begin_test("full reset after scan");
    full_reset(40);
    wait_link(200);
    if (!pattern_valid) begin
      fail("dividers never started");
    end
    end_test();

    $display("clocking: %0d passed, %0d failed", tests_passed, tests_failed);
    if (tests_failed != 0) begin
      $fatal(1, "clocking unit test failed");
    end
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "watchdog");
  end

endmodule
