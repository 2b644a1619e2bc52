// Rotated BRIEF descriptor, one pair a cycle, each 64-bit beat 3 cycles after its last pair read

module orb_brief
  import orb_backend_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // core clock, group enable
  input  logic core_clk,
  input  logic group_en,

  // job queue
  input  logic job_valid,
  output logic job_ready,
  input  job_t job_data,

  // patch slots
  input  logic [1:0] slot_filled,
  output logic release_valid,
  output logic release_slot,

  // angle bins
  input  logic bin_valid,
  input  logic bin_slot,
  input  logic [4:0] bin,

  // patch pair reads
  input  logic read_hold,
  output logic read_valid,
  output logic [5:0] read_addr_first,
  output logic [5:0] read_addr_second,
  input  logic [PATCH_WORD_W-1:0] read_data_first,
  input  logic [PATCH_WORD_W-1:0] read_data_second,

  // record requests, one at each keypoint start and level end
  output logic record_valid,
  input  logic record_ready,
  output record_t record_data,

  // descriptor beats, four a keypoint
  output logic desc_valid,
  input  logic desc_ready,
  output logic [63:0] desc_data
);

  typedef struct packed {
    logic signed [4:0] x1;
    logic signed [4:0] y1;
    logic signed [4:0] x2;
    logic signed [4:0] y2;
  } pair_t;

  // learned pattern: Rublee, Rabaud, Konolige and Bradski, "ORB: an efficient
  // alternative to SIFT or SURF", ICCV 2011, section 4.3, as published with the
  // OpenCV ORB implementation; {x1, y1, x2, y2}, bit 0 first
  localparam pair_t PATTERN [256] = '{
    '{  8,  -3,   9,   5}, '{  4,   2,   7, -12}, '{-11,   9,  -8,   2}, '{  7, -12,  12, -13},
    '{  2, -13,   2,  12}, '{  1,  -7,   1,   6}, '{ -2, -10,  -2,  -4}, '{-13, -13, -11,  -8},
    '{-13,  -3, -12,  -9}, '{ 10,   4,  11,   9}, '{-13,  -8,  -8,  -9}, '{-11,   7,  -9,  12},
    '{  7,   7,  12,   6}, '{ -4,  -5,  -3,   0}, '{-13,   2, -12,  -3}, '{ -9,   0,  -7,   5},
    '{ 12,  -6,  12,  -1}, '{ -3,   6,  -2,  12}, '{ -6, -13,  -4,  -8}, '{ 11, -13,  12,  -8},
    '{  4,   7,   5,   1}, '{  5,  -3,  10,  -3}, '{  3,  -7,   6,  12}, '{ -8,  -7,  -6,  -2},
    '{ -2,  11,  -1, -10}, '{-13,  12,  -8,  10}, '{ -7,   3,  -5,  -3}, '{ -4,   2,  -3,   7},
    '{-10, -12,  -6,  11}, '{  5, -12,   6,  -7}, '{  5,  -6,   7,  -1}, '{  1,   0,   4,  -5},
    '{  9,  11,  11, -13}, '{  4,   7,   4,  12}, '{  2,  -1,   4,   4}, '{ -4, -12,  -2,   7},
    '{ -8,  -5,  -7, -10}, '{  4,  11,   9,  12}, '{  0,  -8,   1, -13}, '{-13,  -2,  -8,   2},
    '{ -3,  -2,  -2,   3}, '{ -6,   9,  -4,  -9}, '{  8,  12,  10,   7}, '{  0,   9,   1,   3},
    '{  7,  -5,  11, -10}, '{-13,  -6, -11,   0}, '{ 10,   7,  12,   1}, '{ -6,  -3,  -6,  12},
    '{ 10,  -9,  12,  -4}, '{-13,   8,  -8, -12}, '{-13,   0,  -8,  -4}, '{  3,   3,   7,   8},
    '{  5,   7,  10,  -7}, '{ -1,   7,   1, -12}, '{  3, -10,   5,   6}, '{  2,  -4,   3, -10},
    '{-13,   0, -13,   5}, '{-13,  -7, -12,  12}, '{-13,   3, -11,   8}, '{ -7,  12,  -4,   7},
    '{  6, -10,  12,   8}, '{ -9,  -1,  -7,  -6}, '{ -2,  -5,   0,  12}, '{-12,   5,  -7,   5},
    '{  3, -10,   8, -13}, '{ -7,  -7,  -4,   5}, '{ -3,  -2,  -1,  -7}, '{  2,   9,   5, -11},
    '{-11, -13,  -5, -13}, '{ -1,   6,   0,  -1}, '{  5,  -3,   5,   2}, '{ -4, -13,  -4,  12},
    '{ -9,  -6,  -9,   6}, '{-12, -10,  -8,  -4}, '{ 10,   2,  12,  -3}, '{  7,  12,  12,  12},
    '{ -7, -13,  -6,   5}, '{ -4,   9,  -3,   4}, '{  7,  -1,  12,   2}, '{ -7,   6,  -5,   1},
    '{-13,  11, -12,   5}, '{ -3,   7,  -2,  -6}, '{  7,  -8,  12,  -7}, '{-13,  -7, -11, -12},
    '{  1,  -3,  12,  12}, '{  2,  -6,   3,   0}, '{ -4,   3,  -2, -13}, '{ -1, -13,   1,   9},
    '{  7,   1,   8,  -6}, '{  1,  -1,   3,  12}, '{  9,   1,  12,   6}, '{ -1,  -9,  -1,   3},
    '{-13, -13, -10,   5}, '{  7,   7,  10,  12}, '{ 12,  -5,  12,   9}, '{  6,   3,   7,  11},
    '{  5, -13,   6,  10}, '{  2, -12,   2,   3}, '{  3,   8,   4,  -6}, '{  2,   6,  12, -13},
    '{  9, -12,  10,   3}, '{ -8,   4,  -7,   9}, '{-11,  12,  -4,  -6}, '{  1,  12,   2,  -8},
    '{  6,  -9,   7,  -4}, '{  2,   3,   3,  -2}, '{  6,   3,  11,   0}, '{  3,  -3,   8,  -8},
    '{  7,   8,   9,   3}, '{-11,  -5,  -6,  -4}, '{-10,  11,  -5,  10}, '{ -5,  -8,  -3,  12},
    '{-10,   5,  -9,   0}, '{  8,  -1,  12,  -6}, '{  4,  -6,   6, -11}, '{-10,  12,  -8,   7},
    '{  4,  -2,   6,   7}, '{ -2,   0,  -2,  12}, '{ -5,  -8,  -5,   2}, '{  7,  -6,  10,  12},
    '{ -9, -13,  -8,  -8}, '{ -5, -13,  -5,  -2}, '{  8,  -8,   9, -13}, '{ -9, -11,  -9,   0},
    '{  1,  -8,   1,  -2}, '{  7,  -4,   9,   1}, '{ -2,   1,  -1,  -4}, '{ 11,  -6,  12, -11},
    '{-12,  -9,  -6,   4}, '{  3,   7,   7,  12}, '{  5,   5,  10,   8}, '{  0,  -4,   2,   8},
    '{ -9,  12,  -5, -13}, '{  0,   7,   2,  12}, '{ -1,   2,   1,   7}, '{  5,  11,   7,  -9},
    '{  3,   5,   6,  -8}, '{-13,  -4,  -8,   9}, '{ -5,   9,  -3,  -3}, '{ -4,  -7,  -3, -12},
    '{  6,   5,   8,   0}, '{ -7,   6,  -6,  12}, '{-13,   6,  -5,  -2}, '{  1, -10,   3,  10},
    '{  4,   1,   8,  -4}, '{ -2,  -2,   2, -13}, '{  2, -12,  12,  12}, '{ -2, -13,   0,  -6},
    '{  4,   1,   9,   3}, '{ -6, -10,  -3,  -5}, '{ -3, -13,  -1,   1}, '{  7,   5,  12, -11},
    '{  4,  -2,   5,  -7}, '{-13,   9,  -9,  -5}, '{  7,   1,   8,   6}, '{  7,  -8,   7,   6},
    '{ -7,  -4,  -7,   1}, '{ -8,  11,  -7,  -8}, '{-13,   6, -12,  -8}, '{  2,   4,   3,   9},
    '{ 10,  -5,  12,   3}, '{ -6,  -5,  -6,   7}, '{  8,  -3,   9,  -8}, '{  2, -12,   2,   8},
    '{-11,  -2, -10,   3}, '{-12, -13,  -7,  -9}, '{-11,   0, -10,  -5}, '{  5,  -3,  11,   8},
    '{ -2, -13,  -1,  12}, '{ -1,  -8,   0,   9}, '{-13, -11, -12,  -5}, '{-10,  -2, -10,  11},
    '{ -3,   9,  -2, -13}, '{  2,  -3,   3,   2}, '{ -9, -13,  -4,   0}, '{ -4,   6,  -3, -10},
    '{ -4,  12,  -2,  -7}, '{ -6, -11,  -4,   9}, '{  6,  -3,   6,  11}, '{-13,  11,  -5,   5},
    '{ 11,  11,  12,   6}, '{  7,  -5,  12,  -2}, '{ -1,  12,   0,   7}, '{ -4,  -8,  -3,  -2},
    '{ -7,   1,  -6,   7}, '{-13, -12,  -8, -13}, '{ -7,  -2,  -6,  -8}, '{ -8,   5,  -6,  -9},
    '{ -5,  -1,  -4,   5}, '{-13,   7,  -8,  10}, '{  1,   5,   5, -13}, '{  1,   0,  10, -13},
    '{  9,  12,  10,  -1}, '{  5,  -8,  10,  -9}, '{ -1,  11,   1, -13}, '{ -9,  -3,  -6,   2},
    '{ -1, -10,   1,  12}, '{-13,   1,  -8, -10}, '{  8, -11,  10,  -6}, '{  2, -13,   3,  -6},
    '{  7, -13,  12,  -9}, '{-10, -10,  -5,  -7}, '{-10,  -8,  -8, -13}, '{  4,  -6,   8,   5},
    '{  3,  12,   8, -13}, '{ -4,   2,  -3,  -3}, '{  5, -13,  10, -12}, '{  4, -13,   5,  -1},
    '{ -9,   9,  -4,   3}, '{  0,   3,   3,  -9}, '{-12,   1,  -6,   1}, '{  3,   2,   4,  -8},
    '{-10, -10, -10,   9}, '{  8, -13,  12,  12}, '{ -8, -12,  -6,  -5}, '{  2,   2,   3,   7},
    '{ 10,   6,  11,  -8}, '{  6,   8,   8, -12}, '{ -7,  10,  -6,   5}, '{ -3,  -9,  -3,   9},
    '{ -1, -13,  -1,   5}, '{ -3,  -7,  -3,   4}, '{ -8,  -2,  -8,   3}, '{  4,   2,  12,  12},
    '{  2,  -5,   3,  11}, '{  6,  -9,  11, -13}, '{  3,  -1,   7,  12}, '{ 11,  -1,  12,   4},
    '{ -3,   0,  -3,   6}, '{  4, -11,   4,  12}, '{  2,  -4,   2,   1}, '{-10,  -6,  -8,   1},
    '{-13,   7, -11,   1}, '{-13,  12, -11, -13}, '{  6,   0,  11, -13}, '{  0,  -1,   1,   4},
    '{-13,   3,  -9,  -2}, '{ -9,   8,  -6,  -3}, '{-13,  -6,  -8,  -2}, '{  5,  -9,   8,  10},
    '{  2,   7,   3,  -9}, '{ -1,  -6,  -1,  -1}, '{  9,   5,  11,  -2}, '{ 11,  -3,  12,  -8},
    '{  3,   0,   3,   5}, '{ -1,   4,   0,  10}, '{  3,  -6,   4,   5}, '{-13,   0, -10,   5},
    '{  5,   8,  12,  11}, '{  8,   9,   9,  -6}, '{  7,  -4,   8, -12}, '{-10,   4, -10,   9},
    '{  7,   3,  12,   4}, '{  9,  -7,  10,  -2}, '{  7,   0,  12,  -2}, '{ -1,  -6,   0, -11}
  };

  // rotation by bin r of the first quadrant: round(4096 * cos(r * 11.25 deg)),
  // round(4096 * sin(r * 11.25 deg)), and three times each
  localparam logic [12:0] ROTATION_COS [8] = '{
    13'd4096, 13'd4017, 13'd3784, 13'd3406, 13'd2896, 13'd2276, 13'd1567, 13'd799
  };
  localparam logic [11:0] ROTATION_SIN [8] = '{
    12'd0, 12'd799, 12'd1567, 12'd2276, 12'd2896, 12'd3406, 12'd3784, 12'd4017
  };

  typedef struct packed {
    logic [6:0] sum;
    logic [6:0] carry;
    logic low_carry;
  } split_t;

  // radix-8 Booth digit: -4 to 4 as the sign bit of its bit group and a one-hot magnitude
  typedef struct packed {
    logic one;
    logic two;
    logic three;
    logic four;
  } magnitude_t;

  typedef struct packed {
    logic sign;
    magnitude_t magnitude;
  } digit_t;

  // a pattern coordinate as its two digits
  typedef struct packed {
    digit_t high;
    digit_t low;
  } coordinate_t;

  // a pair as digits, x and y swapped for odd quarter turns
  typedef struct packed {
    coordinate_t x1;
    coordinate_t y1;
    coordinate_t x2;
    coordinate_t y2;
  } pair_digits_t;

  // rotation of the first quadrant and the quarter turns of bin 8q + r
  typedef struct packed {
    logic [12:0] cos;
    logic [14:0] cos_three;
    logic [11:0] sin;
    logic [13:0] sin_three;
    logic negate_x;
    logic negate_y;
  } rotation_t;

  logic [1:0] bin_held_q;
  logic [4:0] bin_q [2];

  logic start;
  logic forward_end;
  logic issue_free;
  logic advance;
  logic step;
  logic last_index;
  logic beat_end;

  logic running_q;
  logic [7:0] index_q;
  logic slot_q;
  logic swap_q;
  pair_t pair;
  pair_digits_t pair_digits;
  rotation_t rotation_d;
  rotation_t rotation_q;

  logic s1_valid_q;
  logic s1_last_q;
  logic s1_beat_end_q;
  logic s1_slot_q;
  pair_digits_t s1_pair_q;

  logic s2_valid_q;
  logic s2_last_q;
  logic s2_beat_end_q;
  logic s2_slot_q;
  coordinate_t point_x [2];
  coordinate_t point_y [2];
  split_t rotated_x [2];
  split_t rotated_y [2];
  split_t s2_x_q [2];
  split_t s2_y_q [2];

  logic s3_valid_q;
  logic s3_last_q;
  logic s3_beat_end_q;
  logic s3_slot_q;
  logic [4:0] s3_column_first_q;
  logic [4:0] s3_row_first_q;
  logic [4:0] s3_column_second_q;
  logic [4:0] s3_row_second_q;

  logic s4_valid_q;
  logic s4_beat_end_q;
  logic [4:0] s4_column_first_q;
  logic [4:0] s4_column_second_q;
  logic [PATCH_SIZE-1:0] select_first;
  logic [PATCH_SIZE-1:0] select_second;
  logic [7:0] pixel_first;
  logic [7:0] pixel_second;

  logic s5_valid_q;
  logic s5_beat_end_q;
  logic [7:0] s5_pixel_first_q;
  logic [7:0] s5_pixel_second_q;
  logic pair_bit;

  logic [62:0] chunk_q;
  logic desc_valid_q;
  logic [63:0] desc_q;
  logic record_valid_q;
  record_t record_q;

  // Booth digit of bits 3k+2 to 3k-1
  function automatic digit_t booth_digit(input logic [3:0] bits);
    digit_t digit;
    logic [2:0] value;
    logic [2:0] magnitude;
    value = 3'({bits[2], 1'b0}) + 3'(bits[1]) + 3'(bits[0]);
    magnitude = bits[3] ? 3'd4 - value : value;
    digit.sign = bits[3];
    digit.magnitude.one = magnitude == 3'd1;
    digit.magnitude.two = magnitude == 3'd2;
    digit.magnitude.three = magnitude == 3'd3;
    digit.magnitude.four = magnitude == 3'd4;
    return digit;
  endfunction

  // the two digits of a coordinate in -13..13
  function automatic coordinate_t booth_digits(input logic signed [4:0] value);
    coordinate_t digits;
    digits.low = booth_digit({value[2:0], 1'b0});
    digits.high = booth_digit({value[4], value[4:2]});
    return digits;
  endfunction

  // a digit's sign after the negation that the quarter turn or subtraction asks for
  function automatic logic digit_negative(input digit_t digit, input logic negate);
    return (digit.sign ^ negate) & (|digit.magnitude);
  endfunction

  // row of digit k times m; a negative row is inverted and its +1 goes elsewhere
  function automatic logic [COMPRESS_W-1:0] booth_row(input magnitude_t select, input logic negative, input logic [12:0] m,
                                                       input logic [14:0] m_three, input int k);
    logic [COMPRESS_W-1:0] magnitude;
    magnitude = ({COMPRESS_W{select.one}} & COMPRESS_W'(m))
              | ({COMPRESS_W{select.two}} & (COMPRESS_W'(m) << 1))
              | ({COMPRESS_W{select.three}} & COMPRESS_W'(m_three))
              | ({COMPRESS_W{select.four}} & (COMPRESS_W'(m) << 2));
    return (negative ? ~magnitude : magnitude) << (3 * k);
  endfunction

  // +-x * c +- y * s + 2048, shifted down by 12, with x and y in -13..13 and c and s
  // in 0..4096. Each product is two radix-8 Booth rows, on c, 2c, 3c and 4c; the +1 of
  // a negative low row sits in the free low bits of the high row, and of the high rows
  // in the constant row. Bits 18:12 of the two words and the carry out of bits 11:0 are
  // added in the next stage.
  function automatic split_t rotate(input coordinate_t x, input logic [12:0] c, input logic [14:0] c_three,
                                    input logic negate_x, input coordinate_t y, input logic [12:0] s,
                                    input logic [14:0] s_three, input logic negate_y);
    digit_t x_digit [2];
    digit_t y_digit [2];
    logic x_negative [2];
    logic y_negative [2];
    logic [COMPRESS_W-1:0] row [5];
    compressed_t level [3];
    split_t result;
    x_digit = '{x.low, x.high};
    y_digit = '{y.low, y.high};
    for (int k = 0; k < 2; k++) begin
      x_negative[k] = digit_negative(x_digit[k], negate_x);
      y_negative[k] = digit_negative(y_digit[k], negate_y);
      row[k] = booth_row(x_digit[k].magnitude, x_negative[k], c, c_three, k);
      row[2+k] = booth_row(y_digit[k].magnitude, y_negative[k], s, s_three, k);
    end
    row[1][0] = x_negative[0];
    row[3][0] = y_negative[0];
    row[4] = COMPRESS_W'(2048) + (COMPRESS_W'(x_negative[1]) << 3) + (COMPRESS_W'(y_negative[1]) << 3);
    level[0] = compress(row[0], row[1], row[2]);
    level[1] = compress(level[0].sum, level[0].carry, row[3]);
    level[2] = compress(level[1].sum, level[1].carry, row[4]);
    result.sum = level[2].sum[18:12];
    result.carry = level[2].carry[18:12];
    result.low_carry = 1'((13'(level[2].sum[11:0]) + 13'(level[2].carry[11:0])) >> 12);
    return result;
  endfunction

  // rounded coordinate from its two parts
  function automatic logic signed [6:0] round_parts(input split_t part);
    return 7'(part.sum + part.carry + 7'(part.low_carry));
  endfunction

  // clamp a rounded coordinate to the patch, as a patch index 0 to 30
  function automatic logic [4:0] patch_index(input logic signed [6:0] rounded);
    if (rounded < -7'sd15) begin
      return 5'd0;
    end else if (rounded > 7'sd15) begin
      return 5'd30;
    end else begin
      return 5'(rounded + 7'sd15);
    end
  endfunction

  // angle bins by slot
  always_ff @(posedge clk) begin
    if (rst) begin
      bin_held_q <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (bin_valid && bin_slot == 1'(s)) begin
          bin_held_q[s] <= 1'b1;
        end else if (start && job_data.slot == 1'(s)) begin
          bin_held_q[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (bin_valid) begin
      bin_q[bin_slot] <= bin;
    end
  end

  // A patch write holds the read pipeline. The last pair of a beat waits in stage 0
  // until the previous beat has left, so that a finished beat always finds the beat register free.
  assign advance = ~read_hold;
  assign last_index = (index_q == 8'd255);
  assign beat_end = (index_q[5:0] == 6'd63);
  assign step = running_q & advance & ~(beat_end & desc_valid_q);

  // start a keypoint when its patch and bin are ready, the pair counter and the record request are free
  assign issue_free = ~running_q | (step & last_index);
  assign start = job_valid & ~job_data.level_end & slot_filled[job_data.slot] & bin_held_q[job_data.slot]
               & issue_free & ~record_valid_q;

  // the record unit keeps the records in order, so a level end passes once the request is free
  assign forward_end = job_valid & job_data.level_end & ~record_valid_q;
  assign job_ready = start | forward_end;

  // pair counter
  always_ff @(posedge clk) begin
    if (rst) begin
      running_q <= 1'b0;
      index_q <= '0;
    end else if (start) begin
      running_q <= 1'b1;
      index_q <= '0;
    end else if (step) begin
      index_q <= index_q + 8'd1;
      if (last_index) begin
        running_q <= 1'b0;
      end
    end
  end

  // Bin 8q + r turns a point as bin r turns it after q quarter turns, and a quarter turn
  // maps (x, y) to (-y, x). Odd q swap x and y as the pair is read, and the signs follow
  // in the rotation. The swap holds for the keypoint's pairs.
  always_ff @(posedge clk) begin
    if (start) begin
      slot_q <= job_data.slot;
      swap_q <= bin_q[job_data.slot][3];
    end
  end

  // The rotation changes as the first pair enters stage 1, so the previous keypoint's last pair,
  // which is then in stage 1, still sees its own. The request keeps the bin until the next start.
  // The wide pipeline registers below are held by clock gates.
  assign rotation_d.cos = ROTATION_COS[record_q.bin[2:0]];
  assign rotation_d.cos_three = 15'(3 * ROTATION_COS[record_q.bin[2:0]]);
  assign rotation_d.sin = ROTATION_SIN[record_q.bin[2:0]];
  assign rotation_d.sin_three = 14'(3 * ROTATION_SIN[record_q.bin[2:0]]);
  assign rotation_d.negate_x = record_q.bin[4] ^ record_q.bin[3];
  assign rotation_d.negate_y = record_q.bin[4];

  orb_bank_reg #(
    .WIDTH($bits(rotation_t))
  ) u_rotation (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .group_en(group_en),
    .stall(~(step & (index_q == 8'd0))),
    .d_i(rotation_d),
    .q_o(rotation_q)
  );

  // stage 1: pattern pair, x and y swapped for odd quarter turns, as Booth digits
  always_comb begin
    pair = PATTERN[index_q];
    if (swap_q) begin
      pair.x1 = PATTERN[index_q].y1;
      pair.y1 = PATTERN[index_q].x1;
      pair.x2 = PATTERN[index_q].y2;
      pair.y2 = PATTERN[index_q].x2;
    end
    pair_digits.x1 = booth_digits(pair.x1);
    pair_digits.y1 = booth_digits(pair.y1);
    pair_digits.x2 = booth_digits(pair.x2);
    pair_digits.y2 = booth_digits(pair.y2);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid_q <= 1'b0;
    end else if (advance) begin
      s1_valid_q <= step;
    end
  end

  orb_bank_reg #(
    .WIDTH(3 + $bits(pair_digits_t))
  ) u_stage_1 (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .group_en(group_en),
    .stall(~advance),
    .d_i({last_index, beat_end, slot_q, pair_digits}),
    .q_o({s1_last_q, s1_beat_end_q, s1_slot_q, s1_pair_q})
  );

  // stage 2: rotated points, x * C - y * S and x * S + y * C, in two parts, with the
  // quarter turns' signs on x and y
  assign point_x = '{s1_pair_q.x1, s1_pair_q.x2};
  assign point_y = '{s1_pair_q.y1, s1_pair_q.y2};

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid_q <= 1'b0;
    end else if (advance) begin
      s2_valid_q <= s1_valid_q;
    end
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      rotated_x[p] = rotate(point_x[p], rotation_q.cos, rotation_q.cos_three, rotation_q.negate_x,
                            point_y[p], 13'(rotation_q.sin), 15'(rotation_q.sin_three), ~rotation_q.negate_y);
      rotated_y[p] = rotate(point_x[p], 13'(rotation_q.sin), 15'(rotation_q.sin_three), rotation_q.negate_x,
                            point_y[p], rotation_q.cos, rotation_q.cos_three, rotation_q.negate_y);
    end
  end

  orb_bank_reg #(
    .WIDTH(3 + 4 * $bits(split_t))
  ) u_stage_2 (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .group_en(group_en),
    .stall(~advance),
    .d_i({s1_last_q, s1_beat_end_q, s1_slot_q, rotated_x[1], rotated_x[0], rotated_y[1], rotated_y[0]}),
    .q_o({s2_last_q, s2_beat_end_q, s2_slot_q, s2_x_q[1], s2_x_q[0], s2_y_q[1], s2_y_q[0]})
  );

  // stage 3: points rounded and clamped to the patch
  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid_q <= 1'b0;
    end else if (advance) begin
      s3_valid_q <= s2_valid_q;
    end
  end

  orb_bank_reg #(
    .WIDTH(23)
  ) u_stage_3 (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .group_en(group_en),
    .stall(~advance),
    .d_i({s2_last_q, s2_beat_end_q, s2_slot_q, patch_index(round_parts(s2_x_q[0])), patch_index(round_parts(s2_y_q[0])),
      patch_index(round_parts(s2_x_q[1])), patch_index(round_parts(s2_y_q[1]))}),
    .q_o({s3_last_q, s3_beat_end_q, s3_slot_q, s3_column_first_q, s3_row_first_q, s3_column_second_q, s3_row_second_q})
  );

  // read the pair rows unless a patch write holds the pipeline
  assign read_valid = s3_valid_q & advance;
  assign read_addr_first = {s3_slot_q, s3_row_first_q};
  assign read_addr_second = {s3_slot_q, s3_row_second_q};
  assign release_valid = s3_valid_q & s3_last_q & advance;
  assign release_slot = s3_slot_q;

  // stage 4: read data arrives
  always_ff @(posedge clk) begin
    if (rst) begin
      s4_valid_q <= 1'b0;
    end else begin
      s4_valid_q <= s3_valid_q & advance;
    end
  end

  orb_bank_reg #(
    .WIDTH(11)
  ) u_stage_4 (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .group_en(group_en),
    .stall(~(s3_valid_q & advance)),
    .d_i({s3_beat_end_q, s3_column_first_q, s3_column_second_q}),
    .q_o({s4_beat_end_q, s4_column_first_q, s4_column_second_q})
  );

  // Stage 5: pick the two pixels. The one-hot selects are decoded while the patch
  // macros are read, so each select drives one pixel when the data arrives.
  assign select_first = PATCH_SIZE'(1) << s4_column_first_q;
  assign select_second = PATCH_SIZE'(1) << s4_column_second_q;

  always_comb begin
    pixel_first = '0;
    pixel_second = '0;
    for (int u = 0; u < PATCH_SIZE; u++) begin
      pixel_first = pixel_first | ({8{select_first[u]}} & read_data_first[8*u +: 8]);
      pixel_second = pixel_second | ({8{select_second[u]}} & read_data_second[8*u +: 8]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s5_valid_q <= 1'b0;
    end else begin
      s5_valid_q <= s4_valid_q;
    end
  end

  orb_bank_reg #(
    .WIDTH(17)
  ) u_stage_5 (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .group_en(group_en),
    .stall(~s4_valid_q),
    .d_i({s4_beat_end_q, pixel_first, pixel_second}),
    .q_o({s5_beat_end_q, s5_pixel_first_q, s5_pixel_second_q})
  );

  // compare, and shift each beat in from the top so that its first bit ends at bit 0
  assign pair_bit = (s5_pixel_first_q < s5_pixel_second_q);

  orb_bank_reg #(
    .WIDTH(63)
  ) u_chunk (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .group_en(group_en),
    .stall(~s5_valid_q),
    .d_i({pair_bit, chunk_q[62:1]}),
    .q_o(chunk_q)
  );

  // descriptor beat
  always_ff @(posedge clk) begin
    if (rst) begin
      desc_valid_q <= 1'b0;
    end else if (s5_valid_q && s5_beat_end_q) begin
      desc_valid_q <= 1'b1;
    end else if (desc_ready) begin
      desc_valid_q <= 1'b0;
    end
  end

  orb_bank_reg #(
    .WIDTH(64)
  ) u_beat (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .group_en(group_en),
    .stall(~(s5_valid_q & s5_beat_end_q)),
    .d_i({pair_bit, chunk_q}),
    .q_o(desc_q)
  );

  // record request
  always_ff @(posedge clk) begin
    if (rst) begin
      record_valid_q <= 1'b0;
    end else if (start || forward_end) begin
      record_valid_q <= 1'b1;
    end else if (record_ready) begin
      record_valid_q <= 1'b0;
    end
  end

  orb_bank_reg #(
    .WIDTH($bits(record_t))
  ) u_record (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .group_en(group_en),
    .stall(~(start | forward_end)),
    .d_i({job_data, job_data.level_end ? 5'd0 : bin_q[job_data.slot]}),
    .q_o(record_q)
  );

  assign record_valid = record_valid_q;
  assign record_data = record_q;
  assign desc_valid = desc_valid_q;
  assign desc_data = desc_q;

endmodule
