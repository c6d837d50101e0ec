// Port registers: link control, credit and frame size settings, counters and the template set.
module fcsa_port_regs
  import fcsa_pkg::*;
(
  input  logic        clk_sys,
  input  logic        rst_sys,

  input  logic        reg_sel,
  input  logic        reg_write,
  input  logic [6:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  output logic        link_enable,
  output logic [3:0]  bb_credit,
  output logic [11:0] rdfs,
  output logic [5:0]  slot_size,
  output logic [63:0] template_rows [16],

  // status, read directly from their own clocks
  input  logic [1:0]  link_state,
  input  logic [3:0]  held,
  input  logic [3:0]  credit,
  input  logic [31:0] rx_frames,
  input  logic [31:0] rx_crc_errors,
  input  logic [31:0] rx_bad_frames,
  input  logic [31:0] rx_refused,
  input  logic [31:0] tx_frames,
  input  logic [31:0] tx_underruns,
  input  logic [31:0] tx_flushed
);

  localparam logic [6:0] ADDR_LINK_CTRL     = 7'h00;
  localparam logic [6:0] ADDR_LINK_STATUS   = 7'h01;
  localparam logic [6:0] ADDR_BB_CREDIT     = 7'h02;
  localparam logic [6:0] ADDR_RDFS          = 7'h03;
  localparam logic [6:0] ADDR_RX_FRAMES     = 7'h04;
  localparam logic [6:0] ADDR_RX_CRC_ERRORS = 7'h05;
  localparam logic [6:0] ADDR_RX_BAD_FRAMES = 7'h06;
  localparam logic [6:0] ADDR_RX_REFUSED    = 7'h07;
  localparam logic [6:0] ADDR_TX_FRAMES     = 7'h08;
  localparam logic [6:0] ADDR_TX_UNDERRUNS  = 7'h09;
  localparam logic [6:0] ADDR_TX_FLUSHED    = 7'h0A;
  localparam int GRANULE_BYTES = 8 * GRANULE_DW;

  // WRITES
  logic        write;
  logic        offline;
  logic [1:0]  state_seen;
  logic        template_access;
  logic [3:0]  template_row;
  logic [31:0] template_hold;
  logic [11:0] rdfs_value;

  assign write = reg_sel && reg_write;
  assign offline = (state_seen == LINK_OFFLINE);
  assign template_access = (reg_addr[6:5] == 2'b01);
  assign template_row = reg_addr[4:1];
  assign rdfs_value = reg_wdata[11:0];

  always_ff @(posedge clk_sys) begin
    state_seen <= link_state;
  end

  // BB_CREDIT and RDFS change only while the link is OFFLINE.
  always_ff @(posedge clk_sys) begin
    if (rst_sys) begin
      link_enable <= 1'b0;
      bb_credit <= 4'd1;
      rdfs <= 12'(RDFS_DEFAULT);
    end else if (write) begin
      if (reg_addr == ADDR_LINK_CTRL) begin
        link_enable <= reg_wdata[0];
      end
      if (reg_addr == ADDR_BB_CREDIT && offline && reg_wdata[3:0] != 4'd0) begin
        bb_credit <= reg_wdata[3:0];
      end
      if (reg_addr == ADDR_RDFS && offline && rdfs_value >= 12'd256 && rdfs_value <= 12'(RDFS_DEFAULT)
          && rdfs_value[1:0] == 2'b00) begin
        rdfs <= rdfs_value;
      end
    end
  end

  always_ff @(posedge clk_sys) begin
    if (rst_sys) begin
      slot_size <= 6'((24 + RDFS_DEFAULT + GRANULE_BYTES - 1) / GRANULE_BYTES);
    end else begin
      slot_size <= 6'((13'd24 + {1'b0, rdfs} + 13'(GRANULE_BYTES - 1)) / 13'(GRANULE_BYTES));
    end
  end

  // TEMPLATE SET
  // The even word waits in a holding register; the odd word commits the row.
  always_ff @(posedge clk_sys) begin
    if (rst_sys) begin
      template_hold <= 32'h0;
    end else if (write && template_access && !reg_addr[0]) begin
      template_hold <= reg_wdata;
    end
  end

  always_ff @(posedge clk_sys) begin
    if (rst_sys) begin
      for (int r = 0; r < 16; r++) begin
        template_rows[r] <= 64'h0;
      end
    end else if (write && template_access && reg_addr[0]) begin
      template_rows[template_row] <= {template_hold, reg_wdata};
    end
  end

  // READS
  logic [31:0] read_value;
  logic [63:0] read_row;

  assign read_row = template_rows[template_row];

  always_comb begin
    read_value = 32'h0;
    if (template_access) begin
      read_value = reg_addr[0] ? read_row[31:0] : read_row[63:32];
    end else begin
      case (reg_addr)
        ADDR_LINK_CTRL: read_value = {31'h0, link_enable};
        ADDR_LINK_STATUS: read_value = {12'h0, credit, 4'h0, held, 6'h0, state_seen};
        ADDR_BB_CREDIT: read_value = {28'h0, bb_credit};
        ADDR_RDFS: read_value = {20'h0, rdfs};
        ADDR_RX_FRAMES: read_value = rx_frames;
        ADDR_RX_CRC_ERRORS: read_value = rx_crc_errors;
        ADDR_RX_BAD_FRAMES: read_value = rx_bad_frames;
        ADDR_RX_REFUSED: read_value = rx_refused;
        ADDR_TX_FRAMES: read_value = tx_frames;
        ADDR_TX_UNDERRUNS: read_value = tx_underruns;
        ADDR_TX_FLUSHED: read_value = tx_flushed;
        default: read_value = 32'h0;
      endcase
    end
  end

  always_ff @(posedge clk_sys) begin
    if (rst_sys) begin
      reg_rdata <= 32'h0;
    end else if (reg_sel) begin
      reg_rdata <= read_value;
    end
  end

endmodule
