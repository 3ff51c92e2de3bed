// Line format and register constants shared by the lane and the top.
package mpa_pkg;

  // SYNC HEADERS
  localparam logic [3:0] HEADER_DATA = 4'b0011;
  localparam logic [3:0] HEADER_CONTROL = 4'b1100;

  // FRAME SIZES
  localparam int FRAME_WORDS = 198;
  localparam int FRAME_BLOCKS = 30;
  localparam int BLOCK_BITS = 132;
  localparam int PAYLOAD_WORDS = 117;

  // LOCK THRESHOLDS
  localparam int LOCK_VALID_HEADERS = 16;
  localparam int UNLOCK_INVALID_HEADERS = 4;

  // SCRAMBLER
  localparam logic [22:0] SEED_BASE = 23'h1DBFBC;

  // PAYLOAD TAGS
  localparam logic [1:0] TAG_DATA = 2'd0;
  localparam logic [1:0] TAG_CONTROL = 2'd1;
  localparam logic [1:0] TAG_AM = 2'd2;
  localparam logic [1:0] TAG_GAP = 2'd3;

  // LINK LAYER CODES
  localparam logic [23:0] MTP_SYNC = 24'hC35A96;
  localparam logic [7:0] SDP_START = 8'h5C;

  // RING
  localparam logic [1:0] RING_OP_WRITE = 2'd1;
  localparam logic [1:0] RING_OP_READ = 2'd2;
  localparam logic [2:0] RING_NODE_TOP = 3'd0;

endpackage
