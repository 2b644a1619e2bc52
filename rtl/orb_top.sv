// ORB keypoint extractor top

module orb_top
  import orb_pkg::*;
#(
  parameter int NUM_LANES = 1
) (
  // core clock and reset
  input  logic         clk,
  input  logic         rst_n,

  // register ring
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_valid,

  // AXI4 master, write address
  output logic [3:0]   m_axi_awid,
  output logic [39:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,
  output logic         m_axi_awlock,
  output logic [3:0]   m_axi_awcache,
  output logic [2:0]   m_axi_awprot,
  output logic [3:0]   m_axi_awqos,
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,

  // AXI4 master, write data
  output logic [127:0] m_axi_wdata,
  output logic [15:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,

  // AXI4 master, write response
  input  logic [3:0]   m_axi_bid,
  input  logic [1:0]   m_axi_bresp,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,

  // AXI4 master, read address
  output logic [3:0]   m_axi_arid,
  output logic [39:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  output logic         m_axi_arlock,
  output logic [3:0]   m_axi_arcache,
  output logic [2:0]   m_axi_arprot,
  output logic [3:0]   m_axi_arqos,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,

  // AXI4 master, read data
  input  logic [3:0]   m_axi_rid,
  input  logic [127:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,

  // AXI4-Stream keypoint records
  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // resets and gated clocks
  logic rst_sync_n;
  logic rst;
  logic ring_rst_sync_n;
  logic ring_rst;
  logic core_clk;
  logic front_clk;
  logic back_clk;
  logic axi_clk;
  logic front_en;
  logic back_en;
  logic axi_en;
  logic front_group_en;
  logic back_group_en;
  logic axi_group_en;

  // pipeline control
  logic stall;
  logic rd_stall;
  logic wr_stall;
  logic list_stall;
  logic pass_start;
  level_ctx_t ctx;
  logic pass_done;
  logic list_free;
  logic wr_idle;
  logic rd_idle;
  logic rd_error;
  logic wr_error;
  logic frame_done;
  logic [15:0] frame_dropped;

  // ring handshake
  logic ring_req;
  logic ring_reset;
  logic ring_push;
  frame_desc_t ring_desc;
  logic core_ack;
  logic core_refuse;
  logic core_ready;
  logic [2:0] core_code;
  logic [31:0] core_data;

  // level reader client
  logic lvl_ar_valid;
  logic lvl_ar_ready;
  logic [ADDR_W-1:0] lvl_ar_addr;
  logic [3:0] lvl_ar_len;
  logic lvl_r_valid;
  logic lvl_r_ready;
  logic [BEAT_W-1:0] lvl_r_data;
  logic pix_take;
  logic [NUM_LANES*8-1:0] pix_data;

  // tile fetch client
  logic tile_ar_valid;
  logic tile_ar_ready;
  logic [ADDR_W-1:0] tile_ar_addr;
  logic [3:0] tile_ar_len;
  logic tile_r_valid;
  logic tile_r_ready;
  logic [BEAT_W-1:0] tile_r_data;
  logic tile_r_last;

  // candidates
  logic [1:0] cand_valid;
  cand_t cand0;
  cand_t cand1;
  logic cand_level_end;

  // resampled beats
  logic rs_valid;
  logic rs_first;
  logic rs_last;
  logic [BEAT_W-1:0] rs_data;
  logic [15:0] rs_strb;
  logic [ADDR_W-1:0] rs_addr;
  logic [3:0] rs_len;

  // survivors
  logic kp_valid;
  logic kp_ready;
  logic kp_level_end;
  logic [COORD_W-1:0] kp_x;
  logic [COORD_W-1:0] kp_y;
  logic [RESP_W-1:0] kp_resp;
  level_ctx_t kp_ctx;
  logic [15:0] kp_dropped;

  // last flag, unused by the level reader
  /* verilator lint_off UNUSEDSIGNAL */
  /* verilator lint_on UNUSEDSIGNAL */

  // synchronise the resets
  orb_rst_sync u_rst_sync (
    .clk_i(clk),
    .rst_ni(rst_n),
    .test_mode_i(test_mode),
    .rst_no(rst_sync_n)
  );

  orb_rst_sync u_ring_rst_sync (
    .clk_i(ring_clk),
    .rst_ni(ring_rst_n),
    .test_mode_i(test_mode),
    .rst_no(ring_rst_sync_n)
  );

  assign rst = !rst_sync_n;
  assign ring_rst = !ring_rst_sync_n;

  // Group enables, open during reset so that gated registers see it. Each
  // drives its root gate and, together with the core clock, the bank gates
  // of its group.
  assign front_group_en = front_en || rst;
  assign back_group_en = back_en || rst;
  assign axi_group_en = axi_en || rst;

  // The core gate stops the clock of all three groups while none is
  // enabled, so that the clock distribution does not toggle at idle. It is
  // the only gate ahead of the bank and root gates.
  orb_icg u_gate_core (
    .clk_i(clk),
    .en_i(front_group_en || back_group_en || axi_group_en),
    .test_en_i(scan_en),
    .gclk_o(core_clk)
  );

  // root clock gates
  orb_icg u_gate_front (
    .clk_i(core_clk),
    .en_i(front_group_en),
    .test_en_i(scan_en),
    .gclk_o(front_clk)
  );

  orb_icg u_gate_back (
    .clk_i(core_clk),
    .en_i(back_group_en),
    .test_en_i(scan_en),
    .gclk_o(back_clk)
  );

  orb_icg u_gate_axi (
    .clk_i(core_clk),
    .en_i(axi_group_en),
    .test_en_i(scan_en),
    .gclk_o(axi_clk)
  );

  // global stall from three registered flags
  assign stall = rd_stall || wr_stall || list_stall;

  // register ring node
  orb_ring_node u_ring_node (
    .clk(ring_clk),
    .rst(ring_rst),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .ring_req(ring_req),
    .ring_reset(ring_reset),
    .ring_push(ring_push),
    .ring_desc(ring_desc),
    .core_ack(core_ack),
    .core_refuse(core_refuse),
    .core_ready(core_ready),
    .core_code(core_code),
    .core_data(core_data)
  );

  // sequencer
  orb_seq u_seq (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .ring_req(ring_req),
    .ring_reset(ring_reset),
    .ring_push(ring_push),
    .ring_desc(ring_desc),
    .core_ack(core_ack),
    .core_refuse(core_refuse),
    .core_ready(core_ready),
    .core_code(core_code),
    .core_data(core_data),
    .pass_start(pass_start),
    .ctx(ctx),
    .pass_done(pass_done),
    .list_free(list_free),
    .wr_idle(wr_idle),
    .rd_idle(rd_idle),
    .frame_done(frame_done),
    .frame_dropped(frame_dropped),
    .rd_error(rd_error),
    .wr_error(wr_error),
    .front_en(front_en),
    .back_en(back_en),
    .axi_en(axi_en)
  );

  // AXI4 read master
  orb_axi_rd #(
    .NUM_LANES(NUM_LANES)
  ) u_axi_rd (
    .clk(axi_clk),
    .rst(rst),
    .scan_en(scan_en),
    .core_clk(core_clk),
    .group_en(axi_group_en),
    .lvl_ar_valid(lvl_ar_valid),
    .lvl_ar_ready(lvl_ar_ready),
    .lvl_ar_addr(lvl_ar_addr),
    .lvl_ar_len(lvl_ar_len),
    .lvl_r_valid(lvl_r_valid),
    .lvl_r_ready(lvl_r_ready),
    .lvl_r_data(lvl_r_data),
    .tile_ar_valid(tile_ar_valid),
    .tile_ar_ready(tile_ar_ready),
    .tile_ar_addr(tile_ar_addr),
    .tile_ar_len(tile_ar_len),
    .tile_r_valid(tile_r_valid),
    .tile_r_ready(tile_r_ready),
    .tile_r_data(tile_r_data),
    .tile_r_last(tile_r_last),
    .rd_idle(rd_idle),
    .rd_error(rd_error),
    .m_axi_arid(m_axi_arid),
    .m_axi_araddr(m_axi_araddr),
    .m_axi_arlen(m_axi_arlen),
    .m_axi_arsize(m_axi_arsize),
    .m_axi_arburst(m_axi_arburst),
    .m_axi_arlock(m_axi_arlock),
    .m_axi_arcache(m_axi_arcache),
    .m_axi_arprot(m_axi_arprot),
    .m_axi_arqos(m_axi_arqos),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(m_axi_arready),
    .m_axi_rid(m_axi_rid),
    .m_axi_rdata(m_axi_rdata),
    .m_axi_rresp(m_axi_rresp),
    .m_axi_rlast(m_axi_rlast),
    .m_axi_rvalid(m_axi_rvalid),
    .m_axi_rready(m_axi_rready)
  );

  // AXI4 write master
  orb_axi_wr u_axi_wr (
    .clk(axi_clk),
    .rst(rst),
    .scan_en(scan_en),
    .stall(stall),
    .core_clk(core_clk),
    .group_en(axi_group_en),
    .rs_valid(rs_valid),
    .rs_first(rs_first),
    .rs_last(rs_last),
    .rs_data(rs_data),
    .rs_strb(rs_strb),
    .rs_addr(rs_addr),
    .rs_len(rs_len),
    .wr_stall(wr_stall),
    .wr_idle(wr_idle),
    .wr_error(wr_error),
    .m_axi_awid(m_axi_awid),
    .m_axi_awaddr(m_axi_awaddr),
    .m_axi_awlen(m_axi_awlen),
    .m_axi_awsize(m_axi_awsize),
    .m_axi_awburst(m_axi_awburst),
    .m_axi_awlock(m_axi_awlock),
    .m_axi_awcache(m_axi_awcache),
    .m_axi_awprot(m_axi_awprot),
    .m_axi_awqos(m_axi_awqos),
    .m_axi_awvalid(m_axi_awvalid),
    .m_axi_awready(m_axi_awready),
    .m_axi_wdata(m_axi_wdata),
    .m_axi_wstrb(m_axi_wstrb),
    .m_axi_wlast(m_axi_wlast),
    .m_axi_wvalid(m_axi_wvalid),
    .m_axi_wready(m_axi_wready),
    .m_axi_bid(m_axi_bid),
    .m_axi_bresp(m_axi_bresp),
    .m_axi_bvalid(m_axi_bvalid),
    .m_axi_bready(m_axi_bready)
  );

  // level reader
  orb_lvl_reader #(
    .NUM_LANES(NUM_LANES)
  ) u_lvl_reader (
    .clk(front_clk),
    .rst(rst),
    .pass_start(pass_start),
    .ctx(ctx),
    .ar_valid(lvl_ar_valid),
    .ar_ready(lvl_ar_ready),
    .ar_addr(lvl_ar_addr),
    .ar_len(lvl_ar_len),
    .r_valid(lvl_r_valid),
    .r_ready(lvl_r_ready),
    .r_data(lvl_r_data),
    .pix_data(pix_data),
    .pix_take(pix_take),
    .rd_stall(rd_stall)
  );

  // front end
  orb_frontend #(
    .NUM_LANES(NUM_LANES)
  ) u_frontend (
    .clk(front_clk),
    .rst(rst),
    .scan_en(scan_en),
    .core_clk(core_clk),
    .group_en(front_group_en),
    .stall(stall),
    .pass_start(pass_start),
    .ctx(ctx),
    .pass_done(pass_done),
    .pix_data(pix_data),
    .pix_take(pix_take),
    .cand_valid(cand_valid),
    .cand0(cand0),
    .cand1(cand1),
    .cand_level_end(cand_level_end),
    .rs_valid(rs_valid),
    .rs_first(rs_first),
    .rs_last(rs_last),
    .rs_data(rs_data),
    .rs_strb(rs_strb),
    .rs_addr(rs_addr),
    .rs_len(rs_len)
  );

  // candidate lists and distribution
  orb_lists #(
    .NUM_LANES(NUM_LANES)
  ) u_lists (
    .clk(back_clk),
    .rst(rst),
    .stall(stall),
    .list_stall(list_stall),
    .pass_start(pass_start),
    .ctx(ctx),
    .list_free(list_free),
    .cand_valid(cand_valid),
    .cand0(cand0),
    .cand1(cand1),
    .cand_level_end(cand_level_end),
    .kp_valid(kp_valid),
    .kp_ready(kp_ready),
    .kp_level_end(kp_level_end),
    .kp_x(kp_x),
    .kp_y(kp_y),
    .kp_resp(kp_resp),
    .kp_ctx(kp_ctx),
    .kp_dropped(kp_dropped)
  );

  // back end
  orb_backend u_backend (
    .clk(back_clk),
    .rst(rst),
    .scan_en(scan_en),
    .core_clk(core_clk),
    .group_en(back_group_en),
    .kp_valid(kp_valid),
    .kp_ready(kp_ready),
    .kp_level_end(kp_level_end),
    .kp_x(kp_x),
    .kp_y(kp_y),
    .kp_resp(kp_resp),
    .kp_ctx(kp_ctx),
    .kp_dropped(kp_dropped),
    .tile_ar_valid(tile_ar_valid),
    .tile_ar_ready(tile_ar_ready),
    .tile_ar_addr(tile_ar_addr),
    .tile_ar_len(tile_ar_len),
    .tile_r_valid(tile_r_valid),
    .tile_r_ready(tile_r_ready),
    .tile_r_data(tile_r_data),
    .tile_r_last(tile_r_last),
    .axis_tdata(m_axis_tdata),
    .axis_tvalid(m_axis_tvalid),
    .axis_tready(m_axis_tready),
    .axis_tlast(m_axis_tlast),
    .frame_done(frame_done),
    .frame_dropped(frame_dropped)
  );

  // scan chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SCAN_CHAINS-1:0] scan_in_unused;
  /* verilator lint_on UNUSEDSIGNAL */
  assign scan_in_unused = scan_in;
  assign scan_out = '0;

endmodule
