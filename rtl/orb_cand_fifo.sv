// Candidate FIFO

// Eight entries, up to two pushed and one popped a cycle. Latency 1 cycle
// from push to head, throughput 1 entry a cycle out.
module orb_cand_fifo #(
  parameter int WIDTH = 41
) (
  input  logic clk,
  input  logic rst,

  // push side, entry 0 first
  input  logic [1:0] push_count,
  input  logic [WIDTH-1:0] push_data0,
  input  logic [WIDTH-1:0] push_data1,

  // pop side
  output logic head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic pop,
  output logic [3:0] count
);

  logic [WIDTH-1:0] entry_q [8];
  logic [2:0] write_ptr_q;
  logic [2:0] write_ptr_d;
  logic [2:0] read_ptr_q;
  logic [2:0] read_ptr_d;
  logic [3:0] count_q;
  logic [3:0] count_d;
  logic [2:0] write_next;

  assign write_next = write_ptr_q + 3'd1;

  // pointers and count
  always_comb begin
    write_ptr_d = write_ptr_q + 3'(push_count);
    read_ptr_d = read_ptr_q + 3'(pop);
    count_d = count_q + 4'(push_count) - 4'(pop);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr_q <= '0;
      read_ptr_q <= '0;
      count_q <= '0;
    end else begin
      write_ptr_q <= write_ptr_d;
      read_ptr_q <= read_ptr_d;
      count_q <= count_d;
    end
  end

  // storage
  always_ff @(posedge clk) begin
    if (push_count != 2'd0) begin
      entry_q[write_ptr_q] <= push_data0;
    end
    if (push_count == 2'd2) begin
      entry_q[write_next] <= push_data1;
    end
  end

  assign head_valid = count_q != 4'd0;
  assign head_data = entry_q[read_ptr_q];
  assign count = count_q;

endmodule
