// Clock and reset entry: five clock taps and the reset synchronizers and pipelines.
module fcsa_clocking (
  input  logic       clk_link,
  input  logic       scan_clk,
  input  logic       scan_mode,
  input  logic       scan_en,
  input  logic       rst_link_n,
  input  logic       rst_fab_n,
  input  logic       rst_sys_n,
  output logic [4:0] tap_clk_link,         // tap c drives ports c and c+4, tap 4 the top
  output logic [4:0] tap_clk_fab,
  output logic [4:0] tap_clk_sys,
  output logic [4:0] tap_rst_link,
  output logic [4:0] tap_rst_fab,
  output logic [4:0] tap_rst_sys,
  output logic       emu_clk,
  output logic       ahb_hclk
);

  localparam int TAPS = 5;
  localparam int CENTRE = 4;

  // After a full reset, the link reset must be released behind the first
  // divided edge. Two of the extra stages carry it past that edge, and the
  // third covers the two synchronizers resolving one edge apart. The fab and
  // sys synchronizers are held until the taps realign, so their pipelines
  // need no extra stages.
  localparam int FULL_STAGES = 2;
  localparam int LINK_STAGES = FULL_STAGES + 3;
  localparam int DIVIDED_STAGES = FULL_STAGES;

  logic            full_reset_n;
  logic            full_reset;
  logic            link_reset;
  logic            fab_reset;
  logic            sys_reset;
  logic            fab_reset_n;
  logic            sys_reset_n;
  logic            tap_full_sync;
  logic [2:0]      tap_full_stages;
  logic [TAPS-1:0] tap_full_reset;
  logic [TAPS-1:0] tap_realign;

  // FULL RESET
  assign full_reset_n = rst_link_n | rst_fab_n | rst_sys_n;

  fcsa_reset_sync u_full_reset_sync (
    .clk     (clk_link),
    .reset_n (full_reset_n),
    .reset   (full_reset)
  );

  // TAPS
  fcsa_clock_tap u_tap0 (
    .clk_link           (clk_link),
    .scan_clk           (scan_clk),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .realign            (tap_realign[0]),
    .full_reset_async_n (full_reset_n),
    .clk_link_out       (tap_clk_link[0]),
    .clk_fab_out        (tap_clk_fab[0]),
    .clk_sys_out        (tap_clk_sys[0])
  );

  fcsa_clock_tap u_tap1 (
    .clk_link           (clk_link),
    .scan_clk           (scan_clk),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .realign            (tap_realign[1]),
    .full_reset_async_n (full_reset_n),
    .clk_link_out       (tap_clk_link[1]),
    .clk_fab_out        (tap_clk_fab[1]),
    .clk_sys_out        (tap_clk_sys[1])
  );

  fcsa_clock_tap u_tap2 (
    .clk_link           (clk_link),
    .scan_clk           (scan_clk),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .realign            (tap_realign[2]),
    .full_reset_async_n (full_reset_n),
    .clk_link_out       (tap_clk_link[2]),
    .clk_fab_out        (tap_clk_fab[2]),
    .clk_sys_out        (tap_clk_sys[2])
  );

  fcsa_clock_tap u_tap3 (
    .clk_link           (clk_link),
    .scan_clk           (scan_clk),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .realign            (tap_realign[3]),
    .full_reset_async_n (full_reset_n),
    .clk_link_out       (tap_clk_link[3]),
    .clk_fab_out        (tap_clk_fab[3]),
    .clk_sys_out        (tap_clk_sys[3])
  );

  fcsa_clock_tap u_tap4 (
    .clk_link           (clk_link),
    .scan_clk           (scan_clk),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .realign            (tap_realign[4]),
    .full_reset_async_n (full_reset_n),
    .clk_link_out       (tap_clk_link[4]),
    .clk_fab_out        (tap_clk_fab[4]),
    .clk_sys_out        (tap_clk_sys[4])
  );

  // DOMAIN RESETS
  fcsa_reset_sync u_link_reset_sync (
    .clk     (tap_clk_link[CENTRE]),
    .reset_n (rst_link_n),
    .reset   (link_reset)
  );

  // The divided synchronizers are held until the taps realign, so that they
  // release only on edges of the realigned clocks. After power-up the
  // dividers' phase is unknown until then. The hold is a full reset taken on
  // the centre tap's CLK_LINK, one edge past the realignment, so it reaches
  // the synchronizers from a register of their own tap tree.
  fcsa_reset_sync u_tap_full_reset_sync (
    .clk     (tap_clk_link[CENTRE]),
    .reset_n (full_reset_n),
    .reset   (tap_full_sync)
  );

  always_ff @(posedge tap_clk_link[CENTRE] or negedge full_reset_n) begin
    if (!full_reset_n) begin
      tap_full_stages <= '1;
    end else begin
      tap_full_stages <= {tap_full_stages[1:0], tap_full_sync};
    end
  end

  assign fab_reset_n = rst_fab_n & ~tap_full_stages[2];
  assign sys_reset_n = rst_sys_n & ~tap_full_stages[2];

  fcsa_reset_sync u_fab_reset_sync (
    .clk     (tap_clk_fab[CENTRE]),
    .reset_n (fab_reset_n),
    .reset   (fab_reset)
  );

  fcsa_reset_sync u_sys_reset_sync (
    .clk     (tap_clk_sys[CENTRE]),
    .reset_n (sys_reset_n),
    .reset   (sys_reset)
  );

  // RESET PIPELINES
  // The pipelines of the five taps hold equal registers. Synthesis must keep
  // them apart, because each is placed along the route to its own tap.
  // The divided clocks keep their rate through a full reset and realign
  // without a short period, so every stage moves only at its divided period.
  for (genvar tap = 0; tap < TAPS; tap++) begin : g_pipeline
    logic [FULL_STAGES-1:0]    full_stages;
    logic [LINK_STAGES-1:0]    link_stages;
    logic [DIVIDED_STAGES-1:0] fab_stages;
    logic [DIVIDED_STAGES-1:0] sys_stages;

    always_ff @(posedge clk_link) begin
      full_stages <= {full_stages[FULL_STAGES-2:0], full_reset};
    end

    always_ff @(posedge tap_clk_link[tap]) begin
      link_stages <= {link_stages[LINK_STAGES-2:0], link_reset};
    end

    always_ff @(posedge tap_clk_fab[tap]) begin
      fab_stages <= {fab_stages[DIVIDED_STAGES-2:0], fab_reset};
    end

    always_ff @(posedge tap_clk_sys[tap]) begin
      sys_stages <= {sys_stages[DIVIDED_STAGES-2:0], sys_reset};
    end

    assign tap_full_reset[tap] = full_stages[FULL_STAGES-1];
    assign tap_realign[tap] = full_stages[FULL_STAGES-1] & ~full_stages[FULL_STAGES-2];
    assign tap_rst_link[tap] = link_stages[LINK_STAGES-1];
    assign tap_rst_fab[tap] = fab_stages[DIVIDED_STAGES-1];
    assign tap_rst_sys[tap] = sys_stages[DIVIDED_STAGES-1];
  end

  // FORWARDED CLOCKS
  BUFx4_ASAP7_75t_R u_emu_clk_buf (
    .A (tap_clk_sys[CENTRE]),
    .Y (emu_clk)
  );

  BUFx4_ASAP7_75t_R u_ahb_hclk_buf (
    .A (tap_clk_sys[CENTRE]),
    .Y (ahb_hclk)
  );

endmodule
