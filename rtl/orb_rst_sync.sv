// Reset synchroniser, asynchronous assert, two-flop release

module orb_rst_sync (
  input  logic clk_i,
  input  logic rst_ni,
  input  logic test_mode_i,
  output logic rst_no
);

  logic meta_q;
  logic sync_q;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      meta_q <= 1'b0;
      sync_q <= 1'b0;
    end else begin
      meta_q <= 1'b1;
      sync_q <= meta_q;
    end
  end

  // bypass in test mode so that scan controls the reset directly
  assign rst_no = test_mode_i ? rst_ni : sync_q;

endmodule
