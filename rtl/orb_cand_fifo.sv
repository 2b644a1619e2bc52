// Candidate FIFO

// DEPTH entries, up to SLOTS pushed and one popped a cycle. Latency 1 cycle
// from push to head, throughput 1 entry a cycle out.
module orb_cand_fifo #(
  parameter int WIDTH = 41,
  parameter int DEPTH = 8,
  parameter int SLOTS = 2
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

  localparam int PTR_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [WIDTH-1:0] entry_q [DEPTH];
  logic [PTR_W-1:0] write_ptr_q;
  logic [PTR_W-1:0] write_ptr_d;
  logic [PTR_W-1:0] read_ptr_q;
  logic [PTR_W-1:0] read_ptr_d;
  logic [COUNT_W-1:0] count_q;
  logic [COUNT_W-1:0] count_d;

  // pointer plus 0 to 2, modulo the depth
  function automatic logic [PTR_W-1:0] advance(input logic [PTR_W-1:0] pointer, input logic [1:0] step);
    logic [PTR_W:0] sum;
    sum = {1'b0, pointer} + (PTR_W + 1)'(step);
    if (sum >= (PTR_W + 1)'(DEPTH)) begin
      sum = sum - (PTR_W + 1)'(DEPTH);
    end
    return sum[PTR_W-1:0];
  endfunction

  // pointers and count
  always_comb begin
    write_ptr_d = advance(write_ptr_q, push_count);
    read_ptr_d = advance(read_ptr_q, {1'b0, pop});
    count_d = count_q + COUNT_W'(push_count) - COUNT_W'(pop);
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
  if (SLOTS == 2) begin : g_two_slots
    logic [PTR_W-1:0] write_next;

    assign write_next = advance(write_ptr_q, 2'd1);

    always_ff @(posedge clk) begin
      if (push_count != 2'd0) begin
        entry_q[write_ptr_q] <= push_data0;
      end
      if (push_count == 2'd2) begin
        entry_q[write_next] <= push_data1;
      end
    end
  end else begin : g_one_slot
    logic [WIDTH-1:0] data1_unused;

    assign data1_unused = push_data1;

    always_ff @(posedge clk) begin
      if (push_count[0]) begin
        entry_q[write_ptr_q] <= push_data0;
      end
    end
  end

  assign head_valid = count_q != '0;
  assign head_data = entry_q[read_ptr_q];
  assign count = 4'(count_q);

endmodule
