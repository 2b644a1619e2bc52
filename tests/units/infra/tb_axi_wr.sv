// AXI write master test

`timescale 1ps / 1ps

module tb_axi_wr;
  import orb_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always begin
    #470 clk = 1'b1;
    #471 clk = 1'b0;
  end

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  int errors = 0;
  int checks = 0;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      if (errors < 20) begin
        $display("  FAIL %s (cycle %0d)", what, cycle);
      end
    end
  endtask

  initial begin
    #20ms;
    $display("BENCH FAIL tb_axi_wr: watchdog");
    $fatal(1);
  end

  // DUT
  logic stall;
  logic other_stall = 1'b0;
  logic rs_valid = 1'b0;
  logic rs_first = 1'b0;
  logic rs_last = 1'b0;
  logic [127:0] rs_data = '0;
  logic [15:0] rs_strb = '0;
  logic [39:0] rs_addr = '0;
  logic [3:0] rs_len = '0;
  logic wr_stall;
  logic wr_idle;
  logic wr_error;

  logic [3:0] awid;
  logic [39:0] awaddr;
  logic [7:0] awlen;
  logic [2:0] awsize;
  logic [1:0] awburst;
  logic awlock;
  logic [3:0] awcache;
  logic [2:0] awprot;
  logic [3:0] awqos;
  logic awvalid;
  logic awready = 1'b0;
  logic [127:0] wdata;
  logic [15:0] wstrb;
  logic wlast;
  logic wvalid;
  logic wready = 1'b0;
  logic [1:0] bresp = '0;
  logic bvalid = 1'b0;
  logic bready;

  assign stall = wr_stall || other_stall;

  orb_axi_wr u_axi_wr (
    .clk(clk), .rst(rst), .scan_en(1'b0), .stall(stall), .core_clk(clk), .group_en(1'b1),
    .rs_valid(rs_valid), .rs_first(rs_first), .rs_last(rs_last), .rs_data(rs_data),
    .rs_strb(rs_strb), .rs_addr(rs_addr), .rs_len(rs_len),
    .wr_stall(wr_stall), .wr_idle(wr_idle), .wr_error(wr_error),
    .m_axi_awid(awid), .m_axi_awaddr(awaddr), .m_axi_awlen(awlen), .m_axi_awsize(awsize),
    .m_axi_awburst(awburst), .m_axi_awlock(awlock), .m_axi_awcache(awcache), .m_axi_awprot(awprot),
    .m_axi_awqos(awqos), .m_axi_awvalid(awvalid), .m_axi_awready(awready),
    .m_axi_wdata(wdata), .m_axi_wstrb(wstrb), .m_axi_wlast(wlast), .m_axi_wvalid(wvalid), .m_axi_wready(wready),
    .m_axi_bid(4'd0), .m_axi_bresp(bresp), .m_axi_bvalid(bvalid), .m_axi_bready(bready)
  );

  // beats as the source hands them over
  typedef struct {
    logic [39:0] addr;
    logic [127:0] data;
    logic [15:0] strb;
    bit first;
    bit last;
    int len;
  } beat_t;

  beat_t source [$];
  beat_t taken [$];
  int bursts_taken = 0;
  int beats_taken = 0;

  // beats of one level, rows split at 256 bytes
  task automatic make_level(input logic [39:0] base, input int width, input int height, input int stride);
    for (int y = 0; y < height; y++) begin
      logic [39:0] row;
      int left;
      row = base + 40'(y * stride);
      left = (width + 15) / 16;
      while (left > 0) begin
        int room;
        int n;
        room = 16 - int'(row[7:4]);
        n = (left < room) ? left : room;
        for (int i = 0; i < n; i++) begin
          beat_t b;
          int x0;
          b.addr = row + 40'(16 * i);
          b.data = {$urandom, $urandom, $urandom, $urandom};
          x0 = int'(b.addr - (base + 40'(y * stride)));
          for (int k = 0; k < 16; k++) begin
            b.strb[k] = (x0 + k) < width;
          end
          b.first = (i == 0);
          b.last = (i == n - 1);
          b.len = n;
          source.push_back(b);
        end
        row = row + 40'(16 * n);
        left -= n;
      end
    end
  endtask

  // source holds its beat while stalled
  int source_gap_percent = 20;
  int other_stall_percent = 20;

  always @(posedge clk) begin
    if (!rst) begin
      if (rs_valid && !stall) begin
        taken.push_back(source.pop_front());
        beats_taken++;
        if (rs_first) bursts_taken++;
      end
      other_stall <= ($urandom_range(99) < other_stall_percent);
      if (rs_valid && stall) begin
        // held unchanged
      end else if (source.size() != 0 && $urandom_range(99) >= source_gap_percent) begin
        beat_t b;
        b = source[0];
        rs_valid <= 1'b1;
        rs_first <= b.first;
        rs_last <= b.last;
        rs_data <= b.data;
        rs_strb <= b.strb;
        rs_addr <= b.first ? b.addr : 40'hx;
        rs_len <= b.first ? 4'(b.len - 1) : 4'hx;
      end else begin
        rs_valid <= 1'b0;
      end
    end
  end

  // slave with W checks against the taken beats and delayed B
  typedef struct {
    logic [39:0] addr;
    int len;
  } aw_t;

  aw_t aw_list [$];
  int w_bursts_done = 0;
  int aw_accepted = 0;
  int w_bursts_started = 0;
  int w_beat = 0;
  bit w_first_seen = 1'b0;
  int b_due [$];
  bit b_error [$];
  int b_delivered = 0;
  int expected_errors = 0;
  int seen_errors = 0;
  int awready_percent = 60;
  int wready_percent = 60;
  int b_latency = 200;
  int error_percent = 5;
  int beats_written = 0;

  always @(posedge clk) begin
    if (rst) begin
      check(!awvalid && !wvalid && !bready || cycle < 2, "AXI valids and bready low in reset");
      awready <= 1'b0;
      wready <= 1'b0;
      bvalid <= 1'b0;
    end else begin
      if (wr_error) seen_errors++;

      // first W beat of a burst only with or after its AW
      if (wvalid && w_beat == 0 && !w_first_seen) begin
        w_first_seen = 1'b1;
        w_bursts_started++;
        check(aw_accepted + (awvalid ? 1 : 0) >= w_bursts_started, "AW issued with or before the first W beat");
      end

      // address channel
      if (awvalid && awready) begin
        aw_list.push_back('{addr: awaddr, len: int'(awlen) + 1});
        aw_accepted++;
        check(awid == 4'd0 && awsize == 3'd4 && awburst == 2'b01 && !awlock && awcache == 4'b0011
              && awprot == 3'd0 && awqos == 4'd0, "AW attributes");
        check(awlen <= 8'd15 && int'(awaddr[7:4]) + int'(awlen) <= 15, "AW inside 256 bytes");
      end

      // data channel, address from the burst's AW
      if (wvalid && wready) begin
        beat_t e;
        if (taken.size() == 0) begin
          check(1'b0, "W beat that the source never handed over");
        end else begin
          logic [39:0] burst_addr;
          int burst_len;
          e = taken.pop_front();
          check(wdata == e.data && wstrb == e.strb && wlast == e.last, $sformatf("W beat data for 0x%010x", e.addr));
          if (aw_accepted > w_bursts_done) begin
            burst_addr = aw_list[w_bursts_done].addr;
            burst_len = aw_list[w_bursts_done].len;
          end else begin
            burst_addr = awaddr;
            burst_len = int'(awlen) + 1;
          end
          check(burst_addr + 40'(16 * w_beat) == e.addr, $sformatf("W beat address 0x%010x", e.addr));
          check(burst_len == e.len, "AW length");
          beats_written++;
        end
        w_beat++;
        if (wlast) begin
          w_beat = 0;
          w_first_seen = 1'b0;
          w_bursts_done++;
          b_due.push_back(cycle + $urandom_range(b_latency, 1));
          b_error.push_back($urandom_range(99) < error_percent);
        end
      end

      // response channel
      if (bvalid) begin
        check(bready, "bready high while bvalid out of reset");
        if (bready) begin
          b_delivered++;
          bvalid <= 1'b0;
        end
      end
      if ((!bvalid || bready) && b_due.size() != 0 && b_due[0] <= cycle && aw_accepted > b_delivered) begin
        void'(b_due.pop_front());
        bvalid <= 1'b1;
        bresp <= b_error[0] ? 2'b10 : 2'b00;
        if (b_error.pop_front()) expected_errors++;
      end

      awready <= ($urandom_range(99) < awready_percent);
      wready <= ($urandom_range(99) < wready_percent);
    end
  end

  // wr_idle only when every burst handed over has its response
  int monitor_bursts = 0;
  int stall_cycles = 0;
  int monitor_responses = 0;
  int open_peak = 0;

  always @(posedge clk) begin
    if (!rst) begin
      if (wr_idle) begin
        check(monitor_bursts == monitor_responses,
              $sformatf("wr_idle with %0d bursts taken, %0d responses", monitor_bursts, monitor_responses));
      end
      if (rs_valid && !stall && rs_first) monitor_bursts++;
      if (wr_stall) stall_cycles++;
      if (bvalid && bready) monitor_responses++;
      if (int'(u_axi_wr.open_q) > open_peak) open_peak = int'(u_axi_wr.open_q);
      check(!(u_axi_wr.push && u_axi_wr.waiting_valid && !u_axi_wr.load_w), "no beat written over a waiting one");
      check(int'(u_axi_wr.open_q) <= u_axi_wr.OPEN_MAX, "open bursts within the limit");
    end
  end

  task automatic run_level(input logic [39:0] base, input int width, input int height, input int stride);
    int cycles;
    int beats;
    make_level(base, width, height, stride);
    beats = source.size();
    cycles = 0;
    while ((source.size() != 0 || !wr_idle || taken.size() != 0) && cycles < 1000000) begin
      @(posedge clk);
      cycles++;
    end
    check(source.size() == 0 && taken.size() == 0 && wr_idle, $sformatf("level %0dx%0d written and idle", width, height));
    $display("  level %0dx%0d stride %0d base 0x%010x: %0d beats in %0d cycles", width, height, stride, base, beats, cycles);
  endtask

  initial begin
    $display("tb_axi_wr: reset");
    repeat (10) @(posedge clk);
    #1;
    rst = 1'b0;
    repeat (3) @(posedge clk);

    $display("tb_axi_wr: random ready, response delay and stalls");
    run_level(40'h12_0000_0000, 1067, 6, 1072);
    run_level(40'h00_0000_0ff0, 13, 9, 16);
    run_level(40'h7f_0000_0080, 2048, 3, 2048);
    run_level(40'h21_0000_0130, 333, 11, 352);

    $display("tb_axi_wr: slow responses fill the FIFO");
    b_latency = 600;
    awready_percent = 20;
    wready_percent = 20;
    source_gap_percent = 0;
    other_stall_percent = 0;
    stall_cycles = 0;
    run_level(40'h30_0000_0000, 889, 4, 896);
    check(stall_cycles > 100, $sformatf("wr_stall high for %0d cycles", stall_cycles));
    $display("  wr_stall high for %0d cycles", stall_cycles);

    $display("tb_axi_wr: one-beat bursts, each first beat held by a slow AW");
    b_latency = 20;
    awready_percent = 10;
    wready_percent = 100;
    run_level(40'h50_0000_0000, 16, 64, 16);

    // W beats of a burst can all leave while its AW waits, so the next
    // burst's first beat meets a busy AW register after a beat that was not
    // a first one
    $display("tb_axi_wr: two-beat bursts, each AW held after its W beats");
    awready_percent = 5;
    run_level(40'h60_0000_0000, 32, 48, 32);

    // responses held long enough that the open-burst limit stops the takes
    $display("tb_axi_wr: responses held until the open-burst limit is reached");
    b_latency = 4000;
    awready_percent = 100;
    wready_percent = 100;
    open_peak = 0;
    run_level(40'h70_0000_0000, 16, 40, 16);
    run_level(40'h70_0001_0000, 32, 40, 32);
    run_level(40'h70_0002_0000, 256, 8, 256);
    check(open_peak >= u_axi_wr.OPEN_MAX - 1, $sformatf("%0d bursts open at most", open_peak));
    $display("  %0d bursts open at most", open_peak);

    $display("tb_axi_wr: ready always high");
    b_latency = 3;
    awready_percent = 100;
    wready_percent = 100;
    run_level(40'h40_0000_0040, 741, 4, 752);

    repeat (50) @(posedge clk);
    check(seen_errors == expected_errors, $sformatf("%0d error responses counted, expected %0d", seen_errors, expected_errors));
    check(beats_written == beats_taken, $sformatf("%0d beats written of %0d taken", beats_written, beats_taken));
    $display("  %0d beats, %0d bursts, %0d error responses", beats_written, bursts_taken, expected_errors);

    if (errors == 0) begin
      $display("BENCH PASS tb_axi_wr: %0d checks", checks);
      $finish;
    end else begin
      $display("BENCH FAIL tb_axi_wr: %0d of %0d checks failed", errors, checks);
      $fatal(1);
    end
  end

endmodule
