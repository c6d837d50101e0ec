// Frees the granules of dropped frames and sequences by walking their links.
module fcsa_drop_walker
  import fcsa_pkg::*;
  import fcsa_top_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,

  // WALKS FROM STAGING, lowest port first
  input  logic [PORTS-1:0]                 walk_req,
  input  walk_entry_t [PORTS-1:0]          walk_entry,
  output logic [PORTS-1:0]                 walk_ack,
  output logic [PORTS-1:0]                 walks_pending,

  // LINK READS
  output logic [1:0]                       link_req,
  output logic [7:0]                       link_row,
  input  logic [1:0]                       link_ack,
  input  logic [1:0]                       link_valid,
  input  logic [1:0][LINK_BITS-1:0]        link_data,

  // FREED GRANULE
  output logic                             free_valid,
  output logic [8:0]                       free_granule,
  output logic [2:0]                       free_port
);

  localparam int DEPTH = 8;
  localparam int PENDING_BITS = $clog2(DEPTH + 2);

  typedef enum logic [1:0] {
    IDLE,
    STEP,
    WAIT
  } state_t;

  state_t       state;
  logic         push;
  walk_entry_t  push_entry;
  logic         queue_valid;
  logic         queue_full;
  walk_entry_t  queue_head;
  logic         pop;
  logic [8:0]   current;
  logic [8:0]   tail;
  logic [2:0]   port;
  logic [8:0]   next;

  // INTAKE
  always_comb begin
    walk_ack = '0;
    push_entry = walk_entry[0];
    for (int p = PORTS - 1; p >= 0; p--) begin
      if (walk_req[p]) begin
        walk_ack = '0;
        walk_ack[p] = !queue_full;
        push_entry = walk_entry[p];
        push_entry.port = 3'(p);
      end
    end
  end

  assign push = |walk_ack;

  fcsa_queue #(
    .WIDTH ($bits(walk_entry_t)),
    .DEPTH (DEPTH)
  ) u_walks (
    .clk       (clk),
    .rst       (rst),
    .push      (push),
    .push_data (push_entry),
    .pop       (pop),
    .head      (queue_head),
    .valid     (queue_valid),
    .full      (queue_full)
  );

  // WALK
  assign pop = state == IDLE && queue_valid;
  assign link_row = current[7:0];
  assign link_req[0] = state == STEP && current != tail && !current[8];
  assign link_req[1] = state == STEP && current != tail && current[8];
  assign next = link_data[current[8]][8:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      free_valid <= 1'b0;
    end else begin
      free_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (queue_valid) begin
            state <= STEP;
          end
        end
        STEP: begin
          if (current == tail) begin
            free_valid <= 1'b1;
            state <= IDLE;
          end else if (|link_ack) begin
            state <= WAIT;
          end
        end
        default: begin
          if (link_valid[current[8]]) begin
            free_valid <= 1'b1;
            state <= STEP;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      current <= queue_head.head;
      tail <= queue_head.tail;
      port <= queue_head.port;
    end else if (state == WAIT && link_valid[current[8]]) begin
      current <= next;
    end
    if (state == STEP && current == tail || state == WAIT && link_valid[current[8]]) begin
      free_granule <= current;
      free_port <= port;
    end
  end

  // WALKS OF EACH PORT, queued or under way
  logic [PORTS-1:0][PENDING_BITS-1:0] pending;
  logic                               walk_done;

  assign walk_done = state == STEP && current == tail;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        pending[p] <= pending[p] + PENDING_BITS'(push && push_entry.port == 3'(p))
                      - PENDING_BITS'(walk_done && port == 3'(p));
      end
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : gen_pending
    assign walks_pending[p] = pending[p] != '0;
  end

endmodule
