// Single-port SRAM wrapper, 256x128 (fakeram_256x128)

module orb_sram_256x128 (
  input  logic clk_i,
  input  logic ce_i,
  input  logic we_i,
  input  logic [7:0] addr_i,
  input  logic [127:0] wdata_i,
  output logic [127:0] rdata_o
);

  fakeram_256x128 u_macro (
    .clk(clk_i),
    .ce_in(ce_i),
    .we_in(we_i),
    .addr_in(addr_i),
    .wd_in(wdata_i),
    .rd_out(rdata_o)
  );

endmodule
