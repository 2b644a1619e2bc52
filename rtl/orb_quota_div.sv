// Band quota divider

// Q = floor(2048 * (band + 1) / bands) by restoring division, one quotient
// bit a cycle, done 18 cycles after start. The divisor must hold until done.
module orb_quota_div
  import orb_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic start,
  input  logic [5:0] band,
  input  logic [6:0] bands,
  output logic done,
  output logic [11:0] quota
);

  localparam int STEPS = 18;

  logic [6:0] dividend_q;
  logic [6:0] remainder_q;
  logic [11:0] quotient_q;
  logic [4:0] step_q;
  logic busy_q;
  logic [7:0] trial;

  // shift the next dividend bit into the remainder; band + 1 comes first,
  // then the eleven zero bits of the factor 2048
  assign trial = {remainder_q, dividend_q[6]};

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
      dividend_q <= {1'b0, band} + 7'd1;
      remainder_q <= '0;
      quotient_q <= '0;
    end else if (busy_q) begin
      dividend_q <= dividend_q << 1;
      if (trial >= {1'b0, bands}) begin
        remainder_q <= 7'(trial - {1'b0, bands});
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
