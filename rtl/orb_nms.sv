// Non-maximum suppression, slots in 3 cycles, one group a cycle

module orb_nms #(
  parameter int NUM_LANES = 2,
  parameter int SLOTS = 1
) (
  input  logic rst,
  input  logic scan_en,
  input  logic stall,

  // core clock, group enable
  input  logic core_clk,
  input  logic group_en,

  // level
  input  logic [11:0] width_i,
  input  logic [11:0] height_i,
  input  logic [7:0] thr_low_i,
  input  logic [7:0] thr_high_i,

  // score stream, stage 5: rows r-2, r-1 and r at columns c to c+NUM_LANES-1
  input  logic score_live_i,
  input  logic [3:0] score_phase_i,
  input  logic [7:0] score_word_i,
  input  logic [11:0] score_row_i,
  input  logic [NUM_LANES-1:0][7:0] score_top_i,
  input  logic [NUM_LANES-1:0][7:0] score_mid_i,
  input  logic [NUM_LANES-1:0][7:0] score_bottom_i,

  // 7x7 sums Sxx, Sxy and Syy of the same pixels as sum and carry words, stage 7
  input  logic [NUM_LANES-1:0][1:0][19:0] window_xx_i,
  input  logic [NUM_LANES-1:0][1:0][20:0] window_xy_i,
  input  logic [NUM_LANES-1:0][1:0][19:0] window_yy_i,

  // candidate slots in raster order with a = Sxx >> 4, b = Sxy >>> 4 and
  // c = Syy >> 4, stage 8
  output logic [SLOTS-1:0] slot_valid_o,
  output logic [SLOTS-1:0][10:0] slot_x_o,
  output logic [SLOTS-1:0][10:0] slot_y_o,
  output logic [SLOTS-1:0] slot_high_o,
  output logic [SLOTS-1:0][15:0] slot_a_o,
  output logic [SLOTS-1:0][16:0] slot_b_o,
  output logic [SLOTS-1:0][15:0] slot_c_o
);

  // Tile rule: 18 <= x <= W-19 and 18 <= y <= H-19. The score row r is the
  // pixel row that produced it, and the centre row is r-4.
  localparam int TILE_HALF = 18;
  localparam int CENTRE_LAG = 4;

  typedef struct packed {
    logic [2:0][NUM_LANES+1:0][7:0] score;
    logic [NUM_LANES-1:0] in_tile;
    logic [10:0] x;
    logic [10:0] y;
  } window_t;

  typedef struct packed {
    logic [NUM_LANES-1:0] cand;
    logic [NUM_LANES-1:0] high;
    logic [10:0] x;
  } flag_t;

  typedef struct packed {
    logic [SLOTS-1:0][10:0] x;
    logic [SLOTS-1:0] high;
    logic [SLOTS-1:0][15:0] a;
    logic [SLOTS-1:0][16:0] b;
    logic [SLOTS-1:0][15:0] c;
  } slot_t;

  window_t window_d;
  window_t window_q;
  flag_t flag_d;
  flag_t flag_q;
  logic [SLOTS-1:0] slot_valid_d;
  logic [SLOTS-1:0] slot_valid_q;
  slot_t slot_d;
  slot_t slot_q;

  // window of three rows, the two older columns taken from the last group
  always_comb begin
    logic [11:0] column;
    logic row_inside;
    column = {score_word_i, 4'(NUM_LANES * score_phase_i)};
    row_inside = (score_row_i >= 12'(TILE_HALF + CENTRE_LAG))
               & (13'(score_row_i) + 13'(TILE_HALF + 1 - CENTRE_LAG) <= 13'(height_i));
    for (int r = 0; r < 3; r++) begin
      window_d.score[r][0] = window_q.score[r][NUM_LANES];
      window_d.score[r][1] = window_q.score[r][NUM_LANES + 1];
    end
    for (int k = 0; k < NUM_LANES; k++) begin
      window_d.score[0][k + 2] = score_top_i[k];
      window_d.score[1][k + 2] = score_mid_i[k];
      window_d.score[2][k + 2] = score_bottom_i[k];
    end

    // lane k's centre is column c-1+k
    for (int k = 0; k < NUM_LANES; k++) begin
      window_d.in_tile[k] = score_live_i & row_inside
                         & (column + 12'(k) >= 12'(TILE_HALF + 1))
                         & (13'(column) + 13'(k + TILE_HALF) <= 13'(width_i));
    end
    window_d.x = 11'(column - 12'd1);
    window_d.y = 11'(score_row_i - 12'(CENTRE_LAG));
  end

  orb_bank_reg #(
    .WIDTH($bits(window_t))
  ) u_window (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .group_en(group_en),
    .stall(stall),
    .d_i(window_d),
    .q_o(window_q)
  );

  // earlier neighbours strictly smaller, later neighbours not greater
  always_comb begin
    for (int k = 0; k < NUM_LANES; k++) begin
      logic [7:0] centre;
      logic earlier;
      logic later;
      centre = window_q.score[1][k + 1];
      earlier = (centre > window_q.score[0][k]) & (centre > window_q.score[0][k + 1])
              & (centre > window_q.score[0][k + 2]) & (centre > window_q.score[1][k]);
      later = (centre >= window_q.score[1][k + 2]) & (centre >= window_q.score[2][k])
            & (centre >= window_q.score[2][k + 1]) & (centre >= window_q.score[2][k + 2]);
      flag_d.cand[k] = window_q.in_tile[k] & (centre >= thr_low_i) & earlier & later;
      flag_d.high[k] = centre >= thr_high_i;
    end
    flag_d.x = window_q.x;
  end

  orb_bank_reg #(
    .WIDTH($bits(flag_t)),
    .RESET(1'b1)
  ) u_flag (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .group_en(group_en),
    .stall(stall),
    .d_i(flag_d),
    .q_o(flag_q)
  );

  // Candidates are never neighbours, so a group holds at most two, and one
  // with two lanes or fewer. Slot 0 takes the first, slot 1 the last.
  always_comb begin
    int first;
    int last;
    first = 0;
    last = 0;
    for (int k = NUM_LANES - 1; k >= 0; k--) begin
      if (flag_q.cand[k]) begin
        first = k;
      end
    end
    for (int k = 0; k < NUM_LANES; k++) begin
      if (flag_q.cand[k]) begin
        last = k;
      end
    end
    for (int s = 0; s < SLOTS; s++) begin
      int lane;
      logic [15:0] xx;
      logic [16:0] xy;
      logic [15:0] yy;
      lane = (s == 0) ? first : last;
      xx = 16'((window_xx_i[lane][0] + window_xx_i[lane][1]) >> 4);
      xy = 17'((window_xy_i[lane][0] + window_xy_i[lane][1]) >> 4);
      yy = 16'((window_yy_i[lane][0] + window_yy_i[lane][1]) >> 4);
      slot_valid_d[s] = (s == 0) ? (|flag_q.cand) : (|flag_q.cand) & (first != last);
      slot_d.x[s] = flag_q.x + 11'(lane);
      slot_d.high[s] = flag_q.high[lane];
      slot_d.a[s] = xx;
      slot_d.b[s] = xy;
      slot_d.c[s] = yy;
    end
  end

  orb_bank_reg #(
    .WIDTH(SLOTS),
    .RESET(1'b1)
  ) u_slot_valid (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .group_en(group_en),
    .stall(stall),
    .d_i(slot_valid_d),
    .q_o(slot_valid_q)
  );

  orb_bank_reg #(
    .WIDTH($bits(slot_t))
  ) u_slot (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .group_en(group_en),
    .stall(stall),
    .d_i(slot_d),
    .q_o(slot_q)
  );

  assign slot_valid_o = slot_valid_q;
  assign slot_x_o = slot_q.x;
  // A candidate's row is that of the window two groups later, which the
  // tile rule (x <= W-19) keeps in the same row.
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot_y
    assign slot_y_o[s] = window_q.y;
  end
  assign slot_high_o = slot_q.high;
  assign slot_a_o = slot_q.a;
  assign slot_b_o = slot_q.b;
  assign slot_c_o = slot_q.c;

endmodule
