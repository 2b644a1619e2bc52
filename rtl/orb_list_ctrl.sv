// Candidate list control

// State, level context, length and dropped count of lists A and B. Passes
// fill the lists in turn and distribution takes them in the same order. A
// list keeps the context fields that the writer, the distribution and the
// back end read; the other fields of dist_ctx are zero.
module orb_list_ctrl
  import orb_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // sequencer
  input  logic pass_start,
  input  level_ctx_t ctx,
  output logic list_free,

  // candidate writer
  input  logic wr_done,
  input  logic [11:0] wr_count,
  input  logic [15:0] wr_dropped,
  output logic wr_list,
  output logic [6:0] wr_bands,

  // distribution
  output logic dist_avail,
  output logic dist_list,
  output level_ctx_t dist_ctx,
  output logic [3:0] dist_size_log,
  output logic [11:0] dist_count,
  output logic [15:0] dist_dropped,
  input  logic dist_take,
  input  logic dist_release,
  output logic [1:0] list_owned
);

  typedef enum logic [1:0] {
    FREE,
    FILLING,
    FULL,
    DISTRIBUTING
  } list_state_t;

  // context of a list
  typedef struct packed {
    logic [2:0] level;
    logic frame_last;
    logic [TAG_W-1:0] tag;
    logic [ADDR_W-1:0] base;
    logic [STRIDE_W-1:0] stride;
    logic [BUDGET_W-1:0] budget;
    logic [6:0] bands;
    logic [3:0] size_log;
  } list_ctx_t;

  list_state_t state_q [2];
  list_state_t state_d [2];
  list_ctx_t ctx_q [2];
  list_ctx_t claim_ctx;
  logic [SIZE_W-1:0] side;
  logic [SIZE_W-1:0] coord_max;
  logic [11:0] count_q [2];
  logic [15:0] dropped_q [2];
  logic fill_sel_q;
  logic fill_sel_d;
  logic claim_q;
  logic claim_sel_q;
  logic wr_sel_q;
  logic dist_sel_q;
  logic list_free_q;

  // context fields that this unit does not keep
  /* verilator lint_off UNUSEDSIGNAL */
  level_ctx_t ctx_unused;
  /* verilator lint_on UNUSEDSIGNAL */
  assign ctx_unused = ctx;

  // list states
  always_comb begin
    state_d = state_q;
    if (pass_start) begin
      state_d[fill_sel_q] = FILLING;
    end
    if (wr_done) begin
      state_d[wr_sel_q] = FULL;
    end
    if (dist_take) begin
      state_d[dist_sel_q] = DISTRIBUTING;
    end
    if (dist_release) begin
      state_d[dist_sel_q] = FREE;
    end
    fill_sel_d = fill_sel_q ^ pass_start;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q[0] <= FREE;
      state_q[1] <= FREE;
      fill_sel_q <= 1'b0;
      wr_sel_q <= 1'b0;
      dist_sel_q <= 1'b0;
      list_free_q <= 1'b0;
      claim_q <= 1'b0;
    end else begin
      claim_q <= pass_start;
      state_q <= state_d;
      fill_sel_q <= fill_sel_d;
      wr_sel_q <= wr_sel_q ^ wr_done;
      dist_sel_q <= dist_sel_q ^ dist_release;
      list_free_q <= state_d[fill_sel_d] == FREE;
    end
  end

  // fields kept from the pass context, with the band count ceil(H / 32) and
  // the tree size, the least k with 2**k >= max(W, H)
  assign side = (ctx.width > ctx.height) ? ctx.width : ctx.height;
  assign coord_max = side - 12'd1;

  always_comb begin
    claim_ctx.level = ctx.level;
    claim_ctx.frame_last = ctx.frame_last;
    claim_ctx.tag = ctx.tag;
    claim_ctx.base = ctx.base;
    claim_ctx.stride = ctx.stride;
    claim_ctx.budget = ctx.budget;
    claim_ctx.bands = 7'(({1'b0, ctx.height} + 13'd31) >> 5);
    claim_ctx.size_log = '0;
    for (int i = 0; i < SIZE_W; i++) begin
      if (coord_max[i]) begin
        claim_ctx.size_log = 4'(i + 1);
      end
    end
  end

  // level of each list; ctx holds until the pass ends, so it is taken a
  // cycle after pass_start, behind a local register rather than the port
  always_ff @(posedge clk) begin
    if (pass_start) begin
      claim_sel_q <= fill_sel_q;
    end
    if (claim_q) begin
      ctx_q[claim_sel_q] <= claim_ctx;
    end
    if (wr_done) begin
      count_q[wr_sel_q] <= wr_count;
      dropped_q[wr_sel_q] <= wr_dropped;
    end
  end

  assign list_free = list_free_q;
  assign wr_list = wr_sel_q;
  assign wr_bands = ctx_q[wr_sel_q].bands;
  assign dist_avail = state_q[dist_sel_q] == FULL;
  assign dist_list = dist_sel_q;
  assign dist_size_log = ctx_q[dist_sel_q].size_log;

  always_comb begin
    dist_ctx = '0;
    dist_ctx.level = ctx_q[dist_sel_q].level;
    dist_ctx.frame_last = ctx_q[dist_sel_q].frame_last;
    dist_ctx.tag = ctx_q[dist_sel_q].tag;
    dist_ctx.base = ctx_q[dist_sel_q].base;
    dist_ctx.stride = ctx_q[dist_sel_q].stride;
    dist_ctx.budget = ctx_q[dist_sel_q].budget;
  end

  assign dist_count = count_q[dist_sel_q];
  assign dist_dropped = dropped_q[dist_sel_q];

  // list ports
  assign list_owned[0] = state_q[0] == DISTRIBUTING;
  assign list_owned[1] = state_q[1] == DISTRIBUTING;

endmodule
