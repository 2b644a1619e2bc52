// AXI read master and level reader test

`timescale 1ps / 1ps

module tb_axi_rd #(
  parameter int NUM_LANES = 2
);
  import orb_pkg::*;

  // rows are given as whole 16-pixel words, or three-word blocks with three lanes
  localparam int BLOCK_PIXELS = (NUM_LANES == 3) ? 48 : 16;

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
    $display("BENCH FAIL tb_axi_rd: watchdog");
    $fatal(1);
  end

  // memory content, one byte per address
  function automatic logic [7:0] mem_byte(input logic [39:0] a);
    logic [31:0] h;
    h = a[31:0] ^ {24'd0, a[39:32]};
    h = h * 32'h9E37_79B1;
    return h[23:16] ^ h[31:24];
  endfunction

  function automatic logic [127:0] mem_beat(input logic [39:0] a);
    logic [127:0] b;
    for (int i = 0; i < 16; i++) begin
      b[8 * i +: 8] = mem_byte({a[39:4], 4'd0} + 40'(i));
    end
    return b;
  endfunction

  // DUT
  logic pass_start = 1'b0;
  level_ctx_t ctx;
  logic lvl_ar_valid;
  logic lvl_ar_ready;
  logic [39:0] lvl_ar_addr;
  logic [3:0] lvl_ar_len;
  logic lvl_r_valid;
  logic lvl_r_ready;
  logic [127:0] lvl_r_data;
  logic [NUM_LANES*8-1:0] pix_data;
  logic pix_take;
  logic rd_stall;

  logic tile_ar_valid = 1'b0;
  logic tile_ar_ready;
  logic [39:0] tile_ar_addr;
  logic [3:0] tile_ar_len;
  logic tile_r_valid;
  logic tile_r_ready = 1'b0;
  logic [127:0] tile_r_data;
  logic tile_r_last;
  logic rd_idle;
  logic rd_error;

  logic [3:0] arid;
  logic [39:0] araddr;
  logic [7:0] arlen;
  logic [2:0] arsize;
  logic [1:0] arburst;
  logic arlock;
  logic [3:0] arcache;
  logic [2:0] arprot;
  logic [3:0] arqos;
  logic arvalid;
  logic arready = 1'b0;
  logic [3:0] rid = '0;
  logic [127:0] rdata = '0;
  logic [1:0] rresp = '0;
  logic rlast = 1'b0;
  logic rvalid = 1'b0;
  logic rready;

  orb_axi_rd #(.NUM_LANES(NUM_LANES)) u_axi_rd (
    .clk(clk), .rst(rst), .scan_en(1'b0), .core_clk(clk), .group_en(1'b1),
    .lvl_ar_valid(lvl_ar_valid), .lvl_ar_ready(lvl_ar_ready), .lvl_ar_addr(lvl_ar_addr), .lvl_ar_len(lvl_ar_len),
    .lvl_r_valid(lvl_r_valid), .lvl_r_ready(lvl_r_ready), .lvl_r_data(lvl_r_data),
    .tile_ar_valid(tile_ar_valid), .tile_ar_ready(tile_ar_ready), .tile_ar_addr(tile_ar_addr), .tile_ar_len(tile_ar_len),
    .tile_r_valid(tile_r_valid), .tile_r_ready(tile_r_ready), .tile_r_data(tile_r_data), .tile_r_last(tile_r_last),
    .rd_idle(rd_idle), .rd_error(rd_error),
    .m_axi_arid(arid), .m_axi_araddr(araddr), .m_axi_arlen(arlen), .m_axi_arsize(arsize),
    .m_axi_arburst(arburst), .m_axi_arlock(arlock), .m_axi_arcache(arcache), .m_axi_arprot(arprot),
    .m_axi_arqos(arqos), .m_axi_arvalid(arvalid), .m_axi_arready(arready),
    .m_axi_rid(rid), .m_axi_rdata(rdata), .m_axi_rresp(rresp), .m_axi_rlast(rlast),
    .m_axi_rvalid(rvalid), .m_axi_rready(rready)
  );

  orb_lvl_reader #(.NUM_LANES(NUM_LANES)) u_reader (
    .clk(clk), .rst(rst),
    .pass_start(pass_start), .ctx(ctx),
    .ar_valid(lvl_ar_valid), .ar_ready(lvl_ar_ready), .ar_addr(lvl_ar_addr), .ar_len(lvl_ar_len),
    .r_valid(lvl_r_valid), .r_ready(lvl_r_ready), .r_data(lvl_r_data),
    .pix_data(pix_data), .pix_take(pix_take), .rd_stall(rd_stall)
  );

  // AXI slave with random ready, latency, gaps, interleaving and errors
  typedef struct {
    int id;
    logic [39:0] addr;
    int len;
    int beat;
    int ready_cycle;
    bit error;
    int error_beat;
  } burst_t;

  burst_t pending [2][$];
  int max_latency = 150;
  int min_latency = 2;
  int ar_ready_percent = 70;
  int r_gap_percent = 20;
  int expected_errors = 0;
  int error_percent = 5;
  int cur_id = -1;
  bit in_order = 0;
  int order [$];

  always @(posedge clk) begin
    if (rst) begin
      arready <= 1'b0;
      rvalid <= 1'b0;
      cur_id = -1;
    end else begin
      // address channel
      if (arvalid && arready) begin
        burst_t b;
        b.id = int'(arid);
        b.addr = araddr;
        b.len = int'(arlen) + 1;
        b.beat = 0;
        b.ready_cycle = cycle + $urandom_range(max_latency, min_latency);
        b.error = ($urandom_range(99) < error_percent);
        b.error_beat = $urandom_range(b.len - 1);
        if (b.error) expected_errors++;
        check(arid == 4'd0 || arid == 4'd1, "ARID 0 or 1");
        check(arlen <= 8'd15 && (int'(araddr[7:4]) + int'(arlen)) <= 15, $sformatf("AR 0x%0x len %0d inside 256 bytes", araddr, arlen));
        if (arid == 4'd0) begin
          check((int'(araddr[7:4]) % LVL_BURST_BEATS) + int'(arlen) < LVL_BURST_BEATS,
                $sformatf("level AR 0x%0x len %0d inside a block of %0d beats", araddr, arlen, LVL_BURST_BEATS));
        end
        check(araddr[3:0] == 4'd0 && arsize == 3'd4 && arburst == 2'b01 && !arlock && arcache == 4'b0011
              && arprot == 3'd0 && arqos == 4'd0, "AR attributes");
        pending[arid[0]].push_back(b);
        order.push_back(int'(arid[0]));
      end
      arready <= ($urandom_range(99) < ar_ready_percent);

      // read data channel
      if (rvalid) begin
        check(rready, "rready high while rvalid out of reset");
        if (rready) begin
          pending[cur_id][0].beat++;
          if (pending[cur_id][0].beat == pending[cur_id][0].len) begin
            void'(pending[cur_id].pop_front());
            void'(order.pop_front());
          end
        end
      end
      if (!rvalid || rready) begin
        int choices [$];
        choices.delete();
        for (int i = 0; i < 2; i++) begin
          // in order: only the oldest burst of either ID may send
          if (pending[i].size() != 0 && pending[i][0].ready_cycle <= cycle && (!in_order || order[0] == i)) begin
            choices.push_back(i);
          end
        end
        if (choices.size() != 0 && $urandom_range(99) >= r_gap_percent) begin
          burst_t b;
          cur_id = choices[$urandom_range(choices.size() - 1)];
          b = pending[cur_id][0];
          rvalid <= 1'b1;
          rid <= 4'(cur_id);
          rdata <= mem_beat(b.addr + 40'(16 * b.beat));
          rlast <= (b.beat == b.len - 1);
          rresp <= (b.error && b.beat == b.error_beat) ? 2'b10 : 2'b00;
        end else begin
          rvalid <= 1'b0;
        end
      end
    end
  end

  // rready is low in reset and high after it
  always @(posedge clk) begin
    if (rst) begin
      check(!rready || cycle < 2, "rready low in reset");
    end
  end

  // count error pulses
  int seen_errors = 0;
  always @(posedge clk) begin
    if (!rst && rd_error) seen_errors++;
  end

  // the buffers never hold more than their depth
  always @(posedge clk) begin
    if (!rst) begin
      check(int'(u_axi_rd.lvl_reserved_q) <= u_axi_rd.LVL_DEPTH && int'(u_axi_rd.tile_reserved_q) <= 255,
            "reservation within the bounds");
    end
  end

  // tile fetch client with random bursts, taking every beat as the tile fetch does
  typedef struct {
    logic [39:0] addr;
    int len;
  } tile_burst_t;

  tile_burst_t tile_expect [$];
  int tile_beat = 0;
  bit tile_enable = 1'b0;
  int tile_beats_done = 0;
  int tile_bursts = 0;

  always @(posedge clk) begin
    if (rst) begin
      tile_ar_valid <= 1'b0;
      tile_r_ready <= 1'b0;
    end else begin
      if (tile_ar_valid && tile_ar_ready) begin
        tile_expect.push_back('{addr: tile_ar_addr, len: int'(tile_ar_len) + 1});
        tile_ar_valid <= 1'b0;
        tile_bursts++;
      end
      if ((!tile_ar_valid || tile_ar_ready) && tile_enable && (in_order || $urandom_range(99) < 30)) begin
        logic [39:0] a;
        int room;
        a = {$urandom_range(255), $urandom} & 40'hff_ffff_fff0;
        room = 16 - int'(a[7:4]);
        tile_ar_valid <= 1'b1;
        tile_ar_addr <= a;
        tile_ar_len <= in_order ? 4'(3) : 4'($urandom_range(room - 1));
        if (in_order) tile_ar_addr <= a & 40'hff_ffff_ffc0;
      end
      if (tile_r_valid && tile_r_ready) begin
        if (tile_expect.size() == 0) begin
          check(1'b0, "tile beat without a burst");
        end else begin
          check(tile_r_data == mem_beat(tile_expect[0].addr + 40'(16 * tile_beat)), "tile beat data");
          check(tile_r_last == (tile_beat == tile_expect[0].len - 1), "tile beat last");
          tile_beat++;
          tile_beats_done++;
          if (tile_beat == tile_expect[0].len) begin
            tile_beat = 0;
            void'(tile_expect.pop_front());
          end
        end
      end
      tile_r_ready <= 1'b1;
    end
  end

  // front end model, stalled by the reader's flag or a random one
  logic other_stall = 1'b0;
  logic stall;
  int other_stall_percent = 20;
  int groups_left = 0;
  int group_x;
  int group_y;
  bit pass_running = 1'b0;
  bit after_last = 1'b0;
  int row_groups;
  int last_pass_cycles;
  int first_take_cycle;
  int pass_groups;
  int last_take_cycle;

  assign stall = rd_stall || other_stall;
  assign pix_take = pass_running && !stall && groups_left > 0;

  always @(posedge clk) begin
    if (!rst) begin
      other_stall <= ($urandom_range(99) < other_stall_percent);
      if (after_last) begin
        check(!rd_stall, "rd_stall low after the last group");
      end
      if (pix_take) begin
        if (groups_left == pass_groups) first_take_cycle = cycle;
        last_take_cycle = cycle;
        for (int lane = 0; lane < NUM_LANES; lane++) begin
          int x;
          logic [7:0] expect_pixel;
          x = group_x + lane;
          expect_pixel = mem_byte(ctx.base + 40'(group_y) * 40'(ctx.stride) + 40'(x));
          if (x < int'(ctx.width)) begin
            check(pix_data[8 * lane +: 8] == expect_pixel,
                  $sformatf("pixel (%0d, %0d) 0x%02x, expected 0x%02x", x, group_y, pix_data[8 * lane +: 8], expect_pixel));
          end
        end
        groups_left--;
        group_x += NUM_LANES;
        if (group_x == row_groups * NUM_LANES) begin
          group_x = 0;
          group_y++;
        end
        if (groups_left == 0) begin
          after_last = 1'b1;
        end
      end
    end
  end

  // run one pass of the level reader
  task automatic run_pass(input int width, input int height, input logic [39:0] base, input int stride);
    int cycles;
    level_ctx_t c;
    c = '0;
    c.width = 12'(width);
    c.height = 12'(height);
    c.base = base;
    c.stride = 16'(stride);
    c.level = 3'($urandom);
    @(posedge clk);
    #1;
    ctx = c;
    pass_start = 1'b1;
    row_groups = ((width + BLOCK_PIXELS - 1) / BLOCK_PIXELS) * BLOCK_PIXELS / NUM_LANES;
    groups_left = height * row_groups;
    pass_groups = groups_left;
    group_x = 0;
    group_y = 0;
    after_last = 1'b0;
    @(posedge clk);
    #1;
    pass_start = 1'b0;
    pass_running = 1'b1;
    check(rd_stall, "rd_stall set by pass_start");
    cycles = 0;
    while (groups_left > 0 && cycles < 2000000) begin
      @(posedge clk);
      cycles++;
    end
    check(groups_left == 0, $sformatf("pass %0dx%0d took every group", width, height));
    last_pass_cycles = cycles;
    repeat (20) @(posedge clk);
    #1;
    pass_running = 1'b0;
    check(!lvl_ar_valid && !lvl_r_valid, "no reads left after the pass");
    $display("  pass %0dx%0d stride %0d base 0x%010x: %0d groups in %0d cycles", width, height, stride, base,
             height * row_groups, cycles);
  endtask

  initial begin
    $display("tb_axi_rd: NUM_LANES %0d, reset", NUM_LANES);
    ctx = '0;
    repeat (10) @(posedge clk);
    #1;
    rst = 1'b0;
    repeat (3) @(posedge clk);

    $display("tb_axi_rd: level reader alone, random ready and latency");
    run_pass(40, 12, 40'h12_3456_78f0, 64);
    run_pass(17, 5, 40'h00_0000_0ff0, 32);
    run_pass(2048, 3, 40'h7f_ffff_ff00 - 40'h1000, 2048);

    $display("tb_axi_rd: with the tile fetch client");
    tile_enable = 1'b1;
    run_pass(1280, 6, 40'h01_0000_00a0, 1296);
    run_pass(16, 40, 40'h22_0000_0040, 16);
    run_pass(333, 9, 40'h33_0000_0130, 352);

    $display("tb_axi_rd: short latency, no gaps");
    max_latency = 3;
    r_gap_percent = 0;
    ar_ready_percent = 100;
    other_stall_percent = 0;
    run_pass(640, 4, 40'h44_0000_0000, 640);
    tile_enable = 1'b0;
    max_latency = 150;
    r_gap_percent = 30;
    ar_ready_percent = 50;
    other_stall_percent = 10;
    run_pass(100, 7, 40'h55_0000_0110, 112);

    $display("tb_axi_rd: sustained rate at 150 cycles of read latency");
    min_latency = 150;
    max_latency = 150;
    r_gap_percent = 0;
    ar_ready_percent = 100;
    other_stall_percent = 0;
    error_percent = 0;
    run_pass(1280, 8, 40'h66_0000_0000, 1280);
    // The buffer covers the latency at the lanes' rate, so after the first
    // group the reader gives one in every cycle.
    $display("  sustained group rate %0.3f of one a cycle, first group after %0d cycles, %0d cycles without one after it",
             real'(row_groups * 8) / real'(last_pass_cycles), last_pass_cycles - pass_groups,
             last_take_cycle - first_take_cycle + 1 - pass_groups);
    check(last_take_cycle - first_take_cycle + 1 == pass_groups,
          $sformatf("%0d groups from the first take to the last in %0d cycles", pass_groups,
                    last_take_cycle - first_take_cycle + 1));

    // A slave that returns bursts in AR order across IDs puts a whole tile's
    // beats ahead of a level burst issued after its ARs; tiles of 37 4-beat
    // bursts come every 300 cycles, the back end's rate.
    $display("tb_axi_rd: in-order read data, a 37-burst tile every 300 cycles");
    in_order = 1;
    fork
      run_pass(1280, 8, 40'h66_1000_0000, 1280);
      begin
        int bursts_start;
        wait (pass_running);
        repeat (400) @(posedge clk);
        while (pass_running && groups_left > 0) begin
          bursts_start = tile_bursts;
          tile_enable = 1'b1;
          while (tile_bursts - bursts_start < 37) @(posedge clk);
          tile_enable = 1'b0;
          repeat (300 - 74) @(posedge clk);
        end
      end
    join
    check(last_take_cycle - first_take_cycle + 1 == pass_groups,
          $sformatf("in order: %0d groups from the first take to the last in %0d cycles", pass_groups,
                    last_take_cycle - first_take_cycle + 1));
    in_order = 0;
    repeat (3000) @(posedge clk);

    // The level reader's space is full and its next AR waits while the front
    // end is held; a whole tile of 37 bursts must still be issued and return.
    $display("tb_axi_rd: a tile of 37 bursts while the level buffer is full and the front end held");
    tile_enable = 1'b0;
    min_latency = 20;
    max_latency = 150;
    r_gap_percent = 10;
    ar_ready_percent = 80;
    other_stall_percent = 100;
    fork
      run_pass(1280, 4, 40'h77_0000_0000, 1280);
      begin
        int waited;
        int full_cycles;
        int bursts_before;
        int groups_before;
        int reserved_before;
        wait (pass_running);
        waited = 0;
        full_cycles = 0;
        while (full_cycles < 400 && waited < 20000) begin
          @(posedge clk);
          waited++;
          full_cycles = (lvl_ar_valid && !u_axi_rd.lvl_room && stall) ? full_cycles + 1 : 0;
        end
        check(full_cycles == 400, "level reader's AR held for want of buffer space");
        reserved_before = int'(u_axi_rd.lvl_reserved_q);
        groups_before = groups_left;
        bursts_before = tile_bursts;
        tile_enable = 1'b1;
        waited = 0;
        while (tile_bursts - bursts_before < 37 && waited < 50000) begin
          @(posedge clk);
          waited++;
        end
        tile_enable = 1'b0;
        waited = 0;
        while ((tile_ar_valid || tile_expect.size() != 0) && waited < 2000) begin
          @(posedge clk);
          waited++;
        end
        check(tile_bursts - bursts_before >= 37 && !tile_ar_valid && tile_expect.size() == 0,
              $sformatf("%0d tile bursts issued, %0d still open, with the level buffer full",
                        tile_bursts - bursts_before, tile_expect.size()));
        check(int'(u_axi_rd.lvl_reserved_q) == reserved_before && groups_left == groups_before && lvl_ar_valid,
              "level reader held and its buffer full throughout");
        $display("  %0d tile bursts returned with %0d level beats reserved and the front end held",
                 tile_bursts - bursts_before, reserved_before);
        other_stall_percent = 0;
      end
    join

    // drain the tile client
    repeat (2000) @(posedge clk);
    check(tile_expect.size() == 0, "every tile burst returned");
    check(rd_idle, "rd_idle at the end");
    check(seen_errors == expected_errors, $sformatf("%0d error bursts counted, expected %0d", seen_errors, expected_errors));
    $display("  tile client: %0d bursts, %0d beats; %0d error bursts", tile_bursts, tile_beats_done, expected_errors);

    if (errors == 0) begin
      $display("BENCH PASS tb_axi_rd: NUM_LANES %0d, %0d checks", NUM_LANES, checks);
      $finish;
    end else begin
      $display("BENCH FAIL tb_axi_rd: NUM_LANES %0d, %0d of %0d checks failed", NUM_LANES, errors, checks);
      $fatal(1);
    end
  end

endmodule
