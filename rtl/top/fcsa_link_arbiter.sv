// One link memory with its arbiter: release reads first, then writes in turn.
module fcsa_link_arbiter
  import fcsa_top_pkg::*;
#(
  parameter int WRITERS = 16
) (
  input  logic                                clk,
  input  logic                                rst,

  // ACCESSES: release first (a chain read or a boundary write), then the drop walk's read
  input  logic                                release_req,
  input  logic                                release_write,  // with release_req, from registers
  input  logic [7:0]                          release_row,
  input  logic [LINK_BITS-1:0]                release_wdata,
  input  logic                                walk_req,
  input  logic [7:0]                          walk_row,
  output logic                                walk_ack,
  output logic [LINK_BITS-1:0]                read_data,       // two cycles after the ack
  output logic                                release_data_valid,
  output logic                                walk_data_valid,

  // WRITES
  input  logic [WRITERS-1:0]                  write_req,
  input  logic [WRITERS-1:0][7:0]             write_row,
  input  logic [WRITERS-1:0][LINK_BITS-1:0]   write_data,
  output logic [WRITERS-1:0]                  write_ack
);

  localparam int PICK_BITS = $clog2(WRITERS);

  logic [PICK_BITS-1:0]   last_writer;
  logic                   write_any;
  logic [PICK_BITS-1:0]   write_pick;
  logic                   ram_enable;
  logic                   ram_write;
  logic [7:0]             ram_addr;
  logic [LINK_BITS-1:0]   ram_wdata;
  logic [1:0]             read_owner;

  // WRITER TURN
  // An unsigned turn, since a size cast of an int would index below the vector.
  always_comb begin
    logic [PICK_BITS-1:0] turn;
    write_any = 1'b0;
    write_pick = '0;
    for (int step = WRITERS; step >= 1; step--) begin
      turn = PICK_BITS'(int'(last_writer) + step);
      if (write_req[turn]) begin
        write_any = 1'b1;
        write_pick = turn;
      end
    end
  end

  assign walk_ack = walk_req && !release_req;

  always_comb begin
    write_ack = '0;
    if (write_any && !release_req && !walk_req) begin
      write_ack[write_pick] = 1'b1;
    end
  end

  // MEMORY PINS FROM REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
      read_owner <= '0;
      last_writer <= PICK_BITS'(WRITERS - 1);
    end else begin
      ram_enable <= release_req || walk_req || write_any;
      ram_write <= release_write || !release_req && !walk_req && write_any;
      read_owner <= {walk_ack, release_req && !release_write};
      if (|write_ack) begin
        last_writer <= write_pick;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (release_req) begin
      ram_addr <= release_row;
    end else if (walk_req) begin
      ram_addr <= walk_row;
    end else begin
      ram_addr <= write_row[write_pick];
    end
    ram_wdata <= release_write ? release_wdata : write_data[write_pick];
  end

  fcsa_link_ram u_ram (
    .clk    (clk),
    .enable (ram_enable),
    .write  (ram_write),
    .addr   (ram_addr),
    .wdata  (ram_wdata),
    .rdata  (read_data)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      release_data_valid <= 1'b0;
      walk_data_valid <= 1'b0;
    end else begin
      release_data_valid <= read_owner[0];
      walk_data_valid <= read_owner[1];
    end
  end

endmodule
