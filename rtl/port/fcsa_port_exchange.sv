// Exchange index: free list, tag table, frame outcome and abort descriptors on link loss, LOGO, PLOGI and ABTS.
module fcsa_port_exchange
  import fcsa_pkg::*;
  import fcsa_port_pkg::*;
(
  input  logic        clk_fab,
  input  logic        rst_fab,
  input  logic        link_offline,     // link state OFFLINE as seen in CLK_FAB

  // admission
  input  logic        admit,
  input  logic [1:0]  admit_need,
  input  logic        admit_hold,
  output logic        info_room,
  output logic [2:0]  answer_room,
  output logic        hold_room,
  output logic [4:0]  holds,            // frames whose R_RDY is held back, read by CLK_LINK
  input  logic [3:0]  info_count,
  input  logic [2:0]  answer_count,

  // end of frame, from the checker
  input  logic        end_valid,
  input  logic        end_admitted,
  input  logic        end_format_bad,
  input  logic [1:0]  end_need,
  input  logic        end_hold,
  input  logic        end_sof_init,
  input  logic        end_class2,
  input  logic [9:0]  end_words,
  input  logic [7:0]  hdr_r_ctl,
  input  logic [23:0] hdr_d_id,
  input  logic [23:0] hdr_s_id,
  input  logic [7:0]  hdr_type,
  input  logic [23:17] hdr_f_ctl,
  input  logic [7:0]  hdr_seq_id,
  input  logic [15:0] hdr_seq_cnt,
  input  logic [15:0] hdr_ox_id,
  input  logic [15:0] hdr_rx_id,
  input  logic [7:0]  hdr_command,
  input  logic [15:0] hdr_bb_credit,
  input  logic        crc_valid,
  input  logic        crc_good,

  // abort walk may start
  input  logic        receive_idle,

  // index ended by a transmitted frame
  input  logic        tx_free,
  input  logic [5:0]  tx_free_index,

  // sequence released whole by the top
  input  logic        seq_done,
  input  logic [5:0]  seq_done_index,
  input  logic        seq_done_last,    // that sequence's End_Sequence frame has Last_Sequence

  // notice of an ended index released by the top
  input  logic        notice_done,

  // descriptor information, in frame order
  output logic        info_push,
  output logic        info_abort,
  output logic        info_notice,      // the index's notice goes with this descriptor
  output logic [5:0]  info_index,
  output logic [7:0]  info_seq_id,
  output logic [15:0] info_seq_cnt,
  output logic        info_sofi,
  output logic        info_end_seq,
  output logic        info_last_seq,
  output logic        info_drop,

  // responder request
  output logic        answer_push,
  output logic [1:0]  answer_ack,
  output logic [1:0]  answer_accept,
  output logic        answer_class2,
  output logic [23:0] answer_s_id,
  output logic [23:0] answer_d_id,
  output logic [6:0]  answer_f_ctl,
  output logic [7:0]  answer_seq_id,
  output logic [15:0] answer_seq_cnt,
  output logic [15:0] answer_ox_id,
  output logic [15:0] answer_rx_id,
  output logic [1:0]  answer_frames,

  // transmit credit limit from a login request
  output logic        login_limit_valid,
  output logic [15:0] login_limit,

  output logic [31:0] rx_frames,
  output logic [31:0] rx_crc_errors,
  output logic [31:0] rx_bad_frames,
  output logic [31:0] rx_refused
);

  localparam logic [7:0] RCTL_ELS_REQUEST = 8'h22;
  localparam logic [7:0] RCTL_ABTS = 8'h81;
  localparam logic [7:0] TYPE_ELS = 8'h01;
  localparam logic [7:0] TYPE_BLS = 8'h00;
  localparam int WAIT_DEPTH = 16;       // answers of held frames, one per BB_Credit and one spare
  localparam int WALK_LIMIT = 4;        // descriptors queued or on their way, at most, before an abort
  localparam int NOTICE_CREDITS = 4;    // this port's share of the top's 32 notice places

  // INDEX STATE
  logic [INDEXES-1:0] allocated;
  logic [INDEXES-1:0] ending;
  logic [INDEXES-1:0] owed;             // freed by an abort that went without its notice
  logic [INDEXES-1:0] tag_valid;
  logic [INDEXES-1:0] closing;          // the open sequence ends the exchange
  logic [23:0]        tag_s_id  [INDEXES];
  logic [15:0]        tag_ox_id [INDEXES];

  // RESERVATIONS
  // While any answer waits, later frames wait behind it, so that answers
  // stay in frame order. A push on its way into the responder is not in
  // answer_count yet.
  logic [3:0] inflight;
  logic [2:0] reserved;
  logic [3:0] answer_used;

  // A push on its way into the descriptor queue is not in info_count yet.
  logic [4:0] info_used;

  assign info_used = {1'b0, info_count} + {1'b0, inflight} + {4'd0, info_push};
  assign info_room = info_used < 5'd8;
  assign answer_used = {1'b0, answer_count} + {1'b0, reserved} + (answer_push ? {2'd0, answer_frames} : 4'd0);
  assign answer_room = (holds != 5'd0 || answer_used >= 4'd4) ? 3'd0 : 3'(4'd4 - answer_used);
  assign hold_room = (holds < 5'(WAIT_DEPTH));

  // STAGE 2: TAG COMPARE
  logic               e2_valid;
  logic               e2_admitted;
  logic               e2_format_bad;
  logic [1:0]         e2_need;
  logic               e2_hold;
  logic               e2_sofi;
  logic               e2_class2;
  logic [1:0]         e2_accept;
  logic [15:0]        e2_credit;
  logic [INDEXES-1:0] e2_hit;
  logic [INDEXES-1:0] e2_same_s_id;
  logic               e2_logout;
  logic               e2_rx_open;
  logic               e2_rx_index_ok;
  logic [23:0]        e2_d_id;
  logic [23:0]        e2_s_id;
  logic [6:0]         e2_f_ctl;
  logic [7:0]         e2_seq_id;
  logic [15:0]        e2_seq_cnt;
  logic [15:0]        e2_ox_id;
  logic [15:0]        e2_rx_id;
  logic               is_els;
  logic               is_abts;
  logic               is_logout;
  logic [1:0]         accept_kind;
  logic [INDEXES-1:0] same_s_id;

  assign is_els = (hdr_r_ctl == RCTL_ELS_REQUEST) && (hdr_type == TYPE_ELS) && (end_words >= 10'd7);
  assign is_abts = (hdr_r_ctl == RCTL_ABTS) && (hdr_type == TYPE_BLS);
  assign is_logout = is_els && (hdr_command == ELS_LOGO || hdr_command == ELS_PLOGI);

  always_comb begin
    accept_kind = ACC_NONE;
    if (is_els && (hdr_command == ELS_FLOGI || hdr_command == ELS_PLOGI)) begin
      accept_kind = ACC_LOGIN;
    end else if (is_els && hdr_command == ELS_PRLI) begin
      accept_kind = ACC_PRLI;
    end else if (is_abts) begin
      accept_kind = ACC_ABTS;
    end
  end

  // The tag table keeps an index's S_ID for the whole exchange, so one
  // compare serves both the tag hit and a logout.
  always_comb begin
    for (int i = 0; i < INDEXES; i++) begin
      same_s_id[i] = (tag_s_id[i] == hdr_s_id);
    end
  end

  always_ff @(posedge clk_fab) begin
    if (rst_fab) begin
      e2_valid <= 1'b0;
    end else begin
      e2_valid <= end_valid;
    end
    e2_admitted <= end_admitted;
    e2_format_bad <= end_format_bad || hdr_f_ctl[23];
    e2_need <= end_need;
    e2_hold <= end_hold;
    e2_sofi <= end_sof_init;
    e2_class2 <= end_class2;
    e2_accept <= accept_kind;
    e2_logout <= is_logout;
    e2_credit <= (end_words >= 10'd8 && hdr_bb_credit != 16'h0) ? hdr_bb_credit : 16'h1;
    e2_rx_open <= (hdr_rx_id == 16'hFFFF);
    e2_rx_index_ok <= (hdr_rx_id[15:6] == 10'd0) && allocated[hdr_rx_id[5:0]] && !ending[hdr_rx_id[5:0]];
    e2_d_id <= hdr_d_id;
    e2_s_id <= hdr_s_id;
    e2_f_ctl <= hdr_f_ctl;
    e2_seq_id <= hdr_seq_id;
    e2_seq_cnt <= hdr_seq_cnt;
    e2_ox_id <= hdr_ox_id;
    e2_rx_id <= hdr_rx_id;
    e2_same_s_id <= same_s_id;
    for (int i = 0; i < INDEXES; i++) begin
      e2_hit[i] <= tag_valid[i] && same_s_id[i] && (tag_ox_id[i] == hdr_ox_id);
    end
  end

  // STAGE 3: INDEX
  // The index and its one-hot form are settled here, so that the commit
  // below only gates them with the CRC result.
  logic               e3_valid;
  logic               e3_admitted;
  logic               e3_format_bad;
  logic [1:0]         e3_need;
  logic               e3_hold;
  logic               e3_sofi;
  logic               e3_class2;
  logic [1:0]         e3_accept;
  logic [15:0]        e3_credit;
  logic               e3_found;
  logic               e3_new;
  logic [5:0]         e3_index;
  logic [INDEXES-1:0] e3_select;
  logic [INDEXES-1:0] e3_same_s_id;
  logic               e3_logout;
  logic [23:0]        e3_d_id;
  logic [23:0]        e3_s_id;
  logic [6:0]         e3_f_ctl;
  logic [7:0]         e3_seq_id;
  logic [15:0]        e3_seq_cnt;
  logic [15:0]        e3_ox_id;
  logic [15:0]        e3_rx_id;
  logic [5:0]         hit_index;
  logic [5:0]         free_index;
  logic               candidate_found;
  logic               candidate_new;
  logic [5:0]         candidate_index;

  // Tags are unique, so the hit vector is one-hot and an OR encoder serves.
  always_comb begin
    hit_index = 6'd0;
    for (int i = 0; i < INDEXES; i++) begin
      if (e2_hit[i]) begin
        hit_index = hit_index | 6'(i);
      end
    end
  end

  always_comb begin
    free_index = 6'd0;
    for (int i = INDEXES - 1; i >= 0; i--) begin
      if (!allocated[i]) begin
        free_index = 6'(i);
      end
    end
  end

  always_comb begin
    candidate_found = 1'b0;
    candidate_new = 1'b0;
    candidate_index = 6'd0;
    if (e2_rx_open) begin
      if (e2_hit != '0) begin
        candidate_found = 1'b1;
        candidate_index = hit_index;
      end else if (e2_sofi && !(&allocated)) begin
        candidate_found = 1'b1;
        candidate_new = 1'b1;
        candidate_index = free_index;
      end
    end else if (e2_rx_index_ok) begin
      candidate_found = 1'b1;
      candidate_index = e2_rx_id[5:0];
    end
  end

  always_ff @(posedge clk_fab) begin
    if (rst_fab) begin
      e3_valid <= 1'b0;
    end else begin
      e3_valid <= e2_valid;
    end
    e3_admitted <= e2_admitted;
    e3_format_bad <= e2_format_bad;
    e3_need <= e2_need;
    e3_hold <= e2_hold;
    e3_sofi <= e2_sofi;
    e3_class2 <= e2_class2;
    e3_accept <= e2_accept;
    e3_logout <= e2_logout;
    e3_same_s_id <= e2_same_s_id;
    e3_credit <= e2_credit;
    e3_found <= candidate_found;
    e3_new <= candidate_new;
    e3_index <= candidate_index;
    e3_select <= INDEXES'(1) << candidate_index;
    e3_d_id <= e2_d_id;
    e3_s_id <= e2_s_id;
    e3_f_ctl <= e2_f_ctl;
    e3_seq_id <= e2_seq_id;
    e3_seq_cnt <= e2_seq_cnt;
    e3_ox_id <= e2_ox_id;
    e3_rx_id <= e2_rx_id;
  end

  // OUTCOME
  logic       good;
  logic       accept;
  logic       lookup;
  logic       allocate;
  logic       staged;
  logic       refused;
  logic       logout;
  logic       abort_named;
  logic [5:0] index;
  logic       end_seq;
  logic       last_seq;
  logic [1:0] ack;

  assign end_seq = e3_f_ctl[2];
  assign last_seq = e3_f_ctl[3];
  assign good = e3_valid && !e3_format_bad && crc_good;
  assign accept = good && (e3_accept != ACC_NONE);
  assign lookup = good && !accept;
  assign index = e3_index;
  assign allocate = lookup && e3_found && e3_new;

  assign staged = lookup && e3_found;
  assign refused = lookup && !e3_found;
  assign logout = good && e3_logout;
  assign abort_named = accept && (e3_accept == ACC_ABTS) && e3_found && !e3_new;

  always_comb begin
    ack = ACK_NONE;
    if (e3_class2 && (staged || accept)) begin
      ack = ACK_ACK1;
    end else if (e3_class2 && refused) begin
      ack = ACK_PRJT;
    end
  end

  // DESCRIPTOR INFORMATION
  // After a link loss the abort walk runs only with the receive path empty,
  // so that every frame received before the loss is described first. After
  // a LOGO, PLOGI or ABTS it needs only a cycle without a frame in stage 3,
  // which keeps it going under full-rate traffic.
  logic       walk;
  logic       walk_allowed;
  logic       loss_walk;
  logic [5:0] walk_index;
  logic       notice_walk;
  logic       notice_room;
  logic [5:0] owed_index;

  always_comb begin
    walk_index = 6'd0;
    for (int i = INDEXES - 1; i >= 0; i--) begin
      if (ending[i]) begin
        walk_index = 6'(i);
      end
    end
  end

  always_comb begin
    owed_index = 6'd0;
    for (int i = INDEXES - 1; i >= 0; i--) begin
      if (owed[i]) begin
        owed_index = 6'(i);
      end
    end
  end

  // An abort leaves half of the descriptor queue to frames, so that a walk
  // under full-rate traffic never refuses room to a frame on credit. Its
  // index is freed at once. The abort carries the notice while one of this
  // port's notice places in the top is free, so that staging never waits for
  // notice room. Otherwise the index owes its notice, which follows on a
  // descriptor of its own once a place is free, or goes to the top with the
  // first frame of the index's next exchange if that comes first.
  logic [2:0] notices_out;

  assign notice_room = notices_out < 3'(NOTICE_CREDITS);
  assign walk_allowed = (!loss_walk || (receive_idle && !end_valid && !e2_valid)) &&
                        info_used < 5'(WALK_LIMIT);

  // The tags are cleared on a link loss only once the receive path is empty,
  // so that a frame whose EOF came before OFFLINE still finds its exchange.
  logic       loss_clear;

  assign loss_clear = link_offline && receive_idle && !end_valid && !e2_valid && !e3_valid;
  assign walk = (ending != '0) && walk_allowed && !e3_valid;
  assign notice_walk = (ending == '0) && (owed != '0) && notice_room && info_used < 5'(WALK_LIMIT) && !e3_valid;

  always_ff @(posedge clk_fab) begin
    if (rst_fab) begin
      notices_out <= 3'd0;
    end else begin
      notices_out <= notices_out + 3'(walk && notice_room || notice_walk) - 3'(notice_done);
    end
  end

  always_ff @(posedge clk_fab) begin
    if (rst_fab) begin
      info_push <= 1'b0;
    end else begin
      info_push <= (e3_valid && e3_admitted) || walk || notice_walk;
    end
    info_abort <= walk || notice_walk;
    info_notice <= walk ? notice_room : notice_walk || allocate && owed[index];
    info_index <= walk ? walk_index : notice_walk ? owed_index : index;
    info_seq_id <= e3_seq_id;
    info_seq_cnt <= e3_seq_cnt;
    info_sofi <= e3_sofi;
    info_end_seq <= end_seq;
    info_last_seq <= last_seq;
    info_drop <= !staged;
  end

  // ANSWERS WAITING FOR RESPONDER ROOM
  // A held frame's answer waits here in frame order. Each held frame keeps
  // one R_RDY back until its answer goes to the responder, so the fabric's
  // BB_Credit bounds the entries.
  typedef struct packed {
    logic [1:0]  ack;
    logic [1:0]  accept;
    logic        class2;
    logic [23:0] s_id;
    logic [23:0] d_id;
    logic [6:0]  f_ctl;
    logic [7:0]  seq_id;
    logic [15:0] seq_cnt;
    logic [15:0] ox_id;
    logic [15:0] rx_id;
  } answer_t;

  answer_t    e3_answer;
  answer_t    wait_head;
  answer_t    next_answer;
  answer_t    wait_store [WAIT_DEPTH];
  logic [4:0] wait_write;
  logic [4:0] wait_read;
  logic [4:0] wait_count;
  logic [4:0] next_wait_count;
  logic [4:0] held_inflight;            // held frames not yet through stage 3
  logic [4:0] next_held_inflight;
  logic       answer_any;
  logic       answer_direct;
  logic       answer_wait;
  logic [1:0] head_frames;
  logic       wait_pop;

  assign e3_answer = '{ack: ack, accept: accept ? e3_accept : ACC_NONE, class2: e3_class2, s_id: e3_s_id,
                       d_id: e3_d_id, f_ctl: e3_f_ctl, seq_id: e3_seq_id, seq_cnt: e3_seq_cnt,
                       ox_id: e3_ox_id, rx_id: staged ? {10'd0, index} : e3_rx_id};
  assign answer_any = (ack != ACK_NONE) || accept;
  assign answer_direct = answer_any && !e3_hold;
  assign answer_wait = answer_any && e3_hold && !link_offline;

  assign wait_count = wait_write - wait_read;
  assign wait_head = wait_store[wait_read[3:0]];
  assign head_frames = {1'b0, wait_head.ack != ACK_NONE} + {1'b0, wait_head.accept != ACC_NONE};
  assign wait_pop = (wait_count != 5'd0) && !answer_direct && !link_offline
                    && ((answer_used + {2'd0, head_frames}) <= 4'd4);

  always_ff @(posedge clk_fab) begin
    if (answer_wait) begin
      wait_store[wait_write[3:0]] <= e3_answer;
    end
  end

  // Answers for a link that went down are dropped, as in the responder.
  always_ff @(posedge clk_fab) begin
    if (rst_fab || link_offline) begin
      wait_write <= 5'd0;
      wait_read <= 5'd0;
    end else begin
      if (answer_wait) begin
        wait_write <= wait_write + 5'd1;
      end
      if (wait_pop) begin
        wait_read <= wait_read + 5'd1;
      end
    end
  end

  // HELD R_RDYS
  // A held frame is counted from its admission until its answer is pushed,
  // or until stage 3 when it has no answer.
  always_comb begin
    next_held_inflight = held_inflight + {4'd0, admit_hold} - {4'd0, e3_valid && e3_hold};
    if (link_offline) begin
      next_wait_count = 5'd0;
    end else begin
      next_wait_count = wait_count + {4'd0, answer_wait} - {4'd0, wait_pop};
    end
  end

  always_ff @(posedge clk_fab) begin
    if (rst_fab) begin
      held_inflight <= 5'd0;
      holds <= 5'd0;
    end else begin
      held_inflight <= next_held_inflight;
      holds <= next_held_inflight + next_wait_count;
    end
  end

  // RESPONDER REQUEST
  assign next_answer = answer_direct ? e3_answer : wait_head;

  always_ff @(posedge clk_fab) begin
    if (rst_fab) begin
      answer_push <= 1'b0;
    end else begin
      answer_push <= answer_direct || wait_pop;
    end
    answer_ack <= next_answer.ack;
    answer_accept <= next_answer.accept;
    answer_class2 <= next_answer.class2;
    answer_s_id <= next_answer.s_id;
    answer_d_id <= next_answer.d_id;
    answer_f_ctl <= next_answer.f_ctl;
    answer_seq_id <= next_answer.seq_id;
    answer_seq_cnt <= next_answer.seq_cnt;
    answer_ox_id <= next_answer.ox_id;
    answer_rx_id <= next_answer.rx_id;
    answer_frames <= {1'b0, next_answer.ack != ACK_NONE} + {1'b0, next_answer.accept != ACC_NONE};
  end

  always_ff @(posedge clk_fab) begin
    if (rst_fab) begin
      login_limit_valid <= 1'b0;
    end else begin
      login_limit_valid <= accept && (e3_accept == ACC_LOGIN);
    end
    login_limit <= e3_credit;
  end

  // Reservations are released when the frame's answers are queued.
  always_ff @(posedge clk_fab) begin
    if (rst_fab) begin
      inflight <= 4'd0;
      reserved <= 3'd0;
    end else begin
      inflight <= inflight + {3'd0, admit} - {3'd0, e3_valid && e3_admitted};
      reserved <= reserved + (admit ? {1'b0, admit_need} : 3'd0) - ((e3_valid && e3_admitted) ? {1'b0, e3_need} : 3'd0);
    end
  end

  // INDEX AND TAG UPDATES
  logic [INDEXES-1:0] set_allocated;
  logic [INDEXES-1:0] clear_allocated;
  logic [INDEXES-1:0] clear_tag;
  logic [INDEXES-1:0] tx_select;
  logic [INDEXES-1:0] walk_select;
  logic [INDEXES-1:0] event_end;
  logic [INDEXES-1:0] done_select;
  logic [INDEXES-1:0] done_end;
  logic               done;
  logic [5:0]         done_index;
  logic               done_last;

  always_ff @(posedge clk_fab) begin
    if (rst_fab) begin
      done <= 1'b0;
    end else begin
      done <= seq_done;
    end
    done_index <= seq_done_index;
    done_last <= seq_done_last;
  end

  always_comb begin
    tx_select = '0;
    if (tx_free) begin
      tx_select[tx_free_index] = 1'b1;
    end
    walk_select = '0;
    if (walk) begin
      walk_select[walk_index] = 1'b1;
    end
    done_select = '0;
    if (done) begin
      done_select[done_index] = 1'b1;
    end
  end

  // SEQUENCE END
  // Frames of a sequence can arrive out of order, so its tag and index stay
  // until the top has staged it whole and says so on seq_done. The index is
  // freed then if that sequence itself ends the exchange (seq_done_last) and
  // is still the index's latest, so that an earlier sequence staged after the
  // last one's End_Sequence frame came frees nothing.
  logic               ends_exchange;

  assign ends_exchange = end_seq && last_seq;
  assign done_end = done_select & closing & allocated & {INDEXES{done_last}};

  always_ff @(posedge clk_fab) begin
    for (int i = 0; i < INDEXES; i++) begin
      if (staged && e3_select[i] && (ends_exchange || e3_sofi)) begin
        closing[i] <= ends_exchange;
      end
    end
  end

  // A LOGO that opens its own exchange is not ended by itself, since its
  // index is not yet allocated here.
  assign event_end = ((e3_same_s_id & {INDEXES{logout}}) | (e3_select & {INDEXES{abort_named}})) & allocated;

  always_comb begin
    set_allocated = e3_select & {INDEXES{allocate}};
    clear_tag = done_select | tx_select | event_end;
    clear_allocated = done_end | tx_select | walk_select;
  end

  // An owed index is never allocated: its next allocation takes the notice along.
  always_ff @(posedge clk_fab) begin
    if (rst_fab) begin
      owed <= '0;
    end else begin
      for (int i = 0; i < INDEXES; i++) begin
        if (walk && !notice_room && walk_index == 6'(i)) begin
          owed[i] <= 1'b1;
        end else if (notice_walk && owed_index == 6'(i) || set_allocated[i]) begin
          owed[i] <= 1'b0;
        end
      end
    end
  end

  // A new allocation wins over a free of the same index in one cycle. An
  // index that the emulator or a released sequence ends while its abort
  // waits is freed at once and gets no abort, so that the walk never frees
  // it again after reuse.
  always_ff @(posedge clk_fab) begin
    if (rst_fab) begin
      allocated <= '0;
      tag_valid <= '0;
      ending <= '0;
      loss_walk <= 1'b0;
    end else begin
      allocated <= (allocated & ~clear_allocated) | set_allocated;
      if (loss_clear) begin
        tag_valid <= '0;
        ending <= allocated & ~clear_allocated;
        loss_walk <= 1'b1;
      end else begin
        tag_valid <= (tag_valid & ~clear_tag) | set_allocated;
        ending <= (ending | event_end) & ~walk_select & ~tx_select & ~done_end;
        if (ending == '0) begin
          loss_walk <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk_fab) begin
    for (int i = 0; i < INDEXES; i++) begin
      if (set_allocated[i]) begin
        tag_s_id[i] <= e3_s_id;
        tag_ox_id[i] <= e3_ox_id;
      end
    end
  end

  // COUNTERS
  always_ff @(posedge clk_fab) begin
    if (rst_fab) begin
      rx_frames <= 32'd0;
      rx_crc_errors <= 32'd0;
      rx_bad_frames <= 32'd0;
      rx_refused <= 32'd0;
    end else if (e3_valid) begin
      if (staged) begin
        rx_frames <= rx_frames + 32'd1;
      end
      if (e3_format_bad) begin
        rx_bad_frames <= rx_bad_frames + 32'd1;
      end
      if (!e3_format_bad && !crc_good) begin
        rx_crc_errors <= rx_crc_errors + 32'd1;
      end
      if (refused) begin
        rx_refused <= rx_refused + 32'd1;
      end
    end
  end

  // CHECKS
  always_ff @(posedge clk_fab) begin
    if (!rst_fab) begin
      assert (!(e3_valid && !crc_valid)) else $error("CRC result out of step");
      assert ((e2_hit & (e2_hit - 1'b1)) == '0) else $error("two tags hit");
      assert (inflight != 4'd0 || reserved == 3'd0) else $error("responder room reserved with no frame in flight");
      assert (!(answer_wait && wait_count == 5'(WAIT_DEPTH))) else $error("answer store overflow");
      assert (!(answer_direct && wait_count != 5'd0)) else $error("answer passed a waiting one");
      assert (!(e3_valid && e3_hold && e3_need != 2'd0)) else $error("held frame with reserved room");
      assert (!(notice_done && notices_out == 3'd0)) else $error("notice released with none out");
      assert ((owed & allocated) == '0) else $error("owed index allocated");
    end
  end

endmodule
