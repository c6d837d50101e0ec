// AHB-Lite slave in front of the top register block.
module fcsa_ahb_slave (
  input  logic        clk,
  input  logic        reset,

  // AHB-LITE
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  // REGISTER ACCESS
  output logic        access,              // first cycle of the data phase
  output logic        access_write,
  output logic [13:0] access_address,      // word address
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic        access_refused,      // with access_done
  input  logic [31:0] access_rdata         // with access_done
);

  logic start;
  logic unsupported;
  logic busy;
  logic ready;

  // ADDRESS PHASE
  // Sequential transfers of a burst are taken as single transfers.
  assign start = hsel & hready & htrans[1];
  assign unsupported = (hsize != 3'b010) | (haddr[1:0] != 2'b00);

  always_ff @(posedge clk) begin
    if (start) begin
      access_write <= hwrite;
      access_address <= haddr[15:2];
    end
  end

  // DATA PHASE
  always_ff @(posedge clk) begin
    if (reset) begin
      access <= 1'b0;
      busy <= 1'b0;
      ready <= 1'b1;
      hresp <= 1'b0;
    end else begin
      access <= start & ~unsupported;
      if (start) begin
        busy <= ~unsupported;
        ready <= 1'b0;
        hresp <= unsupported;
      end else if (busy) begin
        if (access_done) begin
          busy <= 1'b0;
          ready <= ~access_refused;
          hresp <= access_refused;
        end
      end else begin
        // the first ERROR cycle waits, the second ends the transfer
        ready <= 1'b1;
        hresp <= hresp & ~ready;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (busy && access_done) begin
      hrdata <= access_rdata;
    end
  end

  assign access_wdata = hwdata;
  assign hreadyout = ready & ~reset;

endmodule
