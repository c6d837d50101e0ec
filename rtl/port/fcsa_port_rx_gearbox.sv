// Receive gearbox: frames the link words and packs them into doublewords for CLK_FAB.
module fcsa_port_rx_gearbox
  import fcsa_port_pkg::*;
(
  input  logic        clk_link,
  input  logic        clk_fab,
  input  logic        rst_fab,
  input  logic        fab_reset,        // rst_fab as sampled in CLK_LINK

  input  logic        active,
  input  logic        dec_valid,
  input  logic [31:0] dec_data,
  input  logic        dec_data_word,
  input  logic        dec_sof,
  input  logic        dec_sof_init,
  input  logic        dec_sof_class2,
  input  logic        dec_eof,
  input  logic        dec_eof_a,
  input  logic        dec_fault,

  output logic        frame_end,        // CLK_LINK, combinational
  output logic        empty,            // CLK_FAB, combinational
  output logic        entry_valid,      // CLK_FAB
  output rx_entry_t   entry
);

  // FRAMING (CLK_LINK)
  logic        in_frame;
  logic        first_pending;
  logic        sof_init;
  logic        sof_class2;
  logic        bad;
  logic [31:0] pending [3];
  logic [1:0]  pending_count;
  logic        cut;
  logic        sof_in;
  logic        eof_in;
  logic        data_in;
  logic        fault_in;
  logic        start;
  logic        write_data;
  rx_entry_t   write_entry;

  assign cut = in_frame && !active;
  assign sof_in = dec_valid && dec_sof && active;
  assign eof_in = dec_valid && dec_eof && in_frame && !cut;
  assign data_in = dec_valid && dec_data_word && in_frame && !cut;
  assign fault_in = dec_valid && dec_fault && in_frame;
  // A second SOF ends the open frame as bad and starts a new one.
  assign frame_end = cut || eof_in || (in_frame && sof_in);
  assign start = sof_in;
  assign write_data = data_in && (pending_count == 2'd3);

  always_comb begin
    write_entry = '0;
    write_entry.first = first_pending;
    if (frame_end) begin
      write_entry.last = 1'b1;
      write_entry.has_crc = (pending_count != 2'd0);
      write_entry.bad = bad || !eof_in || fault_in;
      write_entry.eof_a = eof_in && dec_eof_a;
      case (pending_count)
        2'd3: begin
          write_entry.data = {pending[0], pending[1]};
          write_entry.words = 2'd2;
          write_entry.crc = pending[2];
        end
        2'd2: begin
          write_entry.data = {pending[0], 32'h0};
          write_entry.words = 2'd1;
          write_entry.crc = pending[1];
        end
        default: begin
          write_entry.words = 2'd0;
          write_entry.crc = pending[0];
        end
      endcase
    end else begin
      write_entry.data = {pending[0], pending[1]};
      write_entry.words = 2'd2;
    end
    write_entry.sof_init = sof_init;
    write_entry.sof_class2 = sof_class2;
  end

  always_ff @(posedge clk_link) begin
    if (fab_reset) begin
      in_frame <= 1'b0;
    end else if (start) begin
      in_frame <= 1'b1;
    end else if (frame_end) begin
      in_frame <= 1'b0;
    end
  end

  always_ff @(posedge clk_link) begin
    if (start) begin
      first_pending <= 1'b1;
      sof_init <= dec_sof_init;
      sof_class2 <= dec_sof_class2;
      bad <= 1'b0;
      pending_count <= 2'd0;
    end else begin
      if (write_data) begin
        first_pending <= 1'b0;
      end
      if (fault_in) begin
        bad <= 1'b1;
      end
      if (data_in) begin
        if (pending_count == 2'd3) begin
          pending[0] <= pending[2];
          pending[1] <= dec_data;
          pending_count <= 2'd2;
        end else begin
          pending[pending_count] <= dec_data;
          pending_count <= pending_count + 2'd1;
        end
      end
    end
  end

  // CROSSING FIFO
  // Written in CLK_LINK and read in CLK_FAB; each pointer is read directly by
  // the other side. One entry per two link cycles on average, so four suffice.
  rx_entry_t  slots [4];
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic       write;

  assign write = (write_data || frame_end) && !fab_reset;

  always_ff @(posedge clk_link) begin
    if (fab_reset) begin
      write_pointer <= 3'd0;
    end else if (write) begin
      write_pointer <= write_pointer + 3'd1;
    end
  end

  always_ff @(posedge clk_link) begin
    if (write) begin
      slots[write_pointer[1:0]] <= write_entry;
    end
  end

  assign empty = (write_pointer == read_pointer);

  always_ff @(posedge clk_fab) begin
    if (rst_fab) begin
      read_pointer <= 3'd0;
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= !empty;
      if (!empty) begin
        read_pointer <= read_pointer + 3'd1;
      end
    end
    entry <= slots[read_pointer[1:0]];
  end

  // CHECKS
  always_ff @(posedge clk_link) begin
    if (!fab_reset) begin
      assert (!(write && (write_pointer - read_pointer) == 3'd4)) else $error("receive gearbox overflow");
    end
  end

endmodule
