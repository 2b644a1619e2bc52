// AXI4 write master

// Writes a resampled beat into its FIFO in every cycle in which the stall is
// low and sends it on W two cycles later at the earliest, one beat every two
// cycles. AW rises with the first W beat of its burst. wr_stall is a
// registered flag that leaves room for the beat that can arrive before it
// acts.
module orb_axi_wr
  import orb_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              stall,

  // core clock, group enable
  input  logic              core_clk,
  input  logic              group_en,

  // resampled beats
  input  logic              rs_valid,
  input  logic              rs_first,
  input  logic              rs_last,
  input  logic [BEAT_W-1:0] rs_data,
  input  logic [15:0]       rs_strb,
  input  logic [ADDR_W-1:0] rs_addr,
  input  logic [3:0]        rs_len,

  // status
  output logic              wr_stall,
  output logic              wr_idle,
  output logic              wr_error,

  // AXI4 write address
  output logic [3:0]        m_axi_awid,
  output logic [ADDR_W-1:0] m_axi_awaddr,
  output logic [7:0]        m_axi_awlen,
  output logic [2:0]        m_axi_awsize,
  output logic [1:0]        m_axi_awburst,
  output logic              m_axi_awlock,
  output logic [3:0]        m_axi_awcache,
  output logic [2:0]        m_axi_awprot,
  output logic [3:0]        m_axi_awqos,
  output logic              m_axi_awvalid,
  input  logic              m_axi_awready,

  // AXI4 write data
  output logic [BEAT_W-1:0] m_axi_wdata,
  output logic [15:0]       m_axi_wstrb,
  output logic              m_axi_wlast,
  output logic              m_axi_wvalid,
  input  logic              m_axi_wready,

  // AXI4 write response
  input  logic [3:0]        m_axi_bid,
  input  logic [1:0]        m_axi_bresp,
  input  logic              m_axi_bvalid,
  output logic              m_axi_bready
);

  // The resampler gives a beat in 19 cycles at one lane and about 5 at four,
  // and W sends one every two, so the FIFO holds a beat that waits for the W
  // or AW register and the one that can arrive while wr_stall acts.
  localparam int DEPTH = 2;
  localparam int PTR_W = $clog2(DEPTH);
  localparam int OPEN_MAX = 32;

  typedef struct packed {
    logic first;
    logic last;
    logic [15:0] strb;
    logic [BEAT_W-1:0] data;
    logic [ADDR_W-1:0] addr;
    logic [3:0] len;
  } beat_t;

  // write IDs are all 0, so B needs no ID check
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] bid_unused;
  /* verilator lint_on UNUSEDSIGNAL */
  assign bid_unused = m_axi_bid;

  // beats taken
  beat_t in_beat;
  logic push;
  logic in_valid_q;
  logic in_first_q;

  // beat FIFO
  beat_t fifo_q [DEPTH];
  logic [PTR_W:0] wr_ptr_q;
  logic [PTR_W:0] rd_ptr_q;
  logic [DEPTH-1:0] rd_select_q;
  logic [PTR_W:0] count;
  logic fifo_valid;
  beat_t head;
  logic load_w;
  logic load_aw;

  // output registers
  logic awvalid_q;
  logic [ADDR_W-1:0] awaddr_q;
  logic [3:0] awlen_q;
  logic wvalid_q;
  logic [BEAT_W-1:0] wdata_q;
  logic [15:0] wstrb_q;
  logic wlast_q;

  // responses
  logic bready_q;
  logic bvalid_q;
  logic berror_q;
  logic error_q;
  logic [5:0] open_q;
  logic stall_q;

  // take a beat when the stall is low
  assign in_beat.first = rs_first;
  assign in_beat.last = rs_last;
  assign in_beat.strb = rs_strb;
  assign in_beat.data = rs_data;
  assign in_beat.addr = rs_addr;
  assign in_beat.len = rs_len;
  assign push = rs_valid && !stall;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= push;
    end
  end

  always_ff @(posedge clk) begin
    in_first_q <= rs_first;
  end

  // Write the beat straight into its entry. The entry's gate and the write
  // pointer's gate open when the beat is there and the stall is low, as the
  // front end's bank gates do, so the stall reaches only gate enables.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    orb_bank_reg #(
      .WIDTH($bits(beat_t))
    ) u_entry (
      .clk(core_clk),
      .rst(rst),
      .scan_en(scan_en),
      .group_en(group_en && rs_valid && (wr_ptr_q[PTR_W-1:0] == PTR_W'(i))),
      .stall(stall),
      .d_i(in_beat),
      .q_o(fifo_q[i])
    );
  end

  orb_bank_reg #(
    .WIDTH(PTR_W + 1),
    .RESET(1'b1)
  ) u_wr_ptr (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .group_en(group_en && rs_valid),
    .stall(stall),
    .d_i(wr_ptr_q + (PTR_W + 1)'(1)),
    .q_o(wr_ptr_q)
  );

  assign count = wr_ptr_q - rd_ptr_q;
  assign fifo_valid = (count != '0);

  // head as an AND-OR of the entries under a one-hot read index
  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head = head | (fifo_q[i] & {$bits(beat_t){rd_select_q[i]}});
    end
  end

  // the first beat of a burst waits for a free AW register
  assign load_w = fifo_valid && !wvalid_q && (!head.first || !awvalid_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_ptr_q <= '0;
    end else begin
      rd_ptr_q <= rd_ptr_q + (PTR_W + 1)'(load_w);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_select_q <= DEPTH'(1);
    end else if (load_w) begin
      rd_select_q <= {rd_select_q[DEPTH-2:0], rd_select_q[DEPTH-1]};
    end
  end

  // address and data registers at the port
  always_ff @(posedge clk) begin
    if (rst) begin
      awvalid_q <= 1'b0;
      wvalid_q <= 1'b0;
    end else begin
      if (load_w && head.first) begin
        awvalid_q <= 1'b1;
      end else if (m_axi_awready) begin
        awvalid_q <= 1'b0;
      end
      if (load_w) begin
        wvalid_q <= 1'b1;
      end else if (m_axi_wready) begin
        wvalid_q <= 1'b0;
      end
    end
  end

  // port registers loaded through clock gates
  assign load_aw = load_w && head.first;

  orb_bank_reg #(
    .WIDTH(ADDR_W + 4)
  ) u_aw_reg (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .group_en(group_en),
    .stall(!load_aw),
    .d_i({head.addr, head.len}),
    .q_o({awaddr_q, awlen_q})
  );

  orb_bank_reg #(
    .WIDTH(BEAT_W + 16)
  ) u_w_reg (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .group_en(group_en),
    .stall(!load_w),
    .d_i({head.data, head.strb}),
    .q_o({wdata_q, wstrb_q})
  );

  // Reset the last flag, so that wlast is known before the first beat.
  always_ff @(posedge clk) begin
    if (rst) begin
      wlast_q <= 1'b0;
    end else if (load_w) begin
      wlast_q <= head.last;
    end
  end

  // write responses
  always_ff @(posedge clk) begin
    if (rst) begin
      bready_q <= 1'b0;
      bvalid_q <= 1'b0;
      error_q <= 1'b0;
    end else begin
      bready_q <= 1'b1;
      bvalid_q <= m_axi_bvalid && bready_q;
      error_q <= bvalid_q && berror_q;
    end
  end

  always_ff @(posedge clk) begin
    if (m_axi_bvalid) begin
      berror_q <= (m_axi_bresp != 2'b00);
    end
  end

  // bursts from the FIFO entry to the response
  always_ff @(posedge clk) begin
    if (rst) begin
      open_q <= '0;
    end else begin
      open_q <= open_q + 6'(in_valid_q && in_first_q) - 6'(bvalid_q);
    end
  end

  // The flag acts in the cycle after the count it sees, and the beat on
  // offer in that cycle can still be taken, so it counts that beat whether or
  // not the stall takes it. Every beat then finds a free entry.
  always_ff @(posedge clk) begin
    if (rst) begin
      stall_q <= 1'b0;
    end else begin
      stall_q <= ((PTR_W + 2)'(count) + (PTR_W + 2)'(rs_valid) >= (PTR_W + 2)'(DEPTH))
              || (open_q + 6'(in_valid_q) >= 6'(OPEN_MAX - 1));
    end
  end

  assign wr_stall = stall_q;
  assign wr_idle = (open_q == 6'd0) && !in_valid_q;
  assign wr_error = error_q;

  // address channel from registers
  assign m_axi_awid = 4'd0;
  assign m_axi_awaddr = awaddr_q;
  assign m_axi_awlen = {4'd0, awlen_q};
  assign m_axi_awsize = 3'd4;
  assign m_axi_awburst = 2'b01;
  assign m_axi_awlock = 1'b0;
  assign m_axi_awcache = 4'b0011;
  assign m_axi_awprot = 3'b000;
  assign m_axi_awqos = 4'd0;
  assign m_axi_awvalid = awvalid_q;

  // data and response channels from registers
  assign m_axi_wdata = wdata_q;
  assign m_axi_wstrb = wstrb_q;
  assign m_axi_wlast = wlast_q;
  assign m_axi_wvalid = wvalid_q;
  assign m_axi_bready = bready_q;

endmodule
