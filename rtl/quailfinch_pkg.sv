package quailfinch_pkg;

  // width of the distortion engine, set from the first synthesis
  localparam int SATD_PIXELS = 32;

  localparam int DEPTH_BEATS = 128;
  localparam int RING_SLOTS = 5;
  localparam int RING_BEATS = RING_SLOTS * DEPTH_BEATS;
  localparam int SUPERBLOCK_NODES = 85;
  localparam int RECORD_CREDITS = 2 * SUPERBLOCK_NODES;

  // candidate codes
  localparam logic [2:0] CAND_LAST = 3'd0;
  localparam logic [2:0] CAND_GOLDEN = 3'd1;
  localparam logic [2:0] CAND_ALTREF = 3'd2;
  localparam logic [2:0] CAND_COMPOUND0 = 3'd3;
  localparam logic [2:0] CAND_COMPOUND1 = 3'd4;

  // read tag fields
  localparam int TAG_BEAT_LSB = 2;
  localparam int TAG_DEPTH_LSB = 9;
  localparam int TAG_SB_LSB = 11;
  localparam int TAG_FIXED_LSB = 13;
  localparam int TAG_COMPOUND = 15;

endpackage
