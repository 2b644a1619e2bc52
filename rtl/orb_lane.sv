// Detector lane, score in 3 cycles and Harris terms in 5, one pixel a cycle

module orb_lane (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic stall,

  // window, stage 1: circle and centre of the FAST pixel, and the newest column
  // (rows y-8 to y) for the gradients
  input  logic [15:0][7:0] circle_i,
  input  logic [7:0] centre_i,
  input  logic [8:0][7:0] column_i,

  // smoothed and differenced column, stage 2: this lane's column, the
  // smoothed column two before it and the differenced columns one and two before
  output logic [6:0][9:0] smooth_o,
  output logic [6:0][8:0] diff_o,
  input  logic [6:0][9:0] smooth_left_i,
  input  logic [1:0][6:0][8:0] diff_left_i,

  // column sums, stage 5: this lane's, and the seven of its window
  output logic [16:0] column_xx_o,
  output logic [16:0] column_yy_o,
  output logic [17:0] column_xy_o,
  input  logic [6:0][16:0] window_xx_i,
  input  logic [6:0][16:0] window_yy_i,
  input  logic [6:0][17:0] window_xy_i,

  // FAST score, stage 4
  output logic [7:0] score_o,

  // Harris terms a = Sxx >> 4, b = Sxy >>> 4 and c = Syy >> 4, stage 6
  output logic [15:0] harris_a_o,
  output logic [16:0] harris_b_o,
  output logic [15:0] harris_c_o
);

  typedef struct packed {
    logic [15:0][7:0] arc_min;
    logic [15:0][7:0] arc_max;
    logic [7:0] centre;
  } fast_arc_t;

  typedef struct packed {
    logic [3:0][7:0] bright;
    logic [3:0][7:0] dark;
    logic [7:0] centre;
  } fast_best_t;

  typedef struct packed {
    logic [6:0][9:0] smooth;
    logic [6:0][8:0] diff;
  } sobel_t;

  typedef struct packed {
    logic [6:0][7:0] ix;
    logic [6:0][7:0] iy;
  } gradient_t;

  typedef struct packed {
    logic [3:0][15:0] xx;
    logic [3:0][15:0] yy;
    logic [3:0][16:0] xy;
  } product_t;

  typedef struct packed {
    logic [16:0] xx;
    logic [16:0] yy;
    logic [17:0] xy;
  } column_t;

  typedef struct packed {
    logic [19:0] xx;
    logic [19:0] yy;
    logic [20:0] xy;
  } window_t;

  fast_arc_t fast_arc_d;
  fast_arc_t fast_arc_q;
  fast_best_t fast_best_d;
  fast_best_t fast_best_q;
  logic [7:0] score_d;
  logic [7:0] score_q;
  sobel_t sobel_d;
  sobel_t sobel_q;
  gradient_t gradient_d;
  gradient_t gradient_q;
  product_t product_d;
  product_t product_q;
  column_t column_d;
  column_t column_q;
  window_t window_d;
  window_t window_q;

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

  // product of two 8-bit signed values modulo 2^17 from Baugh-Wooley partial
  // products: a*b = sum of the magnitude terms, with the terms of one sign bit
  // inverted, plus 2^8 - 2^15
  function automatic logic [16:0] product(input logic [7:0] a, input logic [7:0] b);
    logic [16:0] sum;
    logic term;
    sum = 17'(2 ** 17 + 2 ** 8 - 2 ** 15);
    term = a[7] & b[7];
    sum = sum + (17'(term) << 14);
    for (int i = 0; i < 7; i++) begin
      for (int j = 0; j < 7; j++) begin
        term = a[i] & b[j];
        sum = sum + (17'(term) << (i + j));
      end
      term = ~(a[7] & b[i]);
      sum = sum + (17'(term) << (7 + i));
      term = ~(a[i] & b[7]);
      sum = sum + (17'(term) << (7 + i));
    end
    return sum;
  endfunction

  // FAST stage 1, minimum and maximum of every arc of eight
  always_comb begin
    logic [15:0][7:0] min2;
    logic [15:0][7:0] max2;
    logic [15:0][7:0] min4;
    logic [15:0][7:0] max4;
    for (int i = 0; i < 16; i++) begin
      if (circle_i[i] < circle_i[(i + 1) % 16]) begin
        min2[i] = circle_i[i];
        max2[i] = circle_i[(i + 1) % 16];
      end else begin
        min2[i] = circle_i[(i + 1) % 16];
        max2[i] = circle_i[i];
      end
    end
    for (int i = 0; i < 16; i++) begin
      min4[i] = (min2[i] < min2[(i + 2) % 16]) ? min2[i] : min2[(i + 2) % 16];
      max4[i] = (max2[i] > max2[(i + 2) % 16]) ? max2[i] : max2[(i + 2) % 16];
    end
    for (int i = 0; i < 16; i++) begin
      fast_arc_d.arc_min[i] = (min4[i] < min4[(i + 4) % 16]) ? min4[i] : min4[(i + 4) % 16];
      fast_arc_d.arc_max[i] = (max4[i] > max4[(i + 4) % 16]) ? max4[i] : max4[(i + 4) % 16];
    end
    fast_arc_d.centre = centre_i;
  end

  orb_bank_reg #(
    .WIDTH($bits(fast_arc_t))
  ) u_fast_arc (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .stall(stall),
    .d_i(fast_arc_d),
    .q_o(fast_arc_q)
  );

  // FAST stage 2, arcs of nine and the best four in each direction
  always_comb begin
    logic [15:0][7:0] bright;
    logic [15:0][7:0] dark;
    for (int i = 0; i < 16; i++) begin
      bright[i] = (fast_arc_q.arc_min[i] < fast_arc_q.arc_min[(i + 1) % 16])
                ? fast_arc_q.arc_min[i] : fast_arc_q.arc_min[(i + 1) % 16];
      dark[i] = (fast_arc_q.arc_max[i] > fast_arc_q.arc_max[(i + 1) % 16])
              ? fast_arc_q.arc_max[i] : fast_arc_q.arc_max[(i + 1) % 16];
    end
    for (int width = 8; width >= 4; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        bright[i] = (bright[i] > bright[i + width]) ? bright[i] : bright[i + width];
        dark[i] = (dark[i] < dark[i + width]) ? dark[i] : dark[i + width];
      end
    end
    fast_best_d.bright = bright[3:0];
    fast_best_d.dark = dark[3:0];
    fast_best_d.centre = fast_arc_q.centre;
  end

  orb_bank_reg #(
    .WIDTH($bits(fast_best_t))
  ) u_fast_best (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .stall(stall),
    .d_i(fast_best_d),
    .q_o(fast_best_q)
  );

  // FAST stage 3, score = max(0, bright - p - 1, p - dark - 1) over the four
  // best arcs of each direction
  always_comb begin
    logic [7:0][9:0] margin;
    for (int k = 0; k < 4; k++) begin
      margin[k] = {2'b00, fast_best_q.bright[k]} + {2'b11, ~fast_best_q.centre};
      margin[k + 4] = {2'b00, fast_best_q.centre} + {2'b11, ~fast_best_q.dark[k]};
    end
    for (int width = 4; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        if ($signed(margin[i + width]) > $signed(margin[i])) begin
          margin[i] = margin[i + width];
        end
      end
    end
    score_d = margin[0][9] ? 8'd0 : margin[0][7:0];
  end

  orb_bank_reg #(
    .WIDTH(8)
  ) u_score (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .stall(stall),
    .d_i(score_d),
    .q_o(score_q)
  );

  assign score_o = score_q;

  // Sobel stage 1, vertical smoothing and difference of the newest column
  always_comb begin
    for (int v = 0; v < 7; v++) begin
      sobel_d.smooth[v] = 10'(column_i[v]) + 10'({column_i[v + 1], 1'b0}) + 10'(column_i[v + 2]);
      sobel_d.diff[v] = 9'({1'b0, column_i[v + 2]} - {1'b0, column_i[v]});
    end
  end

  orb_bank_reg #(
    .WIDTH($bits(sobel_t))
  ) u_sobel (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .stall(stall),
    .d_i(sobel_d),
    .q_o(sobel_q)
  );

  assign smooth_o = sobel_q.smooth;
  assign diff_o = sobel_q.diff;

  // Sobel stage 2, gradients of the column before this lane's, shifted by 3
  always_comb begin
    for (int v = 0; v < 7; v++) begin
      logic signed [8:0] diff_far;
      logic signed [8:0] diff_near;
      logic signed [8:0] diff_own;
      logic signed [10:0] gx;
      logic signed [10:0] gy;
      diff_far = diff_left_i[0][v];
      diff_near = diff_left_i[1][v];
      diff_own = sobel_q.diff[v];
      gx = $signed({1'b0, sobel_q.smooth[v]}) - $signed({1'b0, smooth_left_i[v]});
      gy = 11'(diff_far) + (11'(diff_near) <<< 1) + 11'(diff_own);
      gradient_d.ix[v] = 8'(gx >>> 3);
      gradient_d.iy[v] = 8'(gy >>> 3);
    end
  end

  orb_bank_reg #(
    .WIDTH($bits(gradient_t))
  ) u_gradient (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .stall(stall),
    .d_i(gradient_d),
    .q_o(gradient_q)
  );

  // products of rows 2k and 2k+1, summed in pairs; ix*iy of a pair reaches
  // 2*128*128, so the cross pair has 17 bits
  always_comb begin
    product_d = '0;
    for (int v = 0; v < 7; v++) begin
      product_d.xx[v / 2] = product_d.xx[v / 2] + 16'(square(gradient_q.ix[v]));
      product_d.yy[v / 2] = product_d.yy[v / 2] + 16'(square(gradient_q.iy[v]));
      product_d.xy[v / 2] = product_d.xy[v / 2] + product(gradient_q.ix[v], gradient_q.iy[v]);
    end
  end

  orb_bank_reg #(
    .WIDTH($bits(product_t))
  ) u_product (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .stall(stall),
    .d_i(product_d),
    .q_o(product_q)
  );

  // column sums over rows y-7 to y-1
  always_comb begin
    column_d = '0;
    for (int k = 0; k < 4; k++) begin
      column_d.xx = column_d.xx + 17'(product_q.xx[k]);
      column_d.yy = column_d.yy + 17'(product_q.yy[k]);
      column_d.xy = column_d.xy + 18'($signed(product_q.xy[k]));
    end
  end

  orb_bank_reg #(
    .WIDTH($bits(column_t))
  ) u_column (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .stall(stall),
    .d_i(column_d),
    .q_o(column_q)
  );

  assign column_xx_o = column_q.xx;
  assign column_yy_o = column_q.yy;
  assign column_xy_o = column_q.xy;

  // 7x7 window sums
  always_comb begin
    window_d = '0;
    for (int u = 0; u < 7; u++) begin
      window_d.xx = window_d.xx + 20'(window_xx_i[u]);
      window_d.yy = window_d.yy + 20'(window_yy_i[u]);
      window_d.xy = window_d.xy + 21'($signed(window_xy_i[u]));
    end
  end

  orb_bank_reg #(
    .WIDTH($bits(window_t))
  ) u_window (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .stall(stall),
    .d_i(window_d),
    .q_o(window_q)
  );

  assign harris_a_o = window_q.xx[19:4];
  assign harris_b_o = window_q.xy[20:4];
  assign harris_c_o = window_q.yy[19:4];

endmodule
