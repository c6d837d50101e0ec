// Frame pool banks with their write crossbar and the read path.
module fcsa_pool
  import fcsa_pkg::*;
  import fcsa_top_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,

  // BURST DATA FROM THE PORTS
  input  logic [PORTS-1:0]                  rxq_valid,
  input  logic [PORTS-1:0][63:0]            rxq_data,

  // WRITE LANES
  input  logic [1:0][GROUP_BANKS-1:0]       write_enable,
  input  logic [1:0][GROUP_BANKS-1:0][7:0]  write_row,
  input  logic [1:0][GROUP_BANKS-1:0][2:0]  write_port,

  // READ PHASE
  input  logic [ROT_BITS-1:0]               reserved_bank,
  input  logic                              read_enable,
  input  logic                              read_group,
  input  logic [7:0]                        read_row,
  output logic [63:0]                       read_data      // two cycles after read_enable
);

  localparam int G = GROUP_BANKS;

  logic [PORTS-1:0][63:0]           burst_data;
  logic [1:0][G-1:0]                bank_enable;
  logic [1:0][G-1:0]                bank_read;
  logic [1:0][G-1:0][7:0]           bank_addr;
  logic [1:0][G-1:0][63:0]          bank_wdata;
  logic [1:0][G-1:0][63:0]          bank_rdata;
  logic [1:0][G-1:0]                read_select;

  // INPUT REGISTERS, next to the ports' write buses
  always_ff @(posedge clk) begin
    burst_data <= rxq_data;
  end

  // A bank write must take a doubleword that its port sent.
  // The lanes are unknown until the reset clears them, so the check starts when it ends.
  logic [PORTS-1:0] burst_valid;

  always_ff @(posedge clk) begin
    burst_valid <= rxq_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int g = 0; g < 2; g++) begin
        for (int b = 0; b < G; b++) begin
          assert (!write_enable[g][b] || burst_valid[write_port[g][b]] === 1'b1)
            else $error("pool write to group %0d bank %0d without a doubleword from port %0d", g, b, write_port[g][b]);
        end
      end
    end
  end

  // CROSSBAR AND ADDRESS
  always_comb begin
    for (int g = 0; g < 2; g++) begin
      for (int b = 0; b < G; b++) begin
        bank_read[g][b] = read_enable && read_group == 1'(g) && reserved_bank == ROT_BITS'(b);
        bank_enable[g][b] = write_enable[g][b] || bank_read[g][b];
        bank_addr[g][b] = write_enable[g][b] ? write_row[g][b] : read_row;
        bank_wdata[g][b] = burst_data[write_port[g][b]];
      end
    end
  end

  // BANKS
  for (genvar g = 0; g < 2; g++) begin : gen_group
    for (genvar b = 0; b < G; b++) begin : gen_bank
      fcsa_pool_bank u_bank (
        .clk    (clk),
        .enable (bank_enable[g][b]),
        .write  (write_enable[g][b]),
        .addr   (bank_addr[g][b]),
        .wdata  (bank_wdata[g][b]),
        .rdata  (bank_rdata[g][b])
      );
    end
  end

  // READ DATA
  always_ff @(posedge clk) begin
    read_select <= bank_read;
  end

  always_ff @(posedge clk) begin
    logic [63:0] merged;
    merged = '0;
    for (int g = 0; g < 2; g++) begin
      for (int b = 0; b < G; b++) begin
        merged = merged | (read_select[g][b] ? bank_rdata[g][b] : 64'd0);
      end
    end
    read_data <= merged;
  end

endmodule
