// Detector lane, score in 4 cycles and Harris sums in 6, one pixel a cycle

module orb_lane (
  input  logic rst,
  input  logic scan_en,
  input  logic stall,

  // core clock, group enable
  input  logic core_clk,
  input  logic group_en,

  // window, stage 1: circle of the FAST pixel, and this lane's column with
  // the two before it (rows y-8 to y) for the gradients
  input  logic [15:0][7:0] circle_i,
  input  logic [8:0][7:0] column_i,
  input  logic [1:0][8:0][7:0] column_left_i,

  // window, stage 3: centre of the FAST pixel, two groups on in the window
  input  logic [7:0] centre_i,

  // column sums, stage 6: this lane's, and the seven of its window
  output logic [16:0] column_xx_o,
  output logic [16:0] column_yy_o,
  output logic [17:0] column_xy_o,
  input  logic [6:0][16:0] window_xx_i,
  input  logic [6:0][16:0] window_yy_i,
  input  logic [6:0][17:0] window_xy_i,

  // FAST score, stage 5
  output logic [7:0] score_o,

  // 7x7 sums Sxx, Sxy and Syy, stage 7, each as two words whose sum modulo
  // the width is the value; the final add follows the lane select in NMS
  output logic [1:0][19:0] window_xx_o,
  output logic [1:0][20:0] window_xy_o,
  output logic [1:0][19:0] window_yy_o
);

  typedef struct packed {
    logic [15:0][7:0] run_min;
    logic [15:0][7:0] run_max;
  } fast_run_t;

  typedef struct packed {
    logic [3:0][7:0] bright;
    logic [3:0][7:0] dark;
  } fast_best_t;

  typedef struct packed {
    logic [8:0][9:0] smooth;
    logic [8:0][8:0] diff;
  } sobel_t;

  typedef struct packed {
    logic [6:0][7:0] ix;
    logic [6:0][7:0] iy;
  } gradient_t;

  // squares without bit 1, which is 0 for every square
  typedef struct packed {
    logic [6:0][13:0] xx;
    logic [6:0][13:0] yy;
    logic [6:0][15:0] xy;
  } product_t;

  typedef struct packed {
    logic [1:0][16:0] xx;
    logic [1:0][16:0] yy;
    logic [1:0][17:0] xy;
  } column_pair_t;

  typedef struct packed {
    logic [16:0] xx;
    logic [16:0] yy;
    logic [17:0] xy;
  } column_t;

  typedef struct packed {
    logic [1:0][19:0] xx;
    logic [1:0][19:0] yy;
    logic [1:0][20:0] xy;
  } window_t;

  fast_run_t fast_run_d;
  fast_run_t fast_run_q;
  fast_best_t fast_best_d;
  fast_best_t fast_best_q;
  logic [7:0] score_d;
  logic [7:0] score_q;
  logic [7:0] score_late_q;
  sobel_t sobel_d;
  sobel_t sobel_q;
  gradient_t gradient_d;
  gradient_t gradient_q;
  product_t product_d;
  product_t product_q;
  column_pair_t column_pair_d;
  column_pair_t column_pair_q;
  column_t column_d;
  column_t column_q;
  window_t window_d;
  window_t window_q;

  // Minimum and maximum of three values from the three comparisons
  // first < second, first < third and second < third. Each comparison
  // serves both, and every value is picked by one AND-OR level.
  function automatic logic [7:0] min3(input logic [7:0] first, input logic [7:0] second,
                                      input logic [7:0] third, input logic first_second,
                                      input logic first_third, input logic second_third);
    logic pick_first;
    logic pick_second;
    logic pick_third;
    pick_first = first_second & first_third;
    pick_second = ~first_second & second_third;
    pick_third = ~pick_first & ~pick_second;
    return ({8{pick_first}} & first) | ({8{pick_second}} & second) | ({8{pick_third}} & third);
  endfunction

  function automatic logic [7:0] max3(input logic [7:0] first, input logic [7:0] second,
                                      input logic [7:0] third, input logic first_second,
                                      input logic first_third, input logic second_third);
    logic pick_first;
    logic pick_second;
    logic pick_third;
    pick_first = ~first_second & ~first_third;
    pick_second = first_second & ~second_third;
    pick_third = ~pick_first & ~pick_second;
    return ({8{pick_first}} & first) | ({8{pick_second}} & second) | ({8{pick_third}} & third);
  endfunction

  // Largest (or smallest) of four values from their six comparisons; a tie
  // goes to the lower index, so exactly one value beats all others.
  function automatic logic [7:0] extreme4(input logic [3:0][7:0] value, input logic largest);
    logic [3:0][3:0] beats;
    logic [7:0] result;
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        if (i < j) begin
          beats[i][j] = largest ? (value[i] >= value[j]) : (value[i] <= value[j]);
        end else if (i > j) begin
          beats[i][j] = ~beats[j][i];
        end else begin
          beats[i][j] = 1'b1;
        end
      end
    end
    result = '0;
    for (int i = 0; i < 4; i++) begin
      result = result | ({8{&beats[i]}} & value[i]);
    end
    return result;
  endfunction

  // three words to two, sum and carry, modulo the width
  function automatic logic [1:0][20:0] compress(input logic [20:0] a, input logic [20:0] b, input logic [20:0] c);
    compress[0] = a ^ b ^ c;
    compress[1] = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // seven words to two, in four levels of compression
  function automatic logic [1:0][20:0] compress7(input logic [6:0][20:0] word);
    logic [1:0][20:0] low;
    logic [1:0][20:0] high;
    logic [1:0][20:0] mid;
    logic [1:0][20:0] last;
    low = compress(word[0], word[1], word[2]);
    high = compress(word[3], word[4], word[5]);
    mid = compress(low[0], low[1], high[0]);
    last = compress(mid[0], mid[1], high[1]);
    return compress(last[0], last[1], word[6]);
  endfunction

  // square of an 8-bit signed value from the folded partial products of its
  // magnitude: x*x = m*m + s*(2m+1) with m = x xor s, 7 bits
  function automatic logic [14:0] square(input logic [7:0] value);
    logic [6:0] magnitude;
    logic [14:0] sum;
    magnitude = value[6:0] ^ {7{value[7]}};
    sum = value[7] ? {7'd0, magnitude, 1'b1} : 15'd0;
    for (int i = 0; i < 7; i++) begin
      sum = sum + (15'(magnitude[i]) << (2 * i));
      for (int j = i + 1; j < 7; j++) begin
        sum = sum + (15'(magnitude[i] & magnitude[j]) << (i + j + 1));
      end
    end
    return sum;
  endfunction

  // product of two 8-bit signed values modulo 2^16 from Baugh-Wooley partial
  // products: a*b = sum of the magnitude terms, with the terms of one sign bit
  // inverted, plus 2^8 - 2^15
  function automatic logic [15:0] product(input logic [7:0] a, input logic [7:0] b);
    logic [15:0] sum;
    logic term;
    sum = 16'(2 ** 8 + 2 ** 15);
    term = a[7] & b[7];
    sum = sum + (16'(term) << 14);
    for (int i = 0; i < 7; i++) begin
      for (int j = 0; j < 7; j++) begin
        term = a[i] & b[j];
        sum = sum + (16'(term) << (i + j));
      end
      term = ~(a[7] & b[i]);
      sum = sum + (16'(term) << (7 + i));
      term = ~(a[i] & b[7]);
      sum = sum + (16'(term) << (7 + i));
    end
    return sum;
  endfunction

  // FAST stage 1, minimum and maximum of every run of three circle pixels
  always_comb begin
    logic [15:0] less_next;
    logic [15:0] less_second;
    for (int i = 0; i < 16; i++) begin
      less_next[i] = circle_i[i] < circle_i[(i + 1) % 16];
      less_second[i] = circle_i[i] < circle_i[(i + 2) % 16];
    end
    for (int i = 0; i < 16; i++) begin
      fast_run_d.run_min[i] = min3(circle_i[i], circle_i[(i + 1) % 16], circle_i[(i + 2) % 16],
                                   less_next[i], less_second[i], less_next[(i + 1) % 16]);
      fast_run_d.run_max[i] = max3(circle_i[i], circle_i[(i + 1) % 16], circle_i[(i + 2) % 16],
                                   less_next[i], less_second[i], less_next[(i + 1) % 16]);
    end
  end

  orb_bank_reg #(
    .WIDTH($bits(fast_run_t))
  ) u_fast_run (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .group_en(group_en),
    .stall(stall),
    .d_i(fast_run_d),
    .q_o(fast_run_q)
  );

  // FAST stage 2, arcs of nine as three runs of three, and the best arc of
  // each quarter in each direction
  always_comb begin
    logic [15:0] min_less_three;
    logic [15:0] min_less_six;
    logic [15:0] max_less_three;
    logic [15:0] max_less_six;
    logic [15:0][7:0] bright;
    logic [15:0][7:0] dark;
    for (int i = 0; i < 16; i++) begin
      min_less_three[i] = fast_run_q.run_min[i] < fast_run_q.run_min[(i + 3) % 16];
      min_less_six[i] = fast_run_q.run_min[i] < fast_run_q.run_min[(i + 6) % 16];
      max_less_three[i] = fast_run_q.run_max[i] < fast_run_q.run_max[(i + 3) % 16];
      max_less_six[i] = fast_run_q.run_max[i] < fast_run_q.run_max[(i + 6) % 16];
    end
    for (int i = 0; i < 16; i++) begin
      bright[i] = min3(fast_run_q.run_min[i], fast_run_q.run_min[(i + 3) % 16],
                       fast_run_q.run_min[(i + 6) % 16],
                       min_less_three[i], min_less_six[i], min_less_three[(i + 3) % 16]);
      dark[i] = max3(fast_run_q.run_max[i], fast_run_q.run_max[(i + 3) % 16],
                     fast_run_q.run_max[(i + 6) % 16],
                     max_less_three[i], max_less_six[i], max_less_three[(i + 3) % 16]);
    end
    for (int k = 0; k < 4; k++) begin
      fast_best_d.bright[k] = extreme4(bright[4 * k +: 4], 1'b1);
      fast_best_d.dark[k] = extreme4(dark[4 * k +: 4], 1'b0);
    end
  end

  orb_bank_reg #(
    .WIDTH($bits(fast_best_t))
  ) u_fast_best (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .group_en(group_en),
    .stall(stall),
    .d_i(fast_best_d),
    .q_o(fast_best_q)
  );

  // FAST stage 3, score = max(0, bright - p - 1, p - dark - 1) over the four
  // best arcs of each direction, the largest margin picked from all 28 pairs
  always_comb begin
    logic [7:0][9:0] margin;
    logic [7:0][7:0] beats;
    logic [9:0] best;
    for (int k = 0; k < 4; k++) begin
      margin[k] = {2'b00, fast_best_q.bright[k]} + {2'b11, ~centre_i};
      margin[k + 4] = {2'b00, centre_i} + {2'b11, ~fast_best_q.dark[k]};
    end
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 8; j++) begin
        if (i < j) begin
          beats[i][j] = $signed(margin[i]) >= $signed(margin[j]);
        end else if (i > j) begin
          beats[i][j] = ~beats[j][i];
        end else begin
          beats[i][j] = 1'b1;
        end
      end
    end
    best = '0;
    for (int i = 0; i < 8; i++) begin
      best = best | ({10{&beats[i]}} & margin[i]);
    end
    score_d = best[9] ? 8'd0 : best[7:0];
  end

  orb_bank_reg #(
    .WIDTH(8)
  ) u_score (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .group_en(group_en),
    .stall(stall),
    .d_i(score_d),
    .q_o(score_q)
  );

  // the score waits a cycle for the Harris sums, whose column sums take two
  orb_bank_reg #(
    .WIDTH(8)
  ) u_score_late (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .group_en(group_en),
    .stall(stall),
    .d_i(score_q),
    .q_o(score_late_q)
  );

  assign score_o = score_late_q;

  // Sobel stage 1, horizontal smoothing and difference of every row over
  // this lane's column and the two before it
  always_comb begin
    for (int v = 0; v < 9; v++) begin
      sobel_d.smooth[v] = 10'(column_left_i[0][v]) + 10'({column_left_i[1][v], 1'b0}) + 10'(column_i[v]);
      sobel_d.diff[v] = 9'({1'b0, column_i[v]} - {1'b0, column_left_i[0][v]});
    end
  end

  orb_bank_reg #(
    .WIDTH($bits(sobel_t))
  ) u_sobel (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .group_en(group_en),
    .stall(stall),
    .d_i(sobel_d),
    .q_o(sobel_q)
  );

  // Sobel stage 2, gradients of the column before this lane's, shifted by 3
  always_comb begin
    for (int v = 0; v < 7; v++) begin
      logic signed [8:0] diff_above;
      logic signed [8:0] diff_centre;
      logic signed [8:0] diff_below;
      logic signed [10:0] gx;
      logic signed [10:0] gy;
      diff_above = sobel_q.diff[v];
      diff_centre = sobel_q.diff[v + 1];
      diff_below = sobel_q.diff[v + 2];
      gx = 11'(diff_above) + (11'(diff_centre) <<< 1) + 11'(diff_below);
      gy = $signed({1'b0, sobel_q.smooth[v + 2]}) - $signed({1'b0, sobel_q.smooth[v]});
      gradient_d.ix[v] = 8'(gx >>> 3);
      gradient_d.iy[v] = 8'(gy >>> 3);
    end
  end

  orb_bank_reg #(
    .WIDTH($bits(gradient_t))
  ) u_gradient (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .group_en(group_en),
    .stall(stall),
    .d_i(gradient_d),
    .q_o(gradient_q)
  );

  // products of each row; ix*iy lies in -16256..16384 and fits 16 bits
  always_comb begin
    for (int v = 0; v < 7; v++) begin
      /* verilator lint_off UNUSEDSIGNAL */
      logic [14:0] xx;
      logic [14:0] yy;
      /* verilator lint_on UNUSEDSIGNAL */
      xx = square(gradient_q.ix[v]);
      yy = square(gradient_q.iy[v]);
      product_d.xx[v] = {xx[14:2], xx[0]};
      product_d.yy[v] = {yy[14:2], yy[0]};
      product_d.xy[v] = product(gradient_q.ix[v], gradient_q.iy[v]);
    end
  end

  orb_bank_reg #(
    .WIDTH($bits(product_t))
  ) u_product (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .group_en(group_en),
    .stall(stall),
    .d_i(product_d),
    .q_o(product_q)
  );

  // column sums over rows y-7 to y-1, first as sum and carry words
  always_comb begin
    logic [6:0][20:0] xx;
    logic [6:0][20:0] yy;
    logic [6:0][20:0] xy;
    logic [1:0][20:0] xx_pair;
    logic [1:0][20:0] yy_pair;
    logic [1:0][20:0] xy_pair;
    for (int v = 0; v < 7; v++) begin
      xx[v] = 21'({product_q.xx[v][13:1], 1'b0, product_q.xx[v][0]});
      yy[v] = 21'({product_q.yy[v][13:1], 1'b0, product_q.yy[v][0]});
      xy[v] = 21'($signed(product_q.xy[v]));
    end
    xx_pair = compress7(xx);
    yy_pair = compress7(yy);
    xy_pair = compress7(xy);
    for (int w = 0; w < 2; w++) begin
      column_pair_d.xx[w] = 17'(xx_pair[w]);
      column_pair_d.yy[w] = 17'(yy_pair[w]);
      column_pair_d.xy[w] = 18'(xy_pair[w]);
    end
  end

  orb_bank_reg #(
    .WIDTH($bits(column_pair_t))
  ) u_column_pair (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .group_en(group_en),
    .stall(stall),
    .d_i(column_pair_d),
    .q_o(column_pair_q)
  );

  always_comb begin
    column_d.xx = column_pair_q.xx[0] + column_pair_q.xx[1];
    column_d.yy = column_pair_q.yy[0] + column_pair_q.yy[1];
    column_d.xy = column_pair_q.xy[0] + column_pair_q.xy[1];
  end

  orb_bank_reg #(
    .WIDTH($bits(column_t))
  ) u_column (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .group_en(group_en),
    .stall(stall),
    .d_i(column_d),
    .q_o(column_q)
  );

  assign column_xx_o = column_q.xx;
  assign column_yy_o = column_q.yy;
  assign column_xy_o = column_q.xy;

  // 7x7 window sums, kept as sum and carry words
  always_comb begin
    logic [6:0][20:0] xx;
    logic [6:0][20:0] yy;
    logic [6:0][20:0] xy;
    logic [1:0][20:0] xx_pair;
    logic [1:0][20:0] yy_pair;
    logic [1:0][20:0] xy_pair;
    for (int u = 0; u < 7; u++) begin
      xx[u] = 21'(window_xx_i[u]);
      yy[u] = 21'(window_yy_i[u]);
      xy[u] = 21'($signed(window_xy_i[u]));
    end
    xx_pair = compress7(xx);
    yy_pair = compress7(yy);
    xy_pair = compress7(xy);
    for (int w = 0; w < 2; w++) begin
      window_d.xx[w] = 20'(xx_pair[w]);
      window_d.yy[w] = 20'(yy_pair[w]);
      window_d.xy[w] = xy_pair[w];
    end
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

  assign window_xx_o = window_q.xx;
  assign window_xy_o = window_q.xy;
  assign window_yy_o = window_q.yy;

endmodule
