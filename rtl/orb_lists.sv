// Candidate lists and distribution

// Lists A and B are filled in turn by the candidate writer and emptied in the
// same order by the distribution unit; a list is free again once its
// survivors are in the node RAM.
module orb_lists
  import orb_pkg::*;
#(
  parameter int NUM_LANES = 1
) (
  input  logic clk,
  input  logic rst,

  // global stall
  input  logic stall,
  output logic list_stall,

  // sequencer
  input  logic pass_start,
  input  level_ctx_t ctx,
  output logic list_free,

  // candidates from the front end
  input  logic [1:0] cand_valid,
  input  cand_t cand0,
  input  cand_t cand1,
  input  logic cand_level_end,

  // survivors to the back end
  output logic kp_valid,
  input  logic kp_ready,
  output logic kp_level_end,
  output logic [COORD_W-1:0] kp_x,
  output logic [COORD_W-1:0] kp_y,
  output logic [RESP_W-1:0] kp_resp,
  output level_ctx_t kp_ctx,
  output logic [15:0] kp_dropped
);

  // candidate writer
  logic wr_done;
  logic [11:0] wr_count;
  logic [15:0] wr_dropped;
  logic wr_list;
  logic [6:0] wr_bands;
  logic wr_ce;
  logic wr_we;
  logic [10:0] wr_addr;
  logic [38:0] wr_wdata;
  logic [38:0] wr_rdata;

  // distribution
  logic dist_avail;
  logic dist_list;
  level_ctx_t dist_ctx;
  logic [3:0] dist_size_log;
  logic [11:0] dist_count;
  logic [15:0] dist_dropped;
  logic dist_take;
  logic dist_release;
  logic dist_ce;
  logic dist_we;
  logic [10:0] dist_addr;
  logic [38:0] dist_wdata;
  logic [38:0] dist_rdata;

  // list macros
  logic [1:0] list_owned;
  logic [1:0] mem_ce;
  logic [1:0] mem_we;
  logic [10:0] mem_addr [2];
  logic [38:0] mem_wdata [2];
  logic [38:0] mem_rdata [2];

  orb_cand_wr #(
    .NUM_LANES(NUM_LANES)
  ) u_cand_wr (
    .clk(clk),
    .rst(rst),
    .stall(stall),
    .cand_valid(cand_valid),
    .cand0(cand0),
    .cand1(cand1),
    .cand_level_end(cand_level_end),
    .list_stall(list_stall),
    .level_bands(wr_bands),
    .level_done(wr_done),
    .level_count(wr_count),
    .level_dropped(wr_dropped),
    .mem_ce(wr_ce),
    .mem_we(wr_we),
    .mem_addr(wr_addr),
    .mem_wdata(wr_wdata),
    .mem_rdata(wr_rdata)
  );

  orb_list_ctrl u_ctrl (
    .clk(clk),
    .rst(rst),
    .pass_start(pass_start),
    .ctx(ctx),
    .list_free(list_free),
    .wr_done(wr_done),
    .wr_count(wr_count),
    .wr_dropped(wr_dropped),
    .wr_list(wr_list),
    .wr_bands(wr_bands),
    .dist_avail(dist_avail),
    .dist_list(dist_list),
    .dist_ctx(dist_ctx),
    .dist_size_log(dist_size_log),
    .dist_count(dist_count),
    .dist_dropped(dist_dropped),
    .dist_take(dist_take),
    .dist_release(dist_release),
    .list_owned(list_owned)
  );

  orb_distrib u_distrib (
    .clk(clk),
    .rst(rst),
    .dist_avail(dist_avail),
    .avail_ctx(dist_ctx),
    .avail_size_log(dist_size_log),
    .avail_count(dist_count),
    .avail_dropped(dist_dropped),
    .dist_take(dist_take),
    .dist_release(dist_release),
    .list_ce(dist_ce),
    .list_we(dist_we),
    .list_addr(dist_addr),
    .list_wdata(dist_wdata),
    .list_rdata(dist_rdata),
    .kp_valid(kp_valid),
    .kp_ready(kp_ready),
    .kp_level_end(kp_level_end),
    .kp_x(kp_x),
    .kp_y(kp_y),
    .kp_resp(kp_resp),
    .kp_ctx(kp_ctx),
    .kp_dropped(kp_dropped)
  );

  // port of each list: distribution while it owns the list, else the writer
  for (genvar i = 0; i < 2; i++) begin : g_list
    always_comb begin
      if (list_owned[i]) begin
        mem_ce[i] = dist_ce;
        mem_we[i] = dist_we;
        mem_addr[i] = dist_addr;
        mem_wdata[i] = dist_wdata;
      end else begin
        mem_ce[i] = wr_ce & (wr_list == 1'(i));
        mem_we[i] = wr_we;
        mem_addr[i] = wr_addr;
        mem_wdata[i] = wr_wdata;
      end
    end
  end

  orb_sram_2048x39 u_list_a (
    .clk_i(clk),
    .ce_i(mem_ce[0]),
    .we_i(mem_we[0]),
    .addr_i(mem_addr[0]),
    .wdata_i(mem_wdata[0]),
    .rdata_o(mem_rdata[0])
  );

  orb_sram_2048x39 u_list_b (
    .clk_i(clk),
    .ce_i(mem_ce[1]),
    .we_i(mem_we[1]),
    .addr_i(mem_addr[1]),
    .wdata_i(mem_wdata[1]),
    .rdata_o(mem_rdata[1])
  );

  assign wr_rdata = mem_rdata[wr_list];
  assign dist_rdata = mem_rdata[dist_list];

endmodule
