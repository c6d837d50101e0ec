// Free rows of one bank group, with a prefetch queue filled by a scanner.
module fcsa_free_rows #(
  parameter int PREFETCH = 4
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            take,             // head row handed to a burst
  output logic            row_valid,
  output logic [7:0]      row,
  input  logic [1:0]      release_valid,
  input  logic [1:0][7:0] release_row,
  output logic [8:0]      free_count        // prefetched rows included
);

  localparam int CHUNK = 16;
  localparam int CHUNKS = 256 / CHUNK;

  logic [CHUNKS-1:0][CHUNK-1:0] free_map;           // free and not yet prefetched
  logic [3:0]                   chunk;
  logic [CHUNK-1:0]             chunk_bits;
  logic                         found;
  logic [3:0]                   found_bit;
  logic                         fill;
  logic                         prefetch_full;

  // SCANNER
  assign chunk_bits = free_map[chunk];

  always_comb begin
    found = 1'b0;
    found_bit = '0;
    for (int i = CHUNK - 1; i >= 0; i--) begin
      if (chunk_bits[i]) begin
        found = 1'b1;
        found_bit = 4'(i);
      end
    end
  end

  assign fill = found && !prefetch_full;

  always_ff @(posedge clk) begin
    if (rst) begin
      chunk <= '0;
    end else if (!found) begin
      chunk <= chunk + 1'b1;
    end
  end

  // FREE MAP
  always_ff @(posedge clk) begin
    if (rst) begin
      free_map <= '1;
    end else begin
      for (int c = 0; c < CHUNKS; c++) begin
        for (int b = 0; b < CHUNK; b++) begin
          if (fill && chunk == 4'(c) && found_bit == 4'(b)) begin
            free_map[c][b] <= 1'b0;
          end else if ((release_valid[0] && release_row[0] == 8'(c * CHUNK + b)) ||
                       (release_valid[1] && release_row[1] == 8'(c * CHUNK + b))) begin
            free_map[c][b] <= 1'b1;
          end
        end
      end
    end
  end

  // FREE COUNT
  // The take arrives late in the cycle, so it only selects between two sums made without it.
  logic [8:0] free_returned;
  logic [8:0] free_taken;

  assign free_returned = free_count + 9'(release_valid[0]) + 9'(release_valid[1]);
  assign free_taken = free_returned - 9'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      free_count <= 9'd256;
    end else begin
      free_count <= take ? free_taken : free_returned;
    end
  end

  // PREFETCH QUEUE
  fcsa_queue #(
    .WIDTH (8),
    .DEPTH (PREFETCH)
  ) u_prefetch (
    .clk       (clk),
    .rst       (rst),
    .push      (fill),
    .push_data ({chunk, found_bit}),
    .pop       (take),
    .head      (row),
    .valid     (row_valid),
    .full      (prefetch_full)
  );

  // CHECKS
  // The allocator chooses groups by the count, so it must match the rows in the map and the queue.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (int'(free_count) == $countones(free_map) + int'(u_prefetch.count))
        else $error("free row count %0d, but %0d rows free in the map and %0d prefetched", free_count,
                    $countones(free_map), u_prefetch.count);
    end
  end

endmodule
