diff -ruN a/rtl/port/fcsa_port_framer.sv d/rtl/port/fcsa_port_framer.sv
--- a/rtl/port/fcsa_port_framer.sv
+++ b/rtl/port/fcsa_port_framer.sv
@@ -72,11 +72,21 @@
   assign offline = (state_seen == LINK_OFFLINE);
 
   // TRANSMIT CREDIT
+  // A login sets the credit to the new limit less the frames not yet answered
+  // by an R_RDY, since those still fill buffers of the fabric. Frames beyond
+  // the new limit are counted as debt, which the next R_RDYs pay off before
+  // the credit grows again.
   logic [2:0]  rrdy_sample;
   logic [2:0]  rrdy_last;
+  logic [2:0]  rrdy_new;
+  logic [2:0]  rrdy_paid;
   logic [15:0] credit;
   logic [15:0] limit;
+  logic [15:0] debt;
+  logic [15:0] debt_left;
   logic [16:0] credit_sum;
+  logic [15:0] credit_capped;
+  logic [16:0] outstanding;
   logic        sent;
 
   always_ff @(posedge clk_fab) begin
@@ -84,21 +94,33 @@
     rrdy_last <= rrdy_sample;
   end
 
-  assign credit_sum = {1'b0, credit} + {14'd0, rrdy_sample - rrdy_last} - {16'd0, sent};
+  assign rrdy_new = rrdy_sample - rrdy_last;
+  assign rrdy_paid = (debt >= {13'd0, rrdy_new}) ? rrdy_new : debt[2:0];
+  assign debt_left = debt - {13'd0, rrdy_paid};
+  assign credit_sum = {1'b0, credit} + {14'd0, rrdy_new - rrdy_paid} - {16'd0, sent};
+  assign credit_capped = (credit_sum > {1'b0, limit}) ? limit : credit_sum[15:0];
+  assign outstanding = {1'b0, limit} - {1'b0, credit_capped} + {1'b0, debt_left};
 
   always_ff @(posedge clk_fab) begin
     if (rst_fab || offline) begin
       limit <= 16'd1;
       credit <= 16'd1;
+      debt <= 16'd0;
     end else if (login_limit_valid) begin
       limit <= login_limit;
-      credit <= login_limit;
+      if ({1'b0, login_limit} >= outstanding) begin
+        credit <= login_limit - outstanding[15:0];
+        debt <= 16'd0;
+      end else begin
+        credit <= 16'd0;
+        debt <= outstanding[15:0] - login_limit;
+      end
     end else if (!active) begin
       credit <= limit;
-    end else if (credit_sum > {1'b0, limit}) begin
-      credit <= limit;
+      debt <= 16'd0;
     end else begin
-      credit <= credit_sum[15:0];
+      credit <= credit_capped;
+      debt <= debt_left;
     end
     credit_status <= (credit > 16'd15) ? 4'd15 : credit[3:0];
   end
diff -ruN a/rtl/port/fcsa_port_link_ctrl.sv d/rtl/port/fcsa_port_link_ctrl.sv
--- a/rtl/port/fcsa_port_link_ctrl.sv
+++ b/rtl/port/fcsa_port_link_ctrl.sv
@@ -192,25 +192,30 @@
   assign slot_free = slot_ready_seen && !wait_low && (held != 4'hF);
 
   // R_RDYs held back take their slots later, so the login counts them as held.
+  // In OFFLINE every ready slot is taken until link_up falls, because a frame
+  // sent past the credit may still wait in the RX FIFO for one. The top
+  // returns them all when link_up falls, and held stays zero.
   always_comb begin
     take_want = 1'b0;
     case (state)
       LINK_ACTIVE: take_want = owed_any || (login_wait_seen && login_short);
       LINK_LR_SEND: take_want = held < credit_target;
       LINK_LRR_SEND: take_want = held < credit_target;
-      default: take_want = 1'b0;
+      default: take_want = !link_down_seen;
     endcase
   end
 
-  assign take = slot_free && take_want && state_next == state;
+  assign take = slot_free && take_want && state_next == state && !rst_link;
   assign take_rrdy = take && active && owed_any;
   assign frame_used = frame_end && (held != 4'd0);
   assign leave_offline = (state_next == LINK_OFFLINE);
   assign enter_lrr = (state_next == LINK_LRR_SEND) && (state != LINK_LRR_SEND);
 
-  // After a take, slot_ready is ignored until it has been seen low.
+  // After a take, slot_ready is ignored until it has been seen low. A link
+  // reset forces that wait only once link_up is low, because in OFFLINE a
+  // slot set aside during the reset stays ready and must still be taken.
   always_ff @(posedge clk_link) begin
-    if (rst_link || leave_offline) begin
+    if ((rst_link || leave_offline) && link_down_seen) begin
       wait_low <= 1'b1;
     end else if (take) begin
       wait_low <= 1'b1;
diff -ruN a/rtl/top/fcsa_tx_steer.sv d/rtl/top/fcsa_tx_steer.sv
--- a/rtl/top/fcsa_tx_steer.sv
+++ b/rtl/top/fcsa_tx_steer.sv
@@ -130,7 +130,19 @@
   // beat is in the port's FIFO, where the port's own flag takes it into
   // account. Otherwise a stale flag lets a second frame start on credit
   // meant for one.
+  // The flags of the other ports are also low while the stream is inside a
+  // frame for a port without room, and while a beat for another port waits
+  // here. A first beat queued behind the last beats of such a frame could
+  // wait for as long as that port's PCS holds its word, and a port keeps the
+  // credit of a frame started on its flag for only 30 cycles after the flag
+  // falls. A port with room takes the few beats still to come at once.
   logic [PORTS-1:0] start_held;
+  logic [PORTS-1:0] beat_waiting;
+  logic [PORTS-1:0] other_busy;
+  logic             frame_room;
+
+  assign beat_waiting = skid_valid | (txq_valid & ~txq_ready);
+  assign frame_room = txq_room[frame_port];
 
   always_comb begin
     start_held = '0;
@@ -143,13 +155,16 @@
     if (out_beat.first) begin
       start_held = start_held | txq_valid;
     end
+    for (int n = 0; n < PORTS; n++) begin
+      other_busy[n] = (in_frame && !frame_room && frame_port != 3'(n)) || |(beat_waiting & ~(PORTS'(1) << n));
+    end
   end
 
   always_ff @(posedge clk) begin
     if (rst || hold) begin
       emu_tx_port_ready <= '0;
     end else begin
-      emu_tx_port_ready <= txq_room & ~start_held;
+      emu_tx_port_ready <= txq_room & ~start_held & ~other_busy;
     end
   end
 
