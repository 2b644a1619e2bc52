// ORB back end, one keypoint per 287 cycles with tile reads hidden behind BRIEF

module orb_backend
  import orb_pkg::*;
  import orb_backend_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // core clock, group enable
  input  logic core_clk,
  input  logic group_en,

  // survivor stream
  input  logic kp_valid,
  output logic kp_ready,
  input  logic kp_level_end,
  input  logic [COORD_W-1:0] kp_x,
  input  logic [COORD_W-1:0] kp_y,
  input  logic [RESP_W-1:0] kp_resp,
  input  level_ctx_t kp_ctx,
  input  logic [DROPPED_W-1:0] kp_dropped,

  // tile read client
  output logic tile_ar_valid,
  input  logic tile_ar_ready,
  output logic [ADDR_W-1:0] tile_ar_addr,
  output logic [3:0] tile_ar_len,
  input  logic tile_r_valid,
  output logic tile_r_ready,
  input  logic [BEAT_W-1:0] tile_r_data,
  input  logic tile_r_last,

  // keypoint records
  output logic [63:0] axis_tdata,
  output logic axis_tvalid,
  input  logic axis_tready,
  output logic axis_tlast,

  // frame end
  output logic frame_done,
  output logic [DROPPED_W-1:0] frame_dropped
);

  logic job_push_valid;
  logic job_push_ready;
  job_t job_push_data;
  logic job_valid;
  logic job_ready;
  job_t job_data;

  logic [1:0] slot_free;
  logic [1:0] slot_filled;
  logic claim_valid;
  logic claim_slot;
  logic release_valid;
  logic release_slot;

  logic row_end;
  logic [ROW_INDEX_W-1:0] row_end_index;
  logic row_end_slot;
  logic [ROW_INDEX_W-1:0] row_index;
  logic row_slot;
  logic [TILE_SIZE*8-1:0] row_data;
  logic [TILE_SIZE*8-1:0] window_row;

  logic bin_valid;
  logic bin_slot;
  logic [4:0] bin;

  logic write_valid;
  logic write_last;
  logic [5:0] write_addr;
  logic [PATCH_WORD_W-1:0] write_data;

  logic read_hold;
  logic read_valid;
  logic [5:0] read_addr_first;
  logic [5:0] read_addr_second;
  logic [PATCH_WORD_W-1:0] read_data_first;
  logic [PATCH_WORD_W-1:0] read_data_second;

  logic record_valid;
  logic record_ready;
  record_t record_data;
  logic desc_valid;
  logic desc_ready;
  logic [63:0] desc_data;

  // tile fetch
  orb_tile_fetch u_tile_fetch (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .core_clk(core_clk),
    .group_en(group_en),
    .kp_valid(kp_valid),
    .kp_ready(kp_ready),
    .kp_level_end(kp_level_end),
    .kp_x(kp_x),
    .kp_y(kp_y),
    .kp_resp(kp_resp),
    .kp_ctx(kp_ctx),
    .kp_dropped(kp_dropped),
    .job_valid(job_push_valid),
    .job_ready(job_push_ready),
    .job_data(job_push_data),
    .slot_free(slot_free),
    .claim_valid(claim_valid),
    .claim_slot(claim_slot),
    .tile_ar_valid(tile_ar_valid),
    .tile_ar_ready(tile_ar_ready),
    .tile_ar_addr(tile_ar_addr),
    .tile_ar_len(tile_ar_len),
    .tile_r_valid(tile_r_valid),
    .tile_r_ready(tile_r_ready),
    .tile_r_data(tile_r_data),
    .tile_r_last(tile_r_last),
    .row_end(row_end),
    .row_end_index(row_end_index),
    .row_end_slot(row_end_slot),
    .row_index(row_index),
    .row_slot(row_slot),
    .row_data(row_data)
  );

  // jobs waiting for BRIEF
  orb_reg_fifo #(
    .WIDTH($bits(job_t)),
    .DEPTH(2)
  ) u_job_fifo (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .core_clk(core_clk),
    .group_en(group_en),
    .push_valid(job_push_valid),
    .push_ready(job_push_ready),
    .push_data(job_push_data),
    .pop_valid(job_valid),
    .pop_ready(job_ready),
    .pop_data(job_data)
  );

  // orientation
  orb_orient u_orient (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .core_clk(core_clk),
    .group_en(group_en),
    .row_end(row_end),
    .row_end_index(row_end_index),
    .row_end_slot(row_end_slot),
    .row_data(row_data),
    .window_row(window_row),
    .bin_valid(bin_valid),
    .bin_slot(bin_slot),
    .bin(bin)
  );

  // smoothing
  orb_gauss u_gauss (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .core_clk(core_clk),
    .group_en(group_en),
    .row_end(row_end),
    .row_end_index(row_end_index),
    .row_index(row_index),
    .row_slot(row_slot),
    .row_data(row_data),
    .window_row(window_row),
    .write_valid(write_valid),
    .write_last(write_last),
    .write_addr(write_addr),
    .write_data(write_data)
  );

  // patch copies
  orb_patch u_patch (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .core_clk(core_clk),
    .group_en(group_en),
    .claim_valid(claim_valid),
    .claim_slot(claim_slot),
    .release_valid(release_valid),
    .release_slot(release_slot),
    .slot_free(slot_free),
    .slot_filled(slot_filled),
    .write_valid(write_valid),
    .write_last(write_last),
    .write_addr(write_addr),
    .write_data(write_data),
    .read_hold(read_hold),
    .read_valid(read_valid),
    .read_addr_first(read_addr_first),
    .read_addr_second(read_addr_second),
    .read_data_first(read_data_first),
    .read_data_second(read_data_second)
  );

  // descriptor
  orb_brief u_brief (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .core_clk(core_clk),
    .group_en(group_en),
    .job_valid(job_valid),
    .job_ready(job_ready),
    .job_data(job_data),
    .slot_filled(slot_filled),
    .release_valid(release_valid),
    .release_slot(release_slot),
    .bin_valid(bin_valid),
    .bin_slot(bin_slot),
    .bin(bin),
    .read_hold(read_hold),
    .read_valid(read_valid),
    .read_addr_first(read_addr_first),
    .read_addr_second(read_addr_second),
    .read_data_first(read_data_first),
    .read_data_second(read_data_second),
    .record_valid(record_valid),
    .record_ready(record_ready),
    .record_data(record_data),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data)
  );

  // records
  orb_kp_out u_kp_out (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .core_clk(core_clk),
    .group_en(group_en),
    .record_valid(record_valid),
    .record_ready(record_ready),
    .record_data(record_data),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .axis_tdata(axis_tdata),
    .axis_tvalid(axis_tvalid),
    .axis_tready(axis_tready),
    .axis_tlast(axis_tlast),
    .frame_done(frame_done),
    .frame_dropped(frame_dropped)
  );

endmodule
