// RX FIFO: frame doublewords with end tags, pool write bursts and descriptors.
module fcsa_port_rx_fifo
  import fcsa_pkg::*;
(
  input  logic        clk_fab,
  input  logic        rst_fab,

  input  logic        write,
  input  logic [63:0] write_data,
  input  logic        write_last,
  input  logic        write_odd,
  output logic [RX_FIFO_BITS-1:0] free,

  input  logic        info_push,
  input  logic        info_abort,
  input  logic        info_notice,
  input  logic [5:0]  info_index,
  input  logic [7:0]  info_seq_id,
  input  logic [15:0] info_seq_cnt,
  input  logic        info_sofi,
  input  logic        info_end_seq,
  input  logic        info_last_seq,
  input  logic        info_drop,
  output logic [3:0]  info_count,

  output logic        rxq_req,
  output logic [4:0]  rxq_words,
  output logic        rxq_end,
  input  logic        rxq_grant,
  output logic        rxq_valid,
  output logic [63:0] rxq_data,

  output logic        rxd_valid,
  input  logic        rxd_ready,
  output logic [5:0]  rxd_index,
  output logic [7:0]  rxd_seq_id,
  output logic [15:0] rxd_seq_cnt,
  output logic        rxd_sofi,
  output logic        rxd_end_seq,
  output logic        rxd_last_seq,
  output logic        rxd_drop,
  output logic        rxd_abort,
  output logic        rxd_notice
);

  localparam int DEPTH = RX_FIFO_DEPTH;
  localparam int BITS = RX_FIFO_BITS;
  localparam int INFO_DEPTH = 8;
  localparam int WAITING_LIMIT = 4;     // frames burst out but not described
  localparam int OFFSET_BITS = $clog2(GRANULE_DW);   // doubleword of a granule, and loads left

  // STORAGE
  logic [63:0] slots [DEPTH];
  logic        slot_last [DEPTH];
  logic        slot_odd [DEPTH];
  logic [BITS-1:0] write_pointer;
  logic [BITS-1:0] read_pointer;
  logic [BITS-1:0] count;

  assign count = write_pointer - read_pointer;
  assign free = BITS'(DEPTH) - count;

  always_ff @(posedge clk_fab) begin
    if (rst_fab) begin
      write_pointer <= '0;
    end else if (write) begin
      write_pointer <= write_pointer + 1'b1;
    end
  end

  always_ff @(posedge clk_fab) begin
    if (write) begin
      slots[write_pointer[BITS-2:0]] <= write_data;
      slot_last[write_pointer[BITS-2:0]] <= write_last;
      slot_odd[write_pointer[BITS-2:0]] <= write_odd;
    end
  end

  // BURST REQUEST
  // A burst is a granule of one frame, or the rest of a frame whose end is in.
  // The next request is prepared during the last load of a burst, from the
  // pointer after that load, so that it rises with the burst's last
  // doubleword. A registered grant then keeps a granule every seven cycles.
  logic       found_end;
  logic [OFFSET_BITS-1:0] end_offset;
  logic       end_odd;
  logic       burst_ready;
  logic [4:0] burst_words;
  logic [2:0] waiting;
  logic       waiting_full;
  logic [OFFSET_BITS-1:0] load_left;
  logic       burst_end;
  logic       load;
  logic       last_load;
  logic [BITS-2:0] scan_pointer;
  logic [BITS-1:0] scan_count;
  logic [BITS-2:0] offset_pointer;

  assign last_load = (load_left == OFFSET_BITS'(1));
  assign scan_pointer = read_pointer[BITS-2:0] + (BITS-1)'(last_load);
  assign scan_count = count - BITS'(last_load);

  always_comb begin
    found_end = 1'b0;
    end_offset = '0;
    end_odd = 1'b0;
    for (int i = GRANULE_DW - 1; i >= 0; i--) begin
      offset_pointer = scan_pointer + (BITS-1)'(i);
      if (BITS'(i) < scan_count && slot_last[offset_pointer]) begin
        found_end = 1'b1;
        end_offset = OFFSET_BITS'(i);
        end_odd = slot_odd[offset_pointer];
      end
    end
    burst_ready = found_end || (scan_count >= BITS'(GRANULE_DW));
    if (found_end) begin
      burst_words = 5'({end_offset, 1'b0}) + 5'd2 - {4'd0, end_odd};
    end else begin
      burst_words = 5'(2 * GRANULE_DW);
    end
  end

  // A frame whose last burst is still going out counts as waiting already.
  assign waiting_full = (waiting + {2'd0, rxd_valid && !rxd_abort} + {2'd0, last_load && burst_end}) >= 3'(WAITING_LIMIT);

  // The grant goes straight into the read pointer; this is the one
  // combinational path from an input pin to a register.
  assign load = (rxq_req && rxq_grant) || (load_left != '0);

  always_ff @(posedge clk_fab) begin
    if (rst_fab) begin
      rxq_req <= 1'b0;
      rxq_valid <= 1'b0;
      read_pointer <= '0;
      load_left <= '0;
    end else begin
      rxq_valid <= load;
      if (load) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (rxq_req && rxq_grant) begin
        rxq_req <= 1'b0;
        load_left <= OFFSET_BITS'((rxq_words - 5'd1) >> 1);
      end else if (load_left != '0) begin
        load_left <= load_left - OFFSET_BITS'(1);
      end
      if (!rxq_req && (load_left == '0 || last_load) && burst_ready && !waiting_full) begin
        rxq_req <= 1'b1;
        rxq_words <= burst_words;
        rxq_end <= found_end;
      end
    end
  end

  // The end flag of the burst on the bus, kept apart from the one on request.
  always_ff @(posedge clk_fab) begin
    if (rxq_req && rxq_grant) begin
      burst_end <= rxq_end;
    end
  end

  // The data register follows the read pointer in every cycle, so the grant
  // only has to reach the pointer.
  always_ff @(posedge clk_fab) begin
    rxq_data <= slots[read_pointer[BITS-2:0]];
  end

  // DESCRIPTOR INFORMATION QUEUE
  typedef struct packed {
    logic       notice;
    logic       notice_along;                // the index's notice goes to the top with this descriptor
    logic [5:0] index;
    logic [7:0] seq_id;
    logic [15:0] seq_cnt;
    logic       sofi;
    logic       end_seq;
    logic       last_seq;
    logic       drop;
  } info_t;

  info_t      info [INFO_DEPTH];
  info_t      head;
  logic [3:0] info_write;
  logic [3:0] info_read;
  logic       frame_done;
  logic       head_ready;
  logic       pop;

  assign info_count = info_write - info_read;
  assign head = info[info_read[2:0]];
  assign frame_done = rxq_valid && (load_left == '0) && burst_end;
  assign head_ready = (info_count != 4'd0) && (head.notice || waiting != 3'd0);
  assign pop = head_ready && (!rxd_valid || rxd_ready);

  always_ff @(posedge clk_fab) begin
    if (info_push) begin
      info[info_write[2:0]] <= {info_abort, info_notice, info_index, info_seq_id, info_seq_cnt, info_sofi, info_end_seq,
                                info_last_seq, info_drop};
    end
  end

  always_ff @(posedge clk_fab) begin
    if (rst_fab) begin
      info_write <= 4'd0;
      info_read <= 4'd0;
      waiting <= 3'd0;
    end else begin
      if (info_push) begin
        info_write <= info_write + 4'd1;
      end
      if (pop) begin
        info_read <= info_read + 4'd1;
      end
      waiting <= waiting + {2'd0, frame_done} - {2'd0, pop && !head.notice};
    end
  end

  // DESCRIPTOR OUTPUT
  always_ff @(posedge clk_fab) begin
    if (rst_fab) begin
      rxd_valid <= 1'b0;
    end else if (pop) begin
      rxd_valid <= 1'b1;
    end else if (rxd_ready) begin
      rxd_valid <= 1'b0;
    end
    if (pop) begin
      rxd_abort <= head.notice;
      rxd_notice <= head.notice_along;
      rxd_index <= head.index;
      rxd_seq_id <= head.notice ? 8'h0 : head.seq_id;
      rxd_seq_cnt <= head.notice ? 16'h0 : head.seq_cnt;
      rxd_sofi <= !head.notice && head.sofi;
      rxd_end_seq <= !head.notice && head.end_seq;
      rxd_last_seq <= !head.notice && head.last_seq;
      rxd_drop <= !head.notice && head.drop;
    end
  end

  // CHECKS
  always_ff @(posedge clk_fab) begin
    if (!rst_fab) begin
      assert (!(write && count == BITS'(DEPTH))) else $error("RX FIFO written while full");
      assert (!(info_push && info_count == 4'(INFO_DEPTH))) else $error("descriptor queue overflow");
      assert (!(load && count == '0)) else $error("RX FIFO read while empty");
    end
  end

endmodule
