// Quadtree distribution

// Selects at most the level's budget of entries of one list and streams them
// out in raster order, then one level end item. The list is released when
// the survivors are in the node RAM, at most (2N + 26) s + 21N + 222 cycles
// after it is taken, for N entries and s counting passes of the depth search.
// The stream gives one item every 2 cycles at most.
module orb_distrib
  import orb_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // list hand-over
  input  logic dist_avail,
  input  level_ctx_t avail_ctx,
  input  logic [3:0] avail_size_log,
  input  logic [11:0] avail_count,
  input  logic [15:0] avail_dropped,
  output logic dist_take,
  output logic dist_release,

  // list port
  output logic list_ce,
  output logic list_we,
  output logic [10:0] list_addr,
  output logic [38:0] list_wdata,
  input  logic [38:0] list_rdata,

  // survivors to the back end
  output logic kp_valid,
  input  logic kp_ready,
  output logic kp_level_end,
  output logic [COORD_W-1:0] kp_x,
  output logic [COORD_W-1:0] kp_y,
  output logic [RESP_W-1:0] kp_resp,
  output level_ctx_t kp_ctx,
  output logic [15:0] kp_dropped
);

  typedef enum logic [3:0] {
    IDLE,
    SETUP,
    PLAN,
    BCLEAR,
    BPASS,
    BCHECK,
    MCLEAR,
    MARK,
    MCHECK,
    RANK,
    RELEASE,
    STREAM
  } state_t;

  typedef enum logic [2:0] {
    BITMAP,
    MAX,
    MARK2,
    COUNT,
    PICK
  } mode_t;

  // node row fields
  localparam int TAG_BITMAP = 32;
  localparam int TAG_MARK = 51;
  localparam int SLOT_W = 17;
  localparam logic [RESP_W-1:0] RESP_MIN = 16'h8000;

  // ranking steps, then the selection pass
  localparam logic [4:0] PICK_STEP = 5'd16;

  // context fields that the back end reads
  typedef struct packed {
    logic [2:0] level;
    logic frame_last;
    logic [TAG_W-1:0] tag;
    logic [ADDR_W-1:0] base;
    logic [STRIDE_W-1:0] stride;
  } stream_ctx_t;

  // control
  state_t state_q;
  state_t state_d;
  stream_ctx_t ctx_q;
  logic [15:0] dropped_q;
  logic [11:0] count;
  logic [8:0] budget;
  logic [3:0] size_log;
  logic [3:0] start_depth_q;
  logic [3:0] start_depth_d;
  logic [3:0] depth_q;
  logic [3:0] depth_d;
  logic [3:0] shift_q;
  logic all_marked_q;
  logic all_marked_d;
  // occupied cells in the depth search, then marked entries at or above the
  // trial threshold in the ranking
  logic [11:0] tally_q;
  logic [11:0] tally_d;
  logic [7:0] clear_idx_q;
  logic [7:0] clear_idx_d;
  logic [7:0] clear_last_q;
  logic [7:0] clear_last_d;
  logic slot_q;

  // issue
  logic [11:0] issue_idx_q;
  logic [11:0] issue_idx_d;
  logic issue;
  mode_t issue_mode;
  logic [10:0] issue_addr;
  logic [4:0] issue_step_q;
  logic [4:0] issue_step_d;

  // marking segments, one cell row each; a segment starts one entry before seg_second
  logic phase_max_q;
  logic phase_max_d;
  logic [11:0] seg_second_q;
  logic [11:0] seg_second_d;
  logic [11:0] seg_end_q;
  logic [11:0] seg_end_d;
  logic seg_first_q;
  logic seg_first_d;
  logic [8:0] seg_row_q;
  logic [8:0] seg_row_d;
  logic boundary;
  logic inject;
  cand_t first_entry_q;
  logic [8:0] first_cell_y_q;
  logic [7:0] first_third_q;
  logic [1:0] first_rest_q;

  // ranking and selection
  logic [15:0] low_q;
  logic [15:0] low_d;
  logic [11:0] above_q;
  logic [11:0] above_d;
  logic gap_q;
  logic gap_d;
  logic decide_q;
  logic decide_d;
  logic settle_q;
  // ranking step; the bit it tries, and the bits above it
  logic [3:0] rank_step_q;
  logic [3:0] rank_step_d;
  logic [15:0] step_bit;
  logic [15:0] prefix_mask;
  logic [8:0] equal_left_q;
  logic [8:0] equal_left_d;
  logic [8:0] write_row_q;
  logic [8:0] write_row_d;

  // stream
  logic [8:0] out_row_q;
  logic [8:0] out_row_d;
  logic out_pending_q;
  logic out_read;
  logic end_shown_q;
  logic end_shown_d;
  logic kp_valid_q;
  logic kp_valid_d;
  logic kp_level_end_q;
  logic kp_level_end_d;
  logic [37:0] kp_data_q;
  logic kp_take;

  // stage 1, list read
  logic p1_valid_q;
  mode_t p1_mode_q;
  logic [10:0] p1_idx_q;

  // stage 2, entry and cell registered
  logic e1_valid_q;
  mode_t e1_mode_q;
  logic [10:0] e1_idx_q;
  cand_t e1_entry_q;
  logic [8:0] e1_cell_x_q;
  logic [8:0] e1_cell_y_q;
  logic [3:0] e1_above_q;
  logic [3:0] e1_equal_q;
  logic e1_hit_q;
  logic e1_differs_q;
  logic e1_above;
  logic e1_equal;
  logic [15:0] read_order;
  logic [15:0] read_match;
  logic [8:0] read_cell_y;
  logic e1_max;
  logic e1_marked;
  logic [7:0] e1_third;
  logic [1:0] e1_rest;
  logic e1_pick;
  logic e1_pick_equal;

  // stage 3, node address
  logic e2_valid_q;
  mode_t e2_mode_q;
  cand_t e2_entry_q;
  logic [8:0] e2_cell_x_q;
  logic [8:0] e2_cell_y_q;
  logic [7:0] e2_third_q;
  logic [1:0] e2_rest_q;
  logic e2_pick_q;
  logic [7:0] e2_row_q;
  logic [7:0] e2_node_addr;
  logic [4:0] e2_node_sel;

  // stages 4 to 6, node read-modify-write
  logic e3_valid_q;
  mode_t e3_mode_q;
  cand_t e3_entry_q;
  logic [8:0] e3_cell_y_q;
  logic [7:0] e3_node_addr_q;
  logic [4:0] e3_node_sel_q;
  logic e4_valid_q;
  mode_t e4_mode_q;
  cand_t e4_entry_q;
  logic [8:0] e4_cell_y_q;
  logic [7:0] e4_node_addr_q;
  logic [4:0] e4_node_sel_q;
  logic e5_valid_q;
  mode_t e5_mode_q;
  cand_t e5_entry_q;
  logic [8:0] e5_cell_y_q;
  logic [4:0] e5_node_sel_q;
  logic [7:0] e5_node_addr_q;
  logic e4_bypass_q;
  logic [61:0] row_read;
  logic [50:0] row_base;
  logic row_tag_ok;
  logic [50:0] row_base_q;
  logic row_tag_ok_q;
  logic [SLOT_W-1:0] slot_read;
  logic read_above_q;
  logic read_equal_q;
  logic read_taken_q;
  logic [61:0] row_new;
  logic [31:0] bits;
  logic [SLOT_W-1:0] slot;
  logic [SLOT_W-1:0] slot_new;
  logic [1:0] slot_sel;
  logic bit_new;
  logic mark;
  logic cell_new_q;

  // stage 7, write back
  logic e6_valid_q;
  logic [10:0] mark_idx_q;
  logic [61:0] write_row_data_q;
  logic [7:0] write_addr_q;
  logic list_write_q;
  logic list_write_d;
  logic [10:0] list_write_addr_q;
  logic [38:0] list_write_data_q;
  logic pipe_busy;

  // node RAM port
  logic node_ce;
  logic node_we;
  logic [7:0] node_addr;
  logic [63:0] node_wdata;
  logic [63:0] node_rdata;

  function automatic logic [3:0] bit_length(input logic [11:0] value);
    logic [3:0] length;
    length = '0;
    for (int i = 0; i < 12; i++) begin
      if (value[i]) begin
        length = 4'(i + 1);
      end
    end
    return length;
  endfunction

  function automatic logic [7:0] bitmap_last_row(input logic [3:0] depth);
    return (depth <= 4'd5) ? 8'd0 : 8'((1 << (depth - 4'd5)) - 1);
  endfunction

  // rows of three cells, ceil(2**depth / 3) - 1
  function automatic logic [7:0] mark_last_row(input logic [3:0] depth);
    logic [7:0] last;
    unique case (depth)
      4'd0: last = 8'd0;
      4'd1: last = 8'd0;
      4'd2: last = 8'd1;
      4'd3: last = 8'd2;
      4'd4: last = 8'd5;
      4'd5: last = 8'd10;
      4'd6: last = 8'd21;
      4'd7: last = 8'd42;
      4'd8: last = 8'd85;
      default: last = 8'd170;
    endcase
    return last;
  endfunction

  // context fields that this unit does not keep
  /* verilator lint_off UNUSEDSIGNAL */
  level_ctx_t ctx_unused;
  /* verilator lint_on UNUSEDSIGNAL */
  assign ctx_unused = avail_ctx;

  // size, budget and length of the owned list, unchanged until the release
  assign count = avail_count;
  assign budget = avail_ctx.budget;
  assign size_log = avail_size_log;

  // stage 2 decodes
  assign e1_max = e1_valid_q & (e1_mode_q == MAX);
  assign boundary = e1_max & ~seg_first_q & e1_differs_q;
  assign e1_marked = all_marked_q | e1_entry_q.high;

  // response against the threshold, from the comparisons of its nibbles
  assign e1_above = e1_above_q[3]
                    | (e1_equal_q[3] & e1_above_q[2])
                    | (e1_equal_q[3] & e1_equal_q[2] & e1_above_q[1])
                    | (e1_equal_q[3] & e1_equal_q[2] & e1_equal_q[1] & e1_above_q[0]);
  assign e1_equal = &e1_equal_q;

  // node row and slot of the cell, three cells a row
  assign e1_third = 8'(e1_cell_x_q / 9'd3);
  assign e1_rest = 2'(e1_cell_x_q % 9'd3);

  assign pipe_busy = p1_valid_q | e1_valid_q | e2_valid_q | e3_valid_q | e4_valid_q
                     | e5_valid_q | e6_valid_q;
  assign kp_take = kp_valid_q & kp_ready;

  always_comb begin
    state_d = state_q;
    start_depth_d = start_depth_q;
    depth_d = depth_q;
    all_marked_d = all_marked_q;
    tally_d = tally_q;
    clear_idx_d = clear_idx_q;
    clear_last_d = clear_last_q;
    issue_idx_d = issue_idx_q;
    issue_step_d = issue_step_q;
    phase_max_d = phase_max_q;
    seg_second_d = seg_second_q;
    seg_end_d = seg_end_q;
    seg_first_d = seg_first_q;
    seg_row_d = seg_row_q;
    rank_step_d = rank_step_q;
    low_d = low_q;
    above_d = above_q;
    decide_d = 1'b0;
    gap_d = gap_q;
    equal_left_d = equal_left_q;
    write_row_d = write_row_q;
    out_row_d = out_row_q;
    end_shown_d = end_shown_q;
    kp_valid_d = kp_valid_q & ~kp_take;
    kp_level_end_d = kp_level_end_q;
    dist_take = 1'b0;
    dist_release = 1'b0;
    issue = 1'b0;
    issue_mode = BITMAP;
    issue_addr = issue_idx_q[10:0];
    inject = 1'b0;
    out_read = 1'b0;
    e1_pick = 1'b0;
    e1_pick_equal = 1'b0;

    // stage 2, cell row of the first entry of a marking segment
    if (e1_max & seg_first_q) begin
      seg_row_d = e1_cell_y_q;
      seg_first_d = 1'b0;
    end

    // stage 2, count for the ranking search; an entry at or above the trial
    // threshold is either above the current prefix, counted in above_q, or
    // matches the prefix with the step bit set
    if (e1_valid_q & (e1_mode_q == COUNT)) begin
      if (e1_marked & e1_hit_q) begin
        tally_d = tally_q + 12'd1;
      end
      decide_d = {1'b0, e1_idx_q} == count - 12'd1;
    end

    // ranking step, largest threshold with at least the budget at or above it
    if (decide_q) begin
      if (tally_q >= {3'd0, budget}) begin
        low_d = low_q | step_bit;
        tally_d = above_q;
      end else begin
        above_d = tally_q;
      end
      rank_step_d = rank_step_q + 4'd1;
    end
    if (settle_q) begin
      equal_left_d = budget - above_q[8:0];
    end

    // stage 2, survivor selection
    if (e1_valid_q & (e1_mode_q == PICK) & e1_marked) begin
      if (e1_above) begin
        e1_pick = 1'b1;
      end else if (e1_equal & (equal_left_q != 9'd0)) begin
        e1_pick = 1'b1;
        e1_pick_equal = 1'b1;
      end
    end
    if (e1_pick) begin
      write_row_d = write_row_q + 9'd1;
    end
    if (e1_pick_equal) begin
      equal_left_d = equal_left_q - 9'd1;
    end

    // stage 6, occupied cells of the depth search
    if (e6_valid_q & cell_new_q) begin
      tally_d = tally_q + 12'd1;
    end

    unique case (state_q)
      IDLE: begin
        if (dist_avail) begin
          dist_take = 1'b1;
          state_d = SETUP;
        end
      end

      SETUP: begin
        start_depth_d = (bit_length({3'd0, budget} - 12'd1) + 4'd1) >> 1;
        state_d = PLAN;
      end

      PLAN: begin
        all_marked_d = 1'b0;
        depth_d = (start_depth_q < size_log - 4'd1) ? start_depth_q : size_log - 4'd1;
        clear_idx_d = '0;
        clear_last_d = bitmap_last_row(depth_d);
        write_row_d = '0;
        low_d = '0;
        above_d = '0;
        tally_d = '0;
        rank_step_d = '0;
        gap_d = 1'b0;
        issue_idx_d = '0;
        issue_step_d = '0;
        equal_left_d = budget;
        if (budget == 9'd0) begin
          state_d = RELEASE;
        end else if (count <= {3'd0, budget}) begin
          all_marked_d = 1'b1;
          issue_step_d = PICK_STEP;
          state_d = RANK;
        end else if (depth_d == size_log - 4'd1) begin
          all_marked_d = 1'b1;
          state_d = RANK;
        end else begin
          state_d = BCLEAR;
        end
      end

      BCLEAR: begin
        clear_idx_d = clear_idx_q + 8'd1;
        if (clear_idx_q == clear_last_q) begin
          tally_d = '0;
          issue_idx_d = '0;
          state_d = BPASS;
        end
      end

      BPASS: begin
        if (issue_idx_q != count) begin
          if (!slot_q) begin
            issue = 1'b1;
            issue_mode = BITMAP;
            issue_idx_d = issue_idx_q + 12'd1;
          end
        end else if (!pipe_busy) begin
          state_d = BCHECK;
        end
      end

      BCHECK: begin
        clear_idx_d = '0;
        issue_idx_d = '0;
        if (tally_q >= {3'd0, budget}) begin
          clear_last_d = mark_last_row(depth_q);
          state_d = MCLEAR;
        end else begin
          depth_d = depth_q + 4'd1;
          clear_last_d = bitmap_last_row(depth_d);
          if (depth_d == size_log - 4'd1) begin
            all_marked_d = 1'b1;
            tally_d = '0;
            state_d = RANK;
          end else begin
            state_d = BCLEAR;
          end
        end
      end

      MCLEAR: begin
        clear_idx_d = clear_idx_q + 8'd1;
        if (clear_idx_q == clear_last_q) begin
          issue_idx_d = '0;
          phase_max_d = 1'b1;
          seg_second_d = 12'd1;
          seg_first_d = 1'b1;
          state_d = MARK;
        end
      end

      MARK: begin
        // a segment ends at the first entry of the next cell row, or at the
        // list end; that entry's node slot takes the second pass of the
        // segment's first entry, so a boundary costs no slot
        if (!slot_q) begin
          if (phase_max_q) begin
            if (boundary) begin
              inject = 1'b1;
              seg_end_d = {1'b0, e1_idx_q};
              if (seg_second_q != {1'b0, e1_idx_q}) begin
                phase_max_d = 1'b0;
                issue = 1'b1;
                issue_mode = MARK2;
                issue_addr = seg_second_q[10:0];
                issue_idx_d = seg_second_q + 12'd1;
              end else begin
                seg_second_d = {1'b0, e1_idx_q} + 12'd1;
                seg_first_d = 1'b1;
                issue = 1'b1;
                issue_mode = MAX;
                issue_addr = e1_idx_q;
                issue_idx_d = {1'b0, e1_idx_q} + 12'd1;
              end
            end else if (issue_idx_q != count) begin
              issue = 1'b1;
              issue_mode = MAX;
              issue_idx_d = issue_idx_q + 12'd1;
            end else if (!e1_max) begin
              inject = 1'b1;
              seg_end_d = count;
              phase_max_d = 1'b0;
              if (seg_second_q != count) begin
                issue = 1'b1;
                issue_mode = MARK2;
                issue_addr = seg_second_q[10:0];
                issue_idx_d = seg_second_q + 12'd1;
              end
            end
          end else if (issue_idx_q != seg_end_q) begin
            issue = 1'b1;
            issue_mode = MARK2;
            issue_idx_d = issue_idx_q + 12'd1;
          end else if (seg_end_q != count) begin
            phase_max_d = 1'b1;
            seg_second_d = seg_end_q + 12'd1;
            seg_first_d = 1'b1;
            issue = 1'b1;
            issue_mode = MAX;
            issue_addr = seg_end_q[10:0];
            issue_idx_d = seg_end_q + 12'd1;
          end else if (!pipe_busy) begin
            state_d = MCHECK;
          end
        end
      end

      MCHECK: begin
        issue_idx_d = '0;
        issue_step_d = (tally_q == {3'd0, budget}) ? PICK_STEP : 5'd0;
        tally_d = '0;
        state_d = RANK;
      end

      RANK: begin
        // sixteen counting passes and the selection pass, two bubbles between
        // passes, so that the step decision is made before the next pass's
        // entries are compared at the list output
        if (issue_idx_q != count) begin
          issue = 1'b1;
          issue_mode = (issue_step_q == PICK_STEP) ? PICK : COUNT;
          issue_idx_d = issue_idx_q + 12'd1;
        end else if (issue_step_q != PICK_STEP) begin
          gap_d = ~gap_q;
          if (gap_q) begin
            issue_idx_d = '0;
            issue_step_d = issue_step_q + 5'd1;
          end
        end else if (!pipe_busy) begin
          state_d = RELEASE;
        end
      end

      RELEASE: begin
        dist_release = 1'b1;
        out_row_d = '0;
        end_shown_d = 1'b0;
        state_d = STREAM;
      end

      STREAM: begin
        if (out_pending_q) begin
          kp_valid_d = 1'b1;
          kp_level_end_d = 1'b0;
        end else if (!kp_valid_q || kp_take) begin
          if (out_row_q != write_row_q) begin
            out_read = 1'b1;
            out_row_d = out_row_q + 9'd1;
          end else if (!end_shown_q) begin
            kp_valid_d = 1'b1;
            kp_level_end_d = 1'b1;
            end_shown_d = 1'b1;
          end else begin
            state_d = IDLE;
          end
        end
      end

      default: begin
        state_d = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= IDLE;
      slot_q <= 1'b0;
      decide_q <= 1'b0;
      settle_q <= 1'b0;
      gap_q <= 1'b0;
      kp_valid_q <= 1'b0;
      out_pending_q <= 1'b0;
    end else begin
      state_q <= state_d;
      slot_q <= ~slot_q;
      decide_q <= decide_d;
      settle_q <= decide_q;
      gap_q <= gap_d;
      kp_valid_q <= kp_valid_d;
      out_pending_q <= out_read;
    end
  end

  always_ff @(posedge clk) begin
    if (dist_take) begin
      ctx_q.level <= avail_ctx.level;
      ctx_q.frame_last <= avail_ctx.frame_last;
      ctx_q.tag <= avail_ctx.tag;
      ctx_q.base <= avail_ctx.base;
      ctx_q.stride <= avail_ctx.stride;
      dropped_q <= avail_dropped;
    end
    start_depth_q <= start_depth_d;
    depth_q <= depth_d;
    shift_q <= size_log - depth_d;
    all_marked_q <= all_marked_d;
    tally_q <= tally_d;
    clear_idx_q <= clear_idx_d;
    clear_last_q <= clear_last_d;
    issue_idx_q <= issue_idx_d;
    issue_step_q <= issue_step_d;
    phase_max_q <= phase_max_d;
    seg_second_q <= seg_second_d;
    seg_end_q <= seg_end_d;
    seg_first_q <= seg_first_d;
    seg_row_q <= seg_row_d;
    rank_step_q <= rank_step_d;
    low_q <= low_d;
    above_q <= above_d;
    equal_left_q <= equal_left_d;
    write_row_q <= write_row_d;
    out_row_q <= out_row_d;
    end_shown_q <= end_shown_d;
    kp_level_end_q <= kp_level_end_d;
    if (out_pending_q) begin
      kp_data_q <= node_rdata[37:0];
    end
  end

  // first entry of the current marking segment
  always_ff @(posedge clk) begin
    if (e1_max & seg_first_q) begin
      first_entry_q <= e1_entry_q;
      first_cell_y_q <= e1_cell_y_q;
      first_third_q <= e1_third;
      first_rest_q <= e1_rest;
    end
  end

  // stage 1, list read
  always_ff @(posedge clk) begin
    if (rst) begin
      p1_valid_q <= 1'b0;
    end else begin
      p1_valid_q <= issue;
    end
  end

  always_ff @(posedge clk) begin
    p1_mode_q <= issue_mode;
    p1_idx_q <= issue_addr;
  end

  // stage 2, entry, its cell at the current depth and its response against
  // the ranking thresholds; the stage registers load in every cycle and are
  // read only under their valid flags
  assign read_order = {~list_rdata[37], list_rdata[36:22]};
  assign step_bit = 16'h8000 >> rank_step_q;
  assign prefix_mask = ~(16'hFFFF >> rank_step_q);
  assign read_match = (read_order ^ low_q) & prefix_mask;
  assign read_cell_y = 9'(list_rdata[21:11] >> shift_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      e1_valid_q <= 1'b0;
    end else begin
      e1_valid_q <= p1_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    e1_mode_q <= p1_mode_q;
    e1_idx_q <= p1_idx_q;
    e1_entry_q <= list_rdata;
    e1_cell_x_q <= 9'(list_rdata[10:0] >> shift_q);
    e1_cell_y_q <= read_cell_y;
    e1_differs_q <= read_cell_y != seg_row_q;
    e1_hit_q <= (read_match == 16'd0) & ((read_order & step_bit) != 16'd0);
    for (int i = 0; i < 4; i++) begin
      e1_above_q[i] <= read_order[4 * i +: 4] > low_q[4 * i +: 4];
      e1_equal_q[i] <= read_order[4 * i +: 4] == low_q[4 * i +: 4];
    end
  end

  // stage 3, node address of the cell; a boundary entry gives way to the
  // second pass of the segment's first entry
  always_ff @(posedge clk) begin
    if (rst) begin
      e2_valid_q <= 1'b0;
    end else begin
      e2_valid_q <= (e1_valid_q & ~boundary) | inject;
    end
  end

  always_ff @(posedge clk) begin
    if (inject) begin
      e2_mode_q <= MARK2;
      e2_entry_q <= first_entry_q;
      e2_cell_y_q <= first_cell_y_q;
      e2_third_q <= first_third_q;
      e2_rest_q <= first_rest_q;
    end else begin
      e2_mode_q <= e1_mode_q;
      e2_entry_q <= e1_entry_q;
      e2_cell_y_q <= e1_cell_y_q;
      e2_third_q <= e1_third;
      e2_rest_q <= e1_rest;
    end
    e2_cell_x_q <= e1_cell_x_q;
    e2_pick_q <= e1_pick;
    e2_row_q <= write_row_q[7:0];
  end

  always_comb begin
    if (e2_mode_q == BITMAP) begin
      e2_node_addr = {4'd0, e2_cell_x_q[8:5]};
      e2_node_sel = e2_cell_x_q[4:0];
    end else begin
      e2_node_addr = e2_third_q;
      e2_node_sel = {3'd0, e2_rest_q};
    end
  end

  // stage 4, node read
  always_ff @(posedge clk) begin
    if (rst) begin
      e3_valid_q <= 1'b0;
      e4_valid_q <= 1'b0;
      e5_valid_q <= 1'b0;
      e6_valid_q <= 1'b0;
    end else begin
      e3_valid_q <= e2_valid_q & (e2_mode_q != COUNT) & (e2_mode_q != PICK);
      e4_valid_q <= e3_valid_q;
      e5_valid_q <= e4_valid_q;
      e6_valid_q <= e5_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    e3_mode_q <= e2_mode_q;
    e3_entry_q <= e2_entry_q;
    e3_cell_y_q <= e2_cell_y_q;
    e3_node_addr_q <= e2_node_addr;
    e3_node_sel_q <= e2_node_sel;
    e4_mode_q <= e3_mode_q;
    e4_entry_q <= e3_entry_q;
    e4_cell_y_q <= e3_cell_y_q;
    e4_node_addr_q <= e3_node_addr_q;
    e4_node_sel_q <= e3_node_sel_q;
    e4_bypass_q <= e5_valid_q & (e5_node_addr_q == e3_node_addr_q);
    e5_mode_q <= e4_mode_q;
    e5_entry_q <= e4_entry_q;
    e5_cell_y_q <= e4_cell_y_q;
    e5_node_addr_q <= e4_node_addr_q;
    e5_node_sel_q <= e4_node_sel_q;
  end

  // stage 5, node row with its tag checked; the previous entry's row is
  // written one cycle after this entry's read, so when that entry was two
  // stages ahead on the same row, the row comes from the write register
  assign row_read = e4_bypass_q ? write_row_data_q : node_rdata[61:0];

  always_comb begin
    row_base = '0;
    if (e4_mode_q == BITMAP) begin
      row_tag_ok = row_read[TAG_BITMAP +: 11] == {2'd0, e4_cell_y_q};
      if (row_tag_ok) begin
        row_base[31:0] = row_read[31:0];
      end
    end else begin
      row_tag_ok = row_read[TAG_MARK +: 11] == {2'd0, e4_cell_y_q};
      if (row_tag_ok) begin
        row_base = row_read[50:0];
      end else begin
        row_base = {3{1'b0, RESP_MIN}};
      end
    end
  end

  // the cell's slot compared with the entry before the update
  always_comb begin
    unique case (e4_node_sel_q[1:0])
      2'd1: slot_read = row_read[SLOT_W +: SLOT_W];
      2'd2: slot_read = row_read[2 * SLOT_W +: SLOT_W];
      default: slot_read = row_read[0 +: SLOT_W];
    endcase
  end

  always_ff @(posedge clk) begin
    row_base_q <= row_base;
    row_tag_ok_q <= row_tag_ok;
    read_above_q <= $signed(e4_entry_q.resp) > $signed(slot_read[15:0]);
    read_equal_q <= e4_entry_q.resp == slot_read[15:0];
    read_taken_q <= slot_read[16];
  end

  // stage 6, row update
  assign slot_sel = e5_node_sel_q[1:0];

  always_comb begin
    row_new = '0;
    bits = '0;
    bit_new = 1'b0;
    mark = 1'b0;
    slot = '0;
    slot_new = '0;
    if (e5_mode_q == BITMAP) begin
      row_new[TAG_BITMAP +: 11] = {2'd0, e5_cell_y_q};
      bits = row_base_q[31:0];
      bit_new = ~bits[e5_node_sel_q];
      bits[e5_node_sel_q] = 1'b1;
      row_new[31:0] = bits;
    end else begin
      row_new[TAG_MARK +: 11] = {2'd0, e5_cell_y_q};
      row_new[50:0] = row_base_q;
      unique case (slot_sel)
        2'd1: slot = row_base_q[SLOT_W +: SLOT_W];
        2'd2: slot = row_base_q[2 * SLOT_W +: SLOT_W];
        default: slot = row_base_q[0 +: SLOT_W];
      endcase
      slot_new = slot;
      if (e5_mode_q == MAX) begin
        // a new tag starts the slot at the least response
        if (!row_tag_ok_q || read_above_q) begin
          slot_new[15:0] = e5_entry_q.resp;
        end
      end else begin
        mark = row_tag_ok_q & ~read_taken_q & read_equal_q;
        slot_new[16] = slot[16] | mark;
      end
      unique case (slot_sel)
        2'd1: row_new[SLOT_W +: SLOT_W] = slot_new;
        2'd2: row_new[2 * SLOT_W +: SLOT_W] = slot_new;
        default: row_new[0 +: SLOT_W] = slot_new;
      endcase
    end
  end

  assign list_write_d = e5_valid_q & (e5_mode_q == MARK2) & (mark != e5_entry_q.high);

  // Second passes reach stage 6 in list order, every entry once: a segment's
  // first entry is injected ahead of the rest of its segment, and it follows
  // the previous segment's last entry. A count of them gives the index.
  always_ff @(posedge clk) begin
    if (state_q == MCLEAR) begin
      mark_idx_q <= '0;
    end else if (e5_valid_q & (e5_mode_q == MARK2)) begin
      mark_idx_q <= mark_idx_q + 11'd1;
    end
  end

  // stage 7, write back
  always_ff @(posedge clk) begin
    if (rst) begin
      list_write_q <= 1'b0;
    end else begin
      list_write_q <= list_write_d;
    end
  end

  always_ff @(posedge clk) begin
    write_row_data_q <= row_new;
    write_addr_q <= e5_node_addr_q;
    cell_new_q <= (e5_mode_q == BITMAP) & bit_new;
    list_write_addr_q <= mark_idx_q;
    list_write_data_q <= {mark, e5_entry_q[37:0]};
  end

  // list port, reads on even slots and writes on odd ones in the marking passes
  assign list_ce = issue | list_write_q;
  assign list_we = list_write_q;
  assign list_addr = list_write_q ? list_write_addr_q : issue_addr;
  assign list_wdata = list_write_data_q;

  // node RAM port
  always_comb begin
    node_ce = 1'b0;
    node_we = 1'b0;
    node_addr = e3_node_addr_q;
    node_wdata = {2'd0, write_row_data_q};
    if ((state_q == BCLEAR) || (state_q == MCLEAR)) begin
      // a cleared row has tag 2047, above every cell row
      node_ce = 1'b1;
      node_we = 1'b1;
      node_addr = clear_idx_q;
      node_wdata = '1;
    end else if (e2_valid_q & e2_pick_q) begin
      node_ce = 1'b1;
      node_we = 1'b1;
      node_addr = e2_row_q;
      node_wdata = {26'd0, e2_entry_q.resp, e2_entry_q.y, e2_entry_q.x};
    end else if (e6_valid_q) begin
      node_ce = 1'b1;
      node_we = 1'b1;
      node_addr = write_addr_q;
    end else if (e3_valid_q) begin
      node_ce = 1'b1;
    end else if (out_read) begin
      node_ce = 1'b1;
      node_addr = out_row_q[7:0];
    end
  end

  orb_sram_256x64 u_node (
    .clk_i(clk),
    .ce_i(node_ce),
    .we_i(node_we),
    .addr_i(node_addr),
    .wdata_i(node_wdata),
    .rdata_o(node_rdata)
  );

  // survivor stream
  assign kp_valid = kp_valid_q;
  assign kp_level_end = kp_level_end_q;
  assign kp_x = kp_data_q[10:0];
  assign kp_y = kp_data_q[21:11];
  assign kp_resp = kp_data_q[37:22];
  always_comb begin
    kp_ctx = '0;
    kp_ctx.level = ctx_q.level;
    kp_ctx.frame_last = ctx_q.frame_last;
    kp_ctx.tag = ctx_q.tag;
    kp_ctx.base = ctx_q.base;
    kp_ctx.stride = ctx_q.stride;
  end
  assign kp_dropped = dropped_q;

endmodule
