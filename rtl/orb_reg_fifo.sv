// Register FIFO, one push and one pop per cycle

module orb_reg_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // core clock, group enable
  input  logic core_clk,
  input  logic group_en,

  // write side
  input  logic push_valid,
  output logic push_ready,
  input  logic [WIDTH-1:0] push_data,

  // read side
  output logic pop_valid,
  input  logic pop_ready,
  output logic [WIDTH-1:0] pop_data
);

  localparam int PTR_W = $clog2(DEPTH);

  logic [WIDTH-1:0] entry_q [DEPTH];
  logic [PTR_W-1:0] write_ptr_q;
  logic [PTR_W-1:0] read_ptr_q;
  logic [PTR_W:0] count_q;
  logic push;
  logic pop;

  // check depth
  if (DEPTH < 2 || (DEPTH & (DEPTH - 1)) != 0) begin : g_depth_check
    $error("orb_reg_fifo: DEPTH must be a power of two, at least 2");
  end

  // handshakes
  assign push_ready = (count_q != (PTR_W + 1)'(DEPTH));
  assign pop_valid = (count_q != '0);
  assign pop_data = entry_q[read_ptr_q];
  assign push = push_valid & push_ready;
  assign pop = pop_valid & pop_ready;

  // pointers and count
  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr_q <= '0;
      read_ptr_q <= '0;
      count_q <= '0;
    end else begin
      if (push) begin
        write_ptr_q <= write_ptr_q + 1'b1;
      end
      if (pop) begin
        read_ptr_q <= read_ptr_q + 1'b1;
      end
      if (push && !pop) begin
        count_q <= count_q + 1'b1;
      end else if (pop && !push) begin
        count_q <= count_q - 1'b1;
      end
    end
  end

  // entries, each held by clock gates
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    orb_bank_reg #(
      .WIDTH(WIDTH)
    ) u_entry (
      .clk(core_clk),
      .rst(rst),
      .scan_en(scan_en),
      .group_en(group_en),
      .stall(~(push & (write_ptr_q == PTR_W'(e)))),
      .d_i(push_data),
      .q_o(entry_q[e])
    );
  end

endmodule
