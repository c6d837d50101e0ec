diff -ruN a/tb/fcsa_agents_pkg.sv d/tb/fcsa_agents_pkg.sv
--- a/tb/fcsa_agents_pkg.sv
+++ b/tb/fcsa_agents_pkg.sv
@@ -79,6 +79,7 @@
     bit hold_rrdy;
     bit hold_eof;
     int ols_gap;                     // words between the next EOF and OLS, -1 for none
+    int beyond_credit;               // frames it may send past its credit
     bit measure_rrdy;
     bit monitor_on;
 
@@ -155,6 +156,7 @@
       hold_eof = 0;
       ols_gap = -1;
       ols_countdown = -1;
+      beyond_credit = 0;
       measure_rrdy = 0;
       monitor_on = 0;
       state = PEER_OLS;
@@ -534,7 +536,7 @@
         gap++;
         return;
       end
-      if (queue.size() > 0 && !hold_frames && outstanding < credit_limit && gap >= min_gap) begin
+      if (queue.size() > 0 && !hold_frames && outstanding < credit_limit + beyond_credit && gap >= min_gap) begin
         start_frame();
         rx_data = stream_word[0];
         rx_ctrl = stream_ctrl[0];
diff -ruN a/tb/fcsa_tb.sv d/tb/fcsa_tb.sv
--- a/tb/fcsa_tb.sv
+++ b/tb/fcsa_tb.sv
@@ -269,6 +269,13 @@
     end
 
   // TIMING HELPERS
+  // +case=NAME runs one of the cases that a run marks as selectable, and skips the others
+  string case_name = "";
+
+  function automatic bit selected(string name);
+    return case_name == "" || case_name == name;
+  endfunction
+
   task automatic link_cycles(int count);
     repeat (count) @(posedge clk_link);
   endtask
@@ -1405,8 +1412,11 @@
   // credit goes to an ACK_1, a PRLI accept or a short emulator frame. The emulator's sample of the
   // flag is moved across the EOF of the frame that is answered, so that it falls before, inside and
   // after the race. The emulator then has a full-size frame for port 3 and frames for the other ports.
+  // A stall counts while another port has room, and also while the addressed port's PCS takes words
+  // and no answer of that port waits, which are the terms of the limit itself. The second is needed
+  // because the other ports' flags stay low while the stream is inside a frame for a port without room.
   bit stream_watch = 0;
-  int stream_limit = 16;             // emu_clk cycles of emu_tx_ready low while another port has room
+  int stream_limit = 16;             // emu_clk cycles of emu_tx_ready low
   int stream_run = 0;
   int stream_worst = 0;
   bit [2:0] stream_port = 0;
@@ -1414,16 +1424,19 @@
   always @(posedge emu_clk)
     if (stream_watch) begin
       bit [2:0] target;
+      bit counted;
       target = emu_tx_first ? emu_tx_port : stream_port;
       if (emu_tx_valid && emu_tx_ready && emu_tx_first)
         stream_port <= emu_tx_port;
