// AXI4 write master

// Writes a resampled beat into a waiting register in every cycle in which
// the stall is low and sends it on W two cycles later at the earliest, one
// beat every two cycles. AW rises with the first W beat of its burst.
// wr_stall is a registered flag that holds the front end while the waiting
// beat cannot be sent on in time for the next.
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

  localparam int OPEN_MAX = 32;

  typedef struct packed {
    logic first;
    logic last;
    logic [15:0] strb;
    logic [BEAT_W-1:0] data;
    logic [ADDR_W-1:4] addr;
    logic [3:0] len;
  } beat_t;

  // write IDs are all 0, so B needs no ID check
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] bid_unused;
  /* verilator lint_on UNUSEDSIGNAL */
  assign bid_unused = m_axi_bid;

  // level L+1 rows start at multiples of 16, so the byte bits of a beat's
  // address are 0
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] byte_unused;
  /* verilator lint_on UNUSEDSIGNAL */
  assign byte_unused = rs_addr[3:0];

  // beats taken
  beat_t in_beat;
  logic push;
  logic in_valid_q;
  logic in_first_q;

  // beat waiting for the W register
  beat_t waiting_q;
  logic waiting_kept_q;
  logic waiting_valid;
  logic waiting_next;
  logic first_next;
  logic load_w_next;
  logic load_w;
  logic load_aw;

  // output registers
  logic awvalid_q;
  logic [ADDR_W-1:4] awaddr_q;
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
  assign in_beat.addr = rs_addr[ADDR_W-1:4];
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

  // Within a row the resampler gives a beat in 19 cycles at one lane and in
  // about 5 at four, and W sends one every two, so one waiting register is
  // enough; a row's short last beat can follow the one before it within two
  // cycles and is then held by the flag. The beat is written in the cycle it
  // is taken: the register's gates open when the beat is there and the stall
  // is low, as the front end's bank gates do.
  orb_bank_reg #(
    .WIDTH($bits(beat_t))
  ) u_waiting (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .group_en(group_en && rs_valid),
    .stall(stall),
    .d_i(in_beat),
    .q_o(waiting_q)
  );

  // a beat waits when it was taken in the last cycle or not sent on
  assign waiting_valid = in_valid_q || waiting_kept_q;

  // the first beat of a burst waits for a free AW register
  assign load_w = waiting_valid && !wvalid_q && (!waiting_q.first || !awvalid_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      waiting_kept_q <= 1'b0;
    end else begin
      waiting_kept_q <= waiting_valid && !load_w;
    end
  end

  // address and data registers at the port
  always_ff @(posedge clk) begin
    if (rst) begin
      awvalid_q <= 1'b0;
      wvalid_q <= 1'b0;
    end else begin
      if (load_w && waiting_q.first) begin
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
  assign load_aw = load_w && waiting_q.first;

  orb_bank_reg #(
    .WIDTH($bits(awaddr_q) + $bits(awlen_q))
  ) u_aw_reg (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .group_en(group_en),
    .stall(!load_aw),
    .d_i({waiting_q.addr, waiting_q.len}),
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
    .d_i({waiting_q.data, waiting_q.strb}),
    .q_o({wdata_q, wstrb_q})
  );

  // Reset the last flag, so that wlast is known before the first beat.
  always_ff @(posedge clk) begin
    if (rst) begin
      wlast_q <= 1'b0;
    end else if (load_w) begin
      wlast_q <= waiting_q.last;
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

  // The flag holds the next cycle's take unless the register is then empty
  // or sent on for certain: a beat waits in the next cycle if this one stays
  // or one is on offer, and it is sent on if the W register is free and no
  // beat enters it now and, for a first beat, the AW register is free. The
  // beat on offer counts whether or not the stall takes it, and wready and
  // awready are left out, so the flag depends on registers only.
  assign waiting_next = (waiting_valid && !load_w) || rs_valid;
  assign first_next = (waiting_valid && !load_w) ? waiting_q.first : rs_first;
  assign load_w_next = !load_w && !wvalid_q && (!first_next || !awvalid_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      stall_q <= 1'b0;
    end else begin
      stall_q <= (waiting_next && !load_w_next)
              || (open_q + 6'(in_valid_q) >= 6'(OPEN_MAX - 1));
    end
  end

  assign wr_stall = stall_q;
  assign wr_idle = (open_q == 6'd0) && !in_valid_q;
  assign wr_error = error_q;

  // address channel from registers
  assign m_axi_awid = 4'd0;
  assign m_axi_awaddr = {awaddr_q, 4'd0};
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
