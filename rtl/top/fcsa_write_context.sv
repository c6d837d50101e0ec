// Frame being written by one port: intra-frame links and the frame record.
module fcsa_write_context
  import fcsa_pkg::*;
  import fcsa_top_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic [COUNT_BITS-1:0]   slot_size,

  // GRANT EVENT FOR THIS PORT
  input  logic                    event_valid,
  input  logic                    event_cut,
  input  logic [8:0]              event_granule,
  input  logic [ROT_BITS-1:0]     event_rot,
  input  logic [WORDS_BITS-1:0]   event_words,
  input  logic                    event_end,

  // STATE FOR THE ALLOCATOR AND CREDIT
  output logic                    burst_room,        // a grant now cannot overflow a queue
  output logic                    cut,               // the next burst of this frame is past its slot
  output logic                    frame_open,
  output logic [COUNT_BITS-1:0]   frame_granules,

  // LINK WRITES
  output logic                    link_req,
  output logic [8:0]              link_granule,
  output logic [LINK_BITS-1:0]    link_data,
  input  logic                    link_ack,
  output logic                    link_idle,

  // FRAME RECORDS
  output logic                    record_valid,
  output frame_record_t           record,
  input  logic                    record_pop
);

  localparam int LINK_QUEUE = 2;
  localparam int RECORD_QUEUE = 2;

  logic [8:0]              head;
  logic [8:0]              tail;
  logic [WORDS_BITS-1:0]   tail_words;
  logic [ROT_BITS-1:0]     tail_rot;
  logic                    frame_cut;
  logic                    link_push;
  link_entry_t             link_entry;
  logic                    link_full;
  logic                    record_push;
  frame_record_t           record_next;
  logic                    record_full;
  logic [8+LINK_BITS:0]    link_head;

  assign cut = frame_cut || (frame_open && frame_granules >= slot_size);
  assign burst_room = !link_full && !record_full;

  // LINK FROM THE PREVIOUS GRANULE
  assign link_push = event_valid && !event_cut && frame_open;

  always_comb begin
    link_entry = '0;
    link_entry.next = event_granule;
    link_entry.words = tail_words;
    link_entry.rot = tail_rot;
  end

  fcsa_queue #(
    .WIDTH (9 + LINK_BITS),
    .DEPTH (LINK_QUEUE)
  ) u_links (
    .clk       (clk),
    .rst       (rst),
    .push      (link_push),
    .push_data ({tail, pack_entry(link_entry)}),
    .pop       (link_ack),
    .head      (link_head),
    .valid     (link_req),
    .full      (link_full)
  );

  assign link_granule = link_head[8+LINK_BITS:LINK_BITS];
  assign link_data = link_head[LINK_BITS-1:0];
  assign link_idle = !link_req;

  // FRAME RECORD AT THE LAST BURST
  assign record_push = event_valid && event_end;

  always_comb begin
    record_next.head = frame_open ? head : event_granule;
    record_next.tail = event_cut ? tail : event_granule;
    record_next.tail_words = event_cut ? tail_words : event_words;
    record_next.tail_rot = event_cut ? tail_rot : event_rot;
    record_next.cut = frame_cut || event_cut;
  end

  fcsa_queue #(
    .WIDTH ($bits(frame_record_t)),
    .DEPTH (RECORD_QUEUE)
  ) u_records (
    .clk       (clk),
    .rst       (rst),
    .push      (record_push),
    .push_data (record_next),
    .pop       (record_pop),
    .head      (record),
    .valid     (record_valid),
    .full      (record_full)
  );

  // FRAME STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_open <= 1'b0;
      frame_cut <= 1'b0;
      frame_granules <= '0;
    end else if (event_valid) begin
      if (event_end) begin
        frame_open <= 1'b0;
        frame_cut <= 1'b0;
        frame_granules <= '0;
      end else begin
        frame_open <= frame_open || !event_cut;
        frame_cut <= frame_cut || event_cut;
        frame_granules <= frame_granules + COUNT_BITS'(!event_cut);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (event_valid && !event_cut) begin
      if (!frame_open) begin
        head <= event_granule;
      end
      tail <= event_granule;
      tail_words <= event_words;
      tail_rot <= event_rot;
    end
  end

endmodule
