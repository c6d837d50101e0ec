// Link state machine, held slots, owed R_RDYs and slot takes.
module fcsa_port_link_ctrl
  import fcsa_pkg::*;
(
  input  logic       clk_link,
  input  logic       rst_link,
  input  logic       rst_fab,          // CLK_FAB level, sampled here
  input  logic       fab_toggle,       // CLK_FAB toggle, sampled here

  input  logic       link_enable,      // CLK_SYS level
  input  logic [3:0] bb_credit,        // CLK_SYS level, changes only in OFFLINE

  input  logic       dec_valid,
  input  logic       dec_idle,
  input  logic       dec_rrdy,
  input  logic       seq_nos,
  input  logic       seq_ols,
  input  logic       seq_lr,
  input  logic       seq_lrr,
  input  logic       frame_end,        // a received frame ended or was cut this cycle

  input  logic       slot_ready,       // CLK_FAB input pin
  input  logic       login_wait,       // CLK_FAB level from the responder
  input  logic       login_toggle,     // CLK_FAB toggle: a login accept was started
  input  logic [4:0] holds,            // CLK_FAB count of R_RDYs held back for answers
  input  logic       link_down,        // CLK_FAB level: link_up low on the pin

  input  logic       lr_taken,
  input  logic       lrr_taken,
  input  logic       rrdy_sent,

  output logic [1:0] state,
  output logic [3:0] held,
  output logic [3:0] credit_target,
  output logic [3:0] rrdy_due,
  output logic       take_toggle,      // read by CLK_FAB
  output logic       login_ready,      // read by CLK_FAB
  output logic       fab_reset
);

  // CROSSINGS FROM CLK_FAB
  // Sampled directly; the clocks are synchronous and timed at their ratio.
  logic fab_toggle_seen;
  logic fab_toggle_last;
  logic fab_edge_next;
  logic slot_ready_seen;
  logic login_wait_seen;
  logic login_toggle_seen;
  logic login_toggle_last;
  logic [4:0] hold_seen;
  logic       hold_clear;

  always_ff @(posedge clk_link) begin
    fab_reset <= rst_fab;
    fab_toggle_seen <= fab_toggle;
    fab_toggle_last <= fab_toggle_seen;
    slot_ready_seen <= slot_ready;
    login_wait_seen <= login_wait;
    login_toggle_seen <= login_toggle;
    login_toggle_last <= login_toggle_seen;
    hold_seen <= holds;
    hold_clear <= (holds == 5'd0);
  end

  // The cycle that ends on a CLK_FAB edge.
  assign fab_edge_next = fab_toggle_seen ^ fab_toggle_last;

  // STATE MACHINE
  logic       active;
  logic       offline_sampled;
  logic       lr_sent;
  logic       lrr_sent;
  logic [1:0] state_next;

  assign active = (state == LINK_ACTIVE);

  always_comb begin
    state_next = state;
    case (state)
      LINK_OFFLINE: begin
        if (offline_sampled && (seq_ols || seq_lr || seq_lrr || (dec_valid && dec_idle))) begin
          state_next = LINK_LR_SEND;
        end
      end
      LINK_LR_SEND: begin
        if (seq_lr) begin
          state_next = LINK_LRR_SEND;
        end else if (seq_lrr && lr_sent) begin
          state_next = LINK_ACTIVE;
        end
      end
      LINK_LRR_SEND: begin
        if (lrr_sent && dec_valid && (dec_idle || dec_rrdy)) begin
          state_next = LINK_ACTIVE;
        end
      end
      default: begin
        if (seq_nos || seq_ols) begin
          state_next = LINK_OFFLINE;
        end else if (seq_lr) begin
          state_next = LINK_LRR_SEND;
        end
      end
    endcase
    if (!link_enable || fab_reset) begin
      state_next = LINK_OFFLINE;
    end
  end

  always_ff @(posedge clk_link) begin
    if (rst_link) begin
      state <= LINK_OFFLINE;
    end else begin
      state <= state_next;
    end
  end

  // OFFLINE is left only once link_up has fallen on the pin. The top then
  // holds slot_ready low until it has dropped the port's slots, so the first
  // take after OFFLINE always answers a slot that the top set aside after the
  // loss. Leaving on the first CLK_FAB edge let a take answer the slot_ready
  // of the handshake before the loss, which the top then did not count.
  logic link_down_seen;

  always_ff @(posedge clk_link) begin
    link_down_seen <= link_down;
  end

  always_ff @(posedge clk_link) begin
    if (rst_link || state != LINK_OFFLINE) begin
      offline_sampled <= 1'b0;
    end else if (fab_edge_next && !fab_reset && link_down_seen) begin
      offline_sampled <= 1'b1;
    end
  end

  always_ff @(posedge clk_link) begin
    if (rst_link || state_next != state) begin
      lr_sent <= 1'b0;
      lrr_sent <= 1'b0;
    end else begin
      if (lr_taken && state == LINK_LR_SEND) begin
        lr_sent <= 1'b1;
      end
      if (lrr_taken && state == LINK_LRR_SEND) begin
        lrr_sent <= 1'b1;
      end
    end
  end

  // SLOT TAKES
  logic       wait_low;
  logic [3:0] owed;
  logic       owed_free;
  logic       owed_free_now;
  logic       owed_free_next;
  logic [3:0] owed_held;
  logic [4:0] login_count;
  logic       login_short;
  logic       owed_any;
  logic       slot_free;
  logic       take_want;
  logic       take;
  logic       take_rrdy;
  logic       frame_used;
  logic       leave_offline;
  logic       enter_lrr;

  // HELD R_RDYS
  // An owed R_RDY goes out only beyond those held back for answers. The
  // frame that ends now sends its own at once only while nothing is held.
  // owed_free and login_short are registered off the path from state to
  // owed, so they lag by a cycle. That is safe because a take is never
  // followed by another in the next cycle (wait_low), owed_free counts the
  // frame that just ended, and login_short is set only while the held count
  // stands still.
  assign owed_free_now = {1'b0, owed} > hold_seen;
  assign owed_free_next = (frame_end && active) ? ({1'b0, owed} >= hold_seen) : owed_free_now;
  assign owed_held = owed_free_now ? hold_seen[3:0] : owed;
  assign login_count = {1'b0, held} + {1'b0, owed_held};

  always_ff @(posedge clk_link) begin
    if (rst_link || leave_offline || enter_lrr) begin
      owed_free <= 1'b0;
    end else begin
      owed_free <= owed_free_next;
    end
    login_short <= (login_count < {1'b0, bb_credit}) && (holds == hold_seen);
  end

  assign owed_any = owed_free || (frame_end && active && hold_clear);
  assign slot_free = slot_ready_seen && !wait_low && (held != 4'hF);

  // R_RDYs held back take their slots later, so the login counts them as held.
  // In OFFLINE every ready slot is taken until link_up falls, because a frame
  // sent past the credit may still wait in the RX FIFO for one. The top
  // returns them all when link_up falls, and held stays zero.
  always_comb begin
    take_want = 1'b0;
    case (state)
      LINK_ACTIVE: take_want = owed_any || (login_wait_seen && login_short);
      LINK_LR_SEND: take_want = held < credit_target;
      LINK_LRR_SEND: take_want = held < credit_target;
      default: take_want = !link_down_seen;
    endcase
  end

  assign take = slot_free && take_want && state_next == state && !rst_link;
  assign take_rrdy = take && active && owed_any;
  assign frame_used = frame_end && (held != 4'd0);
  assign leave_offline = (state_next == LINK_OFFLINE);
  assign enter_lrr = (state_next == LINK_LRR_SEND) && (state != LINK_LRR_SEND);

  // After a take, slot_ready is ignored until it has been seen low. A link
  // reset forces that wait only once link_up is low, because in OFFLINE a
  // slot set aside during the reset stays ready and must still be taken.
  always_ff @(posedge clk_link) begin
    if ((rst_link || leave_offline) && link_down_seen) begin
      wait_low <= 1'b1;
    end else if (take) begin
      wait_low <= 1'b1;
    end else if (!slot_ready_seen) begin
      wait_low <= 1'b0;
    end
  end

  // Reset with CLK_FAB only, so that a link reset alone makes no slot_take.
  always_ff @(posedge clk_link) begin
    if (fab_reset) begin
      take_toggle <= 1'b0;
    end else if (take) begin
      take_toggle <= !take_toggle;
    end
  end

  always_ff @(posedge clk_link) begin
    if (rst_link || leave_offline) begin
      held <= 4'd0;
    end else begin
      held <= held + {3'd0, take} - {3'd0, frame_used};
    end
  end

  // R_RDYS DUE
  // rrdy_sent follows pcs_tx_ready, which comes late in the cycle from the
  // PCS, so both next counts are formed ahead and rrdy_sent only chooses.
  logic [3:0] rrdy_due_kept;
  logic [3:0] rrdy_due_spent;

  assign rrdy_due_kept = rrdy_due + {3'd0, take_rrdy};
  assign rrdy_due_spent = rrdy_due_kept - 4'd1;

  // A link reset gives the fabric its credit back, so owed R_RDYs are dropped.
  always_ff @(posedge clk_link) begin
    if (rst_link || leave_offline || enter_lrr) begin
      owed <= 4'd0;
      rrdy_due <= 4'd0;
    end else begin
      owed <= owed + {3'd0, frame_end && active} - {3'd0, take_rrdy};
      rrdy_due <= rrdy_sent ? rrdy_due_spent : rrdy_due_kept;
    end
  end

  // CREDIT TARGET
  logic login_started;

  assign login_started = login_toggle_seen ^ login_toggle_last;

  always_ff @(posedge clk_link) begin
    if (rst_link || state == LINK_OFFLINE) begin
      credit_target <= 4'd1;
    end else if (login_started) begin
      credit_target <= bb_credit;
    end
  end

  always_ff @(posedge clk_link) begin
    if (rst_link) begin
      login_ready <= 1'b0;
    end else begin
      login_ready <= active && (login_count >= {1'b0, bb_credit});
    end
  end

  // CHECKS
  always_ff @(posedge clk_link) begin
    if (!rst_link) begin
      assert (!(rrdy_sent && rrdy_due == 4'd0)) else $error("R_RDY sent without a take");
    end
  end

endmodule
