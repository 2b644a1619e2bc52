// AXI4 read master, two clients

// Client 0 (level reader, ARID 0) has a buffer sized for the NoC latency at
// its rate, and an AR of it is granted only when the buffer has room for all
// its beats beyond those reserved, so m_axi_rready stays high. Client 1 (tile fetch, ARID 1) takes
// every beat as it arrives, so its beats go straight from the input register
// and only their count is bounded. Round robin between the clients, one AR
// every two cycles. A beat reaches its client two cycles after it is on the R
// channel.
module orb_axi_rd
  import orb_pkg::*;
#(
  parameter int NUM_LANES = 2
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  // core clock, group enable
  input  logic              core_clk,
  input  logic              group_en,

  // client 0, level reader
  input  logic              lvl_ar_valid,
  output logic              lvl_ar_ready,
  input  logic [ADDR_W-1:0] lvl_ar_addr,
  input  logic [3:0]        lvl_ar_len,
  output logic              lvl_r_valid,
  input  logic              lvl_r_ready,
  output logic [BEAT_W-1:0] lvl_r_data,

  // client 1, tile fetch
  input  logic              tile_ar_valid,
  output logic              tile_ar_ready,
  input  logic [ADDR_W-1:0] tile_ar_addr,
  input  logic [3:0]        tile_ar_len,
  output logic              tile_r_valid,
  input  logic              tile_r_ready,
  output logic [BEAT_W-1:0] tile_r_data,
  output logic              tile_r_last,

  // status
  output logic              rd_idle,
  output logic              rd_error,

  // AXI4 read address
  output logic [3:0]        m_axi_arid,
  output logic [ADDR_W-1:0] m_axi_araddr,
  output logic [7:0]        m_axi_arlen,
  output logic [2:0]        m_axi_arsize,
  output logic [1:0]        m_axi_arburst,
  output logic              m_axi_arlock,
  output logic [3:0]        m_axi_arcache,
  output logic [2:0]        m_axi_arprot,
  output logic [3:0]        m_axi_arqos,
  output logic              m_axi_arvalid,
  input  logic              m_axi_arready,

  // AXI4 read data
  input  logic [3:0]        m_axi_rid,
  input  logic [BEAT_W-1:0] m_axi_rdata,
  input  logic [1:0]        m_axi_rresp,
  input  logic              m_axi_rlast,
  input  logic              m_axi_rvalid,
  output logic              m_axi_rready
);

  // The level reader takes NUM_LANES / 16 beats a cycle. An AR is granted
  // when LVL_DEPTH - LVL_BURST_BEATS beats are reserved at most, and those
  // and the reader's own beat must last the NoC latency plus the 8 cycles of
  // the AR and R registers, the buffer, the reader and one tile AR ahead,
  // plus the R cycles of a whole tile, since AXI4 lets the slave return a
  // tile's beats before the level burst issued after them.
  localparam int READ_LATENCY = 150;
  localparam int TILE_BEATS_MAX = 148;
  localparam int LVL_DEPTH = LVL_BURST_BEATS + ((READ_LATENCY + 8 + TILE_BEATS_MAX) * NUM_LANES + 15) / 16;
  localparam int LVL_COUNT_W = $clog2(LVL_DEPTH + 1);
  localparam int TILE_OUTSTANDING = 255;

  // only IDs 0 and 1 are issued, so bit 0 names the client
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:1] rid_unused;
  /* verilator lint_on UNUSEDSIGNAL */
  assign rid_unused = m_axi_rid[3:1];

  // both clients read whole beats, so the byte bits of an address are 0
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] byte_unused;
  /* verilator lint_on UNUSEDSIGNAL */
  assign byte_unused = {lvl_ar_addr[3:0], tile_ar_addr[3:0]};

  // address register
  logic arvalid_q;
  logic [ADDR_W-1:4] araddr_q;
  logic [3:0] arlen_q;
  logic arid_q;

  // arbitration and reservation
  logic lvl_room;
  logic tile_room;
  logic lvl_request;
  logic tile_request;
  logic lvl_grant;
  logic tile_grant;
  logic prefer_tile_q;
  logic [LVL_COUNT_W-1:0] lvl_reserved_q;
  logic [7:0] tile_reserved_q;
  logic lvl_pop;
  logic tile_beat;

  // read data input register
  logic rready_q;
  logic rvalid_q;
  logic rid_q;
  logic [BEAT_W-1:0] rdata_q;
  logic rlast_q;
  logic rerror_q;
  logic lvl_error_seen_q;
  logic tile_error_seen_q;
  logic error_q;

  // room for the whole burst beyond the reserved beats
  assign lvl_room = ((LVL_COUNT_W + 1)'(lvl_reserved_q) + (LVL_COUNT_W + 1)'(lvl_ar_len) + (LVL_COUNT_W + 1)'(1))
                  <= (LVL_COUNT_W + 1)'(LVL_DEPTH);
  assign tile_room = (9'(tile_reserved_q) + 9'(tile_ar_len) + 9'd1) <= 9'(TILE_OUTSTANDING);
  assign lvl_request = lvl_ar_valid && lvl_room && !arvalid_q;
  assign tile_request = tile_ar_valid && tile_room && !arvalid_q;

  // round robin between the clients
  assign lvl_grant = lvl_request && (!tile_request || !prefer_tile_q);
  assign tile_grant = tile_request && (!lvl_request || prefer_tile_q);
  assign lvl_ar_ready = lvl_grant;
  assign tile_ar_ready = tile_grant;

  always_ff @(posedge clk) begin
    if (rst) begin
      arvalid_q <= 1'b0;
      prefer_tile_q <= 1'b0;
    end else begin
      if (lvl_grant || tile_grant) begin
        arvalid_q <= 1'b1;
        prefer_tile_q <= lvl_grant;
      end else if (m_axi_arready) begin
        arvalid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lvl_grant) begin
      araddr_q <= lvl_ar_addr[ADDR_W-1:4];
      arlen_q <= lvl_ar_len;
      arid_q <= 1'b0;
    end else if (tile_grant) begin
      araddr_q <= tile_ar_addr[ADDR_W-1:4];
      arlen_q <= tile_ar_len;
      arid_q <= 1'b1;
    end
  end

  // reserve at grant, release at the client's pop or the tile beat
  assign lvl_pop = lvl_r_valid && lvl_r_ready;
  assign tile_beat = rvalid_q && rid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      lvl_reserved_q <= '0;
      tile_reserved_q <= '0;
    end else begin
      lvl_reserved_q <= lvl_reserved_q
                      + (lvl_grant ? LVL_COUNT_W'(lvl_ar_len) + LVL_COUNT_W'(1) : '0)
                      - LVL_COUNT_W'(lvl_pop);
      tile_reserved_q <= tile_reserved_q
                       + (tile_grant ? 8'(tile_ar_len) + 8'd1 : 8'd0)
                       - 8'(tile_beat);
    end
  end

  // register the read data at the port
  always_ff @(posedge clk) begin
    if (rst) begin
      rready_q <= 1'b0;
      rvalid_q <= 1'b0;
    end else begin
      rready_q <= 1'b1;
      rvalid_q <= m_axi_rvalid && rready_q;
    end
  end

  // The beat is read only in the cycle after rvalid, so the register loads in
  // every cycle and needs no enable.
  always_ff @(posedge clk) begin
    rid_q <= m_axi_rid[0];
    rdata_q <= m_axi_rdata;
    rlast_q <= m_axi_rlast;
    rerror_q <= (m_axi_rresp != 2'b00);
  end

  // client buffers
  orb_read_buffer #(
    .DEPTH(LVL_DEPTH)
  ) u_lvl_buffer (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .core_clk(core_clk),
    .group_en(group_en),
    .wr_valid(rvalid_q && !rid_q),
    .wr_data(rdata_q),
    .rd_valid(lvl_r_valid),
    .rd_ready(lvl_r_ready),
    .rd_data(lvl_r_data)
  );

  // the tile fetch claims its patch slot before its first AR and then takes
  // every beat, so a beat that finds tile_r_ready low would be lost
  assign tile_r_valid = tile_beat;
  assign tile_r_data = rdata_q;
  assign tile_r_last = rlast_q;

  always_ff @(posedge clk) begin
    if (!rst && tile_r_valid)
      assert (tile_r_ready) else $error("orb_axi_rd: tile beat not taken");
  end

  // count a burst once when any of its beats is not OKAY
  always_ff @(posedge clk) begin
    if (rst) begin
      lvl_error_seen_q <= 1'b0;
      tile_error_seen_q <= 1'b0;
      error_q <= 1'b0;
    end else begin
      error_q <= 1'b0;
      if (rvalid_q && !rid_q) begin
        lvl_error_seen_q <= !rlast_q && (lvl_error_seen_q || rerror_q);
        error_q <= rlast_q && (lvl_error_seen_q || rerror_q);
      end
      if (rvalid_q && rid_q) begin
        tile_error_seen_q <= !rlast_q && (tile_error_seen_q || rerror_q);
        error_q <= rlast_q && (tile_error_seen_q || rerror_q);
      end
    end
  end

  assign rd_idle = (lvl_reserved_q == '0) && (tile_reserved_q == 8'd0);
  assign rd_error = error_q;

  // address channel from registers
  assign m_axi_arid = {3'd0, arid_q};
  assign m_axi_araddr = {araddr_q, 4'd0};
  assign m_axi_arlen = {4'd0, arlen_q};
  assign m_axi_arsize = 3'd4;
  assign m_axi_arburst = 2'b01;
  assign m_axi_arlock = 1'b0;
  assign m_axi_arcache = 4'b0011;
  assign m_axi_arprot = 3'b000;
  assign m_axi_arqos = 4'd0;
  assign m_axi_arvalid = arvalid_q;
  assign m_axi_rready = rready_q;

endmodule
