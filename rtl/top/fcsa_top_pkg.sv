// Types and field layouts used inside the top.
package fcsa_top_pkg;

  import fcsa_pkg::*;

  // SIZES
  localparam int ROT_BITS = $clog2(GROUP_BANKS);
  localparam int WORDS_BITS = 5;                    // 1 to 2G words in a granule
  localparam int COUNT_BITS = 6;                    // granules in a frame or a slot
  localparam int USED_BITS = 10;                    // granules held by a port
  localparam int LINK_BITS = 32;

  // LINK ENTRY, next granule in the low bits
  typedef struct packed {
    logic                  frame_end;
    logic [ROT_BITS-1:0]   rot;
    logic [WORDS_BITS-1:0] words;
    logic [8:0]            next;
  } link_entry_t;

  localparam int ENTRY_BITS = $bits(link_entry_t);

  // SEQUENCE BOUNDARY, above the link entry of a tail granule in a gathered release chain
  typedef struct packed {
    logic       seq_end;                            // the granule ends its sequence, next is the following head
    logic       after_notice;                       // notices were taken between the two sequences
    logic       notice_first;                       // the following sequence's index owes a notice
    logic [2:0] port;                               // of the following sequence
    logic [5:0] index;
  } boundary_t;

  localparam int BOUNDARY_BITS = $bits(boundary_t);

  // FRAME RECORD, one per frame written into the pool
  typedef struct packed {
    logic                  cut;                     // frame ran past its slot
    logic [ROT_BITS-1:0]   tail_rot;
    logic [WORDS_BITS-1:0] tail_words;
    logic [8:0]            tail;
    logic [8:0]            head;
  } frame_record_t;

  // RELEASE QUEUE ENTRY: a complete sequence, or a notice for an ended exchange
  // The tail's link entry is never written, so the tail's word count and rotation travel here.
  typedef struct packed {
    logic                  notice;
    logic                  notice_first;            // the index owes a notice, sent ahead of the sequence
    logic [2:0]            port;
    logic [5:0]            index;
    logic [8:0]            head;
    logic [8:0]            tail;
    logic [WORDS_BITS-1:0] tail_words;
    logic [ROT_BITS-1:0]   tail_rot;
  } release_entry_t;

  // FREE WALK: granules from head to tail along the links
  typedef struct packed {
    logic [2:0] port;
    logic [8:0] head;
    logic [8:0] tail;
  } walk_entry_t;

  function automatic logic [LINK_BITS-1:0] pack_entry(link_entry_t entry);
    return LINK_BITS'(entry);
  endfunction

endpackage
