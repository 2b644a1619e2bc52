// Single-port SRAM wrapper, 64x256 (fakeram7_64x256)

module orb_sram_64x256 (
  input  logic clk_i,
  input  logic ce_i,
  input  logic we_i,
  input  logic [5:0] addr_i,
  input  logic [255:0] wdata_i,
  output logic [255:0] rdata_o
);

  fakeram7_64x256 u_macro (
    .clk(clk_i),
    .ce_in(ce_i),
    .we_in(we_i),
    .addr_in(addr_i),
    .wd_in(wdata_i),
    .rd_out(rdata_o)
  );

endmodule
