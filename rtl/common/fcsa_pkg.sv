// Sizes and link codes shared by the port partition and the top.
package fcsa_pkg;

  // POOL GEOMETRY
  localparam int NUM_BANKS = 16;                    // even, 12 to 20
  localparam int GROUP_BANKS = NUM_BANKS / 2;
  localparam int GRANULE_DW = GROUP_BANKS;          // doublewords in one granule
  localparam int GRANULE_WORDS = 2 * GRANULE_DW;
  localparam int GRANULES = 512;
  localparam int BANK_ROWS = 256;
  localparam int GRANULE_BITS = 9;

  // RX FIFO, two granules rounded up to a power of two
  localparam int RX_FIFO_DEPTH = 2 ** $clog2(2 * GRANULE_DW);
  localparam int RX_FIFO_BITS = $clog2(RX_FIFO_DEPTH) + 1;    // pointers and counts

  // PORTS AND EXCHANGES
  localparam int PORTS = 8;
  localparam int INDEXES = 64;
  localparam int MAX_WRITERS = 4;                   // per group
  localparam int PARK_ENTRIES = 4;                  // out-of-order frames per port
  localparam int RDFS_DEFAULT = 2112;
  localparam int QUOTA_DEFAULT = 64;

  // ORDERED SETS, first byte K28.5 in [31:24]
  localparam logic [31:0] OS_IDLE  = 32'hBC95B5B5;
  localparam logic [31:0] OS_RRDY  = 32'hBC954A4A;
  localparam logic [31:0] OS_SOFI2 = 32'hBCB55555;
  localparam logic [31:0] OS_SOFN2 = 32'hBCB53535;
  localparam logic [31:0] OS_SOFI3 = 32'hBCB55656;
  localparam logic [31:0] OS_SOFN3 = 32'hBCB53636;
  localparam logic [31:0] OS_EOFN  = 32'hBC95D5D5;
  localparam logic [31:0] OS_EOFT  = 32'hBC957575;
  localparam logic [31:0] OS_EOFA  = 32'hBC95F5F5;
  localparam logic [31:0] OS_NOS   = 32'hBC55BF45;
  localparam logic [31:0] OS_OLS   = 32'hBC358A55;
  localparam logic [31:0] OS_LR    = 32'hBC49BF49;
  localparam logic [31:0] OS_LRR   = 32'hBC35BF49;
  localparam logic [3:0]  CTRL_OS  = 4'b1000;

  // LINK STATES
  localparam logic [1:0] LINK_OFFLINE  = 2'd0;
  localparam logic [1:0] LINK_LR_SEND  = 2'd1;
  localparam logic [1:0] LINK_LRR_SEND = 2'd2;
  localparam logic [1:0] LINK_ACTIVE   = 2'd3;

endpackage
