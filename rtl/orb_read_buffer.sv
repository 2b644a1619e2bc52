// Read data buffer

// Flop FIFO of read beats. A beat written at one edge can be read in the
// next cycle, with one write and one read a cycle. Space is reserved by the
// caller, so the buffer has no full flag.
module orb_read_buffer #(
  parameter int DEPTH = 32
) (
  input  logic         clk,
  input  logic         rst,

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
  logic pop;

  // write a beat
  always_ff @(posedge clk) begin
    if (wr_valid) begin
      data_q[wr_ptr_q[PTR_W-1:0]] <= wr_data;
      last_q[wr_ptr_q[PTR_W-1:0]] <= wr_last;
    end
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
  assign rd_data = data_q[rd_ptr_q[PTR_W-1:0]];
  assign rd_last = last_q[rd_ptr_q[PTR_W-1:0]];

endmodule
