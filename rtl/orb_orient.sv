// Intensity-centroid angle bin, out 25 cycles after tile row 33, one tile per 37 rows

module orb_orient
  import orb_backend_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // tile rows
  input  logic row_valid,
  input  logic [ROW_INDEX_W-1:0] row_index,
  input  logic row_slot,
  input  logic [TILE_SIZE*8-1:0] row_data,

  // angle bin
  output logic bin_valid,
  output logic bin_slot,
  output logic [4:0] bin
);

  localparam int MOMENT_W = 21;
  localparam int CROSS_W = 35;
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

  logic in_disc;
  logic signed [6:0] row_v;
  logic [3:0] row_v_abs;
  logic [3:0] half_width;

  logic s1_valid_q;
  logic s1_first_q;
  logic s1_last_q;
  logic s1_slot_q;
  logic signed [4:0] s1_v_q;
  logic [7:0] s1_centre_q;
  logic signed [8:0] s1_diff_q [1:15];
  logic [8:0] s1_pair_q [1:15];

  logic s2_valid_q;
  logic s2_first_q;
  logic s2_last_q;
  logic s2_slot_q;
  logic signed [4:0] s2_v_q;
  logic [12:0] s2_sum_q;
  logic signed [11:0] s2_part_q [4];
  logic [12:0] column_sum;
  logic signed [11:0] weight_part [4];

  logic signed [15:0] row_m10;
  logic signed [18:0] row_m01;
  logic s3_valid_q;
  logic s3_first_q;
  logic s3_last_q;
  logic s3_slot_q;
  logic signed [15:0] s3_m10_q;
  logic signed [18:0] s3_m01_q;
  logic signed [MOMENT_W-1:0] m10_q;
  logic signed [MOMENT_W-1:0] m01_q;
  logic done_q;
  logic done_slot_q;

  logic search_q;
  logic [3:0] step_q;
  logic search_slot_q;
  logic signed [MOMENT_W-1:0] search_m10_q;
  logic signed [MOMENT_W-1:0] search_m01_q;
  logic table_valid_q;
  logic table_last_q;
  logic [3:0] table_step_q;
  logic signed [4:0] cos_slice_q [3];
  logic signed [4:0] sin_slice_q [3];

  logic signed [10:0] m01_half [2];
  logic signed [10:0] m10_half [2];
  logic product_valid_q;
  logic product_last_q;
  logic [3:0] product_step_q;
  logic signed [15:0] m01_part_q [2][3];
  logic signed [15:0] m10_part_q [2][3];
  logic [CROSS_W-1:0] m01_term;
  logic [CROSS_W-1:0] m10_term;
  logic term_valid_q;
  logic term_last_q;
  logic [3:0] term_step_q;
  logic signed [CROSS_W-1:0] m01_term_q;
  logic signed [CROSS_W-1:0] m10_term_q;

  logic [31:0] sign_q;
  logic signs_done_q;
  logic [31:0] falls;
  logic [4:0] falling_bin;

  logic bin_valid_q;
  logic bin_slot_q;
  logic [4:0] bin_q;

  // row of the disc
  assign in_disc = (row_index >= FIRST_ROW) && (row_index <= LAST_ROW);
  assign row_v = $signed({1'b0, row_index}) - 7'sd18;
  assign row_v_abs = 4'((row_v < 0) ? -row_v : row_v);
  assign half_width = HALF_WIDTH[row_v_abs];

  // stage 1: mirrored pixel pairs inside the disc
  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid_q <= 1'b0;
    end else begin
      s1_valid_q <= row_valid & in_disc;
    end
  end

  always_ff @(posedge clk) begin
    if (row_valid) begin
      s1_first_q <= (row_index == FIRST_ROW);
      s1_last_q <= (row_index == LAST_ROW);
      s1_slot_q <= row_slot;
      s1_v_q <= 5'(row_v);
      s1_centre_q <= row_data[8*TILE_HALF +: 8];
      for (int u = 1; u <= PATCH_HALF; u++) begin
        if (4'(u) <= half_width) begin
          s1_diff_q[u] <= $signed({1'b0, row_data[8*(TILE_HALF+u) +: 8]}) - $signed({1'b0, row_data[8*(TILE_HALF-u) +: 8]});
          s1_pair_q[u] <= {1'b0, row_data[8*(TILE_HALF+u) +: 8]} + {1'b0, row_data[8*(TILE_HALF-u) +: 8]};
        end else begin
          s1_diff_q[u] <= '0;
          s1_pair_q[u] <= '0;
        end
      end
    end
  end

  // stage 2: row sum and the differences grouped by the bits of u
  always_comb begin
    column_sum = 13'(s1_centre_q);
    for (int u = 1; u <= PATCH_HALF; u++) begin
      column_sum = column_sum + 13'(s1_pair_q[u]);
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      weight_part[b] = '0;
      for (int u = 1; u <= PATCH_HALF; u++) begin
        if (((u >> b) & 1) == 1) begin
          weight_part[b] = weight_part[b] + 12'(s1_diff_q[u]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid_q <= 1'b0;
    end else begin
      s2_valid_q <= s1_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid_q) begin
      s2_first_q <= s1_first_q;
      s2_last_q <= s1_last_q;
      s2_slot_q <= s1_slot_q;
      s2_v_q <= s1_v_q;
      s2_sum_q <= column_sum;
      s2_part_q <= weight_part;
    end
  end

  // stage 3: row moments
  assign row_m10 = 16'(s2_part_q[0]) + (16'(s2_part_q[1]) <<< 1) + (16'(s2_part_q[2]) <<< 2) + (16'(s2_part_q[3]) <<< 3);
  assign row_m01 = 19'(s2_v_q * $signed({1'b0, s2_sum_q}));

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid_q <= 1'b0;
    end else begin
      s3_valid_q <= s2_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid_q) begin
      s3_first_q <= s2_first_q;
      s3_last_q <= s2_last_q;
      s3_slot_q <= s2_slot_q;
      s3_m10_q <= row_m10;
      s3_m01_q <= row_m01;
    end
  end

  // stage 4: accumulate m10 and m01
  always_ff @(posedge clk) begin
    if (s3_valid_q) begin
      if (s3_first_q) begin
        m10_q <= MOMENT_W'(s3_m10_q);
        m01_q <= MOMENT_W'(s3_m01_q);
      end else begin
        m10_q <= m10_q + MOMENT_W'(s3_m10_q);
        m01_q <= m01_q + MOMENT_W'(s3_m01_q);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      done_q <= 1'b0;
    end else begin
      done_q <= s3_valid_q & s3_last_q;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_valid_q) begin
      done_slot_q <= s3_slot_q;
    end
  end

  // search the 16 boundaries, one a cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      search_q <= 1'b0;
      step_q <= '0;
    end else if (done_q) begin
      search_q <= 1'b1;
      step_q <= '0;
    end else if (search_q) begin
      step_q <= step_q + 4'd1;
      if (step_q == 4'd15) begin
        search_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (done_q) begin
      search_m10_q <= m10_q;
      search_m01_q <= m01_q;
      search_slot_q <= done_slot_q;
    end
  end

  // split each boundary constant into a signed high slice (bits 12:8) and two 4-bit slices
  always_ff @(posedge clk) begin
    if (rst) begin
      table_valid_q <= 1'b0;
    end else begin
      table_valid_q <= search_q;
    end
  end

  always_ff @(posedge clk) begin
    if (search_q) begin
      table_last_q <= (step_q == 4'd15);
      table_step_q <= step_q;
      cos_slice_q[2] <= 5'(BOUNDARY_COS[step_q] >>> 8);
      cos_slice_q[1] <= $signed({1'b0, BOUNDARY_COS[step_q][7:4]});
      cos_slice_q[0] <= $signed({1'b0, BOUNDARY_COS[step_q][3:0]});
      sin_slice_q[2] <= 5'(BOUNDARY_SIN[step_q] >>> 8);
      sin_slice_q[1] <= $signed({1'b0, BOUNDARY_SIN[step_q][7:4]});
      sin_slice_q[0] <= $signed({1'b0, BOUNDARY_SIN[step_q][3:0]});
    end
  end

  // products of the moment halves (bits 20:10 signed, 9:0) with the slices
  assign m01_half = '{$signed({1'b0, search_m01_q[9:0]}), 11'(search_m01_q >>> 10)};
  assign m10_half = '{$signed({1'b0, search_m10_q[9:0]}), 11'(search_m10_q >>> 10)};

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid_q <= 1'b0;
    end else begin
      product_valid_q <= table_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (table_valid_q) begin
      product_last_q <= table_last_q;
      product_step_q <= table_step_q;
      for (int h = 0; h < 2; h++) begin
        for (int k = 0; k < 3; k++) begin
          m01_part_q[h][k] <= m01_half[h] * cos_slice_q[k];
          m10_part_q[h][k] <= m10_half[h] * sin_slice_q[k];
        end
      end
    end
  end

  // m01 * CB[j] and m10 * SB[j] from their six parts
  always_comb begin
    m01_term = '0;
    m10_term = '0;
    for (int h = 0; h < 2; h++) begin
      for (int k = 0; k < 3; k++) begin
        m01_term = m01_term + (CROSS_W'(m01_part_q[h][k]) << (10 * h + 4 * k));
        m10_term = m10_term + (CROSS_W'(m10_part_q[h][k]) << (10 * h + 4 * k));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      term_valid_q <= 1'b0;
    end else begin
      term_valid_q <= product_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid_q) begin
      term_last_q <= product_last_q;
      term_step_q <= product_step_q;
      m01_term_q <= m01_term;
      m10_term_q <= m10_term;
    end
  end

  // cross[j] = m01 * CB[j] - m10 * SB[j] >= 0, and cross[j + 16] = -cross[j]
  always_ff @(posedge clk) begin
    if (term_valid_q) begin
      sign_q[{1'b0, term_step_q}] <= (m01_term_q >= m10_term_q);
      sign_q[5'(term_step_q) + 5'd16] <= (m01_term_q <= m10_term_q);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      signs_done_q <= 1'b0;
    end else begin
      signs_done_q <= term_valid_q & term_last_q;
    end
  end

  // bin b has cross[b - 1] >= 0 and cross[b] < 0, else 0
  assign falls = {sign_q[30:0], sign_q[31]} & ~sign_q;

  always_comb begin
    falling_bin = '0;
    for (int b = 31; b >= 0; b--) begin
      if (falls[b]) begin
        falling_bin = 5'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bin_valid_q <= 1'b0;
    end else begin
      bin_valid_q <= signs_done_q;
    end
  end

  always_ff @(posedge clk) begin
    if (signs_done_q) begin
      bin_q <= falling_bin;
      bin_slot_q <= search_slot_q;
    end
  end

  assign bin_valid = bin_valid_q;
  assign bin_slot = bin_slot_q;
  assign bin = bin_q;

endmodule
