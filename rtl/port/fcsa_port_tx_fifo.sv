// TX FIFO: beats written in CLK_SYS, read by the framer in CLK_FAB, flushed while the link is down.
module fcsa_port_tx_fifo
  import fcsa_pkg::*;
(
  input  logic         clk_sys,
  input  logic         clk_fab,
  input  logic         rst_sys,
  input  logic         rst_fab,
  input  logic [1:0]   link_state,      // CLK_LINK level

  input  logic         txq_valid,
  output logic         txq_ready,
  output logic         txq_room,
  input  logic [127:0] txq_data,
  input  logic         txq_first,
  input  logic         txq_last,
  input  logic [3:0]   txq_bytes,
  input  logic         txq_sofi,
  input  logic         txq_class2,
  output logic [31:0]  tx_flushed,

  input  logic [3:0]   credit,          // CLK_FAB: transmit credit, held at 15 above
  input  logic         answer_wait,     // CLK_FAB: a responder frame waits
  output logic         spare,           // a credit beyond those kept for the FIFO

  input  logic         framer_idle,
  input  logic         start,           // the framer issues the head frame's SOF
  input  logic         pop,
  output logic [4:0]   available,
  output logic [127:0] head_data,
  output logic         head_first,
  output logic         head_last,
  output logic [3:0]   head_bytes,
  output logic         head_sofi,
  output logic         head_class2,
  output logic         start_ok         // the head frame may start
);

  localparam int DEPTH = 16;
  localparam int START_BEATS = 8;
  localparam int KEEP_CYCLES = 30;

  typedef struct packed {
    logic [127:0] data;
    logic         first;
    logic         last;
    logic [3:0]   bytes;
    logic         sofi;
    logic         class2;
  } beat_t;

  beat_t      slots [DEPTH];
  logic [4:0] write_pointer;
  logic [4:0] read_pointer;

  // WRITE SIDE (CLK_SYS)
  // The link state and the read pointer are read directly from their
  // domains; a stale read pointer only makes the free count low.
  logic        active_next;
  logic        active;
  logic        fab_reset_hold;
  logic        take;
  logic        discard;
  logic        discard_rest;
  logic        store;
  logic [4:0]  write_next;
  logic [4:0]  free_next;
  logic [2:0]  flush_count;
  logic [2:0]  flush_seen;
  logic        first_store;
  logic [3:0]  first_count;
  logic [3:0]  first_taken;
  logic [3:0]  frames;
  logic        offer;
  logic        room_next;
  logic [4:0]  keep_count;
  logic [4:0]  keep_next;

  assign active_next = (link_state == LINK_ACTIVE);
  assign take = txq_valid && txq_ready;
  assign discard = !active || (!txq_first && discard_rest);
  assign store = take && !discard;
  assign write_next = write_pointer + {4'd0, store};
  assign free_next = 5'(DEPTH) - (write_next - read_pointer);
  assign first_store = store && txq_first;

  always_ff @(posedge clk_sys) begin
    active <= active_next;
  end

  // TRANSMIT CREDIT KEPT
  // The responder may only use a credit beyond those kept for the frames in
  // the FIFO and, until KEEP_CYCLES after the flag falls, for a frame started
  // on it, whose first beat can arrive late when another port holds the
  // stream. The frame count takes a first beat a cycle after its store, so
  // the flag is held low in that cycle.
  assign frames = first_count - first_taken;
  assign offer = {1'b0, credit} > {1'b0, frames} + {4'd0, answer_wait};
  assign room_next = !fab_reset_hold && (!active_next || free_next >= 5'(DEPTH / 2) && offer && !first_store);
  assign keep_next = room_next ? 5'(KEEP_CYCLES + 1) : keep_count - {4'd0, keep_count != 5'd0};

  always_ff @(posedge clk_sys) begin
    if (rst_sys) begin
      first_count <= 4'd0;
      keep_count <= 5'd0;
      spare <= 1'b0;
    end else begin
      first_count <= first_count + {3'd0, first_store};
      keep_count <= keep_next;
      spare <= {1'b0, credit} > {1'b0, frames} + {4'd0, room_next || keep_next != 5'd0};
    end
  end

  always_ff @(posedge clk_sys) begin
    if (rst_sys) begin
      write_pointer <= 5'd0;
      txq_ready <= 1'b0;
      txq_room <= 1'b0;
      discard_rest <= 1'b0;
    end else begin
      write_pointer <= write_next;
      txq_ready <= !fab_reset_hold && (!active_next || free_next != 5'd0);
      txq_room <= room_next;
      if (take) begin
        discard_rest <= discard && !txq_last;
      end
    end
  end

  always_ff @(posedge clk_sys) begin
    if (store) begin
      slots[write_pointer[3:0]] <= {txq_data, txq_first, txq_last, txq_bytes, txq_sofi, txq_class2};
    end
  end

  // TX_FLUSHED counts frames whose first beat was discarded, here or by the
  // flush in CLK_FAB, whose count is carried over as a wrapping counter. A
  // frame that the framer has started counts in TX_UNDERRUNS instead.
  always_ff @(posedge clk_sys) begin
    if (rst_sys) begin
      tx_flushed <= 32'd0;
      flush_seen <= 3'd0;
    end else begin
      flush_seen <= flush_count;
      tx_flushed <= tx_flushed + {29'd0, flush_count - flush_seen} + {31'd0, take && discard && txq_first};
    end
  end

  // READ SIDE (CLK_FAB)
  logic  sys_reset;
  logic  active_fab;
  logic  flush;
  beat_t head;
  logic  found_last;

  always_ff @(posedge clk_fab) begin
    sys_reset <= rst_sys;
    active_fab <= active_next;
  end

  // Held two CLK_FAB cycles, so that CLK_SYS sees every FAB reset.
  logic rst_fab_last;

  always_ff @(posedge clk_fab) begin
    rst_fab_last <= rst_fab;
    fab_reset_hold <= rst_fab || rst_fab_last;
  end

  // The head beat is registered together with the write pointer it was
  // read against, which keeps the slot multiplexer out of the framer's CRC path.
  logic [4:0] read_next;
  logic [4:0] write_seen;

  // A frame can be stored in part when the link leaves ACTIVE, and the write
  // side then discards its rest. Everything written before the link came
  // back is flushed, even after the link is ACTIVE again, so that no frame
  // starts from such a part.
  logic [4:0] flush_to;
  logic       flush_owed;

  assign available = write_seen - read_pointer;
  assign flush = framer_idle && (available != 5'd0) && (!active_fab || flush_owed && read_pointer != flush_to);

  always_ff @(posedge clk_fab) begin
    if (sys_reset || rst_fab) begin
      flush_owed <= 1'b0;
      flush_to <= 5'd0;
    end else if (!active_fab) begin
      flush_owed <= 1'b1;
      flush_to <= write_seen;
    end else if (read_next == flush_to) begin
      flush_owed <= 1'b0;
    end
  end

  always_comb begin
    if (sys_reset) begin
      read_next = 5'd0;
    end else if (rst_fab) begin
      read_next = write_pointer;
    end else if (pop || flush) begin
      read_next = read_pointer + 5'd1;
    end else begin
      read_next = read_pointer;
    end
  end

  always_ff @(posedge clk_fab) begin
    read_pointer <= read_next;
    write_seen <= sys_reset ? 5'd0 : write_pointer;
    head <= slots[read_next[3:0]];
  end

  always_ff @(posedge clk_fab) begin
    if (sys_reset) begin
      first_taken <= 4'd0;
    end else if (rst_fab) begin
      first_taken <= first_count;
    end else if ((pop || flush) && head.first) begin
      first_taken <= first_taken + 4'd1;
    end
  end

  // The head's first beat stays in the FIFO after the framer has issued its
  // SOF, until the framer takes it or the flush drops it uncounted.
  logic head_started;

  always_ff @(posedge clk_fab) begin
    if (sys_reset || rst_fab) begin
      head_started <= 1'b0;
    end else if (start) begin
      head_started <= 1'b1;
    end else if ((pop || flush) && head.first) begin
      head_started <= 1'b0;
    end
  end

  always_ff @(posedge clk_fab) begin
    if (sys_reset) begin
      flush_count <= 3'd0;
    end else if (flush && head.first && !head_started && !rst_fab) begin
      flush_count <= flush_count + 3'd1;
    end
  end

  always_comb begin
    found_last = 1'b0;
    for (int i = 0; i < START_BEATS; i++) begin
      if (5'(i) < available && slots[4'(read_pointer[3:0] + 4'(i))].last) begin
        found_last = 1'b1;
      end
    end
  end

  assign start_ok = (available != 5'd0) && head.first && !flush_owed && (found_last || available >= 5'(START_BEATS));
  assign head_data = head.data;
  assign head_first = head.first;
  assign head_last = head.last;
  assign head_bytes = head.bytes;
  assign head_sofi = head.sofi;
  assign head_class2 = head.class2;

  // CHECKS
  always_ff @(posedge clk_sys) begin
    if (!rst_sys) begin
      assert (!(store && (write_pointer - read_pointer) == 5'(DEPTH))) else $error("TX FIFO overflow");
    end
  end

  always_ff @(posedge clk_fab) begin
    if (!rst_fab && !sys_reset) begin
      assert (!(pop && available == 5'd0)) else $error("TX FIFO read while empty");
      assert (!(start && !start_ok)) else $error("TX FIFO frame started without its first beat at the head");
      assert (!(start && (pop || flush))) else $error("TX FIFO read in the cycle of a frame start");
      assert (!(head_started && !(head.first && available != 5'd0))) else $error("TX FIFO started frame lost its first beat");
      assert (!(pop && head.first && !head_started)) else $error("TX FIFO first beat taken from a frame not started");
    end
  end

endmodule
