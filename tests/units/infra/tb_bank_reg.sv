// Bank register test

`timescale 1ps / 1ps

module tb_bank_reg;

  logic clk = 1'b0;

  always begin
    #470 clk = 1'b1;
    #471 clk = 1'b0;
  end

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  int errors = 0;
  int checks = 0;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      if (errors < 20) begin
        $display("  FAIL %s (cycle %0d)", what, cycle);
      end
    end
  endtask

  initial begin
    #1ms;
    $display("BENCH FAIL tb_bank_reg: watchdog");
    $fatal(1);
  end

  // two banks of each kind: 40 bits take two gates of 20
  localparam int WIDTH = 40;

  logic rst = 1'b0;
  logic group_en = 1'b0;
  logic stall = 1'b1;
  logic [WIDTH-1:0] d = '0;
  logic [WIDTH-1:0] plain_q;
  logic [WIDTH-1:0] reset_q;

  orb_bank_reg #(
    .WIDTH(WIDTH),
    .RESET(1'b0)
  ) u_plain (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .group_en(group_en),
    .stall(stall),
    .d_i(d),
    .q_o(plain_q)
  );

  orb_bank_reg #(
    .WIDTH(WIDTH),
    .RESET(1'b1)
  ) u_reset (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .group_en(group_en),
    .stall(stall),
    .d_i(d),
    .q_o(reset_q)
  );

  // drive inputs on the falling edge, sample after the rising edge
  task automatic step(input logic rst_v, input logic group_en_v, input logic stall_v,
                      input logic [WIDTH-1:0] d_v);
    @(negedge clk);
    rst = rst_v;
    group_en = group_en_v;
    stall = stall_v;
    d = d_v;
    @(posedge clk);
    #10;
  endtask

  initial begin
    logic [WIDTH-1:0] held;

    // load a known word through an open gate
    step(1'b0, 1'b1, 1'b0, 40'h12_3456_789a);
    check(plain_q == 40'h12_3456_789a, "open gate loads the plain bank");
    check(reset_q == 40'h12_3456_789a, "open gate loads the reset bank");

    // a closed gate holds: stall high, then group enable low
    step(1'b0, 1'b1, 1'b1, 40'hff_0000_ffff);
    check(plain_q == 40'h12_3456_789a, "stall holds the plain bank");
    check(reset_q == 40'h12_3456_789a, "stall holds the reset bank");
    step(1'b0, 1'b0, 1'b0, 40'hff_0000_ffff);
    check(plain_q == 40'h12_3456_789a, "group enable low holds the plain bank");
    check(reset_q == 40'h12_3456_789a, "group enable low holds the reset bank");

    // Reset passes a gate that the group enable and the stall keep closed:
    // a bank without reset loads its input, a bank with reset clears.
    step(1'b1, 1'b0, 1'b1, 40'h0f_f0f0_0f0f);
    check(plain_q == 40'h0f_f0f0_0f0f, "reset opens the plain bank's closed gate");
    check(reset_q == '0, "reset clears the reset bank behind a closed gate");
    step(1'b1, 1'b0, 1'b1, 40'ha5_5a5a_a5a5);
    check(plain_q == 40'ha5_5a5a_a5a5, "reset keeps the plain bank's gate open");
    check(reset_q == '0, "reset holds the reset bank at zero");

    // out of reset the closed gate holds again
    held = plain_q;
    step(1'b0, 1'b0, 1'b1, 40'h00_ffff_0000);
    check(plain_q == held, "closed gate holds after reset");
    check(reset_q == '0, "reset bank holds zero after reset");

    // each bank's gate: a word whose halves differ lands in both
    step(1'b0, 1'b1, 1'b0, 40'hc3_c3c3_3c3c);
    check(plain_q == 40'hc3_c3c3_3c3c, "both gates of the plain bank open");
    check(reset_q == 40'hc3_c3c3_3c3c, "both gates of the reset bank open");

    if (errors == 0 && checks == 14) begin
      $display("tb_bank_reg: %0d checks", checks);
      $display("BENCH PASS tb_bank_reg");
    end else begin
      $display("BENCH FAIL tb_bank_reg: %0d of %0d checks failed", errors, checks);
      $fatal(1);
    end
    $finish;
  end

endmodule
