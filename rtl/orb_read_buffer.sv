// Read data buffer

// Flop FIFO of read beats. A beat written at one edge can be read in the
// next cycle, with one write and one read a cycle. Space is reserved by the
// caller, so the buffer has no full flag.
module orb_read_buffer #(
  parameter int DEPTH = 32
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // core clock, group enable
  input  logic         core_clk,
  input  logic         group_en,

  // write side
  input  logic         wr_valid,
  input  logic [127:0] wr_data,
  input  logic         wr_last,

  // read side
  output logic         rd_valid,
  input  logic         rd_ready,
  output logic [127:0] rd_data,
  output logic         rd_last
);

  localparam int PTR_W = $clog2(DEPTH);

  logic [127:0] data_q [DEPTH];
  logic [DEPTH-1:0] last_q;
  logic [PTR_W:0] wr_ptr_q;
  logic [PTR_W:0] rd_ptr_q;
  logic [DEPTH-1:0] rd_select_q;
  logic pop;

  // write a beat, each entry loaded through its own clock gates
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_hold;

    assign entry_hold = !(wr_valid && (wr_ptr_q[PTR_W-1:0] == PTR_W'(i)));

    orb_bank_reg #(
      .WIDTH(129)
    ) u_entry (
      .clk(core_clk),
      .rst(rst),
      .scan_en(scan_en),
      .group_en(group_en),
      .stall(entry_hold),
      .d_i({wr_last, wr_data}),
      .q_o({last_q[i], data_q[i]})
    );
  end

  // pointers, one wrap bit above the index
  assign pop = rd_valid && rd_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_ptr_q <= '0;
      rd_ptr_q <= '0;
    end else begin
      wr_ptr_q <= wr_ptr_q + (PTR_W + 1)'(wr_valid);
      rd_ptr_q <= rd_ptr_q + (PTR_W + 1)'(pop);
    end
  end

  assign rd_valid = (wr_ptr_q != rd_ptr_q);

  // One-hot copy of the read index, so the output is an AND-OR of the
  // entries one gate level from the select flops, which is smaller and
  // faster than a 32-to-1 multiplexer tree on the pixel path.
  always_ff @(posedge clk) begin
    if (rst) begin
      rd_select_q <= DEPTH'(1);
    end else if (pop) begin
      rd_select_q <= {rd_select_q[DEPTH-2:0], rd_select_q[DEPTH-1]};
    end
  end

  always_comb begin
    rd_data = '0;
    rd_last = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      rd_data = rd_data | (data_q[i] & {128{rd_select_q[i]}});
      rd_last = rd_last | (last_q[i] & rd_select_q[i]);
    end
  end

endmodule
