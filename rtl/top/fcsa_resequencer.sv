// Release of complete sequences: link walk, granule reads on the reserved phase, and frees.
module fcsa_resequencer
  import fcsa_pkg::*;
  import fcsa_top_pkg::*;
(
  input  logic                             clk_fab,
  input  logic                             rst_fab,
  input  logic                             clk_sys,
  input  logic                             rst_sys,
  input  logic                             fab_reset_hold,   // fabric reset as seen from CLK_SYS

  // FROM STAGING, oldest request first
  input  logic [PORTS-1:0]                 release_req,
  input  release_entry_t [PORTS-1:0]       release_entry,
  output logic [PORTS-1:0]                 release_ack,
  input  logic [PORTS-1:0]                 walk_req,
  input  walk_entry_t [PORTS-1:0]          walk_entry,
  output logic [PORTS-1:0]                 walk_ack,
  output logic [PORTS-1:0]                 complete_waiting,
  output logic [PORTS-1:0]                 walks_pending,
  output logic [PORTS-1:0]                 notice_done,      // pulse: a notice of the port was taken

  // LINK MEMORIES
  output logic [1:0]                       release_link_req,
  output logic [1:0]                       release_link_write,
  output logic [1:0][7:0]                  release_link_row,
  output logic [LINK_BITS-1:0]             release_link_wdata,
  input  logic [1:0]                       release_link_valid,
  output logic [1:0]                       walk_link_req,
  output logic [1:0][7:0]                  walk_link_row,
  input  logic [1:0]                       walk_link_ack,
  input  logic [1:0]                       walk_link_valid,
  input  logic [1:0][LINK_BITS-1:0]        link_read_data,

  // POOL READS
  input  logic [ROT_BITS-1:0]              reserved_bank,
  output logic                             pool_read_enable,
  output logic                             pool_read_group,
  output logic [7:0]                       pool_read_row,
  input  logic [63:0]                      pool_read_data,

  // FREED GRANULES: release first, drop walk second
  output logic [1:0]                       free_valid,
  output logic [1:0][8:0]                  free_granule,
  output logic [1:0][2:0]                  free_port,

  // EMULATOR STREAM
  output logic                             emu_rx_valid,
  input  logic                             emu_rx_ready,
  output logic [127:0]                     emu_rx_data,
  output logic                             emu_rx_first,
  output logic                             emu_rx_last,
  output logic [3:0]                       emu_rx_bytes,
  output logic [2:0]                       emu_rx_port,
  output logic [5:0]                       emu_rx_index,
  output logic                             emu_rx_seq_end,
  output logic                             emu_rx_drop
);

  localparam int G = GROUP_BANKS;
  localparam int DEPTH = 8;
  localparam int NOTICE_DEPTH = 32;
  // Two granules and two beats of room cover the read latency, so long frames leave at full rate.
  localparam int SIZE = 2 * G + 4;
  localparam int POS_BITS = $clog2(SIZE + 1);
  localparam int WAIT_BITS = USED_BITS;              // a port can hold a complete sequence in each granule

  if (ENTRY_BITS + BOUNDARY_BITS > LINK_BITS) begin : gen_boundary_check
    $fatal(1, "a link entry with its sequence boundary does not fit the link memory");
  end

  // RELEASE QUEUE AND NOTICES
  // Sequences and notices wait apart, each in the order of intake. A flag on
  // each entry tells whether the item taken just before it was of the other
  // kind, so the reader can rebuild the order of intake from the two.
  typedef struct packed {
    logic                  after_notice;
    logic                  notice_first;
    logic [2:0]            port;
    logic [5:0]            index;
    logic [8:0]            head;
    logic [8:0]            tail;
    logic [WORDS_BITS-1:0] tail_words;
    logic [ROT_BITS-1:0]   tail_rot;
  } queued_t;

  typedef struct packed {
    logic       after_sequence;
    logic [2:0] port;
    logic [5:0] index;
  } notice_t;

  logic              push;
  queued_t           push_entry;
  logic              queue_valid;
  logic              queue_full;
  queued_t           queue_head;
  logic              pop;
  logic              notice_valid;
  logic              notice_full;
  notice_t           notice_head;
  notice_t           notice_entry;
  logic              notice_take;
  logic              notice_last;        // the item taken last was a notice

  // INTAKE ORDER
  // Requests are taken oldest first, ties to the lower port. A port holds its
  // request until it is taken, so one bit for each pair of ports is enough.
  localparam int PAIRS = PORTS * (PORTS - 1) / 2;

  function automatic int pair(int low, int high);
    return low * (2 * PORTS - low - 1) / 2 + high - low - 1;
  endfunction

  logic [PAIRS-1:0]  low_first;          // the lower port of the pair raised its request first
  logic [PAIRS-1:0]  low_first_now;
  logic [PORTS-1:0]  raised;             // request seen in an earlier cycle
  logic [PORTS-1:0]  fresh;

  always_comb begin
    fresh = release_req & ~raised;
    for (int low = 0; low < PORTS; low++) begin
      for (int high = low + 1; high < PORTS; high++) begin
        if (fresh[high]) begin
          low_first_now[pair(low, high)] = fresh[low] || raised[low];
        end else if (fresh[low]) begin
          low_first_now[pair(low, high)] = !raised[high];
        end else begin
          low_first_now[pair(low, high)] = low_first[pair(low, high)];
        end
      end
    end
  end

  always_ff @(posedge clk_fab) begin
    if (rst_fab) begin
      raised <= '0;
    end else begin
      raised <= release_req & ~release_ack;
    end
    low_first <= low_first_now;
  end

  // INTAKE AND GATHERING
  // Staging must not wait for a full queue, or the ports' RX FIFOs overflow.
  // A sequence that completes meanwhile is chained behind the gathered ones
  // through its predecessor's tail link entry, and the chain later takes one
  // place in the queue. Notices have their own queue, which never fills,
  // because each port hands over a notice only while fewer than 4 of its
  // notices are out, and learns of each one taken on notice_done.
  // The boundary register takes the next write in the cycle that its last one
  // goes, so a sequence is taken in every cycle but one in which a chain read
  // may hold the write back. A chain goes into the queue with its last write
  // still waiting, because that write goes at the latest one cycle later,
  // before any read can reach it (see the boundary write below).
  logic                   gather_valid;
  queued_t                gather;
  logic                   gather_push;
  logic                   append_pending;     // the last boundary is not yet in the link memory
  logic [8:0]             append_granule;
  logic [LINK_BITS-1:0]   append_data;
  logic                   append_go;
  logic                   append_held;        // a chain read may hold the write back, from registers
  logic [PORTS-1:0]       intake_ok;
  logic [2:0]             intake_port;
  release_entry_t         intake_entry;
  queued_t                intake_queued;
  logic                   intake_any;
  logic                   notice_in;
  logic                   sequence_in;
  logic                   start_gather;
  logic                   append_now;
  boundary_t              append_boundary;
  link_entry_t            append_link;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      if (release_entry[p].notice) begin
        intake_ok[p] = release_req[p];
      end else begin
        intake_ok[p] = release_req[p] && !(gather_valid && queue_full && append_held);
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      release_ack[p] = intake_ok[p];
      for (int q = 0; q < PORTS; q++) begin
        if (q < p && intake_ok[q] && low_first_now[pair(q, p)] ||
            q > p && intake_ok[q] && !low_first_now[pair(p, q)]) begin
          release_ack[p] = 1'b0;
        end
      end
    end
    intake_port = '0;
    for (int p = 0; p < PORTS; p++) begin
      if (release_ack[p]) begin
        intake_port = 3'(p);
      end
    end
    intake_entry = release_entry[intake_port];
    intake_queued.after_notice = notice_last;
    intake_queued.notice_first = intake_entry.notice_first;
    intake_queued.port = intake_port;
    intake_queued.index = intake_entry.index;
    intake_queued.head = intake_entry.head;
    intake_queued.tail = intake_entry.tail;
    intake_queued.tail_words = intake_entry.tail_words;
    intake_queued.tail_rot = intake_entry.tail_rot;
    notice_entry.after_sequence = !notice_last;
    notice_entry.port = intake_port;
    notice_entry.index = intake_entry.index;
  end

  // The gathered chain goes first into a free place.
  assign intake_any = |release_ack;
  assign notice_in = intake_any && intake_entry.notice;
  assign sequence_in = intake_any && !intake_entry.notice;
  assign gather_push = gather_valid && !queue_full;
  assign start_gather = sequence_in && (gather_valid ? gather_push : queue_full);
  assign append_now = sequence_in && gather_valid && !gather_push;

  assign push = gather_push || sequence_in && !gather_valid && !queue_full;
  assign push_entry = gather_push ? gather : intake_queued;

  always_comb begin
    append_boundary.seq_end = 1'b1;
    append_boundary.after_notice = notice_last;
    append_boundary.notice_first = intake_entry.notice_first;
    append_boundary.port = intake_port;
    append_boundary.index = intake_entry.index;
    append_link.frame_end = 1'b1;
    append_link.rot = gather.tail_rot;
    append_link.words = gather.tail_words;
    append_link.next = intake_entry.head;
  end

  always_ff @(posedge clk_fab) begin
    if (rst_fab) begin
      gather_valid <= 1'b0;
      append_pending <= 1'b0;
      notice_last <= 1'b0;
    end else begin
      if (start_gather) begin
        gather_valid <= 1'b1;
      end else if (gather_push) begin
        gather_valid <= 1'b0;
      end
      if (append_now) begin
        append_pending <= 1'b1;
      end else if (append_go) begin
        append_pending <= 1'b0;
      end
      if (intake_any) begin
        notice_last <= notice_in;
      end
    end
  end

  always_ff @(posedge clk_fab) begin
    if (start_gather) begin
      gather <= intake_queued;
    end else if (append_now) begin
      gather.tail <= intake_entry.tail;
      gather.tail_words <= intake_entry.tail_words;
      gather.tail_rot <= intake_entry.tail_rot;
    end
    if (append_now) begin
      append_granule <= gather.tail;
      append_data <= LINK_BITS'({append_boundary, append_link});
    end
  end

  fcsa_queue #(
    .WIDTH ($bits(queued_t)),
    .DEPTH (DEPTH)
  ) u_queue (
    .clk       (clk_fab),
    .rst       (rst_fab),
    .push      (push),
    .push_data (push_entry),
    .pop       (pop),
    .head      (queue_head),
    .valid     (queue_valid),
    .full      (queue_full)
  );

  fcsa_queue #(
    .WIDTH ($bits(notice_t)),
    .DEPTH (NOTICE_DEPTH)
  ) u_notices (
    .clk       (clk_fab),
    .rst       (rst_fab),
    .push      (notice_in),
    .push_data (notice_entry),
    .pop       (notice_take),
    .head      (notice_head),
    .valid     (notice_valid),
    .full      (notice_full)
  );

  // PREFETCH: the chain gives the next granule to fetch, pend holds it until the reader takes it
  // The tail's link entry is not written; its words and rotation come with the release entry.
  typedef enum logic [1:0] {
    EMPTY,
    FETCH,
    READY
  } pend_state_t;

  typedef struct packed {
    logic [8:0]  granule;
    logic [2:0]  port;
    logic [5:0]  index;
    logic        head;
    logic        frame_first;
    logic        notice;
    logic        discard;
  } item_t;

  typedef struct packed {
    logic                  seq_end;
    logic                  frame_end;
    logic [ROT_BITS-1:0]   rot;
    logic [WORDS_BITS-1:0] words;
    logic [8:0]            next;
  } entry_t;

  pend_state_t       pend_state;
  item_t             pend;
  entry_t            pend_entry;
  logic              chain_active;
  logic [8:0]        chain_next;
  logic              chain_frame_first;
  logic [2:0]        chain_port;
  logic [5:0]        chain_index;
  logic              chain_discard;
  logic [8:0]        chain_tail;
  logic [WORDS_BITS-1:0] chain_tail_words;
  logic [ROT_BITS-1:0]   chain_tail_rot;
  logic              fetch;
  logic              fetch_head;
  logic [8:0]        fetch_granule;
  logic              fetch_tail;
  entry_t            tail_entry;
  entry_t            fetched;
  link_entry_t       link_entry;
  boundary_t         boundary;
  logic              seq_start_next;      // the chain's next granule is the head of a gathered sequence
  logic              chain_flush_seq;
  logic [1:0]        fetch_read;
  logic              fetched_valid;
  logic              take;
  logic              flush;
  logic              flush_seen;
  logic              flush_start;
  logic              chain_flush;

  // A system reset ends the sequence being sent; the release carries on with the next one.
  // The sequence being sent is the reader's, and the chain's unless the chain has moved on to a new head.
  assign flush = rst_sys;
  assign flush_start = rst_sys && !flush_seen;
  assign chain_flush = flush_start && !(pend_state != EMPTY && pend.head);
  assign chain_flush_seq = chain_flush && !seq_start_next;

  always_ff @(posedge clk_fab) begin
    flush_seen <= rst_sys;
  end

  // NEXT ITEM
  // Between two sequences the reader picks the item that was taken first.
  // Within a run of one kind the next entry carries no flag; an entry that
  // follows the other kind waits until that kind's run is out. A sequence
  // whose index owes a notice is preceded by that notice, which takes pend as
  // a queued notice would, so the emulator learns of the ended exchange
  // before the index's next one.
  logic              chain_after_notice;  // notices were taken before the chain's next sequence
  logic              notice_run;          // the reader took a notice last
  logic              chain_inside;        // the chain's next granule is inside a sequence
  logic              sequence_waiting;
  logic              sequence_flagged;
  logic              take_notice;
  logic              take_sequence;
  logic              chain_notice_first;  // the chain's next sequence owes its index's notice
  logic              sequence_notice;     // the sequence to start owes a notice, sent just ahead of it
  logic              notice_sent;
  logic              notice_ahead;
  logic              start_sequence;

  always_comb begin
    chain_inside = chain_active && !seq_start_next;
    sequence_waiting = chain_active || queue_valid || gather_valid;
    if (chain_active) begin
      sequence_flagged = chain_after_notice;
    end else if (queue_valid) begin
      sequence_flagged = queue_head.after_notice;
    end else begin
      sequence_flagged = gather.after_notice;
    end
    if (notice_run) begin
      take_notice = notice_valid && (!notice_head.after_sequence || !sequence_waiting);
    end else begin
      take_notice = notice_valid && (!sequence_waiting || sequence_flagged);
    end
    take_sequence = (chain_active || queue_valid) && !take_notice;
    notice_take = pend_state == EMPTY && !chain_inside && take_notice;
    sequence_notice = chain_active ? chain_notice_first : queue_head.notice_first;
    notice_ahead = pend_state == EMPTY && !chain_inside && take_sequence && sequence_notice && !notice_sent;
    start_sequence = take_sequence && !(sequence_notice && !notice_sent);
  end

  always_comb begin
    fetch_head = pend_state == EMPTY && !chain_active && start_sequence;
    fetch = pend_state == EMPTY && (chain_inside || start_sequence);
    fetch_granule = chain_active ? chain_next : queue_head.head;
    fetch_tail = chain_active ? chain_next == chain_tail : queue_head.head == queue_head.tail;
    tail_entry.seq_end = 1'b1;
    tail_entry.frame_end = 1'b1;
    tail_entry.rot = chain_active ? chain_tail_rot : queue_head.tail_rot;
    tail_entry.words = chain_active ? chain_tail_words : queue_head.tail_words;
    tail_entry.next = '0;
  end

  assign pop = fetch_head;

  // A boundary write goes in a cycle in which no chain read of its link
  // memory can start, which registers alone tell, so the link arbiters'
  // grants do not wait for it. The intake waits on append_held alone, which
  // keeps the group compare off its path to staging. A cycle that holds the
  // write back starts a read or takes a notice, so pend is not empty in the
  // next one, the write goes then, and the read that reaches its granule
  // comes later.
  assign append_held = append_pending && pend_state == EMPTY && (chain_active || queue_valid);
  assign append_go = append_pending && (!append_held || fetch_granule[8] != append_granule[8]);

  always_comb begin
    fetch_read = '0;
    fetch_read[fetch_granule[8]] = fetch && !fetch_tail;
    for (int g = 0; g < 2; g++) begin
      release_link_write[g] = append_go && append_granule[8] == 1'(g);
      release_link_req[g] = fetch_read[g] || release_link_write[g];
      release_link_row[g] = release_link_write[g] ? append_granule[7:0] : fetch_granule[7:0];
    end
    release_link_wdata = append_data;
  end

  assign fetched_valid = pend_state == FETCH && release_link_valid[pend.granule[8]];
  assign link_entry = link_entry_t'(link_read_data[pend.granule[8]][ENTRY_BITS-1:0]);
  assign boundary = boundary_t'(link_read_data[pend.granule[8]][ENTRY_BITS +: BOUNDARY_BITS]);

  always_comb begin
    fetched.seq_end = boundary.seq_end;
    fetched.frame_end = link_entry.frame_end;
    fetched.rot = link_entry.rot;
    fetched.words = link_entry.words;
    fetched.next = link_entry.next;
  end

  always_ff @(posedge clk_fab) begin
    if (rst_fab) begin
      pend_state <= EMPTY;
      chain_active <= 1'b0;
      notice_run <= 1'b0;
      notice_sent <= 1'b0;
    end else begin
      if (notice_ahead) begin
        notice_sent <= 1'b1;
      end else if (fetch) begin
        notice_sent <= 1'b0;
      end
      if (fetch && fetch_tail) begin
        chain_active <= 1'b0;
      end else if (fetch_head) begin
        chain_active <= 1'b1;
      end
      if (notice_take) begin
        notice_run <= 1'b1;
      end else if (fetch && !chain_inside) begin
        notice_run <= 1'b0;
      end
      if (pend_state == EMPTY) begin
        if (notice_take || notice_ahead || fetch && fetch_tail) begin
          pend_state <= READY;
        end else if (fetch) begin
          pend_state <= FETCH;
        end
      end else if (fetched_valid) begin
        pend_state <= READY;
      end else if (take) begin
        pend_state <= EMPTY;
      end
    end
  end

  // A boundary starts the next sequence, which a flush of the one before leaves alone.
  always_ff @(posedge clk_fab) begin
    if (fetch_head) begin
      chain_port <= queue_head.port;
      chain_index <= queue_head.index;
      chain_tail <= queue_head.tail;
      chain_tail_words <= queue_head.tail_words;
      chain_tail_rot <= queue_head.tail_rot;
      chain_discard <= 1'b0;
    end else if (fetched_valid && boundary.seq_end) begin
      chain_port <= boundary.port;
      chain_index <= boundary.index;
      chain_discard <= 1'b0;
    end else if (chain_flush_seq) begin
      chain_discard <= 1'b1;
    end
    if (rst_fab || fetch) begin
      seq_start_next <= 1'b0;
    end else if (fetched_valid && boundary.seq_end) begin
      seq_start_next <= 1'b1;
    end
    if (fetched_valid && boundary.seq_end) begin
      chain_after_notice <= boundary.after_notice;
      chain_notice_first <= boundary.notice_first;
    end
    if (fetched_valid) begin
      chain_next <= fetched.next;
      chain_frame_first <= fetched.frame_end;
      pend_entry <= fetched;
    end else if (fetch && fetch_tail) begin
      pend_entry <= tail_entry;
    end
    if (pend_state == EMPTY) begin
      if (notice_take) begin
        pend.granule <= '0;
        pend.port <= notice_head.port;
        pend.index <= notice_head.index;
        pend.head <= 1'b1;
        pend.frame_first <= 1'b1;
        pend.notice <= 1'b1;
        pend.discard <= 1'b0;
      end else if (notice_ahead) begin
        pend.granule <= '0;
        pend.port <= chain_active ? chain_port : queue_head.port;
        pend.index <= chain_active ? chain_index : queue_head.index;
        pend.head <= 1'b1;
        pend.frame_first <= 1'b1;
        pend.notice <= 1'b1;
        pend.discard <= 1'b0;
      end else if (fetch_head) begin
        pend.granule <= queue_head.head;
        pend.port <= queue_head.port;
        pend.index <= queue_head.index;
        pend.head <= 1'b1;
        pend.frame_first <= 1'b1;
        pend.notice <= 1'b0;
        pend.discard <= 1'b0;
      end else begin
        pend.granule <= chain_next;
        pend.port <= chain_port;
        pend.index <= chain_index;
        pend.head <= seq_start_next;
        pend.frame_first <= chain_frame_first;
        pend.notice <= 1'b0;
        pend.discard <= chain_discard || chain_flush_seq;
      end
    end else if (chain_flush) begin
      pend.discard <= 1'b1;
    end
  end

  // READER
  // Two granules are read at once, so the younger one uses the banks that the older one is waiting for.
  // Slot 0 is the older; a notice or a discarded granule only ever takes slot 0.
  typedef struct packed {
    item_t                item;
    entry_t               entry;
    logic [3:0]           dwords;
    logic [POS_BITS-1:0]  base;
    logic [POS_BITS-1:0]  end_pos;
    logic                 end_lap;
  } slot_t;

  logic [1:0]                 slot_valid;
  slot_t [1:0]                slot;
  logic [1:0][G-1:0]          todo;
  logic [1:0]                 slot_done;           // every word issued, waiting for slot 0
  logic [POS_BITS-1:0]        issue_pos;           // after the youngest granule taken
  logic                       issue_lap;
  logic [POS_BITS-1:0]        drain_pos;
  logic                       drain_lap;
  logic [ROT_BITS-1:0]        next_bank;
  logic [1:0][ROT_BITS-1:0]   word;
  logic [1:0]                 room;
  logic [1:0]                 can_issue;
  logic [1:0]                 issue;
  logic                       issue_any;
  logic                       issue_slot;
  logic                       notice_go;
  logic [1:0][G-1:0]          todo_after;
  logic [1:0]                 complete;            // the slot's last word is issued this cycle
  logic                       retire;              // slot 0 leaves
  logic                       retire_both;
  logic                       load_first;
  logic                       load_second;
  logic [3:0]                 pend_dwords;
  logic                       pend_pad;
  logic [POS_BITS-1:0]        pend_need;
  logic [POS_BITS:0]          pend_sum;
  logic [POS_BITS-1:0]        pend_end;
  logic                       pend_end_lap;
  logic [1:0][POS_BITS:0]     word_sum;
  logic [1:0][POS_BITS-1:0]   word_pos;
  logic                       second_ok;

  function automatic logic [G-1:0] needed_words(logic [3:0] dwords);
    logic [G-1:0] mask;
    for (int w = 0; w < G; w++) begin
      mask[w] = w < int'(dwords);
    end
    return mask;
  endfunction

  function automatic logic [POS_BITS:0] distance(logic [POS_BITS-1:0] from_pos, logic from_lap,
                                                 logic [POS_BITS-1:0] to_pos, logic to_lap);
    if (from_lap == to_lap) begin
      return (POS_BITS + 1)'(to_pos) - (POS_BITS + 1)'(from_pos);
    end
    return (POS_BITS + 1)'(SIZE) - (POS_BITS + 1)'(from_pos) + (POS_BITS + 1)'(to_pos);
  endfunction

  // WORD CHOICE
  always_comb begin
    next_bank = reserved_bank == ROT_BITS'(G - 1) ? '0 : reserved_bank + 1'b1;
    for (int i = 0; i < 2; i++) begin
      if (next_bank >= slot[i].entry.rot) begin
        word[i] = next_bank - slot[i].entry.rot;
      end else begin
        word[i] = ROT_BITS'(int'(next_bank) + G - int'(slot[i].entry.rot));
      end
      room[i] = !flush && distance(drain_pos, drain_lap, slot[i].end_pos, slot[i].end_lap) <= (POS_BITS + 1)'(SIZE);
      can_issue[i] = slot_valid[i] && todo[i][word[i]] && room[i];
      word_sum[i] = (POS_BITS + 1)'(slot[i].base) + (POS_BITS + 1)'(word[i]);
      word_pos[i] = word_sum[i] >= (POS_BITS + 1)'(SIZE) ? POS_BITS'(word_sum[i] - (POS_BITS + 1)'(SIZE))
                                                         : POS_BITS'(word_sum[i]);
    end
    issue[0] = can_issue[0];
    issue[1] = can_issue[1] && !can_issue[0];
    issue_any = |issue;
    issue_slot = issue[1];
    notice_go = slot_valid[0] && slot[0].item.notice && !slot[0].item.discard && room[0];
    for (int i = 0; i < 2; i++) begin
      todo_after[i] = todo[i] & ~(issue[i] ? G'(1) << word[i] : '0);
      complete[i] = slot_valid[i] && !slot_done[i] && todo_after[i] == '0 && todo[i] != '0;
    end
    retire = slot_valid[0] && (complete[0] || notice_go || slot[0].item.discard);
    retire_both = retire && slot_valid[1] && slot_done[1];
  end

  // TAKING THE PREFETCHED GRANULE
  // While the output is flushed, a granule that will be sent waits in pend,
  // because its place in the output buffer is only known once the flush has
  // reset the issue position. Discarded granules go on, so they are freed.
  // The head of a sequence or a notice also waits until the emulator has
  // taken every beat before it. A system reset then finds at most one
  // sequence between the reader and the pins, and that is the one it drops.
  // The output is idle until the next take, so its registered state may stand for it.
  logic pend_held;
  logic output_idle;

  always_ff @(posedge clk_fab) begin
    output_idle <= drain_pos == issue_pos && drain_lap == issue_lap && !emu_rx_valid && !take;
  end

  assign pend_held = flush && !(pend.discard || chain_flush) || pend.head && !output_idle;

  always_comb begin
    pend_dwords = 4'((int'(pend_entry.words) + 1) / 2);
    pend_pad = pend_entry.frame_end && (issue_pos[0] ^ pend_dwords[0]);
    if (pend.notice) begin
      pend_need = POS_BITS'(2);
    end else if (pend.discard || chain_flush) begin
      pend_need = '0;
    end else begin
      pend_need = POS_BITS'(pend_dwords) + POS_BITS'(pend_pad);
    end
    pend_sum = (POS_BITS + 1)'(issue_pos) + (POS_BITS + 1)'(pend_need);
    if (pend_sum >= (POS_BITS + 1)'(SIZE)) begin
      pend_end = POS_BITS'(pend_sum - (POS_BITS + 1)'(SIZE));
      pend_end_lap = !issue_lap;
    end else begin
      pend_end = POS_BITS'(pend_sum);
      pend_end_lap = issue_lap;
    end
    second_ok = !pend.notice && !pend.discard && !chain_flush && !slot[0].item.notice && !slot[0].item.discard;
    load_first = pend_state == READY && !pend_held && (!slot_valid[0] || retire && (!slot_valid[1] || retire_both));
    load_second = pend_state == READY && !pend_held && !load_first && second_ok && slot_valid[0] && !retire && !slot_valid[1];
    take = load_first || load_second;
  end

  always_ff @(posedge clk_fab) begin
    if (rst_fab) begin
      slot_valid <= '0;
      slot_done <= '0;
      issue_pos <= '0;
      issue_lap <= 1'b0;
    end else begin
      if (retire_both || retire && !slot_valid[1]) begin
        slot_valid[0] <= load_first;
        slot_valid[1] <= 1'b0;
        slot_done <= '0;
      end else if (retire) begin
        slot_valid[0] <= 1'b1;
        slot_valid[1] <= 1'b0;
        slot_done[0] <= complete[1];
        slot_done[1] <= 1'b0;
      end else begin
        if (load_first) begin
          slot_valid[0] <= 1'b1;
        end
        if (load_second) begin
          slot_valid[1] <= 1'b1;
        end
        if (complete[1]) begin
          slot_done[1] <= 1'b1;
        end
      end
      if (flush) begin
        issue_pos <= '0;
        issue_lap <= 1'b0;
      end else if (take) begin
        issue_pos <= pend_end;
        issue_lap <= pend_end_lap;
      end
    end
  end

  always_ff @(posedge clk_fab) begin
    for (int i = 0; i < 2; i++) begin
      todo[i] <= todo_after[i];
    end
    if (retire) begin
      slot[0] <= slot[1];
      todo[0] <= todo_after[1];
    end
    if (load_first || load_second) begin
      slot[load_second].item <= pend;
      slot[load_second].item.discard <= pend.discard || chain_flush;
      slot[load_second].entry <= pend_entry;
      slot[load_second].dwords <= pend_dwords;
      slot[load_second].base <= issue_pos;
      slot[load_second].end_pos <= pend_end;
      slot[load_second].end_lap <= pend_end_lap;
      todo[load_second] <= pend.notice || pend.discard || chain_flush ? '0 : needed_words(pend_dwords);
    end
    if (flush_start) begin
      slot[0].item.discard <= 1'b1;
      slot[1].item.discard <= 1'b1;
      todo <= '0;
    end
  end

  // POOL READ AND WRITE PIPELINE
  // A read issued for cycle t returns its doubleword in t + 2; the token keeps its place and flags.
  typedef struct packed {
    logic                 write;
    logic                 data;
    logic [POS_BITS-1:0]  pos;
    logic                 first;
    logic                 last;
    logic                 half;
    logic                 seq_end;
    logic                 notice;
    logic [2:0]           port;
    logic [5:0]           index;
    logic                 fill;
    logic [POS_BITS-1:0]  fill_pos;
    logic                 fill_lap;
  } token_t;

  token_t [2:0] token;
  token_t       token_next;
  slot_t        chosen;
  logic         chosen_word_last;
  logic [ROT_BITS-1:0] chosen_word;

  always_comb begin
    chosen = slot[issue_slot];
    chosen_word = word[issue_slot];
    chosen_word_last = 4'(chosen_word) + 4'd1 == chosen.dwords;
    token_next.write = issue_any || notice_go;
    token_next.data = issue_any;
    token_next.pos = notice_go ? slot[0].base : word_pos[issue_slot];
    token_next.first = notice_go || chosen.item.frame_first && chosen_word == '0;
    token_next.last = notice_go || chosen.entry.frame_end && chosen_word_last;
    token_next.half = !notice_go && chosen.entry.words[0] && chosen_word_last;
    token_next.seq_end = notice_go || chosen.entry.frame_end && chosen.entry.seq_end && chosen_word_last;
    token_next.notice = notice_go;
    token_next.port = chosen.item.port;
    token_next.index = chosen.item.index;
    token_next.fill = retire && !slot[0].item.discard;
    token_next.fill_pos = retire_both ? slot[1].end_pos : slot[0].end_pos;
    token_next.fill_lap = retire_both ? slot[1].end_lap : slot[0].end_lap;
  end

  always_ff @(posedge clk_fab) begin
    if (rst_fab || flush) begin
      token[0].write <= 1'b0;
      token[1].write <= 1'b0;
      token[2].write <= 1'b0;
      token[0].fill <= 1'b0;
      token[1].fill <= 1'b0;
      token[2].fill <= 1'b0;
      pool_read_enable <= 1'b0;
    end else begin
      token[0] <= token_next;
      token[1] <= token[0];
      token[2] <= token[1];
      pool_read_enable <= issue_any;
    end
  end

  always_ff @(posedge clk_fab) begin
    pool_read_group <= chosen.item.granule[8];
    pool_read_row <= chosen.item.granule[7:0];
  end

  fcsa_release_buffer #(
    .SIZE     (SIZE),
    .POS_BITS (POS_BITS)
  ) u_buffer (
    .clk_fab           (clk_fab),
    .flush_fab         (rst_fab || flush),
    .clk_sys           (clk_sys),
    .flush_sys         (rst_sys || fab_reset_hold),
    .write             (token[2].write),
    .write_data_enable (token[2].data),
    .write_pos         (token[2].pos),
    .write_data        (pool_read_data),
    .write_first       (token[2].first),
    .write_last        (token[2].last),
    .write_half        (token[2].half),
    .write_seq_end     (token[2].seq_end),
    .write_notice      (token[2].notice),
    .write_port        (token[2].port),
    .write_index       (token[2].index),
    .fill              (token[2].fill),
    .fill_pos          (token[2].fill_pos),
    .fill_lap          (token[2].fill_lap),
    .drain_pos         (drain_pos),
    .drain_lap         (drain_lap),
    .emu_rx_valid      (emu_rx_valid),
    .emu_rx_ready      (emu_rx_ready),
    .emu_rx_data       (emu_rx_data),
    .emu_rx_first      (emu_rx_first),
    .emu_rx_last       (emu_rx_last),
    .emu_rx_bytes      (emu_rx_bytes),
    .emu_rx_port       (emu_rx_port),
    .emu_rx_index      (emu_rx_index),
    .emu_rx_seq_end    (emu_rx_seq_end),
    .emu_rx_drop       (emu_rx_drop)
  );

  // FREES
  logic       walk_free_valid;
  logic [8:0] walk_free_granule;
  logic [2:0] walk_free_port;

  // A granule is freed once its last read is issued; at most one slot gets there in a cycle.
  logic   freeing;
  slot_t  freed;

  always_comb begin
    freeing = complete[0] || complete[1] || slot_valid[0] && slot[0].item.discard && !slot[0].item.notice;
    freed = complete[1] ? slot[1] : slot[0];
  end

  always_ff @(posedge clk_fab) begin
    if (rst_fab) begin
      free_valid[0] <= 1'b0;
    end else begin
      free_valid[0] <= freeing;
    end
  end

  always_ff @(posedge clk_fab) begin
    if (freeing) begin
      free_granule[0] <= freed.item.granule;
      free_port[0] <= freed.item.port;
    end
  end

  assign free_valid[1] = walk_free_valid;
  assign free_granule[1] = walk_free_granule;
  assign free_port[1] = walk_free_port;

  // COMPLETE SEQUENCES OF EACH PORT, queued, gathered or being released
  // Both changes are counted a cycle late, so the wide counters stay off the intake and read paths.
  logic [PORTS-1:0][WAIT_BITS-1:0] waiting;
  logic [PORTS-1:0]                accepted;
  logic                            sequence_done;

  always_ff @(posedge clk_fab) begin
    if (rst_fab) begin
      accepted <= '0;
      sequence_done <= 1'b0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        accepted[p] <= release_ack[p] && !release_entry[p].notice;
      end
      sequence_done <= freeing && freed.entry.seq_end;
    end
  end

  always_ff @(posedge clk_fab) begin
    if (rst_fab) begin
      waiting <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        waiting[p] <= waiting[p]
                      + WAIT_BITS'(accepted[p])
                      - WAIT_BITS'(sequence_done && free_port[0] == 3'(p));
      end
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : gen_waiting
    assign complete_waiting[p] = waiting[p] != '0;
  end

  // DROP WALKS
  fcsa_drop_walker u_walker (
    .clk          (clk_fab),
    .rst          (rst_fab),
    .walk_req     (walk_req),
    .walk_entry   (walk_entry),
    .walk_ack     (walk_ack),
    .walks_pending (walks_pending),
    .link_req     (walk_link_req),
    .link_row     (walk_link_row[0]),
    .link_ack     (walk_link_ack),
    .link_valid   (walk_link_valid),
    .link_data    (link_read_data),
    .free_valid   (walk_free_valid),
    .free_granule (walk_free_granule),
    .free_port    (walk_free_port)
  );

  assign walk_link_row[1] = walk_link_row[0];

  // NOTICE PLACES
  always_ff @(posedge clk_fab) begin
    if (rst_fab) begin
      notice_done <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        notice_done[p] <= notice_take && notice_head.port == 3'(p);
      end
    end
  end

  // CHECKS
  always_ff @(posedge clk_fab) begin
    if (!rst_fab) begin
      assert (!(notice_in && notice_full)) else $error("notice queue overflow");
      assert (!(notice_take && notice_sent)) else $error("queued notice taken between a sequence's notice and its head");
      assert (!(append_pending && !append_go && !fetch && !notice_take && !notice_ahead))
        else $error("boundary write held back without a read");
      assert (!(fetch && !fetch_tail && append_pending && fetch_granule == append_granule))
        else $error("chain read of granule %0d ahead of its boundary write", append_granule);
    end
  end

endmodule
