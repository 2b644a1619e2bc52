// Intensity-centroid angle bin, out 26 cycles after the last beat of tile row 33, 31 for bins 0, 15, 16 and 31,
// rows at least 3 cycles apart

module orb_orient
  import orb_backend_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // core clock, group enable
  input  logic core_clk,
  input  logic group_en,

  // tile rows: the last beat of a row, the tile fetch's row register, and the Gaussian's newest window row
  input  logic row_end,
  input  logic [ROW_INDEX_W-1:0] row_end_index,
  input  logic row_end_slot,
  input  logic [TILE_SIZE*8-1:0] row_data,
  input  logic [TILE_SIZE*8-1:0] window_row,

  // angle bin
  output logic bin_valid,
  output logic bin_slot,
  output logic [4:0] bin
);

  // a disc row is taken in three phases of five mirrored pixel pairs
  localparam int PAIRS = 5;
  localparam int PHASES = 3;
  localparam int MOMENT_W = 21;
  localparam int CROSS_W = 35;
  localparam int PROBES = 5;
  localparam logic [5:0] FIRST_ROW = 6'(TILE_HALF - PATCH_HALF);
  localparam logic [5:0] LAST_ROW = 6'(TILE_HALF + PATCH_HALF);

  // half width of the radius-15 disc in row v: floor(sqrt(225 - v*v))
  localparam logic [3:0] HALF_WIDTH [16] = '{
    4'd15, 4'd14, 4'd14, 4'd14, 4'd14, 4'd14, 4'd13, 4'd13,
    4'd12, 4'd12, 4'd11, 4'd10, 4'd9, 4'd7, 4'd5, 4'd0
  };

  // bin boundaries 0 to 15: round(4096 * cos, sin ((j + 0.5) * 11.25 deg)); boundary j + 16 is the negation
  localparam logic signed [12:0] BOUNDARY_COS [16] = '{
    13'sd4076, 13'sd3920, 13'sd3612, 13'sd3166, 13'sd2598, 13'sd1931, 13'sd1189, 13'sd401,
    -13'sd401, -13'sd1189, -13'sd1931, -13'sd2598, -13'sd3166, -13'sd3612, -13'sd3920, -13'sd4076
  };
  localparam logic signed [12:0] BOUNDARY_SIN [16] = '{
    13'sd401, 13'sd1189, 13'sd1931, 13'sd2598, 13'sd3166, 13'sd3612, 13'sd3920, 13'sd4076,
    13'sd4076, 13'sd3920, 13'sd3612, 13'sd3166, 13'sd2598, 13'sd1931, 13'sd1189, 13'sd401
  };

  // binary search: probe k tests boundary count + STEP_SIZE[k] - 1 and adds STEP_SIZE[k] when cross >= 0
  localparam logic [4:0] STEP_SIZE [PROBES] = '{5'd8, 5'd4, 5'd2, 5'd1, 5'd1};
  localparam logic [4:0] NEXT_OFFSET [PROBES] = '{5'd3, 5'd1, 5'd0, 5'd0, 5'd0};

  logic in_disc;
  logic signed [6:0] row_v;
  logic [3:0] row_v_abs;

  logic phase_valid_q;
  logic [1:0] phase_q;
  logic row_first_q;
  logic row_last_q;
  logic row_slot_q;
  logic signed [4:0] row_v_q;
  logic [3:0] half_width_q;
  logic [PHASES-1:0] take_q [PAIRS];
  logic centre_take_q;

  logic [TILE_SIZE*8-1:0] right_source [PHASES];
  logic [TILE_SIZE*8-1:0] left_source [PHASES];
  logic [7:0] right [PAIRS];
  logic [7:0] left [PAIRS];
  logic [15:0][COMPRESS_W-1:0] sum_rows;
  logic [15:0][COMPRESS_W-1:0] difference_rows;
  logic [15:0][COMPRESS_W-1:0] weighted_rows;
  compressed_t sum_words;
  compressed_t difference_words;
  compressed_t weighted_words;
  logic [11:0] phase_sum;
  logic signed [11:0] phase_difference;
  logic signed [12:0] phase_weighted;

  logic part_valid_q;
  logic part_first_q;
  logic part_last_q;
  logic part_slot_q;
  logic [1:0] part_phase_q;
  logic signed [4:0] part_v_q;
  logic [11:0] part_sum_q;
  logic signed [11:0] part_difference_q;
  logic signed [12:0] part_weighted_q;

  logic signed [MOMENT_W-1:0] offset_first;
  logic signed [MOMENT_W-1:0] offset_second;
  logic [15:0][COMPRESS_W-1:0] m10_rows;
  logic [15:0][COMPRESS_W-1:0] m01_rows;
  compressed_t m10_words;
  compressed_t m01_words;
  logic signed [MOMENT_W-1:0] m10_d;
  logic signed [MOMENT_W-1:0] m01_d;
  logic signed [MOMENT_W-1:0] m10_q;
  logic signed [MOMENT_W-1:0] m01_q;
  logic done_q;
  logic done_slot_q;

  logic lower;
  logic search_q;
  logic [2:0] probe_q;
  logic [2:0] cycle_q;
  logic search_slot_q;
  logic search_lower_q;
  logic signed [MOMENT_W-1:0] search_m10_q;
  logic signed [MOMENT_W-1:0] search_m01_q;
  logic signed [4:0] cos_digit_q [3];
  logic signed [4:0] sin_digit_q [3];
  logic signed [MOMENT_W+4:0] cos_product;
  logic signed [MOMENT_W+4:0] sin_product;
  logic signed [MOMENT_W+4:0] cos_product_q;
  logic signed [MOMENT_W+4:0] sin_product_q;
  logic signed [CROSS_W-1:0] cross_d;
  logic signed [CROSS_W-1:0] cross_q;
  logic crossed;
  logic [4:0] count_q;
  logic [4:0] count_d;
  logic search_done;
  logic signed [12:0] first_cos;
  logic signed [12:0] first_sin;
  logic signed [12:0] next_cos;
  logic signed [12:0] next_sin;
  logic [3:0] next_boundary;

  logic bin_valid_q;
  logic bin_slot_q;
  logic [4:0] bin_q;

  // row of the disc
  assign in_disc = (row_end_index >= FIRST_ROW) && (row_end_index <= LAST_ROW);
  assign row_v = $signed({1'b0, row_end_index}) - 7'sd18;
  assign row_v_abs = 4'((row_v < 0) ? -row_v : row_v);

  // phases 0, 1 and 2 in the three cycles after the last beat of a disc row
  always_ff @(posedge clk) begin
    if (rst) begin
      phase_valid_q <= 1'b0;
      phase_q <= '0;
    end else if (row_end && in_disc) begin
      phase_valid_q <= 1'b1;
      phase_q <= '0;
    end else if (phase_valid_q) begin
      phase_valid_q <= (phase_q != 2'(PHASES - 1));
      phase_q <= phase_q + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (row_end) begin
      row_first_q <= (row_end_index == FIRST_ROW);
      row_last_q <= (row_end_index == LAST_ROW);
      row_slot_q <= row_end_slot;
      row_v_q <= 5'(row_v);
      half_width_q <= HALF_WIDTH[row_v_abs];
    end
  end

  // Pair k of phase p is u = 5 * p + k + 1. Its one-hot select, zero outside the disc,
  // is registered the cycle before, so that no compare or phase decode precedes the sums;
  // the centre pixel is taken in phase 0.
  always_ff @(posedge clk) begin
    if (row_end && in_disc) begin
      centre_take_q <= 1'b1;
    end else if (phase_valid_q) begin
      centre_take_q <= 1'b0;
    end
    for (int k = 0; k < PAIRS; k++) begin
      if (row_end && in_disc) begin
        take_q[k] <= {2'b00, 4'(k + 1) <= HALF_WIDTH[row_v_abs]};
      end else if (phase_valid_q) begin
        take_q[k] <= '0;
        for (int p = 1; p < PHASES; p++) begin
          if (phase_q == 2'(p - 1)) begin
            take_q[k][p] <= 4'(PAIRS * p + k + 1) <= half_width_q;
          end
        end
      end
    end
  end

  // Each pixel is read where it holds the row in its phase: the row register until the next row's
  // beats reach it (columns 0 to 15 one cycle after phase 0, columns 16 to 31 one cycle after
  // phase 1), the Gaussian's window row from the end of the phase that shifts its chunk.
  assign right_source = '{row_data, row_data, window_row};
  assign left_source = '{row_data, window_row, window_row};

  always_comb begin
    for (int k = 0; k < PAIRS; k++) begin
      right[k] = '0;
      left[k] = '0;
      for (int p = 0; p < PHASES; p++) begin
        right[k] = right[k] | ({8{take_q[k][p]}} & right_source[p][8*(TILE_HALF+PAIRS*p+k+1) +: 8]);
        left[k] = left[k] | ({8{take_q[k][p]}} & left_source[p][8*(TILE_HALF-PAIRS*p-k-1) +: 8]);
      end
    end
  end

  // Phase sums of the pixels, of the differences, and of the differences weighted 1 to 5,
  // each by a compressor tree. A left pixel enters inverted, and a constant row adds the
  // ones that complete its negation.
  always_comb begin
    sum_rows = '0;
    difference_rows = '0;
    weighted_rows = '0;
    sum_rows[2*PAIRS] = {COMPRESS_W{centre_take_q}} & COMPRESS_W'(row_data[8*TILE_HALF +: 8]);
    difference_rows[2*PAIRS] = COMPRESS_W'(PAIRS);
    weighted_rows[15] = COMPRESS_W'(7);
    for (int k = 0; k < PAIRS; k++) begin
      sum_rows[k] = COMPRESS_W'(right[k]);
      sum_rows[PAIRS+k] = COMPRESS_W'(left[k]);
      difference_rows[k] = COMPRESS_W'(right[k]);
      difference_rows[PAIRS+k] = ~COMPRESS_W'(left[k]);
    end

    // weights 1, 2, 2 + 1, 4 and 4 + 1 as seven shifted rows for each side
    weighted_rows[0] = COMPRESS_W'(right[0]);
    weighted_rows[1] = COMPRESS_W'(right[1]) << 1;
    weighted_rows[2] = COMPRESS_W'(right[2]) << 1;
    weighted_rows[3] = COMPRESS_W'(right[2]);
    weighted_rows[4] = COMPRESS_W'(right[3]) << 2;
    weighted_rows[5] = COMPRESS_W'(right[4]) << 2;
    weighted_rows[6] = COMPRESS_W'(right[4]);
    weighted_rows[7] = ~COMPRESS_W'(left[0]);
    weighted_rows[8] = ~(COMPRESS_W'(left[1]) << 1);
    weighted_rows[9] = ~(COMPRESS_W'(left[2]) << 1);
    weighted_rows[10] = ~COMPRESS_W'(left[2]);
    weighted_rows[11] = ~(COMPRESS_W'(left[3]) << 2);
    weighted_rows[12] = ~(COMPRESS_W'(left[4]) << 2);
    weighted_rows[13] = ~COMPRESS_W'(left[4]);

    sum_words = compress_rows(sum_rows);
    difference_words = compress_rows(difference_rows);
    weighted_words = compress_rows(weighted_rows);
    phase_sum = 12'(sum_words.sum + sum_words.carry);
    phase_difference = 12'(difference_words.sum + difference_words.carry);
    phase_weighted = 13'(weighted_words.sum + weighted_words.carry);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      part_valid_q <= 1'b0;
    end else begin
      part_valid_q <= phase_valid_q;
    end
  end

  // the wide registers below are held by clock gates
  orb_bank_reg #(
    .WIDTH(47)
  ) u_part (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .group_en(group_en),
    .stall(~phase_valid_q),
    .d_i({row_first_q & (phase_q == 2'd0), row_last_q & (phase_q == 2'(PHASES - 1)), row_slot_q, phase_q, row_v_q,
      phase_sum, phase_difference, phase_weighted}),
    .q_o({part_first_q, part_last_q, part_slot_q, part_phase_q, part_v_q, part_sum_q, part_difference_q,
      part_weighted_q})
  );

  // m10 gains the weighted sum plus 5 * phase times the differences, m01 gains v times the pixels
  always_comb begin
    case (part_phase_q)
      2'd1: begin
        offset_first = MOMENT_W'(part_difference_q) <<< 2;
        offset_second = MOMENT_W'(part_difference_q);
      end
      2'd2: begin
        offset_first = MOMENT_W'(part_difference_q) <<< 3;
        offset_second = MOMENT_W'(part_difference_q) <<< 1;
      end
      default: begin
        offset_first = '0;
        offset_second = '0;
      end
    endcase
  end

  // Both accumulations are compressor trees. The product v * pixels is four rows for bits 3:0
  // of v and an inverted row for its sign bit, whose negation is completed by a one.
  always_comb begin
    m10_rows = '0;
    m10_rows[0] = part_first_q ? '0 : COMPRESS_W'(m10_q);
    m10_rows[1] = COMPRESS_W'(part_weighted_q);
    m10_rows[2] = COMPRESS_W'(offset_first);
    m10_rows[3] = COMPRESS_W'(offset_second);
    m01_rows = '0;
    m01_rows[0] = part_first_q ? '0 : COMPRESS_W'(m01_q);
    for (int i = 0; i < 4; i++) begin
      m01_rows[1+i] = part_v_q[i] ? (COMPRESS_W'(part_sum_q) << i) : '0;
    end
    m01_rows[5] = ~(part_v_q[4] ? (COMPRESS_W'(part_sum_q) << 4) : '0);
    m01_rows[6] = COMPRESS_W'(1);
    m10_words = compress_rows(m10_rows);
    m01_words = compress_rows(m01_rows);
    m10_d = MOMENT_W'(m10_words.sum + m10_words.carry);
    m01_d = MOMENT_W'(m01_words.sum + m01_words.carry);
  end

  orb_bank_reg #(
    .WIDTH(2 * MOMENT_W)
  ) u_moments (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .group_en(group_en),
    .stall(~part_valid_q),
    .d_i({m10_d, m01_d}),
    .q_o({m10_q, m01_q})
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      done_q <= 1'b0;
    end else begin
      done_q <= part_valid_q & part_last_q;
    end
  end

  always_ff @(posedge clk) begin
    if (part_valid_q) begin
      done_slot_q <= part_slot_q;
    end
  end

  // Fold the lower half-plane (and m10 = m01 = 0) onto the upper one by negating the moments:
  // the bin is then 16 plus the number of the boundaries 0 to 15 with cross >= 0, modulo 32.
  // Those boundaries form a prefix, so five probes of a binary search find their number.
  // Negated moments negate the cross product, so the moments are kept as they are and the
  // lower half-plane tests cross <= 0 instead.
  assign lower = (m01_q < 0) || (m01_q == 0 && m10_q <= 0);

  // search steps: five a probe, products of the three boundary digits, accumulation a cycle later, and the decision
  always_ff @(posedge clk) begin
    if (rst) begin
      search_q <= 1'b0;
      probe_q <= '0;
      cycle_q <= '0;
    end else if (done_q) begin
      search_q <= 1'b1;
      probe_q <= '0;
      cycle_q <= '0;
    end else if (search_q) begin
      if (cycle_q == 3'd4) begin
        search_q <= ~search_done;
        probe_q <= probe_q + 3'd1;
        cycle_q <= '0;
      end else begin
        cycle_q <= cycle_q + 3'd1;
      end
    end
  end

  orb_bank_reg #(
    .WIDTH(2 + 2 * MOMENT_W)
  ) u_search (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .group_en(group_en),
    .stall(~done_q),
    .d_i({done_slot_q, lower, m10_q, m01_q}),
    .q_o({search_slot_q, search_lower_q, search_m10_q, search_m01_q})
  );

  // products with the digit in front, the digits of a boundary moving forward one a cycle
  assign cos_product = search_m01_q * cos_digit_q[0];
  assign sin_product = search_m10_q * sin_digit_q[0];

  orb_bank_reg #(
    .WIDTH(2 * (MOMENT_W + 5))
  ) u_products (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .group_en(group_en),
    .stall(~(search_q & (cycle_q <= 3'd2))),
    .d_i({cos_product, sin_product}),
    .q_o({cos_product_q, sin_product_q})
  );

  // cross = m01 * CB - m10 * SB, from the top digit down
  assign cross_d = ((cycle_q == 3'd1) ? CROSS_W'(0) : (cross_q <<< 4))
                 + CROSS_W'(cos_product_q)
                 - CROSS_W'(sin_product_q);

  orb_bank_reg #(
    .WIDTH(CROSS_W)
  ) u_cross (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .group_en(group_en),
    .stall(~(search_q & (cycle_q >= 3'd1) & (cycle_q <= 3'd3))),
    .d_i(cross_d),
    .q_o(cross_q)
  );

  // decision, and the boundary of the next probe; the fifth probe only tells 15 from 16
  assign crossed = search_lower_q ? (cross_q <= 0) : (cross_q >= 0);
  assign count_d = count_q + (crossed ? STEP_SIZE[probe_q] : 5'd0);
  assign search_done = (probe_q == 3'(PROBES - 1)) || (probe_q == 3'(PROBES - 2) && count_d != 5'd15);
  assign next_boundary = 4'(count_d + NEXT_OFFSET[probe_q]);
  assign first_cos = BOUNDARY_COS[4'(STEP_SIZE[0] - 5'd1)];
  assign first_sin = BOUNDARY_SIN[4'(STEP_SIZE[0] - 5'd1)];
  assign next_cos = BOUNDARY_COS[next_boundary];
  assign next_sin = BOUNDARY_SIN[next_boundary];

  // boundary digits: bits 12:8 signed, then 7:4 and 3:0
  always_ff @(posedge clk) begin
    if (done_q) begin
      count_q <= '0;
      cos_digit_q <= '{5'(first_cos >>> 8), 5'(first_cos[7:4]), 5'(first_cos[3:0])};
      sin_digit_q <= '{5'(first_sin >>> 8), 5'(first_sin[7:4]), 5'(first_sin[3:0])};
    end else if (search_q && cycle_q == 3'd4) begin
      count_q <= count_d;
      cos_digit_q <= '{5'(next_cos >>> 8), 5'(next_cos[7:4]), 5'(next_cos[3:0])};
      sin_digit_q <= '{5'(next_sin >>> 8), 5'(next_sin[7:4]), 5'(next_sin[3:0])};
    end else if (search_q && cycle_q <= 3'd2) begin
      cos_digit_q <= '{cos_digit_q[1], cos_digit_q[2], 5'sd0};
      sin_digit_q <= '{sin_digit_q[1], sin_digit_q[2], 5'sd0};
    end
  end

  // bin out after the last decision
  always_ff @(posedge clk) begin
    if (rst) begin
      bin_valid_q <= 1'b0;
    end else begin
      bin_valid_q <= search_q & (cycle_q == 3'd4) & search_done;
    end
  end

  always_ff @(posedge clk) begin
    if (search_q && cycle_q == 3'd4 && search_done) begin
      bin_q <= count_d + (search_lower_q ? 5'd16 : 5'd0);
      bin_slot_q <= search_slot_q;
    end
  end

  assign bin_valid = bin_valid_q;
  assign bin_slot = bin_slot_q;
  assign bin = bin_q;

endmodule
