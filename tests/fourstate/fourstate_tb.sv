// Four-state reset test

`timescale 1ns/1ps

module fourstate_tb;

  // clocks of the specification
  localparam real CLK_PERIOD_NS = 0.941;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real RING_PHASE_NS = 3.3;

  // rst_n is held low for the specification's minimum of 8 clk cycles
  localparam int CORE_RESET_CYCLES = 8;
  localparam int RING_RESET_CYCLES = 3;
  localparam real RESET_FALL_NS = 0.1;

  // Checks start at the second clock edge after a reset input rises, where
  // the two-flop reset synchroniser releases its domain and the first
  // transfer may follow at the next edge. Once started they run to the end,
  // through the later resets.
  localparam int SYNC_EDGES = 2;

  // lengths of the phases
  localparam int CORE_CHECK_CYCLES = 300;
  localparam int RING_CHECK_CYCLES = 30;
  localparam int RING_TIMEOUT = 100;
  localparam int CORE_TIMEOUT = 2000;
  localparam real WATCHDOG_NS = 20000.0;

  // registers
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_SIZE = 8'h06;
  localparam logic [7:0] REG_STRIDE = 8'h07;
  localparam logic [7:0] REG_PUSH = 8'h10;
  localparam logic [7:0] REG_STATUS = 8'h11;
  localparam logic [31:0] ID_VALUE = 32'h4F52_4201;

  // A 32 x 32 frame: level 0 takes about a thousand cycles and writes
  // level 1 (26 x 26) as it goes, so reads and writes overlap.
  localparam logic [31:0] FRAME_SIZE = 32'h0020_0020;
  localparam logic [31:0] FRAME_STRIDE = 32'd32;

  // checked outputs: eight core outputs, then the ring's
  localparam int CORE_OUTPUTS = 8;
  localparam int OUTPUTS = 10;

  // phases
  localparam int PHASE_RESET = 0;
  localparam int PHASE_IDLE = 1;
  localparam int PHASE_TRAFFIC = 2;
  localparam int PHASE_CORE_RESET = 3;
  localparam int PHASE_RING_RESET = 4;

  // clocks and resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  longint clk_cycle = 0;
  longint ring_cycle = 0;

  // ring
  logic [7:0] ring_in_data = 8'd0;
  logic ring_in_valid = 1'b0;
  wire [7:0] ring_out_data;
  wire ring_out_valid;

  // AXI4 write
  wire [3:0] m_axi_awid;
  wire [39:0] m_axi_awaddr;
  wire [7:0] m_axi_awlen;
  wire [2:0] m_axi_awsize;
  wire [1:0] m_axi_awburst;
  wire m_axi_awlock;
  wire [3:0] m_axi_awcache;
  wire [2:0] m_axi_awprot;
  wire [3:0] m_axi_awqos;
  wire m_axi_awvalid;
  logic m_axi_awready = 1'b0;
  wire [127:0] m_axi_wdata;
  wire [15:0] m_axi_wstrb;
  wire m_axi_wlast;
  wire m_axi_wvalid;
  logic m_axi_wready = 1'b0;
  logic [3:0] m_axi_bid = 4'd0;
  logic [1:0] m_axi_bresp = 2'd0;
  logic m_axi_bvalid = 1'b0;
  wire m_axi_bready;

  // AXI4 read
  wire [3:0] m_axi_arid;
  wire [39:0] m_axi_araddr;
  wire [7:0] m_axi_arlen;
  wire [2:0] m_axi_arsize;
  wire [1:0] m_axi_arburst;
  wire m_axi_arlock;
  wire [3:0] m_axi_arcache;
  wire [2:0] m_axi_arprot;
  wire [3:0] m_axi_arqos;
  wire m_axi_arvalid;
  logic m_axi_arready = 1'b0;
  logic [3:0] m_axi_rid = 4'd0;
  logic [127:0] m_axi_rdata = 128'd0;
  logic [1:0] m_axi_rresp = 2'd0;
  logic m_axi_rlast = 1'b0;
  logic m_axi_rvalid = 1'b0;
  wire m_axi_rready;

  // AXI4-Stream
  wire [63:0] m_axis_tdata;
  wire m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  wire m_axis_tlast;

  // test
  wire [7:0] scan_out;

  orb_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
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
    .m_axi_bready(m_axi_bready),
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
    .m_axi_rready(m_axi_rready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // clocks
  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #(RING_PHASE_NS);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  always @(posedge clk) clk_cycle++;
  always @(posedge ring_clk) ring_cycle++;

  // check state
  int phase = PHASE_RESET;
  bit core_armed = 0;
  bit ring_armed = 0;
  longint core_last_unknown = -1;
  longint ring_last_unknown = -1;
  int unknown_count [OUTPUTS];
  longint first_unknown_cycle [OUTPUTS];
  int first_unknown_phase [OUTPUTS];
  int phase_core_samples = 0;
  int phase_ring_samples = 0;
  int phase_unknown = 0;
  int activity_errors = 0;

  initial begin
    for (int i = 0; i < OUTPUTS; i++) begin
      unknown_count[i] = 0;
      first_unknown_cycle[i] = -1;
      first_unknown_phase[i] = -1;
    end
  end

  function automatic string output_name(input int index);
    case (index)
      0: return "m_axi_awvalid";
      1: return "m_axi_wvalid";
      2: return "m_axi_wlast";
      3: return "m_axi_bready";
      4: return "m_axi_arvalid";
      5: return "m_axi_rready";
      6: return "m_axis_tvalid";
      7: return "m_axis_tlast";
      8: return "ring_out_valid";
      default: return "ring_out_data";
    endcase
  endfunction

  function automatic string phase_name(input int index);
    case (index)
      PHASE_RESET: return "reset";
      PHASE_IDLE: return "idle";
      PHASE_TRAFFIC: return "traffic";
      PHASE_CORE_RESET: return "core reset";
      default: return "ring reset";
    endcase
  endfunction

  function automatic string clock_name(input int index);
    return index < CORE_OUTPUTS ? "clk" : "ring_clk";
  endfunction

  function automatic string cycle_text(input longint cycle);
    if (cycle < 0)
      return "never";
    return $sformatf("at %0d", cycle);
  endfunction

  function automatic bit unknown(input logic value);
    return value !== 1'b0 && value !== 1'b1;
  endfunction

  // record an unknown output; the first of each output is printed
  function automatic void note_unknown(input int index, input longint cycle);
    if (unknown_count[index] == 0) begin
      first_unknown_cycle[index] = cycle;
      first_unknown_phase[index] = phase;
      $display("[%0.3f ns] unknown %s at %s cycle %0d, phase %s", $realtime, output_name(index),
               clock_name(index), cycle, phase_name(phase));
    end
    unknown_count[index]++;
    phase_unknown++;
  endfunction

  // sample the core outputs in the middle of each clk cycle
  logic [CORE_OUTPUTS-1:0] core_outputs;
  assign core_outputs = {m_axis_tlast, m_axis_tvalid, m_axi_rready, m_axi_arvalid, m_axi_bready, m_axi_wlast,
                         m_axi_wvalid, m_axi_awvalid};

  always @(negedge clk) begin
    if (core_armed) begin
      phase_core_samples++;
      for (int i = 0; i < CORE_OUTPUTS; i++) begin
        if (unknown(core_outputs[i]))
          note_unknown(i, clk_cycle);
      end
    end else begin
      for (int i = 0; i < CORE_OUTPUTS; i++) begin
        if (unknown(core_outputs[i]))
          core_last_unknown = clk_cycle;
      end
    end
  end

  // sample the ring outputs in the middle of each ring_clk cycle
  always @(negedge ring_clk) begin
    if (ring_armed) begin
      phase_ring_samples++;
      if (unknown(ring_out_valid))
        note_unknown(8, ring_cycle);
      if (ring_out_valid === 1'b1 && ^ring_out_data === 1'bx)
        note_unknown(9, ring_cycle);
    end else if (unknown(ring_out_valid)) begin
      ring_last_unknown = ring_cycle;
    end
  end

  // AXI4 slave and stream sink, reset with rst_n. Handshakes are taken at
  // the rising edge and inputs driven at the falling edge.
  localparam int QUEUE = 16;

  bit ar_fire;
  bit r_fire;
  bit aw_fire;
  bit w_fire;
  bit w_last;
  bit b_fire;
  bit t_fire;
  logic [3:0] ar_id;
  logic [7:0] ar_len;
  logic [3:0] aw_id;
  logic [3:0] read_id [QUEUE];
  logic [7:0] read_len [QUEUE];
  logic [3:0] write_id [QUEUE];
  int read_head = 0;
  int read_count = 0;
  int read_beat = 0;
  int write_head = 0;
  int write_count = 0;
  int write_bursts = 0;
  int ar_total = 0;
  int r_total = 0;
  int aw_total = 0;
  int w_total = 0;
  int b_total = 0;
  int t_total = 0;

  always @(posedge clk) begin
    ar_fire = m_axi_arvalid === 1'b1 && m_axi_arready;
    r_fire = m_axi_rvalid && m_axi_rready === 1'b1;
    aw_fire = m_axi_awvalid === 1'b1 && m_axi_awready;
    w_fire = m_axi_wvalid === 1'b1 && m_axi_wready;
    w_last = m_axi_wlast === 1'b1;
    b_fire = m_axi_bvalid && m_axi_bready === 1'b1;
    t_fire = m_axis_tvalid === 1'b1 && m_axis_tready;
    ar_id = m_axi_arid;
    ar_len = unknown(^m_axi_arlen) ? 8'd0 : m_axi_arlen;
    aw_id = m_axi_awid;
  end

  always @(negedge clk) begin
    if (!rst_n) begin
      read_count = 0;
      read_beat = 0;
      write_count = 0;
      write_bursts = 0;
    end else begin
      if (ar_fire && read_count < QUEUE) begin
        read_id[(read_head + read_count) % QUEUE] = ar_id;
        read_len[(read_head + read_count) % QUEUE] = ar_len;
        read_count++;
        ar_total++;
      end
      if (r_fire) begin
        r_total++;
        if (read_beat == read_len[read_head]) begin
          read_head = (read_head + 1) % QUEUE;
          read_count--;
          read_beat = 0;
        end else begin
          read_beat++;
        end
      end
      if (aw_fire && write_count < QUEUE) begin
        write_id[(write_head + write_count) % QUEUE] = aw_id;
        write_count++;
        aw_total++;
      end
      if (w_fire) begin
        w_total++;
        if (w_last)
          write_bursts++;
      end
      if (b_fire) begin
        b_total++;
        write_head = (write_head + 1) % QUEUE;
        write_count--;
        write_bursts--;
      end
      if (t_fire)
        t_total++;
    end

    // read data, one beat a cycle, in the order of the requests
    m_axi_rvalid = read_count > 0;
    m_axi_rid = read_count > 0 ? read_id[read_head] : 4'd0;
    m_axi_rlast = read_count > 0 && read_beat == read_len[read_head];
    if (r_fire || !m_axi_rvalid)
      m_axi_rdata = {$random, $random, $random, $random};

    // a response once both the address and the last data beat are in
    m_axi_bvalid = write_count > 0 && write_bursts > 0;
    m_axi_bid = write_count > 0 ? write_id[write_head] : 4'd0;
  end

  // ring master: bytes driven at the falling edge, received at the rising edge
  logic [47:0] rx_packet;
  logic [47:0] last_packet;
  int rx_bytes = 0;
  int rx_packets = 0;

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      rx_bytes = 0;
    end else if (ring_out_valid === 1'b1) begin
      rx_packet = {rx_packet[39:0], ring_out_data};
      rx_bytes++;
      if (rx_bytes == 6) begin
        last_packet = rx_packet;
        rx_packets++;
        rx_bytes = 0;
      end
    end
  end

  task automatic ring_send(input bit write, input logic [7:0] address, input logic [31:0] value);
    logic [47:0] packet;

    packet = {1'b1, write, 6'd0, address, value[7:0], value[15:8], value[23:16], value[31:24]};
    for (int i = 0; i < 6; i++) begin
      @(negedge ring_clk);
      ring_in_data = packet[47 - 8 * i -: 8];
      ring_in_valid = 1'b1;
    end
    @(negedge ring_clk);
    ring_in_data = 8'd0;
    ring_in_valid = 1'b0;
  endtask

  // one request and its response; status -1 when none came, -2 for a wrong
  // header or address, -3 for an unknown status
  task automatic ring_transact(input bit write, input logic [7:0] address, input logic [31:0] value,
                               output int status, output logic [31:0] data);
    int previous;
    int waited;

    previous = rx_packets;
    ring_send(write, address, value);
    waited = 0;
    while (rx_packets == previous && waited < RING_TIMEOUT) begin
      @(posedge ring_clk);
      waited++;
    end
    status = -1;
    data = 32'd0;
    if (rx_packets != previous && ^last_packet[45:40] === 1'bx) begin
      status = -3;
    end else if (rx_packets != previous) begin
      status = int'(last_packet[45:40]);
      data = {last_packet[7:0], last_packet[15:8], last_packet[23:16], last_packet[31:24]};
      if (last_packet[47] !== 1'b0 || last_packet[39:32] !== address)
        status = -2;
    end
  endtask

  function automatic void activity_error(input string message);
    activity_errors++;
    $display("[%0.3f ns] ERROR %s", $realtime, message);
  endfunction

  task automatic ring_write(input logic [7:0] address, input logic [31:0] value);
    int status;
    logic [31:0] data;

    ring_transact(1'b1, address, value, status, data);
    if (status != 0)
      activity_error($sformatf("write of ring register %02h answered with status %0d", address, status));
  endtask

  // wait until the AXI port has taken the given numbers of AR and W beats
  task automatic wait_for_traffic(input int reads, input int writes, input string what);
    int waited;

    waited = 0;
    while ((ar_total < reads || w_total < writes) && waited < CORE_TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
    if (ar_total < reads || w_total < writes)
      activity_error($sformatf("no AXI %s within %0d cycles", what, CORE_TIMEOUT));
  endtask

  // phase report
  longint phase_start_cycle = 0;
  int phase_start_ar = 0;
  int phase_start_r = 0;
  int phase_start_aw = 0;
  int phase_start_w = 0;
  int phase_start_t = 0;

  task automatic start_phase(input int next);
    phase = next;
    phase_start_cycle = clk_cycle;
    phase_core_samples = 0;
    phase_ring_samples = 0;
    phase_unknown = 0;
    phase_start_ar = ar_total;
    phase_start_r = r_total;
    phase_start_aw = aw_total;
    phase_start_w = w_total;
    phase_start_t = t_total;
  endtask

  task automatic end_phase(input string note);
    $display("phase %s: clk cycles %0d to %0d, %0d core and %0d ring samples, %0d unknown; AXI %0d AR, %0d R, %0d AW, %0d W, %0d stream beats%s",
             phase_name(phase), phase_start_cycle, clk_cycle, phase_core_samples, phase_ring_samples, phase_unknown,
             ar_total - phase_start_ar, r_total - phase_start_r, aw_total - phase_start_aw, w_total - phase_start_w,
             t_total - phase_start_t, note);
  endtask

  // verdict
  task automatic finish_test(input string reason);
    int failed;

    failed = activity_errors;
    if (reason != "") begin
      $display("ERROR %s", reason);
      failed++;
    end
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown_count[i] != 0) begin
        $display("unknown %s: %0d samples, first at %s cycle %0d in phase %s", output_name(i), unknown_count[i],
                 clock_name(i), first_unknown_cycle[i], phase_name(first_unknown_phase[i]));
        failed++;
      end
    end
    if (failed == 0)
      $display("FOURSTATE PASS");
    else
      $display("FOURSTATE FAIL");
    $finish(0);
  endtask

  initial begin
    #(WATCHDOG_NS);
    finish_test($sformatf("watchdog at %0.0f ns in phase %s", WATCHDOG_NS, phase_name(phase)));
  end

  // test sequence
  longint core_release = 0;
  longint core_start = 0;
  longint ring_release = 0;
  longint ring_start = 0;
  longint core_assert = 0;
  longint ring_assert = 0;
  int reads_from = 0;
  int writes_from = 0;
  string port_at_reset = "";
  int bytes_at_reset = 0;

  initial begin
    int status;
    int waited;
    logic [31:0] data;

    // Both resets fall before the first clock edge, so the synchronisers
    // reset asynchronously; each is released on its own clock.
    start_phase(PHASE_RESET);
    #(RESET_FALL_NS);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        core_release = clk_cycle;
        repeat (SYNC_EDGES) @(posedge clk);
        core_armed = 1;
        core_start = clk_cycle;
      end
      begin
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        ring_release = ring_cycle;
        repeat (SYNC_EDGES) @(posedge ring_clk);
        ring_armed = 1;
        ring_start = ring_cycle;
      end
    join
    end_phase($sformatf("; rst_n released after clk cycle %0d, checked from %0d, core outputs last unknown %s; ring_rst_n released after ring_clk cycle %0d, checked from %0d, ring_out_valid last unknown %s",
                        core_release, core_start, cycle_text(core_last_unknown), ring_release, ring_start,
                        cycle_text(ring_last_unknown)));

    // Stay idle with every ready low, so that an unknown valid which
    // nothing resets is not cleared by a handshake
    start_phase(PHASE_IDLE);
    while (clk_cycle < core_start + CORE_CHECK_CYCLES || ring_cycle < ring_start + RING_CHECK_CYCLES)
      @(posedge clk);
    end_phase("");

    // a frame queued over the ring, then AXI reads
    start_phase(PHASE_TRAFFIC);
    @(negedge clk);
    m_axi_arready = 1'b1;
    m_axi_awready = 1'b1;
    m_axi_wready = 1'b1;
    m_axis_tready = 1'b1;
    reads_from = ar_total;
    writes_from = w_total;
    ring_write(REG_SIZE, FRAME_SIZE);
    ring_write(REG_STRIDE, FRAME_STRIDE);
    ring_write(REG_PUSH, 32'd0);
    wait_for_traffic(reads_from + 1, writes_from + 1, "read and write after the PUSH");
    end_phase("");

    // rst_n alone part-way through a write burst
    start_phase(PHASE_CORE_RESET);
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (!(m_axi_wvalid === 1'b1 && m_axi_wlast === 1'b0) && waited < CORE_TIMEOUT);
    if (waited == CORE_TIMEOUT)
      activity_error("no write burst part-way for the core reset");
    rst_n = 1'b0;
    core_assert = clk_cycle;
    port_at_reset = $sformatf("%0d AR and %0d AW outstanding, awvalid %b wvalid %b arvalid %b", read_count, write_count,
                              m_axi_awvalid, m_axi_wvalid, m_axi_arvalid);
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    core_release = clk_cycle;
    repeat (SYNC_EDGES + CORE_CHECK_CYCLES) @(posedge clk);
    end_phase($sformatf("; rst_n low after clk cycle %0d to after %0d, at its fall %s", core_assert, core_release,
                        port_at_reset));

    // ring_rst_n alone while a response leaves the ring, with a frame running
    start_phase(PHASE_RING_RESET);
    reads_from = ar_total;
    ring_write(REG_PUSH, 32'd0);
    wait_for_traffic(reads_from + 1, 0, "read after the second PUSH");
    ring_send(1'b0, REG_STATUS, 32'd0);
    status = 0;
    while (rx_bytes < 2 && status < RING_TIMEOUT) begin
      @(posedge ring_clk);
      status++;
    end
    if (rx_bytes < 2)
      activity_error("no STATUS response started previous the ring reset");
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_assert = ring_cycle;
    bytes_at_reset = rx_bytes;
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_release = ring_cycle;
    repeat (SYNC_EDGES) @(posedge ring_clk);

    // a request in the first cycle out of reset
    ring_transact(1'b0, REG_ID, 32'd0, status, data);
    if (status != 0 || data !== ID_VALUE)
      activity_error($sformatf("ID read after the ring reset: status %0d, data %08h", status, data));
    while (ring_cycle < ring_release + SYNC_EDGES + RING_CHECK_CYCLES)
      @(posedge ring_clk);
    end_phase($sformatf("; ring_rst_n low after ring_clk cycle %0d to after %0d, %0d response bytes out", ring_assert,
                        ring_release, bytes_at_reset));

    finish_test("");
  end

endmodule
