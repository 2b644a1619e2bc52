// Single-port SRAM wrapper, 2048x39 (fakeram7_2048x39)

module orb_sram_2048x39 (
  input  logic clk_i,
  input  logic ce_i,
  input  logic we_i,
  input  logic [10:0] addr_i,
  input  logic [38:0] wdata_i,
  output logic [38:0] rdata_o
);

  fakeram7_2048x39 u_macro (
    .clk(clk_i),
    .ce_in(ce_i),
    .we_in(we_i),
    .addr_in(addr_i),
    .wd_in(wdata_i),
    .rd_out(rdata_o)
  );

endmodule
