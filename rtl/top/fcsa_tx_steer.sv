// Emulator transmit stream to the addressed port's TX FIFO.
module fcsa_tx_steer
  import fcsa_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,              // system domain reset
  input  logic                 hold,             // fabric domain in reset: refuse beats

  // EMULATOR SIDE
  input  logic                 emu_tx_valid,
  output logic                 emu_tx_ready,
  input  logic [127:0]         emu_tx_data,
  input  logic                 emu_tx_first,
  input  logic                 emu_tx_last,
  input  logic [3:0]           emu_tx_bytes,
  input  logic [2:0]           emu_tx_port,
  input  logic                 emu_tx_sofi,
  input  logic                 emu_tx_class2,
  output logic [PORTS-1:0]     emu_tx_port_ready,

  // PORT SIDE, one beat bus with a valid for each port
  output logic [PORTS-1:0]     txq_valid,
  input  logic [PORTS-1:0]     txq_ready,
  input  logic [PORTS-1:0]     txq_room,
  output logic [127:0]         txq_data,
  output logic                 txq_first,
  output logic                 txq_last,
  output logic [3:0]           txq_bytes,
  output logic                 txq_sofi,
  output logic                 txq_class2,

  output logic [31:0]          errors
);

  typedef struct packed {
    logic [127:0] data;
    logic         first;
    logic         last;
    logic [3:0]   bytes;
    logic         sofi;
    logic         class2;
  } beat_t;

  logic                 accept;
  logic                 keep;
  logic                 in_frame;
  logic [2:0]           frame_port;
  logic [2:0]           beat_port;
  beat_t                incoming;
  beat_t                out_beat;
  beat_t                skid_beat;
  logic [PORTS-1:0]     skid_valid;                 // one-hot port of the held beat
  logic                 out_take;
  logic                 out_free;
  logic [PORTS-1:0]     keep_valid;
  logic [PORTS-1:0]     skid_next;

  // FRAMING CHECK
  assign accept = emu_tx_valid && emu_tx_ready;
  assign keep = accept && (emu_tx_first != in_frame);
  assign beat_port = emu_tx_first ? emu_tx_port : frame_port;

  always_comb begin
    incoming.data = emu_tx_data;
    incoming.first = emu_tx_first;
    incoming.last = emu_tx_last;
    incoming.bytes = emu_tx_bytes;
    incoming.sofi = emu_tx_sofi;
    incoming.class2 = emu_tx_class2;
    keep_valid = '0;
    keep_valid[beat_port] = keep;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_frame <= 1'b0;
      errors <= '0;
    end else if (accept) begin
      if (keep) begin
        in_frame <= !emu_tx_last;
      end else begin
        errors <= errors + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (keep && emu_tx_first) begin
      frame_port <= emu_tx_port;
    end
  end

  // OUTPUT REGISTER AND SKID BUFFER
  assign out_take = |(txq_valid & txq_ready);
  assign out_free = !(|txq_valid) || out_take;
  assign skid_next = out_free ? (|skid_valid ? keep_valid : '0) : (|skid_valid ? skid_valid : keep_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      txq_valid <= '0;
      skid_valid <= '0;
      emu_tx_ready <= 1'b0;
    end else begin
      if (out_free) begin
        txq_valid <= |skid_valid ? skid_valid : keep_valid;
      end
      skid_valid <= skid_next;
      emu_tx_ready <= !(|skid_next) && !hold;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      out_beat <= |skid_valid ? skid_beat : incoming;
    end
    if (!(|skid_valid) && !out_free || out_free && |skid_valid) begin
      skid_beat <= incoming;
    end
  end

  assign txq_data = out_beat.data;
  assign txq_first = out_beat.first;
  assign txq_last = out_beat.last;
  assign txq_bytes = out_beat.bytes;
  assign txq_sofi = out_beat.sofi;
  assign txq_class2 = out_beat.class2;

  // PORT FLAGS
  // A port's flag stays low from the first beat of a frame for it until the
  // beat is in the port's FIFO, where the port's own flag takes it into
  // account. Otherwise a stale flag lets a second frame start on credit
  // meant for one.
  // The flags of the other ports are also low while the stream is inside a
  // frame for a port without room, and while a beat for another port waits
  // here. A first beat queued behind the last beats of such a frame could
  // wait for as long as that port's PCS holds its word, and a port keeps the
  // credit of a frame started on its flag for only 30 cycles after the flag
  // falls. A port with room takes the few beats still to come at once.
  logic [PORTS-1:0] start_held;
  logic [PORTS-1:0] beat_waiting;
  logic [PORTS-1:0] other_busy;
  logic             frame_room;

  assign beat_waiting = skid_valid | (txq_valid & ~txq_ready);
  assign frame_room = txq_room[frame_port];

  always_comb begin
    start_held = '0;
    if (emu_tx_valid && emu_tx_first) begin
      start_held[emu_tx_port] = 1'b1;
    end
    if (skid_beat.first) begin
      start_held = start_held | skid_valid;
    end
    if (out_beat.first) begin
      start_held = start_held | txq_valid;
    end
    for (int n = 0; n < PORTS; n++) begin
      other_busy[n] = (in_frame && !frame_room && frame_port != 3'(n)) || |(beat_waiting & ~(PORTS'(1) << n));
    end
  end

  always_ff @(posedge clk) begin
    if (rst || hold) begin
      emu_tx_port_ready <= '0;
    end else begin
      emu_tx_port_ready <= txq_room & ~start_held & ~other_busy;
    end
  end

endmodule
