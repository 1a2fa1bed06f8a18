// Shared sizes and codes of the FRC block
package frc_pkg;

  // sizing
  localparam int NUM_CONTEXTS = 6;
  localparam int CONTEXT_BITS = 4;
  localparam int ROWS_PER_CONTEXT = 256 / NUM_CONTEXTS;
  localparam int RING_WORDS = 4 * ROWS_PER_CONTEXT;
  localparam int INDEX_BITS = $clog2(RING_WORDS);
  localparam int COUNT_BITS = 9;
  localparam int ISP_CREDIT_BITS = 11;

  // word layout
  localparam int DATA_BITS = 256;
  localparam int PARITY_BITS = 32;
  localparam int WORD_BITS = DATA_BITS + PARITY_BITS;

  // packet types
  localparam logic [7:0] TYPE_LINE = 8'h01;
  localparam logic [7:0] TYPE_FRAME_START = 8'h02;
  localparam logic [7:0] TYPE_FRAME_END = 8'h03;
  localparam logic [7:0] TYPE_CONFIG_WRITE = 8'h04;
  localparam logic [7:0] TYPE_CONFIG_READ = 8'h05;
  localparam logic [7:0] TYPE_STATUS = 8'h06;

  // decisions
  localparam logic [1:0] DECISION_PASS = 2'd0;
  localparam logic [1:0] DECISION_BUFFERED = 2'd1;
  localparam logic [1:0] DECISION_DECIMATED = 2'd2;
  localparam logic [1:0] DECISION_SKIPPED = 2'd3;

  // register addresses
  localparam logic [7:0] REG_CONTROL = 8'h00;
  localparam logic [7:0] REG_RATE = 8'h01;
  localparam logic [7:0] REG_DEPTH = 8'h02;
  localparam logic [7:0] REG_PASS_LEVEL = 8'h03;
  localparam logic [7:0] REG_DECIMATE_LEVEL = 8'h04;
  localparam logic [7:0] REG_HIGH_WATERMARK = 8'h05;
  localparam logic [7:0] REG_LOW_WATERMARK = 8'h06;
  localparam logic [7:0] REG_MAX_PACKET = 8'h07;
  localparam logic [7:0] REG_BUCKET = 8'h10;
  localparam logic [7:0] REG_OCCUPANCY = 8'h11;
  localparam logic [7:0] REG_ISP_CREDITS = 8'h12;
  localparam logic [7:0] REG_DECISION = 8'h13;
  localparam logic [7:0] REG_FRAMES_PASSED = 8'h20;
  localparam logic [7:0] REG_FRAMES_BUFFERED = 8'h21;
  localparam logic [7:0] REG_FRAMES_DECIMATED = 8'h22;
  localparam logic [7:0] REG_FRAMES_SKIPPED = 8'h23;
  localparam logic [7:0] REG_BEATS_DROPPED = 8'h24;
  localparam logic [7:0] REG_BEATS_MERGED = 8'h25;
  localparam logic [7:0] REG_PARITY_ERRORS = 8'h26;
  localparam logic [7:0] REG_BAD_BEATS = 8'h28;

  // bucket fixed point
  localparam int RATE_BITS = 24;
  localparam int LEVEL_BITS = 19;
  localparam int FRACTION_BITS = 16;
  localparam int BUCKET_BITS = 36;
  localparam int FRAME_BEAT_BITS = 18;
  localparam int COUNTER_BITS = 16;

endpackage
