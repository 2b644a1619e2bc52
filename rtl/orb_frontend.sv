// Detector front end, candidates in 13 cycles, one group a cycle

module orb_frontend
  import orb_pkg::*;
#(
  parameter int NUM_LANES = 2
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // core clock, group enable
  input  logic core_clk,
  input  logic group_en,

  // global stall
  input  logic stall,

  // sequencer; the level's base, stride, budget, tag and flags other than
  // next_write serve the reader and the lists
  input  logic pass_start,
  /* verilator lint_off UNUSEDSIGNAL */
  input  level_ctx_t ctx,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic pass_done,

  // level reader
  input  logic [NUM_LANES*8-1:0] pix_data,
  output logic pix_take,

  // candidate writer
  output logic [1:0] cand_valid,
  output cand_t cand0,
  output cand_t cand1,
  output logic cand_level_end,

  // write master, level L+1
  output logic rs_valid,
  output logic rs_first,
  output logic rs_last,
  output logic [127:0] rs_data,
  output logic [15:0] rs_strb,
  output logic [39:0] rs_addr,
  output logic [3:0] rs_len
);

  // Two candidates a cycle only when four lanes can hold two. One lane never
  // gives candidates in consecutive groups, since no two candidates are
  // neighbours, so its Harris unit takes one every two cycles.
  localparam int SLOTS = (NUM_LANES > 2) ? 2 : 1;
  localparam int HARRIS_INTERVAL = (NUM_LANES == 1) ? 2 : 1;

  // Pipeline stages, counted in steps after the pixel group is taken (stage 0):
  // column group 1, column sums 6, FAST score 5, NMS window 6, flags and
  // Harris sums 7, candidate slots 8, candidates 12 + HARRIS_INTERVAL,
  // resampled beats 7 and a spill beat 8.
  localparam int SCORE_STAGE = 5;
  localparam int CAND_STAGE = 12 + HARRIS_INTERVAL;
  localparam int FLUSH_STEPS = CAND_STAGE + 2;

  // FAST circle, (dx, dy) in the order of the specification
  localparam int CIRCLE_DX [16] = '{0, 1, 2, 3, 3, 3, 2, 1, 0, -1, -2, -3, -3, -3, -2, -1};
  localparam int CIRCLE_DY [16] = '{-3, -3, -2, -1, 0, 1, 2, 3, 3, 3, 2, 1, 0, -1, -2, -3};

  // Lane k scores the pixel FAST_LAG columns before its own, a whole number
  // of groups so that score groups line up with pixel groups, and at least
  // 3 so that the last lane's circle ends in the newest column.
  localparam int FAST_LAG = (NUM_LANES + 2) / NUM_LANES * NUM_LANES;

  // Older columns kept for the FAST window of each row (row 5 is the centre
  // row y-3): the lane of the oldest centre c-FAST_LAG reaches column
  // c-FAST_LAG+dx, and |dx| is at most 1, 2, 3, 3, 3, 2, 1 in rows 2 to 8.
  // The lanes' score stage reads the centre from row 5 two groups later, at
  // c-FAST_LAG-2*NUM_LANES.
  localparam int CENTRE_DEPTH = FAST_LAG + 2 * NUM_LANES;
  localparam int FAST_DEPTH_MAX = (CENTRE_DEPTH > FAST_LAG + 3) ? CENTRE_DEPTH : FAST_LAG + 3;
  localparam int FAST_DEPTH [9] = '{0, 0, FAST_LAG + 1, FAST_LAG + 2, FAST_LAG + 3, FAST_DEPTH_MAX,
                                    FAST_LAG + 3, FAST_LAG + 2, FAST_LAG + 1};

  // Column sums kept for the Harris windows: lane k sums the seven columns
  // that end FAST_LAG-3 columns before its own, so that the window is centred
  // on the pixel whose score NMS compares, c-FAST_LAG-1+k.
  localparam int COLUMN_HISTORY = FAST_LAG + 3;

  logic pass_init;
  logic [7:0] words_last;
  logic pix_live;
  logic [3:0] pix_phase;
  logic [7:0] pix_word;
  logic [10:0] pix_row;
  logic score_live;
  logic [3:0] score_phase;
  logic [7:0] score_word;
  logic [11:0] score_row;

  logic [8:0][NUM_LANES-1:0][7:0] column;
  logic [NUM_LANES-1:0][7:0] score;
  logic [NUM_LANES-1:0][7:0] score_top;
  logic [NUM_LANES-1:0][7:0] score_mid;

  logic [1:0][NUM_LANES+1:0][7:0] raw_all;
  logic [1:0][1:0][7:0] raw_history_q;

  logic [NUM_LANES-1:0][16:0] column_xx;
  logic [NUM_LANES-1:0][16:0] column_yy;
  logic [NUM_LANES-1:0][17:0] column_xy;
  logic [NUM_LANES+COLUMN_HISTORY-1:0][16:0] column_xx_all;
  logic [NUM_LANES+COLUMN_HISTORY-1:0][16:0] column_yy_all;
  logic [NUM_LANES+COLUMN_HISTORY-1:0][17:0] column_xy_all;
  logic [COLUMN_HISTORY-1:0][16:0] column_xx_history_q;
  logic [COLUMN_HISTORY-1:0][16:0] column_yy_history_q;
  logic [COLUMN_HISTORY-1:0][17:0] column_xy_history_q;

  logic [NUM_LANES-1:0][1:0][19:0] window_xx;
  logic [NUM_LANES-1:0][1:0][20:0] window_xy;
  logic [NUM_LANES-1:0][1:0][19:0] window_yy;

  logic [SLOTS-1:0] slot_valid;
  logic [SLOTS-1:0][10:0] slot_x;
  logic [SLOTS-1:0][10:0] slot_y;
  logic [SLOTS-1:0] slot_high;
  logic [SLOTS-1:0][15:0] slot_a;
  logic [SLOTS-1:0][16:0] slot_b;
  logic [SLOTS-1:0][15:0] slot_c;
  logic [SLOTS-1:0] cand_slot_valid;
  cand_t [SLOTS-1:0] cand_slot;

  // Columns c-FAST_DEPTH_MAX to c+NUM_LANES-1 of rows 2 to 8; the entries
  // older than a row's depth are constant and never read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [8:2][FAST_DEPTH_MAX+NUM_LANES-1:0][7:0] fast_all;
  /* verilator lint_on UNUSEDSIGNAL */

  // pass control and stream positions
  orb_pass_ctrl #(
    .NUM_LANES(NUM_LANES),
    .SCORE_STAGE(SCORE_STAGE),
    .SCORE_LAG(FAST_LAG / NUM_LANES),
    .FLUSH_STEPS(FLUSH_STEPS)
  ) u_ctrl (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .stall(stall),
    .core_clk(core_clk),
    .group_en(group_en),
    .pass_start(pass_start),
    .width_i(ctx.width),
    .height_i(ctx.height),
    .pass_done(pass_done),
    .pix_take(pix_take),
    .cand_level_end(cand_level_end),
    .pass_init_o(pass_init),
    .words_last_o(words_last),
    .pix_live_o(pix_live),
    .pix_phase_o(pix_phase),
    .pix_word_o(pix_word),
    .pix_row_o(pix_row),
    .score_live_o(score_live),
    .score_phase_o(score_phase),
    .score_word_o(score_word),
    .score_row_o(score_row)
  );

  // line buffer
  orb_linebuf #(
    .NUM_LANES(NUM_LANES)
  ) u_linebuf (
    .rst(rst),
    .scan_en(scan_en),
    .stall(stall),
    .core_clk(core_clk),
    .group_en(group_en),
    .words_last_i(words_last),
    .pix_live_i(pix_live),
    .pix_phase_i(pix_phase),
    .pix_word_i(pix_word),
    .pix_line_i(pix_row[2:0]),
    .pix_data_i(pix_data),
    .column_o(column),
    .score_live_i(score_live),
    .score_phase_i(score_phase),
    .score_word_i(score_word),
    .score_line_i(score_row[0]),
    .score_i(score),
    .score_top_o(score_top),
    .score_mid_o(score_mid)
  );

  // FAST window rows, older columns shifted by one group a step
  for (genvar r = 2; r <= 8; r++) begin : g_fast_row
    localparam int DEPTH = FAST_DEPTH[r];

    logic [DEPTH-1:0][7:0] history_q;

    for (genvar k = 0; k < FAST_DEPTH_MAX - DEPTH; k++) begin : g_unused
      assign fast_all[r][k] = '0;
    end
    for (genvar k = 0; k < DEPTH; k++) begin : g_history
      assign fast_all[r][FAST_DEPTH_MAX - DEPTH + k] = history_q[k];
    end
    for (genvar k = 0; k < NUM_LANES; k++) begin : g_newest
      assign fast_all[r][FAST_DEPTH_MAX + k] = column[r][k];
    end

    orb_bank_reg #(
      .WIDTH(DEPTH * 8)
    ) u_history (
      .clk(core_clk),
      .rst(rst),
      .scan_en(scan_en),
      .group_en(group_en),
      .stall(stall),
      .d_i(fast_all[r][FAST_DEPTH_MAX+NUM_LANES-1 -: DEPTH]),
      .q_o(history_q)
    );
  end

  // Rows 0 and 1 of columns c-2 to c+NUM_LANES-1 for the gradients; rows 2
  // to 8 of the two older columns are in the FAST window history.
  for (genvar r = 0; r < 2; r++) begin : g_raw_row
    assign raw_all[r] = {column[r], raw_history_q[r]};
  end

  orb_bank_reg #(
    .WIDTH($bits(raw_history_q))
  ) u_raw_history (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .group_en(group_en),
    .stall(stall),
    .d_i({raw_all[1][NUM_LANES+1 -: 2], raw_all[0][NUM_LANES+1 -: 2]}),
    .q_o(raw_history_q)
  );

  // column sums of the columns before the lanes' own, stage 6
  assign column_xx_all = {column_xx, column_xx_history_q};
  assign column_yy_all = {column_yy, column_yy_history_q};
  assign column_xy_all = {column_xy, column_xy_history_q};

  orb_bank_reg #(
    .WIDTH($bits(column_xx_history_q) + $bits(column_yy_history_q) + $bits(column_xy_history_q))
  ) u_column_history (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .group_en(group_en),
    .stall(stall),
    .d_i({column_xx_all[NUM_LANES+COLUMN_HISTORY-1 -: COLUMN_HISTORY],
          column_yy_all[NUM_LANES+COLUMN_HISTORY-1 -: COLUMN_HISTORY],
          column_xy_all[NUM_LANES+COLUMN_HISTORY-1 -: COLUMN_HISTORY]}),
    .q_o({column_xx_history_q, column_yy_history_q, column_xy_history_q})
  );

  // detector lanes; lane k scores pixel c-FAST_LAG+k of row y-3 and sums
  // the Harris window of pixel c-FAST_LAG-1+k of row y-4
  for (genvar k = 0; k < NUM_LANES; k++) begin : g_lane
    logic [15:0][7:0] circle;
    logic [1:0][8:0][7:0] column_left;

    for (genvar j = 0; j < 16; j++) begin : g_circle
      assign circle[j] = fast_all[5 + CIRCLE_DY[j]][FAST_DEPTH_MAX + k - FAST_LAG + CIRCLE_DX[j]];
    end

    // columns c+k-2 and c+k-1
    for (genvar d = 0; d < 2; d++) begin : g_left
      for (genvar r = 0; r < 2; r++) begin : g_raw
        assign column_left[d][r] = raw_all[r][k + d];
      end
      for (genvar r = 2; r <= 8; r++) begin : g_window
        assign column_left[d][r] = fast_all[r][FAST_DEPTH_MAX + k - 2 + d];
      end
    end

    orb_lane u_lane (
      .rst(rst),
      .scan_en(scan_en),
      .stall(stall),
      .core_clk(core_clk),
      .group_en(group_en),
      .circle_i(circle),
      .column_i({column[8][k], column[7][k], column[6][k], column[5][k], column[4][k],
                 column[3][k], column[2][k], column[1][k], column[0][k]}),
      .column_left_i(column_left),
      .centre_i(fast_all[5][FAST_DEPTH_MAX + k - CENTRE_DEPTH]),
      .column_xx_o(column_xx[k]),
      .column_yy_o(column_yy[k]),
      .column_xy_o(column_xy[k]),
      .window_xx_i(column_xx_all[k+6 -: 7]),
      .window_yy_i(column_yy_all[k+6 -: 7]),
      .window_xy_i(column_xy_all[k+6 -: 7]),
      .score_o(score[k]),
      .window_xx_o(window_xx[k]),
      .window_xy_o(window_xy[k]),
      .window_yy_o(window_yy[k])
    );
  end

  // non-maximum suppression
  orb_nms #(
    .NUM_LANES(NUM_LANES),
    .SLOTS(SLOTS)
  ) u_nms (
    .rst(rst),
    .scan_en(scan_en),
    .stall(stall),
    .core_clk(core_clk),
    .group_en(group_en),
    .width_i(ctx.width),
    .height_i(ctx.height),
    .thr_low_i(ctx.thr_low),
    .thr_high_i(ctx.thr_high),
    .score_live_i(score_live),
    .score_phase_i(score_phase),
    .score_word_i(score_word),
    .score_row_i(score_row),
    .score_top_i(score_top),
    .score_mid_i(score_mid),
    .score_bottom_i(score),
    .window_xx_i(window_xx),
    .window_xy_i(window_xy),
    .window_yy_i(window_yy),
    .slot_valid_o(slot_valid),
    .slot_x_o(slot_x),
    .slot_y_o(slot_y),
    .slot_high_o(slot_high),
    .slot_a_o(slot_a),
    .slot_b_o(slot_b),
    .slot_c_o(slot_c)
  );

  // Harris response, one unit per slot
  for (genvar s = 0; s < SLOTS; s++) begin : g_harris
    orb_harris #(
      .INTERVAL(HARRIS_INTERVAL)
    ) u_harris (
      .rst(rst),
      .scan_en(scan_en),
      .stall(stall),
      .core_clk(core_clk),
      .group_en(group_en),
      .valid_i(slot_valid[s]),
      .x_i(slot_x[s]),
      .y_i(slot_y[s]),
      .high_i(slot_high[s]),
      .a_i(slot_a[s]),
      .b_i(slot_b[s]),
      .c_i(slot_c[s]),
      .valid_o(cand_slot_valid[s]),
      .cand_o(cand_slot[s])
    );
  end

  // candidate outputs
  if (SLOTS == 2) begin : g_two_slots
    assign cand_valid = cand_slot_valid;
    assign cand0 = cand_slot[0];
    assign cand1 = cand_slot[1];
  end else begin : g_one_slot
    assign cand_valid = {1'b0, cand_slot_valid[0]};
    assign cand0 = cand_slot[0];
    assign cand1 = '0;
  end

  // resampler
  orb_resample #(
    .NUM_LANES(NUM_LANES)
  ) u_resample (
    .rst(rst),
    .scan_en(scan_en),
    .stall(stall),
    .core_clk(core_clk),
    .group_en(group_en),
    .pass_init_i(pass_init),
    .next_write_i(ctx.next_write),
    .next_width_i(ctx.next_width),
    .next_height_i(ctx.next_height),
    .next_base_i(ctx.next_base),
    .next_stride_i(ctx.next_stride),
    .words_last_i(words_last),
    .pix_live_i(pix_live),
    .pix_phase_i(pix_phase),
    .pix_word_i(pix_word),
    .pix_row_i(pix_row),
    .upper_i(column[7]),
    .lower_i(column[8]),
    .rs_valid(rs_valid),
    .rs_first(rs_first),
    .rs_last(rs_last),
    .rs_data(rs_data),
    .rs_strb(rs_strb),
    .rs_addr(rs_addr),
    .rs_len(rs_len)
  );

endmodule