-      if (emu_tx_valid && !emu_tx_ready && (emu_tx_port_ready & ~(8'b1 << target)) != 0) begin
+      counted = (emu_tx_port_ready & ~(8'b1 << target)) != 0
+                || pcs_tx_ready[target] && model.ports[target].responses.size() == 0;
+      if (emu_tx_valid && !emu_tx_ready && counted) begin
         stream_run++;
         if (stream_run > stream_worst)
           stream_worst = stream_run;
         if (stream_run > stream_limit)
-          fail($sformatf("emu_tx_ready low for %0d cycles on a beat for port %0d while ports %b had room",
-                         stream_run, target, emu_tx_port_ready & ~(8'b1 << target)));
+          fail($sformatf("emu_tx_ready low for %0d cycles on a beat for port %0d (flags %b, %0d answers waiting)",
+                         stream_run, target, emu_tx_port_ready, model.ports[target].responses.size()));
       end else begin
         stream_run = 0;
       end
@@ -1515,6 +1528,246 @@
                kind, delay, picked, answer_gone ? "sent" : "waiting", stream_worst);
   endtask
 
+  task automatic wait_credit(int n, int credit, string what);
+    bit [31:0] value;
+    real start;
+    start = $realtime;
+    reg_read(port_reg(n, LINK_STATUS), value);
+    while (value[19:16] != credit) begin
+      if ($realtime - start > 2000)
+        fail($sformatf("port %0d transmit credit %0d %s, expected %0d", n, value[19:16], what, credit));
+      link_cycles(16);
+      reg_read(port_reg(n, LINK_STATUS), value);
+    end
+  endtask
+
+  // HELD FIRST BEAT
+  // Port 5's PCS holds its word, so the last beats of a 19-beat frame for port 5 stay in the steering
+  // and a frame for port 3 queued behind it cannot go. Port 3's peer lets the EOF of a class 2 frame or
+  // of a PRLI go as port 5's last beat is taken, so an answer then waits for port 3's one credit.
+  // From the first beat of port 3's frame on, the peer keeps its R_RDYs back until that frame is on
+  // the link, since a frame started on a high flag has its credit and needs none.
+  localparam int HELD_PORT = 3;
+  localparam int HOLDING_PORT = 5;
+  localparam int HOLDER_BYTES = 280;
+  localparam int HOLD_RELEASE = 3;   // emu_clk cycles before the end of the hold that port 5's PCS lets go
+  localparam int START_LIMIT = 32;   // emu_clk cycles from the first beat taken to its SOF on the link
+  localparam int TX_STALL_LIMIT = 16;
+  localparam int HELD_CYCLES[3] = '{25, 60, 140};
+
+  task automatic held_start_trial(int hold, bit prli);
+    tx_request holder;
+    tx_request request;
+    bit [31:0] value;
+    int cycle;
+    int presented;
+    int taken;
+    int started;
+    int low_run;
+    bit last_taken;
+    string answer;
+    real start;
+
+    answer = "an ACK_1";
+    if (prli)
+      answer = "a PRLI accept";
+    wait_transmitted(10000, "before a held first beat");
+    wait_credit(HELD_PORT, 1, "before a held first beat");
+    wait_credit(HOLDING_PORT, 1, "before a held first beat");
+    source.idle_percent = 0;
+
+    // port 5's PCS holds the word, and port 3's peer waits at an EOF
+    peers[HOLDING_PORT].ready_low_percent = 100;
+    peers[HELD_PORT].hold_eof = 1;
+    if (prli)
+      peers[HELD_PORT].send(traffic.els_request(HELD_PORT, ELS_PRLI, 0, 0));
+    else
+      traffic.send_exchange(HELD_PORT, 1, '{64});
+    start = $realtime;
+    while (peers[HELD_PORT].current == null
+           || peers[HELD_PORT].position != peers[HELD_PORT].stream_word.size() - 1) begin
+      if ($realtime - start > 3000)
+        fail("port 3 peer did not reach the EOF of its frame");
+      link_cycles(1);
+    end
+
+    holder = traffic.emulator_frame(HOLDING_PORT, HOLDER_BYTES);
+    request = traffic.emulator_frame(HELD_PORT, 600);
+    request.sofi = 0;
+    request.class2 = 0;
+    request.frame.sof = OS_SOFN3;
+    source.send(holder);
+    start = $realtime;
+    while (source.current != holder) begin
+      if ($realtime - start > 3000)
+        fail("port 5 did not take the frame that holds the stream");
+      @(posedge emu_clk);
+    end
+    source.send(request);
+    start = $realtime;
+    forever begin
+      @(posedge emu_clk);
+      if (emu_tx_valid && emu_tx_ready && emu_tx_last && emu_tx_port == HOLDING_PORT)
+        break;
+      if ($realtime - start > 3000)
+        fail("the last beat for port 5 never went in behind its held PCS");
+    end
+    peers[HELD_PORT].hold_eof = 0;
+
+    // cycles counted from port 5's last beat
+    presented = -1;
+    taken = -1;
+    started = -1;
+    low_run = 0;
+    last_taken = 0;
+    for (cycle = 1; started < 0 || !last_taken; cycle++) begin
+      @(posedge emu_clk);
+      if (cycle == hold - HOLD_RELEASE)
+        peers[HOLDING_PORT].ready_low_percent = 0;
+      if (presented < 0 && emu_tx_valid && emu_tx_first && emu_tx_port == HELD_PORT) begin
+        presented = cycle;
+        peers[HELD_PORT].hold_rrdy = 1;
+      end
+      if (taken >= 0 && !last_taken) begin
+        low_run = emu_tx_valid && !emu_tx_ready ? low_run + 1 : 0;
+        if (low_run > TX_STALL_LIMIT)
+          fail($sformatf("emu_tx_ready low for %0d cycles on port 3's frame, whose first beat was held %0d cycles",
+                         low_run, taken - presented));
+      end
+      if (presented >= 0 && emu_tx_valid && emu_tx_ready && emu_tx_port == HELD_PORT) begin
+        if (emu_tx_first)
+          taken = cycle;
+        if (emu_tx_last)
+          last_taken = 1;
+      end
+      if (taken >= 0 && started < 0 && peers[HELD_PORT].in_frame && peers[HELD_PORT].incoming.sof == OS_SOFN3) begin
+        started = cycle;
+        peers[HELD_PORT].hold_rrdy = 0;
+      end
+      if (taken >= 0 && started < 0 && cycle - taken > START_LIMIT) begin
+        reg_read(port_reg(HELD_PORT, LINK_STATUS), value);
+        if (model.ports[HELD_PORT].responses.size() == 0)
+          answer = {answer, " sent"};
+        else
+          answer = {answer, " waiting"};
+        fail($sformatf("port 3's frame not on the link %0d cycles after its first beat, held %0d cycles, was taken (transmit credit %0d, %s)",
+                       START_LIMIT, taken - presented, value[19:16], answer));
+      end
+      if (presented < 0 && cycle > hold + 400)
+        fail("port 3's frame never started behind port 5's");
+    end
+
+    wait_transmitted(10000, "port 3 frame after its held first beat");
+    source.idle_percent = 10;
+    $display("txcredit: port 5 held %0d cycles with %s waiting on port 3: first beat for port 3 presented %0d cycles after port 5's last, held %0d, on the link %0d cycles after it was taken",
+             hold, answer, presented, taken - presented, started - taken);
+  endtask
+
+  // LOGIN BELOW THE KEPT FRAMES
+  // Port 6 logs in with a transmit credit of 3, then its PCS holds the word while it starts a 3-beat
+  // frame and keeps its credit for two 2-beat frames behind it. A PLOGI then gives a BB_Credit of 1,
+  // which the first frame already fills, so each of the other two must wait for an R_RDY, and the
+  // login accept comes after both. The peer keeps its R_RDYs back for 400 link cycles after the PCS
+  // lets go, so that a frame sent early shows as one beyond the credit.
+  localparam int LOGIN_PORT = 6;
+
+  task automatic login_below_kept();
+    tx_request frames[3];
+    bit [31:0] value;
+    int kept_credit;
+    int login_credit;
+    int data_before;
+    int accepts_before;
+    real start;
+
+    peers[LOGIN_PORT].send(traffic.els_request(LOGIN_PORT, ELS_FLOGI, 0, 3));
+    wait_accepts(LOGIN_PORT, 1, 5000);
+    wait_transmitted(5000, "accept on port 6");
+    wait_credit(LOGIN_PORT, 3, "after its FLOGI");
+
+    peers[LOGIN_PORT].ready_low_percent = 100;
+    link_cycles(16);
+    for (int k = 0; k < 3; k++) begin
+      frames[k] = traffic.emulator_frame(LOGIN_PORT, k == 0 ? 24 : 8);
+      source.send(frames[k]);
+    end
+    start = $realtime;
+    while (source.queued(LOGIN_PORT) > 0) begin
+      if ($realtime - start > 3000)
+        fail($sformatf("port 6 took %0d of three frames on a transmit credit of 3", 3 - source.queued(LOGIN_PORT)));
+      link_cycles(8);
+    end
+    link_cycles(64);
+    reg_read(port_reg(LOGIN_PORT, LINK_STATUS), value);
+    kept_credit = value[19:16];
+    if (kept_credit != 2)
+      fail($sformatf("port 6 transmit credit %0d with one frame started and two kept, expected 2", kept_credit));
+
+    peers[LOGIN_PORT].hold_rrdy = 1;
+    peers[LOGIN_PORT].send(traffic.els_request(LOGIN_PORT, ELS_PLOGI, 0, 1));
+    wait_sent(LOGIN_PORT, 3000);
+    link_cycles(200);
+    reg_read(port_reg(LOGIN_PORT, LINK_STATUS), value);
+    login_credit = value[19:16];
+    data_before = peers[LOGIN_PORT].frames_received;
+    accepts_before = peers[LOGIN_PORT].accepts;
+
+    // the started frame goes, and the kept ones wait for R_RDYs that the peer still holds
+    peers[LOGIN_PORT].ready_low_percent = 0;
+    link_cycles(400);
+    if (peers[LOGIN_PORT].frames_received - data_before != 1)
+      fail($sformatf("port 6 sent %0d frames on a BB_Credit of 1 without an R_RDY", peers[LOGIN_PORT].frames_received - data_before));
+    peers[LOGIN_PORT].hold_rrdy = 0;
+    start = $realtime;
+    while (model.ports[LOGIN_PORT].data.size() > 0 || model.ports[LOGIN_PORT].responses.size() > 0) begin
+      if (peers[LOGIN_PORT].accepts > accepts_before && model.ports[LOGIN_PORT].data.size() > 0)
+        fail("port 6 sent its login accept ahead of a frame whose credit it kept");
+      if ($realtime - start > 2000)
+        fail($sformatf("port 6 kept frames and login accept not sent within 2 us of the R_RDYs (%0d frames, %0d answers left)",
+                       model.ports[LOGIN_PORT].data.size(), model.ports[LOGIN_PORT].responses.size()));
+      link_cycles(4);
+    end
+    $display("txcredit: port 6 PLOGI with BB_Credit 1 at a credit of %0d with two frames kept: credit %0d after the request",
+             kept_credit, login_credit);
+  endtask
+
+  // LOGIN BELOW THE FRAMES IN FLIGHT
+  // Port 7 logs in with a transmit credit of 3 and sends two frames whose R_RDYs the peer keeps back.
+  // A PLOGI then gives a BB_Credit of 1, so the port owes one R_RDY more than its new credit: neither
+  // the login accept nor a new frame may go until both R_RDYs are back.
+  localparam int OWING_PORT = 7;
+
+  task automatic login_below_sent();
+    bit [31:0] value;
+    int sent_before;
+
+    peers[OWING_PORT].send(traffic.els_request(OWING_PORT, ELS_FLOGI, 0, 3));
+    wait_accepts(OWING_PORT, 1, 5000);
+    wait_transmitted(5000, "accept on port 7");
+    wait_credit(OWING_PORT, 3, "after its FLOGI");
+
+    peers[OWING_PORT].hold_rrdy = 1;
+    for (int k = 0; k < 2; k++)
+      source.send(traffic.emulator_frame(OWING_PORT, 64));
+    wait_transmitted(3000, "two frames on port 7");
+    wait_credit(OWING_PORT, 1, "with two frames in flight");
+
+    peers[OWING_PORT].send(traffic.els_request(OWING_PORT, ELS_PLOGI, 0, 1));
+    wait_sent(OWING_PORT, 3000);
+    link_cycles(200);
+    source.send(traffic.emulator_frame(OWING_PORT, 64));
+    sent_before = peers[OWING_PORT].frames_received;
+    link_cycles(400);
+    if (peers[OWING_PORT].frames_received != sent_before)
+      fail($sformatf("port 7 sent %0d frames with two in flight on a BB_Credit of 1", peers[OWING_PORT].frames_received - sent_before));
+    reg_read(port_reg(OWING_PORT, LINK_STATUS), value);
+    if (value[19:16] != 0)
+      fail($sformatf("port 7 shows transmit credit %0d while it owes the fabric a frame", value[19:16]));
+
+    peers[OWING_PORT].hold_rrdy = 0;
+    wait_transmitted(2000, "port 7 login accept and frame once its R_RDYs came back");
+  endtask
+
   task automatic run_txcredit();
     bit [31:0] value;
     real start;
@@ -1552,6 +1805,18 @@
       fail("the emulator never sampled a high flag while an answer waited for the last credit");
     stream_watch = 0;
 
+    // a first beat held behind another port, and logins below the credit in use
+    foreach (HELD_CYCLES[k]) begin
+      if (selected($sformatf("held%0d_ack", HELD_CYCLES[k])))
+        held_start_trial(HELD_CYCLES[k], 0);
+      if (selected($sformatf("held%0d_accept", HELD_CYCLES[k])))
+        held_start_trial(HELD_CYCLES[k], 1);
+    end
+    if (selected("login_below_kept"))
+      login_below_kept();
+    if (selected("login_below_sent"))
+      login_below_sent();
+
     // port 0's link fails with whole frames queued behind its held PCS, which the FIFO discards
     peers[0].ready_low_percent = 100;
     for (int k = 0; k < 4; k++)
@@ -1698,6 +1963,178 @@
                      slot_granules(model.ports[0].rdfs)));
   endtask
 
+  // FRAMES PAST BB_CREDIT, THEN LINK LOSS
+  // Port 0 logs in with BB_Credit credit and POOL_QUOTA[0] at exactly that many slots. The peer sends
+  // credit full-slot frames, whose sequences the emulator holds in the pool, and then extra short
+  // frames past its credit, which wait in the RX FIFO with no slot behind them. The link is lost
+  // (kind 0 OLS, 1 NOS, 2 LINK_CTRL disable) and let back, and only then is the quota raised.
+  // link_up must fall within 24 + 6 x extra CLK_FAB cycles of the raise, which the bench sees as LR
+  // from the port at most BEYOND_EXIT_CYCLES later. The extra frames are staged and released ahead
+  // of the loss's notices.
+  localparam int BEYOND_RDFS = 256;
+  localparam int BEYOND_PAYLOAD = 8;
+  localparam int BEYOND_EXIT_CYCLES = 4;              // CLK_FAB, link_up falling to LR on pcs_tx
+  int beyond_worst = 0;
+
+  task automatic loss_beyond_credit(int credit, int extra, int kind);
+    fc_frame frames[$];
+    int sizes[$];
+    string what;
+    int slot;
+    int staged;
+    int accepts;
+    int cycles;
+    bit [31:0] frames_before;
+    bit [31:0] status;
+    bit [31:0] value;
+    longint raised;
+    real start;
+
+    case (kind)
+      0: what = "OLS";
+      1: what = "NOS";
+      2: what = "disable";
+      default: what = "rst_link";
+    endcase
+    what = $sformatf("%s with %0d frames past BB_Credit %0d", what, extra, credit);
+    slot = slot_granules(BEYOND_RDFS);
+
+    // login with the quota at the login's slots
+    reg_write(port_reg(0, LINK_CTRL), 0);
+    model.link_loss(0);
+    wait_link_state(0, 0, 2000);
+    configure_port(0, credit, BEYOND_RDFS);
+    reg_write(REG_POOL_QUOTA, credit * slot);
+    reg_write(port_reg(0, LINK_CTRL), 1);
+    start = $realtime;
+    while (!peers[0].settled()) begin
+      if ($realtime - start > 3000)
+        fail("port 0 link did not come up for a login");
+      link_cycles(8);
+    end
+    accepts = peers[0].accepts;
+    peers[0].send(traffic.els_request(0, ELS_PLOGI, 0, 1));
+    wait_accepts(0, accepts + 1, 5000);
+    wait_transmitted(5000, "port 0 login accept");
+    expect_slots_held(0, credit);
+
+    // the frames within the credit fill its slots and stay in the pool
+    sink.hold_ready = 1;
+    reg_read(port_reg(0, RX_FRAMES), frames_before);
+    for (int k = 0; k < credit + extra; k++) begin
+      sizes = '{k < credit ? BEYOND_RDFS : BEYOND_PAYLOAD};
+      traffic.build_sequence(frames, 0, 0, sizes, fabric_id(0), traffic.take_ox(0), 16'hFFFF, 8'(k), 16'h0, 1, 0);
+      traffic.send_frames(0, frames);
+    end
+    peers[0].beyond_credit = extra;
+    wait_sent(0, 5000);
+    peers[0].beyond_credit = 0;
+    link_cycles(200);
+    reg_read(REG_POOL_USED, value);
+    if (value <= (credit - 1) * slot || value > credit * slot || peers[0].outstanding != credit + extra)
+      fail($sformatf("port 0 POOL_USED %0d with %0d frames outstanding before the %s, expected no room for a slot and %0d",
+                     value, peers[0].outstanding, what, credit + extra));
+    staged = value + extra * frame_granules(24 + BEYOND_PAYLOAD);
+
+    // loss while the extra frames wait, then the link is let back
+    case (kind)
+      0: peers[0].start_ols();
+      1: peers[0].start_nos();
+      2: reg_write(port_reg(0, LINK_CTRL), 0);
+      default: begin
+        reset_checks = 1;
+        disturbed = 1;
+        model.settling = 1;
+        #(period_ns / 3.0);
+        rst_link_n = 1'b0;
+      end
+    endcase
+    for (int n = 0; n < PORTS; n++)
+      if (n == 0 || kind == 3)
+        model.link_loss(n);
+    link_cycles(300);
+    reg_read(port_reg(0, LINK_STATUS), status);
+    if (status[1:0] != 0)
+      fail($sformatf("port 0 LINK_STATUS %h after the %s, expected OFFLINE", status, what));
+    if (kind == 1) begin
+      peers[0].login_credit = 0;
+      peers[0].port_login_limit = 0;
+      peers[0].end_nos();
+    end
+    if (kind == 2)
+      reg_write(port_reg(0, LINK_CTRL), 1);
+
+    // quota raised, with room for the extra frames and a slot beyond: link_up falls once the extra
+    // frames are written, and OFFLINE ends with LR. Under rst_link the quota is raised while the
+    // reset holds, so a slot is ready from the reset's release on.
+    if (kind == 3) begin
+      reg_write(REG_POOL_QUOTA, (credit + 3) * slot + extra);
+      link_cycles(60);
+      release_pin(rst_link_n);
+      reset_checks = 0;
+    end else begin
+      link_cycles(300);
+      reg_read(port_reg(0, LINK_STATUS), status);
+      if (status[1:0] != 0)
+        fail($sformatf("port 0 left OFFLINE after the %s while its quota allowed no slot (LINK_STATUS %h)", what,
+                       status));
+      reg_write(REG_POOL_QUOTA, (credit + 3) * slot + extra);
+    end
+    raised = peers[0].cycle;
+    while (pcs_tx_data[0] == OS_OLS && peers[0].cycle - raised < 4000)
+      link_cycles(1);
+    cycles = int'(peers[0].cycle - raised) / 2;
+    if (pcs_tx_data[0] == OS_OLS) begin
+      reg_read(port_reg(0, LINK_STATUS), status);
+      reg_read(REG_POOL_USED, value);
+      fail($sformatf("port 0 held in OFFLINE %0d CLK_FAB cycles after its quota allowed slots for the %s (LINK_STATUS %h, POOL_USED %0d)",
+                     cycles, what, status, value));
+    end
+    if (cycles > 24 + 6 * extra + BEYOND_EXIT_CYCLES)
+      fail($sformatf("port 0 left OFFLINE %0d CLK_FAB cycles after its quota allowed slots for the %s, limit %0d",
+                     cycles, what, 24 + 6 * extra + BEYOND_EXIT_CYCLES));
+    if (cycles > beyond_worst)
+      beyond_worst = cycles;
+
+    // LINK_STATUS and POOL_USED from the first AHB cycle after the port is back in ACTIVE
+    start = $realtime;
+    while (pcs_tx_data[0] != OS_IDLE && pcs_tx_data[0] != OS_RRDY) begin
+      if ($realtime - start > 3000)
+        fail($sformatf("port 0 link did not come back after the %s", what));
+      link_cycles(1);
+    end
+    reg_read(port_reg(0, LINK_STATUS), status);
+    reg_read(REG_POOL_USED, value);
+    if (status[1:0] != 3 || status[11:8] != 1 || status[19:16] != 1)
+      fail($sformatf("port 0 LINK_STATUS %h as its link came back after the %s, expected ACTIVE, 1 slot and transmit credit 1",
+                     status, what));
+    if (value != staged + slot && value != staged + 2 * slot)
+      fail($sformatf("POOL_USED[0] reads %0d as the link came back after the %s, expected %0d staged and 1 or 2 slots",
+                     value, what, staged));
+    if (kind == 3) begin
+      wait_links_settled(5000);
+      disturbed = 0;
+      model.settling = 0;
+    end
+
+    // the extra frames are staged, and released ahead of the notices
+    sink.hold_ready = 0;
+    wait_released(20000, $sformatf("port 0 sequences and notices after the %s", what));
+    reg_read(port_reg(0, RX_FRAMES), value);
+    if (value - frames_before != credit + extra)
+      fail($sformatf("port 0 staged %0d of the %0d frames sent before the %s", value - frames_before, credit + extra,
+                     what));
+
+    // traffic both ways
+    traffic.send_exchange(0, 0, '{64});
+    source.send(traffic.emulator_frame(0, 64));
+    wait_released(10000, $sformatf("port 0 exchange after the %s", what));
+    wait_transmitted(10000, $sformatf("port 0 emulator frame after the %s", what));
+    reg_read(REG_POOL_USED, value);
+    if (value % slot != 0)
+      fail($sformatf("POOL_USED[0] reads %0d after the %s, not whole slots of %0d", value, what, slot));
+  endtask
+
   // RUN: LINKRESET
   task automatic run_linkreset();
     int quotas[PORTS];
@@ -1874,9 +2311,28 @@
       loss_behind_eof(1, gap);
     $display("run linkreset: frames behind a disable on port 0: %0d staged, %0d refused, %0d cut", behind_staged,
              behind_refused, behind_cut);
-    peers[0].empty_percent = 5;
     peers[0].line_words = 7;
     peers[0].rrdy_inside_percent = 2;
+
+    // port 0: frames past BB_Credit waiting in the RX FIFO at a link loss
+    peers[0].ready_low_percent = 0;
+    if (selected("beyond_ols"))
+      loss_beyond_credit(2, 3, 0);
+    if (selected("beyond_nos"))
+      loss_beyond_credit(2, 3, 1);
+    if (selected("beyond_disable"))
+      loss_beyond_credit(2, 3, 2);
+    if (selected("beyond_credit1"))
+      loss_beyond_credit(1, 3, 0);
+    if (selected("beyond_credit15"))
+      loss_beyond_credit(15, 3, 0);
+    if (selected("beyond_rst_link"))
+      loss_beyond_credit(2, 3, 3);
+    $display("run linkreset: frames past BB_Credit on port 0: OFFLINE left at most %0d CLK_FAB cycles after the quota allowed their slots",
+             beyond_worst);
+    peers[0].empty_percent = 5;
+    peers[0].ready_low_percent = 5;
+    reg_write(REG_POOL_QUOTA, 64);
     traffic.send_exchange(4, 0, '{256});
   endtask
 
@@ -2460,6 +2916,7 @@
       verbose = 1;
     void'($value$plusargs("max_errors=%d", max_errors));
     void'($value$plusargs("ports=%h", traffic_ports));
+    void'($value$plusargs("case=%s", case_name));
     scenario = test_name;
     rng_seed(seed);
     if (!crc_self_test())
