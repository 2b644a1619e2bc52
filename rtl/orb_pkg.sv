// ORB extractor shared types

package orb_pkg;

  // sizes
  localparam int ADDR_W = 40;
  localparam int BEAT_W = 128;
  localparam int BEAT_BYTES = 16;
  localparam int COORD_W = 11;
  localparam int SIZE_W = 12;
  localparam int STRIDE_W = 16;
  localparam int TAG_W = 16;
  localparam int RESP_W = 16;
  localparam int BUDGET_W = 9;
  localparam int NUM_LEVELS = 8;
  localparam int LIST_DEPTH = 2048;
  localparam int SCAN_CHAINS = 8;

  // level-reader bursts, at most this many beats within as many beats' bytes
  localparam int LVL_BURST_BEATS = 4;

  // frame descriptor, as pushed through the register ring
  typedef struct packed {
    logic [ADDR_W-1:0] frame_base;
    logic [ADDR_W-1:0] scratch_base;
    logic [SIZE_W-1:0] width;
    logic [SIZE_W-1:0] height;
    logic [STRIDE_W-1:0] stride;
    logic [TAG_W-1:0] tag;
    logic [NUM_LEVELS-1:0][BUDGET_W-1:0] budget;
    logic [7:0] thr_high;
    logic [7:0] thr_low;
  } frame_desc_t;

  // one pyramid level, as the sequencer hands it to a pass
  typedef struct packed {
    logic [2:0] level;
    logic [SIZE_W-1:0] width;
    logic [SIZE_W-1:0] height;
    logic [ADDR_W-1:0] base;
    logic [STRIDE_W-1:0] stride;
    logic [BUDGET_W-1:0] budget;
    logic [TAG_W-1:0] tag;
    logic [7:0] thr_high;
    logic [7:0] thr_low;
    logic frame_last;
    logic next_write;
    logic [SIZE_W-1:0] next_width;
    logic [SIZE_W-1:0] next_height;
    logic [ADDR_W-1:0] next_base;
    logic [STRIDE_W-1:0] next_stride;
  } level_ctx_t;

  // candidate list entry, 39 bits as stored
  typedef struct packed {
    logic high;
    logic signed [RESP_W-1:0] resp;
    logic [COORD_W-1:0] y;
    logic [COORD_W-1:0] x;
  } cand_t;

endpackage
