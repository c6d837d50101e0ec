// Constants and CRC-32 steps used only inside the port partition.
package fcsa_port_pkg;

  // RECEIVE GEARBOX ENTRY
  // A data entry holds two words; the frame's last entry holds its last
  // data words (none to two) and the CRC word.
  typedef struct packed {
    logic [63:0] data;
    logic [31:0] crc;
    logic        first;
    logic        last;
    logic [1:0]  words;
    logic        has_crc;
    logic        sof_init;
    logic        sof_class2;
    logic        eof_a;
    logic        bad;
  } rx_entry_t;

  // CRC-32/BZIP2
  localparam logic [31:0] CRC_POLY = 32'h04C11DB7;
  localparam logic [31:0] CRC_INIT = 32'hFFFFFFFF;

  // TRANSMIT WORD KINDS
  localparam logic [1:0] TXW_DATA = 2'd0;
  localparam logic [1:0] TXW_SOF  = 2'd1;
  localparam logic [1:0] TXW_EOF  = 2'd2;

  // RESPONDER FRAME KINDS
  localparam logic [1:0] ACK_NONE = 2'd0;
  localparam logic [1:0] ACK_ACK1 = 2'd1;
  localparam logic [1:0] ACK_PRJT = 2'd2;
  localparam logic [1:0] ACC_NONE  = 2'd0;
  localparam logic [1:0] ACC_LOGIN = 2'd1;
  localparam logic [1:0] ACC_PRLI  = 2'd2;
  localparam logic [1:0] ACC_ABTS  = 2'd3;    // BA_ACC

  // ELS CODES
  localparam logic [7:0] ELS_PLOGI = 8'h03;
  localparam logic [7:0] ELS_FLOGI = 8'h04;
  localparam logic [7:0] ELS_LOGO  = 8'h05;
  localparam logic [7:0] ELS_PRLI  = 8'h20;

  // Bit 31 of the word goes first, most significant bit of the remainder out.
  function automatic logic [31:0] crc_word(input logic [31:0] crc, input logic [31:0] data);
    logic [31:0] state;
    state = crc;
    for (int i = 31; i >= 0; i--) begin
      if (state[31] ^ data[i]) begin
        state = {state[30:0], 1'b0} ^ CRC_POLY;
      end else begin
        state = {state[30:0], 1'b0};
      end
    end
    return state;
  endfunction

  // Upper word first.
  function automatic logic [31:0] crc_double(input logic [31:0] crc, input logic [63:0] data);
    return crc_word(crc_word(crc, data[63:32]), data[31:0]);
  endfunction

endpackage
