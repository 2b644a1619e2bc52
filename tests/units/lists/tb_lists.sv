// Candidate lists unit bench

`timescale 1ns / 1ps

module tb_lists
  import orb_pkg::*;
#(
  parameter int NUM_LANES = 4
);

  // two candidate slots with three or four lanes, one with one or two; the
  // FIFO bound is the almost-full level (5 or 3) less one plus two cycles of
  // pushes
  localparam int SLOTS = (NUM_LANES > 2) ? 2 : 1;
  localparam int FIFO_LIMIT = 4 * SLOTS;

  typedef struct {
    int width;
    int height;
    int budget;
    int level;
    int tag;
    int frame_last;
    int ncand;
    int nlist;
    int dropped;
    int nsurv;
    int depth;
    int spec_bound;
    int cand_start;
    int list_start;
    int surv_start;
  } level_rec_t;

  // the distribution's state encoding, for the cycle count
  localparam logic [3:0] DIST_BCHECK = 4'd5;
  localparam logic [2:0] WR_COMPACT = 3'd2;

  logic clk = 1'b0;
  logic rst;
  logic stall;
  logic list_stall;
  logic pass_start;
  level_ctx_t ctx;
  logic list_free;
  logic [1:0] cand_valid;
  cand_t cand0;
  cand_t cand1;
  logic cand_level_end;
  logic kp_valid;
  logic kp_ready;
  logic kp_level_end;
  logic [COORD_W-1:0] kp_x;
  logic [COORD_W-1:0] kp_y;
  logic [RESP_W-1:0] kp_resp;
  level_ctx_t kp_ctx;
  logic [15:0] kp_dropped;
  logic ext_stall_q;

  // vectors
  level_rec_t levels[$];
  logic [38:0] cand_words[$];
  logic [38:0] list_words[$];
  logic [37:0] surv_words[$];
  string run_name;

  // bench settings
  int stall_pct = 20;
  int ready_pct = 60;
  int pair_pct = 60;
  int group_pct = 70;
  int expect_compact = 0;
  int expect_fifo = 0;
  int timeout = 4000000;
  int reset_at = 0;
  int seed = 1;

  // progress
  longint cycle = 0;
  int errors = 0;
  int lists_checked = 0;
  int levels_out = 0;
  int kp_index = 0;
  longint take_cycle = 0;
  int passes = 0;
  int worst_cycles = 0;
  int worst_margin = 0;
  int fifo_peak = 0;
  longint list_stall_cycles = 0;
  int compact_run = 0;
  int compact_longest = 0;
  int compact_fifo_peak = 0;
  int early_compactions = 0;
  bit early_seen = 1'b0;
  bit all_done = 1'b0;
  bit abort = 1'b0;
  int resets = 0;
  longint reset_cycle = 0;
  int reset_queued = 0;

  always #0.5 clk = ~clk;

  assign stall = list_stall | ext_stall_q;

  orb_lists #(
    .NUM_LANES(NUM_LANES)
  ) u_dut (
    .clk(clk),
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

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  // context of a level as the sequencer would give it
  function automatic level_ctx_t level_ctx(level_rec_t lv);
    level_ctx_t c;
    c = '0;
    c.level = 3'(lv.level);
    c.width = SIZE_W'(lv.width);
    c.height = SIZE_W'(lv.height);
    c.base = ADDR_W'(lv.tag) << 20;
    c.stride = STRIDE_W'((lv.width + 15) / 16 * 16);
    c.budget = BUDGET_W'(lv.budget);
    c.tag = TAG_W'(lv.tag);
    c.thr_high = 8'd20;
    c.thr_low = 8'd7;
    c.frame_last = lv.frame_last != 0;
    c.next_write = lv.level != 7;
    c.next_width = SIZE_W'(lv.width * 256 / 307);
    c.next_height = SIZE_W'(lv.height * 256 / 307);
    c.next_base = ADDR_W'(lv.tag + 1) << 20;
    c.next_stride = STRIDE_W'(lv.width);
    return c;
  endfunction

  // the context fields that the back end reads
  function automatic bit back_end_ctx_equal(level_ctx_t seen, level_ctx_t expected);
    return seen.level == expected.level && seen.frame_last == expected.frame_last
           && seen.tag == expected.tag && seen.base == expected.base && seen.stride == expected.stride;
  endfunction

  // read the vector file of the run
  task automatic load_vectors(string path);
    int fd;
    int count;
    int x;
    int y;
    int resp;
    int high;
    logic [63:0] word;
    string token;
    level_rec_t lv;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("BENCH FAIL: cannot open %s", path);
      $fatal(1);
    end
    void'($fscanf(fd, "%s %s %d", token, run_name, count));
    if (token != "run") begin
      $display("BENCH FAIL: %s is not a vector file", path);
      $fatal(1);
    end
    for (int i = 0; i < count; i++) begin
      void'($fscanf(fd, "%s", token));
      if (token != "level") begin
        $display("BENCH FAIL: level %0d of %s is malformed", i, path);
        $fatal(1);
      end
      void'($fscanf(fd, "%d %d %d %d %d %d %d %d %d %d %d %d", lv.width, lv.height, lv.budget,
                    lv.level, lv.tag, lv.frame_last, lv.ncand, lv.nlist, lv.dropped,
                    lv.nsurv, lv.depth, lv.spec_bound));
      lv.cand_start = cand_words.size();
      lv.list_start = list_words.size();
      lv.surv_start = surv_words.size();
      for (int j = 0; j < lv.ncand; j++) begin
        void'($fscanf(fd, "%s %d %d %h %d", token, x, y, resp, high));
        cand_words.push_back({1'(high), 16'(resp), 11'(y), 11'(x)});
      end
      for (int j = 0; j < lv.nlist; j++) begin
        void'($fscanf(fd, "%s %h", token, word));
        list_words.push_back(word[38:0]);
      end
      for (int j = 0; j < lv.nsurv; j++) begin
        void'($fscanf(fd, "%s %d %d %h", token, x, y, resp));
        if (token != "k") begin
          $display("BENCH FAIL: survivors of level %0d of %s are malformed", i, path);
          $fatal(1);
        end
        surv_words.push_back({16'(resp), 11'(y), 11'(x)});
      end
      levels.push_back(lv);
    end
    $fclose(fd);
  endtask

  // cycle bound of the distribution, see the unit's header
  function automatic int cycle_bound(int n, int s);
    return (2 * n + 26) * s + 21 * n + 222;
  endfunction

  // sequencer and front end: one pass per level, up to two candidates a cycle
  task automatic drive_level(level_rec_t lv);
    int next;
    int last;
    int count;
    bit took;
    bit end_sent;
    bit ended;

    // start the pass on a free list
    do begin
      @(negedge clk);
    end while (!list_free && !abort);
    if (abort) begin
      return;
    end
    pass_start = 1'b1;
    ctx = level_ctx(lv);
    @(negedge clk);
    pass_start = 1'b0;

    next = lv.cand_start;
    last = lv.cand_start + lv.ncand;
    ended = 1'b0;
    while (!ended) begin
      // present the next group
      cand_valid = 2'b00;
      cand_level_end = 1'b0;
      count = 0;
      if ($urandom_range(99) < group_pct) begin
        count = ($urandom_range(99) < pair_pct) ? 2 : 1;
      end
      if (count > SLOTS) begin
        count = SLOTS;
      end
      if (count > last - next) begin
        count = last - next;
      end
      if (count == 2) begin
        cand_valid = 2'b11;
        cand0 = cand_words[next];
        cand1 = cand_words[next + 1];
      end else if (count == 1) begin
        if (SLOTS == 1 || $urandom_range(1) == 0) begin
          cand_valid = 2'b01;
          cand0 = cand_words[next];
          cand1 = $urandom();
        end else begin
          cand_valid = 2'b10;
          cand1 = cand_words[next];
          cand0 = $urandom();
        end
      end else begin
        cand0 = $urandom();
        cand1 = $urandom();
      end
      end_sent = (next + count == last) && ((count == 0) || ($urandom_range(1) == 0));
      cand_level_end = end_sent;

      // hold it until a cycle without stall takes it
      do begin
        took = !stall;
        @(negedge clk);
      end while (!took && !abort);
      next += count;
      ended = end_sent || abort;
    end
    cand_valid = 2'b00;
    cand_level_end = 1'b0;

    // the context is valid only until the pass ends
    ctx = '1;
  endtask

  // other stall sources, in bursts
  always @(posedge clk) begin
    if (rst) begin
      ext_stall_q <= 1'b0;
    end else if (ext_stall_q) begin
      ext_stall_q <= $urandom_range(99) < 70;
    end else begin
      ext_stall_q <= $urandom_range(99) < (stall_pct * 3 / 10);
    end
  end

  // FIFO occupancy, which the almost-full flag must keep within its depth
  always @(posedge clk) begin
    if (!rst) begin
      if (int'(u_dut.u_cand_wr.fifo_count) > fifo_peak) begin
        fifo_peak = int'(u_dut.u_cand_wr.fifo_count);
      end
      if (int'(u_dut.u_cand_wr.fifo_count) > FIFO_LIMIT) begin
        fail($sformatf("candidate FIFO holds %0d entries", u_dut.u_cand_wr.fifo_count));
      end
      if (list_stall) begin
        list_stall_cycles++;
      end

      // band compactions, and the FIFO while one owns the list port
      if (u_dut.u_cand_wr.state_q == WR_COMPACT) begin
        compact_run++;
        if (compact_run > compact_longest) begin
          compact_longest = compact_run;
        end
        if (int'(u_dut.u_cand_wr.fifo_count) > compact_fifo_peak) begin
          compact_fifo_peak = int'(u_dut.u_cand_wr.fifo_count);
        end
      end else begin
        compact_run = 0;
      end
      if (u_dut.u_cand_wr.removable_q != |(u_dut.u_cand_wr.flag_high_q & u_dut.u_cand_wr.flag_low_q)) begin
        fail("candidate writer's removable flag differs from its cell flags");
      end
      if (u_dut.u_cand_wr.early_q && !early_seen) begin
        early_compactions++;
      end
      early_seen = u_dut.u_cand_wr.early_q;
    end
  end

  // A compaction moves an entry only after the band's first removal, so
  // every write lands below the index of the entry it moves; a write in
  // place would hold the front end for nothing.
  always @(posedge clk) begin
    if (!rst && u_dut.u_cand_wr.write_now) begin
      int moved;
      moved = int'(u_dut.u_cand_wr.read_idx_q) - int'(u_dut.u_cand_wr.read_pending_q) - 1;
      if (int'(u_dut.u_cand_wr.keep_idx_q) >= moved) begin
        fail($sformatf("compaction writes entry %0d to %0d", moved, u_dut.u_cand_wr.keep_idx_q));
      end
    end
  end

  // back end
  always @(negedge clk) begin
    kp_ready = $urandom_range(99) < ready_pct;
  end

  // list contents at each level end of the writer
  always @(posedge clk) begin
    if (!rst && u_dut.wr_done) begin
      level_rec_t lv;
      logic [38:0] word;
      int mismatches;
      lv = levels[lists_checked];
      mismatches = 0;
      if (int'(u_dut.wr_count) != lv.nlist) begin
        fail($sformatf("level %0d list holds %0d entries, model %0d", lists_checked, u_dut.wr_count, lv.nlist));
      end
      if (int'(u_dut.wr_dropped) != lv.dropped) begin
        fail($sformatf("level %0d dropped %0d, model %0d", lists_checked, u_dut.wr_dropped, lv.dropped));
      end
      for (int i = 0; i < lv.nlist && i < int'(u_dut.wr_count); i++) begin
        word = u_dut.wr_list ? u_dut.u_list_b.u_macro.mem[i] : u_dut.u_list_a.u_macro.mem[i];
        if (word != list_words[lv.list_start + i]) begin
          mismatches++;
          if (mismatches == 1) begin
            fail($sformatf("level %0d list entry %0d is %h, model %h", lists_checked, i, word,
                           list_words[lv.list_start + i]));
          end
        end
      end
      $display("list   level %0d: %0d candidates, %0d entries, %0d dropped, %0d mismatches",
               lists_checked, lv.ncand, u_dut.wr_count, u_dut.wr_dropped, mismatches);
      lists_checked++;
    end
  end

  // distribution time and depth
  always @(posedge clk) begin
    if (!rst && u_dut.dist_take) begin
      take_cycle = cycle;
      passes = 0;
    end
    if (!rst && (u_dut.u_distrib.state_q == DIST_BCHECK)) begin
      passes++;
    end
    if (!rst && u_dut.dist_release) begin
      level_rec_t lv;
      int cycles;
      int bound;
      lv = levels[levels_out];
      cycles = int'(cycle - take_cycle) + 1;
      bound = cycle_bound(lv.nlist, passes);
      $display("dist   level %0d: N %0d budget %0d depth %0d passes %0d cycles %0d bound %0d specified %0d",
               levels_out, lv.nlist, lv.budget, lv.depth, passes, cycles, bound, lv.spec_bound);
      if (cycles > bound) begin
        fail($sformatf("level %0d distribution took %0d cycles, bound %0d", levels_out, cycles, bound));
      end
      if (cycles > lv.spec_bound) begin
        fail($sformatf("level %0d distribution took %0d cycles, specified %0d", levels_out, cycles,
                       lv.spec_bound));
      end
      if (lv.budget == 0 && cycles > 4) begin
        fail($sformatf("level %0d of budget 0 held its list for %0d cycles", levels_out, cycles));
      end
      if (lv.depth >= 0 && int'(u_dut.u_distrib.depth_q) != lv.depth) begin
        fail($sformatf("level %0d depth %0d, model %0d", levels_out, u_dut.u_distrib.depth_q, lv.depth));
      end
      if (cycles > worst_cycles) begin
        worst_cycles = cycles;
        worst_margin = bound - cycles;
      end
    end
  end

  // survivor stream
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst && kp_valid && kp_ready) begin
      level_rec_t lv;
      lv = levels[levels_out];
      if (!back_end_ctx_equal(kp_ctx, level_ctx(lv))) begin
        fail($sformatf("level %0d item with the context of level tag %0h", levels_out, kp_ctx.tag));
      end
      if (kp_level_end) begin
        if (kp_index != lv.nsurv) begin
          fail($sformatf("level %0d ends after %0d survivors, model %0d", levels_out, kp_index, lv.nsurv));
        end
        if (int'(kp_dropped) != lv.dropped) begin
          fail($sformatf("level %0d end says %0d dropped, model %0d", levels_out, kp_dropped, lv.dropped));
        end
        $display("stream level %0d: %0d survivors", levels_out, kp_index);
        kp_index = 0;
        levels_out++;
        if (levels_out == levels.size()) begin
          all_done = 1'b1;
        end
      end else begin
        if (kp_index >= lv.nsurv) begin
          fail($sformatf("level %0d survivor %0d beyond the model's %0d", levels_out, kp_index, lv.nsurv));
        end else if ({kp_resp, kp_y, kp_x} != surv_words[lv.surv_start + kp_index]) begin
          fail($sformatf("level %0d survivor %0d is (%0d, %0d, %h), model %h", levels_out, kp_index,
                         kp_x, kp_y, kp_resp, surv_words[lv.surv_start + kp_index]));
        end
        kp_index++;
      end
    end
  end

  // mid-traffic reset, with candidates queued and a distribution under way
  always @(posedge clk) begin
    if (reset_at > 0 && cycle >= longint'(reset_at) && resets == 0 && !abort
        && u_dut.u_cand_wr.fifo_count >= 4'd2 && !u_dut.dist_avail && u_dut.list_owned != 2'b00) begin
      abort = 1'b1;
      reset_cycle = cycle;
      reset_queued = int'(u_dut.u_cand_wr.fifo_count);
    end
  end

  // watchdog
  always @(posedge clk) begin
    if (cycle > longint'(timeout)) begin
      $display("BENCH FAIL: run %s timed out after %0d cycles, %0d of %0d levels out",
               run_name, cycle, levels_out, levels.size());
      $fatal(1);
    end
  end

  initial begin
    string path;
    string folder;
    if (!$value$plusargs("run=%s", run_name)) begin
      $display("BENCH FAIL: no +run=NAME given");
      $fatal(1);
    end
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "vectors";
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("stall_pct=%d", stall_pct));
    void'($value$plusargs("ready_pct=%d", ready_pct));
    void'($value$plusargs("pair_pct=%d", pair_pct));
    void'($value$plusargs("group_pct=%d", group_pct));
    void'($value$plusargs("expect_compact=%d", expect_compact));
    void'($value$plusargs("expect_fifo=%d", expect_fifo));
    void'($value$plusargs("timeout=%d", timeout));
    void'($value$plusargs("reset_at=%d", reset_at));
    void'($urandom(seed));
    path = {folder, "/", run_name, ".vec"};
    load_vectors(path);
    $display("run %s: %0d levels, seed %0d, stall %0d%%, ready %0d%%, %0d lanes", run_name, levels.size(),
             seed, stall_pct, ready_pct, NUM_LANES);

    // reset
    rst = 1'b1;
    pass_start = 1'b0;
    ctx = '0;
    cand_valid = 2'b00;
    cand0 = '0;
    cand1 = '0;
    cand_level_end = 1'b0;
    repeat (8) @(negedge clk);
    rst = 1'b0;

    // with +reset_at, the core reset cuts the traffic at that cycle and every
    // level is sent again from the start
    if (reset_at > 0) begin
      foreach (levels[i]) begin
        if (!abort) begin
          drive_level(levels[i]);
        end
      end
      wait (abort);
      pass_start = 1'b0;
      cand_valid = 2'b00;
      cand_level_end = 1'b0;
      rst = 1'b1;
      repeat (8) @(negedge clk);
      if (list_free || kp_valid || list_stall) begin
        fail("list_free, kp_valid or list_stall high in reset");
      end
      $display("reset at cycle %0d: %0d lists and %0d levels were out, %0d candidates queued", reset_cycle,
               lists_checked, levels_out, reset_queued);
      lists_checked = 0;
      levels_out = 0;
      kp_index = 0;
      resets++;
      rst = 1'b0;
      abort = 1'b0;
    end
    foreach (levels[i]) begin
      drive_level(levels[i]);
    end
    wait (all_done);
    repeat (4) @(negedge clk);

    if (lists_checked != levels.size()) begin
      fail($sformatf("%0d lists checked of %0d", lists_checked, levels.size()));
    end
    $display("run %s: %0d levels, %0d cycles, slowest distribution %0d cycles (%0d under its bound)",
             run_name, levels.size(), cycle, worst_cycles, worst_margin);
    $display("run %s: FIFO peak %0d entries, list stall in %0d cycles", run_name, fifo_peak,
             list_stall_cycles);
    $display("run %s: longest compaction %0d cycles, FIFO peak %0d entries during a compaction, %0d at a full list",
             run_name, compact_longest, compact_fifo_peak, early_compactions);

    // the directed runs must reach a long compaction with the FIFO filling behind it
    if (expect_compact > 0 && (compact_longest < expect_compact || compact_fifo_peak < expect_fifo)) begin
      fail($sformatf("longest compaction %0d cycles with a FIFO peak of %0d, run needs %0d cycles and %0d entries",
                     compact_longest, compact_fifo_peak, expect_compact, expect_fifo));
    end
    if (errors != 0) begin
      $display("BENCH FAIL: run %s, %0d errors", run_name, errors);
      $fatal(1);
    end
    $display("BENCH PASS: run %s", run_name);
    $finish;
  end

endmodule
