// Clock gate wrapper (ASAP7 ICG)

module orb_icg (
  input  logic clk_i,
  input  logic en_i,
  input  logic test_en_i,
  output logic gclk_o
);

  ICGx1_ASAP7_75t_R u_icg (
    .CLK(clk_i),
    .ENA(en_i),
    .SE(test_en_i),
    .GCLK(gclk_o)
  );

endmodule
