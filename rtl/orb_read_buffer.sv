// Read data buffer

// Flop FIFO of read beats, any depth from 2. A beat written at one edge can
// be read in the next cycle, with one write and one read a cycle. Space is
// reserved by the caller, so the buffer has no full flag.
module orb_read_buffer #(
  parameter int DEPTH = 14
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

  // read side
  output logic         rd_valid,
  input  logic         rd_ready,
  output logic [127:0] rd_data
);

  localparam int INDEX_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [127:0] data_q [DEPTH];
  logic [INDEX_W-1:0] wr_index_q;
  logic [COUNT_W-1:0] count_q;
  logic [DEPTH-1:0] rd_select_q;
  logic pop;

  // write a beat, each entry loaded through its own clock gates
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_hold;

    assign entry_hold = !(wr_valid && (wr_index_q == INDEX_W'(i)));

    orb_bank_reg #(
      .WIDTH(128)
    ) u_entry (
      .clk(core_clk),
      .rst(rst),
      .scan_en(scan_en),
      .group_en(group_en),
      .stall(entry_hold),
      .d_i(wr_data),
      .q_o(data_q[i])
    );
  end

  // write index modulo the depth, and the beats held
  assign pop = rd_valid && rd_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_index_q <= '0;
      count_q <= '0;
    end else begin
      if (wr_valid) begin
        wr_index_q <= (wr_index_q == INDEX_W'(DEPTH - 1)) ? '0 : wr_index_q + INDEX_W'(1);
      end
      count_q <= count_q + COUNT_W'(wr_valid) - COUNT_W'(pop);
    end
  end

  assign rd_valid = (count_q != '0);

  // One-hot read index, so the output is an AND-OR of the entries one gate
  // level from the select flops, which is smaller and faster than a
  // multiplexer tree on the pixel path.
  always_ff @(posedge clk) begin
    if (rst) begin
      rd_select_q <= DEPTH'(1);
    end else if (pop) begin
      rd_select_q <= {rd_select_q[DEPTH-2:0], rd_select_q[DEPTH-1]};
    end
  end

  always_comb begin
    rd_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      rd_data = rd_data | (data_q[i] & {128{rd_select_q[i]}});
    end
  end

endmodule
