// Top registers and the register bus to the port windows.
module fcsa_regs
  import fcsa_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,

  // REGISTER ACCESS
  input  logic                   access,
  input  logic                   access_write,
  input  logic [13:0]            access_address,
  input  logic [31:0]            access_wdata,
  output logic                   access_done,
  output logic                   access_refused,
  output logic [31:0]            access_rdata,

  // DATAPATH VALUES
  input  logic [9:0]             pool_free,         // CLK_FAB
  input  logic [31:0]            emu_tx_errors,
  input  logic [PORTS-1:0][31:0] pool_drops,        // CLK_FAB
  input  logic [PORTS-1:0][9:0]  pool_used,         // CLK_FAB
  output logic [PORTS-1:0][9:0]  pool_quota,

  // PORT REGISTER BUS
  output logic [PORTS-1:0]       reg_sel,
  output logic                   reg_write,
  output logic [6:0]             reg_addr,
  output logic [31:0]            reg_wdata,
  input  logic [PORTS-1:0][31:0] reg_rdata
);

  localparam logic [31:0] ID = 32'h46435341;

  logic        top_window;
  logic        port_window;
  logic [5:0]  offset;
  logic [2:0]  index;
  logic        quota_write;
  logic [12:0] quota_total;
  logic        over_pool;
  logic [31:0] top_rdata;
  logic        read_sent;
  logic        read_back;
  logic [2:0]  read_port;

  // DECODE
  assign top_window = (access_address[13:6] == 8'h00);
  assign port_window = (access_address[13:10] == 4'h1);
  assign offset = access_address[5:0];
  assign index = access_address[2:0];

  // TOP READ DATA
  always_comb begin
    top_rdata = 32'd0;
    if (top_window) begin
      if (offset == 6'h00) begin
        top_rdata = ID;
      end else if (offset == 6'h01) begin
        top_rdata = {22'd0, pool_free};
      end else if (offset == 6'h02) begin
        top_rdata = emu_tx_errors;
      end else if (offset[5:3] == 3'b010) begin
        top_rdata = {22'd0, pool_quota[index]};
      end else if (offset[5:3] == 3'b011) begin
        top_rdata = pool_drops[index];
      end else if (offset[5:3] == 3'b100) begin
        top_rdata = {22'd0, pool_used[index]};
      end
    end
  end

  // QUOTAS
  // A write that would take the quotas past the pool is refused whole.
  assign quota_write = access & access_write & top_window & (offset[5:3] == 3'b010);

  always_comb begin
    quota_total = {3'd0, access_wdata[9:0]};
    for (int port = 0; port < PORTS; port++) begin
      if (port != int'(index)) begin
        quota_total = quota_total + {3'd0, pool_quota[port]};
      end
    end
  end

  assign over_pool = (quota_total > 13'(GRANULES));

  always_ff @(posedge clk) begin
    if (reset) begin
      pool_quota <= {PORTS{10'(QUOTA_DEFAULT)}};
    end else if (quota_write && !over_pool) begin
      pool_quota[index] <= access_wdata[9:0];
    end
  end

  // PORT WINDOWS
  // A port answers in the cycle after reg_sel. Its word comes from another
  // partition, so it goes straight into the AHB read data register and the
  // response follows one cycle later.
  always_ff @(posedge clk) begin
    if (reset) begin
      reg_sel <= '0;
      read_sent <= 1'b0;
      read_back <= 1'b0;
    end else begin
      reg_sel <= '0;
      if (access && port_window) begin
        reg_sel[access_address[9:7]] <= 1'b1;
      end
      read_sent <= access & port_window & ~access_write;
      read_back <= read_sent;
    end
  end

  always_ff @(posedge clk) begin
    if (access && port_window) begin
      reg_write <= access_write;
      reg_addr <= access_address[6:0];
      reg_wdata <= access_wdata;
      read_port <= access_address[9:7];
    end
  end

  // RESPONSE
  assign access_done = (access & ~(port_window & ~access_write)) | read_back;
  assign access_refused = quota_write & over_pool;
  assign access_rdata = read_back ? reg_rdata[read_port] : top_rdata;

endmodule
