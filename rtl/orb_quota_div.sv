// Band quota divider

// Q = floor(2048 * (band + 1) / ceil(height / 32)) by restoring division,
// one quotient bit a cycle, done 18 cycles after start.
module orb_quota_div
  import orb_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic start,
  input  logic [5:0] band,
  input  logic [SIZE_W-1:0] height,
  output logic done,
  output logic [11:0] quota
);

  localparam int STEPS = 18;

  logic [6:0] divisor_q;
  logic [17:0] dividend_q;
  logic [6:0] remainder_q;
  logic [11:0] quotient_q;
  logic [4:0] step_q;
  logic busy_q;
  logic [7:0] trial;
  logic [6:0] bands;

  // band count, ceil(height / 32)
  assign bands = 7'(({1'b0, height} + 13'd31) >> 5);

  // shift the next dividend bit into the remainder
  assign trial = {remainder_q, dividend_q[17]};

  always_ff @(posedge clk) begin
    if (rst) begin
      busy_q <= 1'b0;
      step_q <= '0;
    end else if (start) begin
      busy_q <= 1'b1;
      step_q <= '0;
    end else if (busy_q) begin
      step_q <= step_q + 5'd1;
      if (step_q == 5'(STEPS - 1)) begin
        busy_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      divisor_q <= bands;
      dividend_q <= 18'({1'b0, band} + 7'd1) << 11;
      remainder_q <= '0;
      quotient_q <= '0;
    end else if (busy_q) begin
      dividend_q <= dividend_q << 1;
      if (trial >= {1'b0, divisor_q}) begin
        remainder_q <= 7'(trial - {1'b0, divisor_q});
        quotient_q <= {quotient_q[10:0], 1'b1};
      end else begin
        remainder_q <= trial[6:0];
        quotient_q <= {quotient_q[10:0], 1'b0};
      end
    end
  end

  assign done = ~busy_q & ~start;
  assign quota = quotient_q;

endmodule
