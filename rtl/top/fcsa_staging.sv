// Staging of one port's frames into sequences, in SEQ_CNT order.
module fcsa_staging
  import fcsa_pkg::*;
  import fcsa_top_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  // DESCRIPTORS AND FRAME RECORDS
  input  logic                   rxd_valid,
  output logic                   rxd_ready,
  input  logic [5:0]             rxd_index,
  input  logic [7:0]             rxd_seq_id,
  input  logic [15:0]            rxd_seq_cnt,
  input  logic                   rxd_sofi,
  input  logic                   rxd_end_seq,
  input  logic                   rxd_last_seq,
  input  logic                   rxd_drop,
  input  logic                   rxd_abort,
  input  logic                   rxd_notice,
  input  logic                   record_valid,
  input  frame_record_t          record,
  output logic                   record_pop,
  input  logic                   links_written,    // the frame's own links are in the link memory
  input  logic                   clear,            // contexts cleared one a cycle after a reset
  input  logic [5:0]             clear_index,

  // LINK WRITES
  output logic                   link_req,
  output logic [8:0]             link_granule,
  output logic [LINK_BITS-1:0]   link_data,
  input  logic                   link_ack,

  // RELEASE QUEUE AND FREE WALKS
  output logic                   release_req,
  output release_entry_t         release_entry,
  output logic                   release_last,     // the sequence's End_Sequence frame has Last_Sequence
  input  logic                   release_ack,
  output logic                   walk_req,
  output walk_entry_t            walk_entry,
  input  logic                   walk_ack,

  // QUOTA DROP
  input  logic                   quota_drop,
  output logic                   quota_drop_done,
  output logic                   dropped           // pulse: a sequence was dropped
);

  typedef struct packed {
    logic                  notice_owed;            // the index's next released sequence takes its notice along
    logic                  broken;
    logic [ROT_BITS-1:0]   tail_rot;
    logic [WORDS_BITS-1:0] tail_words;
    logic [8:0]            tail;
    logic [8:0]            head;
    logic [15:0]           expected;
    logic [7:0]            seq_id;
  } context_t;

  localparam int CONTEXT_BITS = $bits(context_t);

  typedef struct packed {
    logic                  quota;                  // drop the index's sequence for the quota
    logic                  ended;                  // exchange ended, no frame
    logic                  notice;                 // the index's notice comes with the descriptor
    logic                  parked;                 // a parked frame whose gap has closed
    logic [5:0]            index;
    logic [7:0]            seq_id;
    logic [15:0]           seq_cnt;
    logic                  sofi;
    logic                  end_seq;
    logic                  last_seq;
    logic                  drop;
    logic [ROT_BITS-1:0]   tail_rot;
    logic [WORDS_BITS-1:0] tail_words;
    logic [8:0]            tail;
    logic [8:0]            head;
  } item_t;

  typedef struct packed {
    logic                  valid;
    logic                  ready;                  // next in order, to go round again
    logic [5:0]            index;
    logic [15:0]           seq_cnt;
    logic                  end_seq;
    logic                  last_seq;
    logic [ROT_BITS-1:0]   tail_rot;
    logic [WORDS_BITS-1:0] tail_words;
    logic [8:0]            tail;
    logic [8:0]            head;
  } park_t;

  // Steps of the write stage, taken lowest first, each after the previous one's handshake.
  typedef enum int {
    STEP_WALK_OLD,
    STEP_PURGE,
    STEP_WALK_FRAME,
    STEP_LINK_APPEND,
    STEP_WALK_NEW,
    STEP_RELEASE,
    STEPS
  } step_t;

  logic [INDEXES-1:0]        open;
  logic [5:0]                rank [INDEXES];       // order of opening among the open indexes, 0 oldest
  logic [6:0]                open_count;
  park_t [PARK_ENTRIES-1:0]  park;

  // CONTEXT TABLE
  logic                      ram_read;
  logic [5:0]                ram_read_addr;
  logic [63:0]               ram_read_data;
  logic                      ram_write;
  logic [5:0]                ram_write_addr;
  logic [63:0]               ram_write_data;

  fcsa_context_ram u_contexts (
    .clk        (clk),
    .read       (ram_read),
    .read_addr  (ram_read_addr),
    .read_data  (ram_read_data),
    .write      (ram_write),
    .write_addr (ram_write_addr),
    .write_data (ram_write_data)
  );

  // WRITE-BACK, used by both stages below
  logic                      write_valid;
  logic                      writeback;
  logic [5:0]                wb_index;
  context_t                  wb_context;
  logic                      wb_open;

  // READ STAGE
  logic                      read_valid;
  item_t                     read_item;
  logic                      read_open;
  logic                      read_forwarded;
  context_t                  read_context_now;
  logic                      load_read;
  item_t                     load_item;
  logic                      take_descriptor;
  logic                      take_parked;
  logic [1:0]                parked_pick;
  logic                      any_ready;
  logic                      to_write;
  logic                      scan_active;
  logic                      scan_load;
  logic [5:0]                scan_best;
  logic                      write_closes_gap;     // the item in the write stage will make a parked frame ready
  logic                      drop_waiting;         // a quota drop with an open sequence to take

  always_comb begin
    any_ready = 1'b0;
    parked_pick = '0;
    for (int i = PARK_ENTRIES - 1; i >= 0; i--) begin
      if (park[i].valid && park[i].ready) begin
        any_ready = 1'b1;
        parked_pick = 2'(i);
      end
    end
  end

  // A quota drop holds back descriptors only while there is an open sequence
  // to drop. With none, the drop is answered at once, so that the frames
  // still on their way can be described and their granules freed.
  assign drop_waiting = quota_drop && (open != '0);

  // A parked frame whose gap the write stage closes goes ahead of the next descriptor.
  assign take_parked = !read_valid && !scan_active && !scan_load && any_ready;
  assign take_descriptor = !read_valid && !scan_active && !scan_load && !any_ready && !(write_valid && write_closes_gap) && !clear &&
                           !drop_waiting && rxd_valid && (rxd_abort || record_valid && links_written);
  assign load_read = take_parked || take_descriptor || scan_load;
  assign rxd_ready = take_descriptor;
  assign record_pop = take_descriptor && !rxd_abort;

  always_comb begin
    load_item = '0;
    if (scan_load) begin
      load_item.quota = 1'b1;
      load_item.index = scan_best;
    end else if (take_parked) begin
      load_item.parked = 1'b1;
      load_item.index = park[parked_pick].index;
      load_item.seq_cnt = park[parked_pick].seq_cnt;
      load_item.end_seq = park[parked_pick].end_seq;
      load_item.last_seq = park[parked_pick].last_seq;
      load_item.head = park[parked_pick].head;
      load_item.tail = park[parked_pick].tail;
      load_item.tail_words = park[parked_pick].tail_words;
      load_item.tail_rot = park[parked_pick].tail_rot;
    end else begin
      load_item.ended = rxd_abort;
      load_item.notice = rxd_notice;
      load_item.index = rxd_index;
      load_item.seq_id = rxd_seq_id;
      load_item.seq_cnt = rxd_seq_cnt;
      load_item.sofi = rxd_sofi;
      load_item.end_seq = rxd_end_seq;
      load_item.last_seq = rxd_last_seq;
      load_item.drop = rxd_drop || record.cut;
      load_item.head = record.head;
      load_item.tail = record.tail;
      load_item.tail_words = record.tail_words;
      load_item.tail_rot = record.tail_rot;
    end
  end

  // A write-back of the read's index, in the cycle of the read or while it waits, makes the write stage's
  // context the one to use. The table holds its read data until the next read, which waits for this one.
  always_comb begin
    read_context_now = read_forwarded ? wb_context : context_t'(ram_read_data[CONTEXT_BITS-1:0]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else if (load_read) begin
      read_valid <= 1'b1;
    end else if (to_write) begin
      read_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_read) begin
      read_item <= load_item;
      read_forwarded <= writeback && wb_index == load_item.index;
      read_open <= writeback && wb_index == load_item.index ? wb_open : open[load_item.index];
    end else if (writeback && wb_index == read_item.index) begin
      read_forwarded <= 1'b1;
      read_open <= wb_open;
    end
  end

  // QUOTA PICK
  // The oldest open sequence is the one open index of rank 0, so its number is the OR of the
  // matching indexes. The pick is registered in the cycle after the drop starts, while no item
  // is staged and the ranks stand still.
  logic [5:0]                oldest;
  logic                      quota_finish;

  always_comb begin
    oldest = '0;
    for (int i = 0; i < INDEXES; i++) begin
      if (open[i] && rank[i] == 6'd0) begin
        oldest = oldest | 6'(i);
      end
    end
  end

  always_comb begin
    ram_read = load_read;
    ram_read_addr = load_item.index;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_active <= 1'b0;
      scan_load <= 1'b0;
      quota_drop_done <= 1'b0;
    end else begin
      scan_load <= scan_active;
      scan_active <= !scan_active && !scan_load && drop_waiting && !quota_drop_done && !read_valid && !write_valid &&
                     !any_ready;
      quota_drop_done <= quota_finish ||
                         quota_drop && !quota_drop_done && !scan_active && !scan_load && (open == '0);
    end
  end

  always_ff @(posedge clk) begin
    if (scan_active) begin
      scan_best <= oldest;
    end
  end

  // WRITE STAGE
  item_t                     item;
  logic [8:0]                old_head;             // sequence before this frame
  logic [8:0]                old_tail;
  logic [WORDS_BITS-1:0]     old_tail_words;
  logic [ROT_BITS-1:0]       old_tail_rot;
  context_t                  new_context;
  logic                      now_open;
  logic                      count_drop;
  logic                      store_park;
  logic [STEPS-1:0]          pending;
  logic [STEPS-1:0]          pending_after;
  logic [PARK_ENTRIES-1:0]   purge;
  logic [1:0]                purge_pick;
  logic [1:0]                free_pick;
  logic                      park_free;
  logic                      step_done;
  int                        step;

  // PLAN, from the read stage's item and context
  item_t                     plan_item;
  context_t                  plan_new;
  logic                      plan_closes_gap;
  logic                      plan_open;
  logic [STEPS-1:0]          plan_steps;
  logic                      plan_count;
  logic                      plan_park;
  logic [PARK_ENTRIES-1:0]   plan_purge;
  logic                      same_sequence;
  logic                      in_order;
  logic [15:0]               lead;
  logic                      complete;

  always_comb begin
    park_free = 1'b0;
    free_pick = '0;
    for (int i = PARK_ENTRIES - 1; i >= 0; i--) begin
      if (!park[i].valid) begin
        park_free = 1'b1;
        free_pick = 2'(i);
      end
    end
  end

  always_comb begin
    plan_item = read_item;
    plan_new = read_context_now;
    plan_open = read_open;
    plan_steps = '0;
    plan_count = 1'b0;
    plan_park = 1'b0;
    complete = 1'b0;
    for (int i = 0; i < PARK_ENTRIES; i++) begin
      plan_purge[i] = park[i].valid && park[i].index == read_item.index;
    end
    plan_new.notice_owed = read_context_now.notice_owed || read_item.notice;
    same_sequence = read_open && (read_item.parked || read_item.seq_id == read_context_now.seq_id);
    lead = read_item.seq_cnt - read_context_now.expected;
    in_order = same_sequence && lead == 16'd0;

    if (read_item.quota || read_item.ended) begin
      // the index's sequence and its parked frames go; an ended exchange's notice goes now or is owed in the port
      plan_steps[STEP_WALK_OLD] = read_open;
      plan_steps[STEP_PURGE] = |plan_purge;
      plan_steps[STEP_RELEASE] = read_item.ended && read_item.notice;
      plan_new.notice_owed = read_context_now.notice_owed && !read_item.ended;
      plan_count = read_item.quota && read_open;
      plan_open = 1'b0;
    end else if (read_item.drop) begin
      plan_steps[STEP_WALK_FRAME] = 1'b1;
    end else if (read_item.sofi) begin
      // SOFi replaces an incomplete sequence of the index
      plan_steps[STEP_WALK_OLD] = read_open;
      plan_steps[STEP_PURGE] = |plan_purge;
      plan_count = read_open;
      plan_open = 1'b1;
      plan_new.seq_id = read_item.seq_id;
      plan_new.expected = read_item.seq_cnt + 1'b1;
      plan_new.head = read_item.head;
      plan_new.tail = read_item.tail;
      plan_new.tail_words = read_item.tail_words;
      plan_new.tail_rot = read_item.tail_rot;
      plan_new.broken = 1'b0;
      complete = read_item.end_seq;
    end else if (in_order) begin
      plan_steps[STEP_LINK_APPEND] = 1'b1;
      plan_new.expected = read_item.seq_cnt + 1'b1;
      plan_new.tail = read_item.tail;
      plan_new.tail_words = read_item.tail_words;
      plan_new.tail_rot = read_item.tail_rot;
      complete = read_item.end_seq;
    end else if (same_sequence && !lead[15] && park_free) begin
      plan_park = 1'b1;
    end else begin
      // a frame that cannot be staged leaves its sequence unable to complete
      plan_steps[STEP_WALK_FRAME] = 1'b1;
      plan_new.broken = same_sequence;
    end

    // The tail's link entry stays unwritten; the release entry carries the tail.
    if (complete) begin
      plan_open = 1'b0;
      plan_steps[STEP_RELEASE] = !plan_new.broken;
      plan_steps[STEP_WALK_NEW] = plan_new.broken;
      plan_count = plan_count || plan_new.broken;
    end

    plan_closes_gap = 1'b0;
    for (int i = 0; i < PARK_ENTRIES; i++) begin
      if (in_order && !complete && park[i].valid && park[i].index == read_item.index &&
          park[i].seq_cnt == plan_new.expected) begin
        plan_closes_gap = 1'b1;
      end
    end
  end

  assign to_write = read_valid && !write_valid;

  // STEP HANDSHAKES
  always_comb begin
    purge_pick = '0;
    for (int i = PARK_ENTRIES - 1; i >= 0; i--) begin
      if (purge[i]) begin
        purge_pick = 2'(i);
      end
    end
    step = STEPS;
    for (int s = STEPS - 1; s >= 0; s--) begin
      if (pending[s]) begin
        step = s;
      end
    end

    walk_req = write_valid && (step == STEP_WALK_OLD || step == STEP_PURGE ||
                               step == STEP_WALK_FRAME || step == STEP_WALK_NEW);
    walk_entry.port = '0;
    walk_entry.head = old_head;
    walk_entry.tail = old_tail;
    if (step == STEP_PURGE) begin
      walk_entry.head = park[purge_pick].head;
      walk_entry.tail = park[purge_pick].tail;
    end else if (step == STEP_WALK_FRAME) begin
      walk_entry.head = item.head;
      walk_entry.tail = item.tail;
    end else if (step == STEP_WALK_NEW) begin
      walk_entry.head = new_context.head;
      walk_entry.tail = new_context.tail;
    end

    link_req = write_valid && step == STEP_LINK_APPEND;
    link_granule = old_tail;
    link_data = pack_entry('{frame_end: 1'b1, rot: old_tail_rot, words: old_tail_words,
                             next: item.head});

    release_req = write_valid && step == STEP_RELEASE;
    release_entry.notice = item.ended;
    release_entry.notice_first = new_context.notice_owed;
    release_entry.port = '0;
    release_entry.index = item.index;
    release_entry.head = new_context.head;
    release_entry.tail = new_context.tail;
    release_entry.tail_words = new_context.tail_words;
    release_entry.tail_rot = new_context.tail_rot;
    release_last = item.last_seq;

  end

  always_comb begin
    step_done = walk_req && walk_ack || link_req && link_ack || release_req && release_ack;
    pending_after = pending;
    if (step_done && !(step == STEP_PURGE && (purge & ~(PARK_ENTRIES'(1) << purge_pick)) != '0)) begin
      pending_after[step] = 1'b0;
    end
    writeback = write_valid && pending_after == '0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else if (to_write) begin
      write_valid <= 1'b1;
    end else if (writeback) begin
      write_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (to_write) begin
      item <= plan_item;
      old_head <= read_context_now.head;
      old_tail <= read_context_now.tail;
      old_tail_words <= read_context_now.tail_words;
      old_tail_rot <= read_context_now.tail_rot;
      new_context <= plan_new;
      write_closes_gap <= plan_closes_gap;
      now_open <= plan_open;
      pending <= plan_steps;
      purge <= plan_purge;
      count_drop <= plan_count;
      store_park <= plan_park;
    end else begin
      pending <= pending_after;
      if (step == STEP_PURGE && walk_ack) begin
        purge[purge_pick] <= 1'b0;
      end
      if (writeback) begin
        new_context.notice_owed <= written_context.notice_owed;
      end
    end
  end

  // WRITE-BACK
  // A released sequence has taken the index's notice along, so the context
  // is written without it, and the write stage's copy drops it too for a
  // read that is forwarded from it later.
  context_t                  written_context;

  always_comb begin
    written_context = new_context;
    written_context.notice_owed = new_context.notice_owed && !release_req;
  end

  assign wb_index = item.index;
  assign wb_context = written_context;
  assign wb_open = now_open;
  assign ram_write = writeback || clear;
  assign ram_write_addr = clear ? clear_index : item.index;
  assign ram_write_data = clear ? '0 : 64'(written_context);
  assign dropped = writeback && count_drop;
  assign quota_finish = writeback && item.quota;

  always_ff @(posedge clk) begin
    if (rst) begin
      open <= '0;
    end else if (writeback) begin
      open[item.index] <= now_open;
    end
  end

  // ORDER OF OPENING
  // A new sequence takes the rank after every open one. When a sequence leaves, the open ranks
  // above its own move down one, so the ranks of the open indexes stay 0 to open_count - 1.
  // A SOFi that replaces an open sequence of its index does both.
  // The ranks follow a write-back in the next cycle, which keeps the write stage's handshakes
  // off the rank registers. Write-backs come at least two cycles apart and the quota pick waits
  // for an empty stage, so no rank is read while it is behind.
  logic                      item_restart;
  logic                      rank_leave;
  logic                      rank_enter;
  logic                      order_leave;          // the last write-back's index left the order
  logic                      order_enter;          // and took the youngest rank
  logic [5:0]                order_index;
  logic [5:0]                order_rank;           // rank of the write stage's index

  assign item_restart = item.sofi && !item.drop && !item.quota && !item.ended;
  assign rank_leave = writeback && open[item.index] && (!now_open || item_restart);
  assign rank_enter = writeback && now_open && item_restart;

  always_ff @(posedge clk) begin
    if (rst) begin
      order_leave <= 1'b0;
      order_enter <= 1'b0;
    end else begin
      order_leave <= rank_leave;
      order_enter <= rank_enter;
    end
  end

  always_ff @(posedge clk) begin
    order_index <= item.index;
    order_rank <= rank[item.index];
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < INDEXES; i++) begin
      if (order_leave && open[i] && rank[i] > order_rank) begin
        rank[i] <= rank[i] - 1'b1;
      end
    end
    if (order_enter) begin
      rank[order_index] <= 6'(open_count - 1'b1);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      open_count <= '0;
    end else if (rank_enter && !rank_leave) begin
      open_count <= open_count + 1'b1;
    end else if (rank_leave && !rank_enter) begin
      open_count <= open_count - 1'b1;
    end
  end

  // CHECKS
  logic [INDEXES-1:0]        ranks_held;

  always_comb begin
    ranks_held = '0;
    for (int i = 0; i < INDEXES; i++) begin
      if (open[i]) begin
        ranks_held[rank[i]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (open_count == 7'($countones(open))) else $error("open count out of step");
      assert (order_leave || order_enter || ranks_held == (INDEXES'(1) << open_count) - INDEXES'(1))
        else $error("open ranks not 0 to open_count - 1");
      assert (!((writeback || scan_active) && (order_leave || order_enter))) else $error("rank read while behind");
      assert (!scan_load || open[scan_best] && rank[scan_best] == 6'd0) else $error("quota pick not the oldest open sequence");
    end
  end

  // PARKING TABLE
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < PARK_ENTRIES; i++) begin
        park[i].valid <= 1'b0;
      end
    end else begin
      if (take_parked) begin
        park[parked_pick].valid <= 1'b0;
      end
      if (write_valid && step == STEP_PURGE && walk_ack) begin
        park[purge_pick].valid <= 1'b0;
      end
      if (writeback && store_park) begin
        park[free_pick].valid <= 1'b1;
        park[free_pick].ready <= 1'b0;
        park[free_pick].index <= item.index;
        park[free_pick].seq_cnt <= item.seq_cnt;
        park[free_pick].end_seq <= item.end_seq;
        park[free_pick].last_seq <= item.last_seq;
        park[free_pick].head <= item.head;
        park[free_pick].tail <= item.tail;
        park[free_pick].tail_words <= item.tail_words;
        park[free_pick].tail_rot <= item.tail_rot;
      end
      // the gap has closed for the parked frame that is now next in order
      if (writeback && now_open) begin
        for (int i = 0; i < PARK_ENTRIES; i++) begin
          if (park[i].valid && park[i].index == item.index && park[i].seq_cnt == new_context.expected) begin
            park[i].ready <= 1'b1;
          end
        end
      end
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(clear && (read_valid || write_valid))) else $error("context cleared while staging works");
      assert (!(writeback && item.notice && !item.ended && !item.sofi)) else $error("notice with a frame that opens no exchange");
    end
  end

endmodule
