// Register bank held by the stall, one cycle

// Each bank's gate takes the free-running clock and opens when the group
// enable is high and the stall low, or in reset.
module orb_bank_reg #(
  parameter int WIDTH = 1,
  parameter bit RESET = 1'b0
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic group_en,
  input  logic stall,
  input  logic [WIDTH-1:0] d_i,
  output logic [WIDTH-1:0] q_o
);

  // One clock gate for at most 32 bits, so the stall reaches gate enables
  // only and a gate with its flops fits the 100 ps of the insertion budget.
  // The bits are shared evenly between the gates.
  localparam int BANK_BITS_MAX = 32;
  localparam int NUM_BANKS = (WIDTH + BANK_BITS_MAX - 1) / BANK_BITS_MAX;

  logic bank_en;

  // reset passes a closed gate
  assign bank_en = (group_en & ~stall) | rst;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    localparam int LOW = b * WIDTH / NUM_BANKS;
    localparam int HIGH = (b + 1) * WIDTH / NUM_BANKS - 1;

    logic bank_clk;
    logic [HIGH-LOW:0] bank_q;

    orb_icg u_gate (
      .clk_i(clk),
      .en_i(bank_en),
      .test_en_i(scan_en),
      .gclk_o(bank_clk)
    );

    if (RESET) begin : g_reset
      always_ff @(posedge bank_clk) begin
        if (rst) begin
          bank_q <= '0;
        end else begin
          bank_q <= d_i[HIGH:LOW];
        end
      end
    end else begin : g_plain
      always_ff @(posedge bank_clk) begin
        bank_q <= d_i[HIGH:LOW];
      end
    end

    assign q_o[HIGH:LOW] = bank_q;
  end

endmodule
