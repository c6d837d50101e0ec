// Transmit gearbox: two words a CLK_FAB cycle in, one word a CLK_LINK cycle out.
module fcsa_port_tx_gearbox (
  input  logic        clk_fab,
  input  logic        clk_link,
  input  logic        rst_fab,
  input  logic        fab_reset,        // rst_fab as sampled in CLK_LINK

  input  logic [1:0]  write_count,
  input  logic [33:0] write_word0,
  input  logic [33:0] write_word1,
  output logic        room,

  input  logic        pop,
  input  logic        flush,
  output logic        head_valid,
  output logic [33:0] head,
  output logic [3:0]  count
);

  localparam int DEPTH = 8;

  // Each side reads the other's pointer directly.
  logic [33:0] slots [DEPTH];
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [2:0]  second;

  // WRITE SIDE (CLK_FAB)
  // Room is judged against a registered copy of the read pointer. It lags
  // by at most one CLK_FAB cycle, which only makes the room look smaller.
  logic [3:0] read_seen;

  always_ff @(posedge clk_fab) begin
    read_seen <= read_pointer;
  end

  assign room = (write_pointer - read_seen) <= 4'(DEPTH - 2);
  assign second = write_pointer[2:0] + 3'd1;

  always_ff @(posedge clk_fab) begin
    if (rst_fab) begin
      write_pointer <= 4'd0;
    end else begin
      write_pointer <= write_pointer + {2'd0, write_count};
    end
  end

  always_ff @(posedge clk_fab) begin
    if (write_count != 2'd0) begin
      slots[write_pointer[2:0]] <= write_word0;
    end
    if (write_count == 2'd2) begin
      slots[second] <= write_word1;
    end
  end

  // READ SIDE (CLK_LINK)
  assign count = write_pointer - read_pointer;
  assign head_valid = (count != 4'd0);
  assign head = slots[read_pointer[2:0]];

  always_ff @(posedge clk_link) begin
    if (fab_reset) begin
      read_pointer <= 4'd0;
    end else if (flush) begin
      read_pointer <= write_pointer;
    end else if (pop) begin
      read_pointer <= read_pointer + 4'd1;
    end
  end

  // CHECKS
  always_ff @(posedge clk_fab) begin
    if (!rst_fab) begin
      assert (!(write_count != 2'd0 && (write_pointer - read_pointer) > 4'(DEPTH - 2))) else $error("transmit gearbox overflow");
    end
  end

endmodule
