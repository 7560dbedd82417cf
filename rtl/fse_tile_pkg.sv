// Sizes and codes shared by the units of the tile top level.
package fse_tile_pkg;

  // CREDITS AND QUEUES
  localparam int CREDITS = 32;                     // result tokens in flight, west to east
  localparam int CREDIT_BITS = $clog2(CREDITS + 1);
  localparam int DET_QUEUE_DEPTH = 12;             // detection beats a lane
  localparam int WINDOW = 3;                       // gate results a word

  // TOKENS
  localparam int TOKEN_BITS = 13;                  // type 1:0, argument 12:2
  localparam logic [1:0] TOKEN_GATE = 2'd0;        // argument is the gate number
  localparam logic [1:0] TOKEN_READ = 2'd1;        // read word waits in its own queue
  localparam logic [1:0] TOKEN_STATUS_READ = 2'd2;  // argument 0 selects DETECTED
  localparam logic [1:0] TOKEN_STATUS_CLEAR = 2'd3; // argument 3:0 holds the bits to clear, 4 clears DETECTED
  localparam int REVISION = 1;                     // ID bits 15:12

  // REGISTERS AT THE ASSEMBLY
  localparam logic [7:0] REG_DETECTED = 8'h24;

  // READ WORDS
  localparam int READ_CREDITS = 4;                 // read words in flight, west to east
  localparam int READ_CREDIT_BITS = $clog2(READ_CREDITS + 1);
  localparam int READ_BITS = 72;                   // address 7:0, data 71:8

  // LANE RESPONSES
  localparam int LANE_FIELD_BITS = 13;             // count 10:0, overflow 11, detections 12
  localparam int COMMON_FIELD_BITS = 6;            // good 1:0, observe 2, stale 3, status 5:4
  localparam int LANE0_BITS = LANE_FIELD_BITS + COMMON_FIELD_BITS;

  // DETECTION BEATS AND WORDS
  localparam int BEAT_BITS = 4 + 8 * 14 + 1;       // count 3:0, faults 115:4, last 116
  localparam int WORD_FAULT_BITS = 14 * 14;

endpackage
