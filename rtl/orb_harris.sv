// Harris response, 4 + INTERVAL cycles, one candidate every INTERVAL cycles

module orb_harris
  import orb_pkg::*;
#(
  // least number of enabled cycles between two candidates: 2 shares the
  // slice multipliers over two cycles, 1 takes a candidate every cycle
  parameter int INTERVAL = 1
) (
  input  logic rst,
  input  logic scan_en,
  input  logic stall,

  // core clock, group enable
  input  logic core_clk,
  input  logic group_en,

  // candidate with its terms a = Sxx >> 4, b = Sxy >>> 4, c = Syy >> 4
  input  logic valid_i,
  input  logic [10:0] x_i,
  input  logic [10:0] y_i,
  input  logic high_i,
  input  logic [15:0] a_i,
  input  logic [16:0] b_i,
  input  logic [15:0] c_i,

  // candidate with its response, 4 + INTERVAL cycles later
  output logic valid_o,
  output cand_t cand_o
);

  localparam int STAGES = 4 + INTERVAL;

  // r = a*c - b*b - ((5*tr*tr) >> 7), response = saturate(r >>> 12)
  localparam int RESPONSE_SHIFT = 12;
  localparam int K_SHIFT = 7;

  typedef struct packed {
    logic [10:0] x;
    logic high;
  } place_t;

  typedef struct packed {
    logic [15:0] a;
    logic [15:0] c;
    logic [15:0] cross_mag;
    logic [16:0] trace;
  } term_t;

  // slice products, in the two groups that can share the multipliers
  typedef struct packed {
    logic [15:0] ac_high;
    logic [15:0] ac_cross_high;
    logic [15:0] ac_cross_low;
    logic [15:0] ac_low;
    logic [16:0] tt_mid;
  } partial_first_t;

  typedef struct packed {
    logic [15:0] bb_high;
    logic [15:0] bb_mid;
    logic [15:0] bb_low;
    logic [15:0] tt_high;
    logic [17:0] tt_low;
  } partial_second_t;

  typedef struct packed {
    logic [31:0] ac;
    logic [31:0] bb;
    logic [33:0] tt;
  } product_t;

  typedef struct packed {
    logic [32:0] det;
    logic [28:0] penalty;
  } difference_t;

  logic [STAGES-1:0] valid_d;
  logic [STAGES-1:0] valid_q;
  logic hold_en;
  logic first_en;
  logic row_en;
  logic [10:0] row_q;
  place_t place_first_q;
  place_t [3:0] place_d;
  place_t [3:0] place_q;
  term_t term_d;
  term_t term_q;
  partial_first_t partial_first_d;
  partial_first_t partial_first_q;
  partial_second_t partial_second_d;
  partial_second_t partial_second_q;
  product_t product_d;
  product_t product_q;
  difference_t difference_d;
  difference_t difference_q;
  logic signed [15:0] response_d;
  logic signed [15:0] response_q;

  // three words to two, sum and carry, modulo 2^34
  function automatic logic [1:0][33:0] compress(input logic [33:0] a, input logic [33:0] b, input logic [33:0] c);
    compress[0] = a ^ b ^ c;
    compress[1] = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // Register enables. With INTERVAL 2 the terms and the position are held
  // from one candidate to the next, and the first slice group loads in the
  // cycle after the terms, the second in the cycle after that.
  if (INTERVAL == 2) begin : g_hold
    assign hold_en = group_en & valid_i;
    assign first_en = group_en & valid_q[0];

    // a candidate right after another would load the terms in use
    always_ff @(posedge core_clk) begin
      if (!rst && group_en && !stall && valid_i)
        assert (!valid_q[0]) else $error("orb_harris: candidates in consecutive cycles");
    end
  end else begin : g_flow
    assign hold_en = group_en;
    assign first_en = group_en;
  end

  // valid and column travel with the terms
  assign valid_d = {valid_q[STAGES-2:0], valid_i};
  assign place_d = {place_q[2:0], place_first_q};

  // Every candidate in the pipeline lies in the row of the newest one: the
  // tile rule leaves at least 37 columns between candidates of two rows,
  // more than the pipeline holds at any lane count.
  assign row_en = group_en & valid_i;

  always_ff @(posedge core_clk) begin
    if (!rst && group_en && !stall && valid_i && (|valid_q))
      assert (y_i == row_q) else $error("orb_harris: candidates of two rows in the pipeline");
  end

  orb_bank_reg #(
    .WIDTH(11)
  ) u_row (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .group_en(row_en),
    .stall(stall),
    .d_i(y_i),
    .q_o(row_q)
  );

  orb_bank_reg #(
    .WIDTH(STAGES),
    .RESET(1'b1)
  ) u_valid (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .group_en(group_en),
    .stall(stall),
    .d_i(valid_d),
    .q_o(valid_q)
  );

  orb_bank_reg #(
    .WIDTH($bits(place_t))
  ) u_place_first (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .group_en(hold_en),
    .stall(stall),
    .d_i({x_i, high_i}),
    .q_o(place_first_q)
  );

  orb_bank_reg #(
    .WIDTH($bits(place_d))
  ) u_place (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .group_en(group_en),
    .stall(stall),
    .d_i(place_d),
    .q_o(place_q)
  );

  // trace and magnitude of b; |b| <= 50176 fits 16 bits
  always_comb begin
    term_d.a = a_i;
    term_d.c = c_i;
    term_d.cross_mag = b_i[16] ? 16'(-b_i) : b_i[15:0];
    term_d.trace = 17'(a_i) + 17'(c_i);
  end

  orb_bank_reg #(
    .WIDTH($bits(term_t))
  ) u_term (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .group_en(hold_en),
    .stall(stall),
    .d_i(term_d),
    .q_o(term_q)
  );

  // partial products on 8-bit and 9-bit slices
  if (INTERVAL == 2) begin : g_shared
    logic second;
    logic [3:0][7:0] left;
    logic [3:0][7:0] right;
    logic [3:0][15:0] narrow;
    logic [8:0] wide_left;
    logic [17:0] wide;

    // Five multipliers: the first group (a*c, tr*tr middle) in the cycle
    // after the terms load, the second (b*b, tr*tr high and low) in the next.
    assign second = valid_q[1];

    always_comb begin
      left[0] = second ? term_q.cross_mag[15:8] : term_q.a[15:8];
      right[0] = second ? term_q.cross_mag[15:8] : term_q.c[15:8];
      left[1] = second ? term_q.cross_mag[15:8] : term_q.a[15:8];
      right[1] = second ? term_q.cross_mag[7:0] : term_q.c[7:0];
      left[2] = second ? term_q.cross_mag[7:0] : term_q.a[7:0];
      right[2] = second ? term_q.cross_mag[7:0] : term_q.c[15:8];
      left[3] = second ? term_q.trace[16:9] : term_q.a[7:0];
      right[3] = second ? term_q.trace[16:9] : term_q.c[7:0];
      wide_left = second ? term_q.trace[8:0] : {1'b0, term_q.trace[16:9]};
      for (int m = 0; m < 4; m++) begin
        narrow[m] = left[m] * right[m];
      end
      wide = wide_left * term_q.trace[8:0];

      partial_first_d.ac_high = narrow[0];
      partial_first_d.ac_cross_high = narrow[1];
      partial_first_d.ac_cross_low = narrow[2];
      partial_first_d.ac_low = narrow[3];
      partial_first_d.tt_mid = 17'(wide);
      partial_second_d.bb_high = narrow[0];
      partial_second_d.bb_mid = narrow[1];
      partial_second_d.bb_low = narrow[2];
      partial_second_d.tt_high = narrow[3];
      partial_second_d.tt_low = wide;
    end
  end else begin : g_full
    always_comb begin
      partial_first_d.ac_high = term_q.a[15:8] * term_q.c[15:8];
      partial_first_d.ac_cross_high = term_q.a[15:8] * term_q.c[7:0];
      partial_first_d.ac_cross_low = term_q.a[7:0] * term_q.c[15:8];
      partial_first_d.ac_low = term_q.a[7:0] * term_q.c[7:0];
      partial_first_d.tt_mid = term_q.trace[16:9] * term_q.trace[8:0];
      partial_second_d.bb_high = term_q.cross_mag[15:8] * term_q.cross_mag[15:8];
      partial_second_d.bb_mid = term_q.cross_mag[15:8] * term_q.cross_mag[7:0];
      partial_second_d.bb_low = term_q.cross_mag[7:0] * term_q.cross_mag[7:0];
      partial_second_d.tt_high = term_q.trace[16:9] * term_q.trace[16:9];
      partial_second_d.tt_low = term_q.trace[8:0] * term_q.trace[8:0];
    end
  end

  orb_bank_reg #(
    .WIDTH($bits(partial_first_t))
  ) u_partial_first (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .group_en(first_en),
    .stall(stall),
    .d_i(partial_first_d),
    .q_o(partial_first_q)
  );

  orb_bank_reg #(
    .WIDTH($bits(partial_second_t))
  ) u_partial_second (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .group_en(group_en),
    .stall(stall),
    .d_i(partial_second_d),
    .q_o(partial_second_q)
  );

  // full products a*c, b*b and tr*tr, each from one level of 3:2
  // compression and a carry-propagate add
  always_comb begin
    logic [1:0][33:0] ac;
    logic [1:0][33:0] bb;
    logic [1:0][33:0] tt;
    ac = compress(34'(partial_first_q.ac_cross_high) << 8, 34'(partial_first_q.ac_cross_low) << 8,
                  (34'(partial_first_q.ac_high) << 16) | 34'(partial_first_q.ac_low));
    bb = compress(34'(partial_second_q.bb_high) << 16, 34'(partial_second_q.bb_mid) << 9,
                  34'(partial_second_q.bb_low));
    tt = compress(34'(partial_second_q.tt_high) << 18, 34'(partial_first_q.tt_mid) << 10,
                  34'(partial_second_q.tt_low));
    product_d.ac = 32'(ac[0] + ac[1]);
    product_d.bb = 32'(bb[0] + bb[1]);
    product_d.tt = tt[0] + tt[1];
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

  // determinant and the k*tr*tr term
  always_comb begin
    logic [35:0] five_tt;
    five_tt = (36'(product_q.tt) << 2) + 36'(product_q.tt);
    difference_d.det = 33'(product_q.ac) - 33'(product_q.bb);
    difference_d.penalty = 29'(five_tt >> K_SHIFT);
  end

  orb_bank_reg #(
    .WIDTH($bits(difference_t))
  ) u_difference (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .group_en(group_en),
    .stall(stall),
    .d_i(difference_d),
    .q_o(difference_q)
  );

  // response, saturated to 16 bits
  always_comb begin
    logic signed [33:0] r;
    logic signed [21:0] scaled;
    r = 34'($signed(difference_q.det)) - $signed({5'd0, difference_q.penalty});
    scaled = 22'(r >>> RESPONSE_SHIFT);
    if (scaled > 22'sd32767) begin
      response_d = 16'sh7fff;
    end else if (scaled < -22'sd32768) begin
      response_d = 16'sh8000;
    end else begin
      response_d = 16'(scaled);
    end
  end

  orb_bank_reg #(
    .WIDTH(16)
  ) u_response (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .group_en(group_en),
    .stall(stall),
    .d_i(response_d),
    .q_o(response_q)
  );

  // outputs
  assign valid_o = valid_q[STAGES-1];
  assign cand_o.high = place_q[3].high;
  assign cand_o.resp = response_q;
  assign cand_o.y = row_q;
  assign cand_o.x = place_q[3].x;

endmodule
