// Small first-in first-out queue in flip-flops.
module fcsa_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             valid,
  output logic             full
);

  localparam int PTR_BITS = DEPTH > 1 ? $clog2(DEPTH) : 1;

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][WIDTH-1:0] slots;
  logic [COUNT_BITS-1:0]       count;
  logic [PTR_BITS-1:0]         read_ptr;
  logic [PTR_BITS-1:0]         write_ptr;

  function automatic logic [PTR_BITS-1:0] advance(logic [PTR_BITS-1:0] ptr);
    if (ptr == PTR_BITS'(DEPTH - 1)) begin
      return '0;
    end
    return ptr + 1'b1;
  endfunction

  assign valid = count != '0;
  assign full = count == COUNT_BITS'(DEPTH);
  assign head = slots[read_ptr];

  always_ff @(posedge clk) begin
    if (push) begin
      slots[write_ptr] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_ptr <= '0;
      write_ptr <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_ptr <= advance(write_ptr);
      end
      if (pop) begin
        read_ptr <= advance(read_ptr);
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

endmodule
