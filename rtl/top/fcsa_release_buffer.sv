// Release buffer: doublewords written in CLK_FAB, sent as beats on emu_rx in CLK_SYS.
module fcsa_release_buffer
  import fcsa_pkg::*;
  import fcsa_top_pkg::*;
#(
  parameter int SIZE = 24,                          // doublewords, even
  parameter int POS_BITS = 5
) (
  input  logic                 clk_fab,
  input  logic                 flush_fab,           // CLK_FAB: empty the buffer
  input  logic                 clk_sys,
  input  logic                 flush_sys,           // CLK_SYS: drop the beats not yet sent

  // WRITE SIDE (CLK_FAB)
  input  logic                 write,
  input  logic                 write_data_enable,
  input  logic [POS_BITS-1:0]  write_pos,
  input  logic [63:0]          write_data,
  input  logic                 write_first,
  input  logic                 write_last,
  input  logic                 write_half,          // one word in the doubleword
  input  logic                 write_seq_end,
  input  logic                 write_notice,
  input  logic [2:0]           write_port,
  input  logic [5:0]           write_index,
  input  logic                 fill,                // the doublewords before fill_pos are complete
  input  logic [POS_BITS-1:0]  fill_pos,
  input  logic                 fill_lap,

  // DRAIN POINTER, read in CLK_FAB
  output logic [POS_BITS-1:0]  drain_pos,
  output logic                 drain_lap,

  // EMULATOR STREAM (CLK_SYS)
  output logic                 emu_rx_valid,
  input  logic                 emu_rx_ready,
  output logic [127:0]         emu_rx_data,
  output logic                 emu_rx_first,
  output logic                 emu_rx_last,
  output logic [3:0]           emu_rx_bytes,
  output logic [2:0]           emu_rx_port,
  output logic [5:0]           emu_rx_index,
  output logic                 emu_rx_seq_end,
  output logic                 emu_rx_drop
);

  localparam int BEATS = SIZE / 2;

  // Beat flags: the even doubleword writes the frame flags, and each half its own end flags.
  typedef struct packed {
    logic       first;
    logic       notice;
    logic [2:0] port;
    logic [5:0] index;
    logic       last;
    logic       half;
    logic       seq_end;
  } even_flags_t;

  typedef struct packed {
    logic       last;
    logic       half;
    logic       seq_end;
  } odd_flags_t;

  logic [SIZE-1:0][63:0]    storage;
  even_flags_t [BEATS-1:0]  even_flags;
  odd_flags_t [BEATS-1:0]   odd_flags;
  logic [POS_BITS-1:0]      filled_pos;
  logic                     filled_lap;

  // WRITE SIDE
  always_ff @(posedge clk_fab) begin
    if (write && write_data_enable) begin
      storage[write_pos] <= write_data;
    end
    if (write && !write_pos[0]) begin
      even_flags[write_pos[POS_BITS-1:1]] <= {write_first, write_notice, write_port, write_index,
                                              write_last, write_half, write_seq_end};
    end
    if (write && write_pos[0]) begin
      odd_flags[write_pos[POS_BITS-1:1]] <= {write_last, write_half, write_seq_end};
    end
  end

  always_ff @(posedge clk_fab) begin
    if (flush_fab) begin
      filled_pos <= '0;
      filled_lap <= 1'b0;
    end else if (fill) begin
      filled_pos <= fill_pos;
      filled_lap <= fill_lap;
    end
  end

  // READ SIDE
  logic [POS_BITS-1:0] stored;
  logic                beat_ready;
  logic                load;
  logic [POS_BITS-2:0] beat;
  even_flags_t         head_even;
  odd_flags_t          head_odd;
  logic [127:0]        head_data;
  logic                last_even;
  logic                last_odd;

  always_comb begin
    if (filled_lap == drain_lap) begin
      stored = filled_pos - drain_pos;
    end else begin
      stored = POS_BITS'(SIZE) - drain_pos + filled_pos;
    end
  end

  assign beat_ready = stored >= POS_BITS'(2);
  assign load = beat_ready && (!emu_rx_valid || emu_rx_ready);
  assign beat = drain_pos[POS_BITS-1:1];
  assign head_even = even_flags[beat];
  assign head_odd = odd_flags[beat];
  assign head_data = {storage[{beat, 1'b0}], storage[{beat, 1'b1}]};

  // A frame that ends on an even doubleword leaves the odd half stale, so its flags are not used.
  assign last_even = head_even.last;
  assign last_odd = head_odd.last && !head_even.last;

  always_ff @(posedge clk_sys) begin
    if (flush_sys) begin
      emu_rx_valid <= 1'b0;
      drain_pos <= '0;
      drain_lap <= 1'b0;
    end else begin
      if (load) begin
        emu_rx_valid <= 1'b1;
        if (int'(drain_pos) + 2 >= SIZE) begin
          drain_pos <= '0;
          drain_lap <= !drain_lap;
        end else begin
          drain_pos <= drain_pos + POS_BITS'(2);
        end
      end else if (emu_rx_ready) begin
        emu_rx_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_sys) begin
    if (load) begin
      emu_rx_first <= head_even.first;
      emu_rx_last <= last_even || last_odd;
      emu_rx_port <= head_even.port;
      emu_rx_index <= head_even.index;
      emu_rx_drop <= head_even.notice;
      emu_rx_seq_end <= last_even ? head_even.seq_end : last_odd && head_odd.seq_end;
      if (head_even.notice) begin
        emu_rx_bytes <= 4'd0;
        emu_rx_data <= '0;
      end else if (last_even) begin
        emu_rx_bytes <= head_even.half ? 4'd4 : 4'd8;
        emu_rx_data <= {head_data[127:96], head_even.half ? 32'd0 : head_data[95:64], 64'd0};
      end else if (last_odd) begin
        emu_rx_bytes <= head_odd.half ? 4'd12 : 4'd0;
        emu_rx_data <= {head_data[127:32], head_odd.half ? 32'd0 : head_data[31:0]};
      end else begin
        emu_rx_bytes <= 4'd0;
        emu_rx_data <= head_data;
      end
    end
  end

endmodule
