// Slots and pool quota of each port.
module fcsa_credit
  import fcsa_pkg::*;
  import fcsa_top_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,

  // PORT HANDSHAKE
  input  logic [PORTS-1:0]                    link_up,
  input  logic [PORTS-1:0]                    link_active,      // every slot held backs a credit of the fabric
  input  logic [PORTS-1:0]                    slot_take,
  input  logic [PORTS-1:0][5:0]               slot_size,        // CLK_SYS, static while slots are held
  output logic [PORTS-1:0]                    slot_ready,
  input  logic [PORTS-1:0][USED_BITS-1:0]     quota,            // CLK_SYS

  // GRANTS AND FREES
  input  logic [1:0]                          event_valid,
  input  logic [1:0][2:0]                     event_port,
  input  logic [1:0]                          event_cut,
  input  logic [1:0]                          event_end,
  input  logic [PORTS-1:0]                    frame_open,
  input  logic [PORTS-1:0][COUNT_BITS-1:0]    frame_granules,
  input  logic [1:0]                          free_valid,
  input  logic [1:0][2:0]                     free_port,
  output logic [PORTS-1:0]                    frame_slot,       // the next burst has a slot behind it

  // QUOTA DROP
  input  logic [PORTS-1:0]                    complete_waiting,
  input  logic [PORTS-1:0]                    walks_pending,
  output logic [PORTS-1:0]                    quota_drop,
  input  logic [PORTS-1:0]                    quota_drop_done,

  // REGISTERS
  output logic [PORTS-1:0][USED_BITS-1:0]     pool_used,
  output logic [USED_BITS-1:0]                pool_free
);

  localparam int SLOT_BITS = 5;

  logic [PORTS-1:0][SLOT_BITS-1:0]  slots;          // taken and not yet used by a frame
  logic [PORTS-1:0][USED_BITS-1:0]  staged;
  logic [PORTS-1:0]                 ready_gap;      // slot_ready was low in the last cycle
  logic [PORTS-1:0]                 blocked;

  localparam int DROP_HOLD_BITS = 12;              // 4,095 CLK_FAB cycles
  localparam int DROP_HOLD_FREE = 255;

  for (genvar p = 0; p < PORTS; p++) begin : gen_port
    logic                   granted;
    logic                   frame_end;
    logic [1:0]             freed;
    logic [USED_BITS+1:0]   used_next;
    logic [USED_BITS+1:0]   slot_total;
    logic [USED_BITS+1:0]   want;

    // The two grants of a cycle always go to different ports.
    assign granted = (event_valid[0] && event_port[0] == 3'(p) && !event_cut[0]) ||
                     (event_valid[1] && event_port[1] == 3'(p) && !event_cut[1]);
    assign frame_end = (event_valid[0] && event_port[0] == 3'(p) && event_end[0]) ||
                       (event_valid[1] && event_port[1] == 3'(p) && event_end[1]);
    assign freed = 2'(free_valid[0] && free_port[0] == 3'(p)) + 2'(free_valid[1] && free_port[1] == 3'(p));
    assign frame_slot[p] = slots[p] != '0 || frame_open[p];

    // COUNT: staged granules and held or ready slots, less the granules already taken from the frame's slot
    always_comb begin
      slot_total = (USED_BITS + 2)'((int'(slots[p]) + int'(slot_ready[p])) * int'(slot_size[p]));
      used_next = (USED_BITS + 2)'(staged[p]) + slot_total;
      if (slots[p] != '0 && frame_open[p]) begin
        used_next = used_next - (USED_BITS + 2)'(frame_granules[p]);
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        pool_used[p] <= '0;
      end else begin
        pool_used[p] <= used_next[USED_BITS+1:USED_BITS] != '0 ? '1 : used_next[USED_BITS-1:0];
      end
    end

    // SLOTS
    // A take converts the ready slot into a held one before the next is checked against the quota.
    assign want = used_next + (USED_BITS + 2)'(slot_size[p]);
    assign blocked[p] = want > (USED_BITS + 2)'(quota[p]);

    always_ff @(posedge clk) begin
      if (rst) begin
        slot_ready[p] <= 1'b0;
        ready_gap[p] <= 1'b0;
        slots[p] <= '0;
        staged[p] <= '0;
      end else begin
        ready_gap[p] <= !slot_ready[p];
        staged[p] <= staged[p] + USED_BITS'(granted) - USED_BITS'(freed);

        // The frame being written keeps its slot when the link falls; every other slot goes back.
        if (!link_up[p]) begin
          slot_ready[p] <= 1'b0;
          slots[p] <= frame_open[p] && !frame_end && slots[p] != '0 ? SLOT_BITS'(1) : '0;
        end else begin
          if (slot_take[p]) begin
            slot_ready[p] <= 1'b0;
          end else if (!slot_ready[p] && ready_gap[p] && !blocked[p]) begin
            slot_ready[p] <= 1'b1;
          end
          slots[p] <= slots[p] + SLOT_BITS'(slot_take[p] && slot_ready[p]) - SLOT_BITS'(frame_end && slots[p] != '0);
        end
      end
    end

    // QUOTA DROP
    // A drop waits for the walks of earlier drops, whose granules still count.
    // The quota is also blocked for a few cycles at every frame boundary, until
    // the frame's last burst releases the rest of its slot, so the condition
    // must hold for 255 cycles before the oldest sequence is dropped. In
    // ACTIVE a held slot backs a credit of the fabric, which may still send a
    // frame that completes the sequence, so there is no drop while the port
    // holds a slot or a frame is being written. Outside ACTIVE held slots back
    // no credit until the LRR, which may itself wait for a slot, so the drop
    // then comes 4,095 cycles after the last frame's end.
    logic                       drop_cause;
    logic                       drop_due;
    logic [DROP_HOLD_BITS-1:0]  drop_wait;

    assign drop_cause = link_up[p] && !slot_ready[p] && ready_gap[p] && blocked[p] &&
                        !complete_waiting[p] && !walks_pending[p];
    assign drop_due = frame_slot[p] ? !link_active[p] && drop_wait == '1 : drop_wait >= DROP_HOLD_BITS'(DROP_HOLD_FREE);

    always_ff @(posedge clk) begin
      if (rst || !drop_cause || quota_drop[p] || frame_end) begin
        drop_wait <= '0;
      end else if (drop_wait != '1) begin
        drop_wait <= drop_wait + 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        quota_drop[p] <= 1'b0;
      end else if (quota_drop_done[p]) begin
        quota_drop[p] <= 1'b0;
      end else if (drop_cause && drop_due) begin
        quota_drop[p] <= 1'b1;
      end
    end
  end

  // POOL FREE
  always_ff @(posedge clk) begin
    logic [USED_BITS+3:0] total;
    if (rst) begin
      pool_free <= USED_BITS'(GRANULES);
    end else begin
      total = '0;
      for (int p = 0; p < PORTS; p++) begin
        total = total + (USED_BITS + 4)'(pool_used[p]);
      end
      pool_free <= total >= (USED_BITS + 4)'(GRANULES) ? '0 : USED_BITS'((USED_BITS + 4)'(GRANULES) - total);
    end
  end

endmodule
