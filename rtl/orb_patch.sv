// Double-buffered smoothed patch in two copies, read data one cycle after the read

module orb_patch
  import orb_backend_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // core clock, group enable
  input  logic core_clk,
  input  logic group_en,

  // slot claim, fill and release
  input  logic claim_valid,
  input  logic claim_slot,
  input  logic release_valid,
  input  logic release_slot,
  output logic [1:0] slot_free,
  output logic [1:0] slot_filled,

  // Gaussian row writes into both copies
  input  logic write_valid,
  input  logic write_last,
  input  logic [5:0] write_addr,
  input  logic [PATCH_WORD_W-1:0] write_data,

  // BRIEF pair reads, point 1 from copy 0 and point 2 from copy 1
  output logic read_hold,
  input  logic read_valid,
  input  logic [5:0] read_addr_first,
  input  logic [5:0] read_addr_second,
  output logic [PATCH_WORD_W-1:0] read_data_first,
  output logic [PATCH_WORD_W-1:0] read_data_second
);

  logic [1:0] busy_q;
  logic [1:0] filled_q;
  logic access;
  logic patch_clk;
  logic [5:0] addr_first;
  logic [5:0] addr_second;

  // slot states
  always_ff @(posedge clk) begin
    if (rst) begin
      busy_q <= '0;
      filled_q <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (claim_valid && claim_slot == 1'(s)) begin
          busy_q[s] <= 1'b1;
        end else if (release_valid && release_slot == 1'(s)) begin
          busy_q[s] <= 1'b0;
        end
        if (write_valid && write_last && write_addr[5] == 1'(s)) begin
          filled_q[s] <= 1'b1;
        end else if (release_valid && release_slot == 1'(s)) begin
          filled_q[s] <= 1'b0;
        end
      end
    end
  end

  assign slot_free = ~busy_q;
  assign slot_filled = filled_q;

  // writes take the port first
  assign read_hold = write_valid;
  assign access = write_valid | read_valid;
  assign addr_first = write_valid ? write_addr : read_addr_first;
  assign addr_second = write_valid ? write_addr : read_addr_second;

  // clock the copies only in cycles with an access, so read data holds while BRIEF waits
  orb_icg u_gate_patch (
    .clk_i(core_clk),
    .en_i((group_en & access) | rst),
    .test_en_i(scan_en),
    .gclk_o(patch_clk)
  );

  orb_sram_64x256 u_copy_first (
    .clk_i(patch_clk),
    .ce_i(access),
    .we_i(write_valid),
    .addr_i(addr_first),
    .wdata_i(write_data),
    .rdata_o(read_data_first)
  );

  orb_sram_64x256 u_copy_second (
    .clk_i(patch_clk),
    .ce_i(access),
    .we_i(write_valid),
    .addr_i(addr_second),
    .wdata_i(write_data),
    .rdata_o(read_data_second)
  );

endmodule
