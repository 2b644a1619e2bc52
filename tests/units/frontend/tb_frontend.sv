// Front-end unit bench

module tb_frontend;
  import orb_pkg::*;

  parameter int NUM_LANES = 2;

  // three lanes take a block of three words in 16 phases
  localparam int PHASES = (NUM_LANES == 3) ? 16 : 16 / NUM_LANES;
  localparam int BLOCK_PIXELS = (NUM_LANES == 3) ? 48 : 16;
  localparam int MAX_PIXELS = 1 << 17;
  localparam int MAX_CANDS = 1 << 12;
  localparam int SETTINGS = 16;

  // stall modes, as in the vector generator
  localparam int STALL_NONE = 0;
  localparam int STALL_RANDOM = 1;
  localparam int STALL_PHASES = 2;
  localparam int STALL_PASS_END = 3;

  // sequencer timing: closed cycles between two passes (ST_INIT to ST_WAIT)
  // and the stalled cycles of a slow first read after pass_start
  localparam int GAP_CYCLES = 16;
  localparam int FIRST_READ = 150;

  // clock and inputs, driven at the falling edge
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;
  logic stall = 1'b1;
  logic pass_start = 1'b0;
  level_ctx_t ctx = '0;
  logic [NUM_LANES*8-1:0] pix_data = '0;

  // outputs
  logic pass_done;
  logic pix_take;
  logic [1:0] cand_valid;
  cand_t cand0;
  cand_t cand1;
  logic cand_level_end;
  logic rs_valid;
  logic rs_first;
  logic rs_last;
  logic [127:0] rs_data;
  logic [15:0] rs_strb;
  logic [39:0] rs_addr;
  logic [3:0] rs_len;

  // clock gates as in the top: the sequencer's front enable, open from the
  // cycle before pass_start to the cycle of pass_done, and the core gate,
  // which also closes when no other group is enabled
  logic front_en = 1'b0;
  logic others_en = 1'b1;
  logic front_group_en;
  logic core_clk;
  logic front_clk;

  always #5 clk = ~clk;

  assign front_group_en = front_en | rst;

  orb_icg u_gate_core (
    .clk_i(clk),
    .en_i(front_group_en | others_en | rst),
    .test_en_i(scan_en),
    .gclk_o(core_clk)
  );

  orb_icg u_gate_front (
    .clk_i(core_clk),
    .en_i(front_group_en),
    .test_en_i(scan_en),
    .gclk_o(front_clk)
  );

  orb_frontend #(
    .NUM_LANES(NUM_LANES)
  ) u_dut (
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

  // vectors
  logic [63:0] settings [SETTINGS];
  logic [7:0] pixels [MAX_PIXELS];
  logic [38:0] cands_expected [MAX_CANDS];
  logic [7:0] next_expected [MAX_PIXELS];

  string run_name;
  string folder;
  int width;
  int height;
  int next_width;
  int next_height;
  int next_stride;
  longint next_base;
  int next_write;
  int stall_mode;
  int stall_percent;
  int passes;
  int reset_at;
  int cand_count;
  int padded_width;
  int row_groups;
  int groups;
  int errors = 0;

  // pass state of the bench
  int cycle = 0;
  int taken;
  int cands_seen;
  int level_ends;
  int beats;
  int bursts;
  int pairs;
  int spills;
  int pix_phase_stalls [PHASES];
  int score_phase_stalls [PHASES];
  int burst_left;
  longint burst_addr;
  logic [7:0] written [longint];

  // outputs of the last cycle, for the hold rule
  logic last_stall = 1'b1;
  logic [1:0] last_cand_valid;
  cand_t last_cand0;
  cand_t last_cand1;
  logic last_level_end;
  logic [187:0] last_beat;

  // stall pattern
  int stall_left = 0;
  int run_left = 0;
  int run_length = 1;

  // sequencer model: gate enables for the next cycle, and whether a pass runs
  logic gate_open = 1'b0;
  logic others_open = 1'b1;
  logic pass_open = 1'b0;
  int dones_seen = 0;
  int level_advances = 0;
  int full_advances = 0;

  // pass-end pattern: stalled cycles of the level end, the stall in the cycle
  // of pass_done, and the stall from the next cycle through the closed gap
  // and the pass_start cycle; a slow first read follows every pass_start
  int end_hold = 0;
  int end_held = 0;
  logic done_stall = 1'b0;
  logic gap_stall = 1'b1;
  logic in_gap = 1'b0;
  logic others_gap = 1'b1;
  int first_read_left = 0;
  int done_cycle = 0;
  logic done_stalled = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  // pass_done is one cycle wide and never high behind the front end's closed
  // gate, where the sequencer would take it into the next pass
  assert property (@(posedge clk) disable iff (rst) pass_done |-> front_en)
    else fail("pass_done high with the front end's gate closed");
  assert property (@(posedge clk) disable iff (rst) pass_done |=> !pass_done)
    else fail("pass_done high in two cycles in a row");

  function automatic logic [187:0] beat_word();
    return {rs_valid, rs_first, rs_last, rs_data, rs_strb, rs_addr, rs_len};
  endfunction

  // stall for this cycle; the phase pattern runs 1 to PHASES+1 groups between
  // stalls of 1 to 3 cycles, so stalls meet every phase of the line-buffer
  // and score schedules
  function automatic logic next_stall();
    if (stall_mode == STALL_NONE) begin
      return 1'b0;
    end
    if (stall_mode == STALL_PASS_END) begin
      if (first_read_left > 0) begin
        first_read_left--;
        return 1'b1;
      end
      if (in_gap) begin
        return gap_stall;
      end
      if (pass_done) begin
        return done_stall;
      end
      if (cand_level_end) begin
        if (end_held < end_hold) begin
          end_held++;
          return 1'b1;
        end
        return 1'b0;
      end
    end
    if (stall_left > 0) begin
      stall_left--;
      return 1'b1;
    end
    if (stall_mode == STALL_RANDOM || stall_mode == STALL_PASS_END) begin
      if ($urandom_range(99) < stall_percent) begin
        stall_left = $urandom_range(3);
        return 1'b1;
      end
      return 1'b0;
    end
    if (run_left > 0) begin
      run_left--;
      return 1'b0;
    end
    run_length = (run_length % (PHASES + 1)) + 1;
    run_left = run_length;
    stall_left = run_length % 3;
    return 1'b1;
  endfunction

  function automatic void start_pass_state();
    taken = 0;
    cands_seen = 0;
    level_ends = 0;
    beats = 0;
    bursts = 0;
    pairs = 0;
    spills = 0;
    for (int k = 0; k < PHASES; k++) begin
      pix_phase_stalls[k] = 0;
      score_phase_stalls[k] = 0;
    end
    burst_left = 0;
    written.delete();
  endfunction

  // check one candidate against the model, in raster order
  function automatic void check_cand(cand_t cand);
    if (cands_seen >= cand_count) begin
      fail($sformatf("extra candidate x %0d y %0d response %0d high %0d",
                     cand.x, cand.y, $signed(cand.resp), cand.high));
    end else if (cand !== cand_t'(cands_expected[cands_seen])) begin
      cand_t expected;
      expected = cand_t'(cands_expected[cands_seen]);
      fail($sformatf("candidate %0d is x %0d y %0d response %0d high %0d, model x %0d y %0d response %0d high %0d",
                     cands_seen, cand.x, cand.y, $signed(cand.resp), cand.high,
                     expected.x, expected.y, $signed(expected.resp), expected.high));
    end
    if (level_ends != 0) begin
      fail("candidate after the level end");
    end
    cands_seen++;
  endfunction

  // check the burst rules and record the strobed bytes
  function automatic void take_beat();
    longint addr;
    int row;
    if (rs_first) begin
      if (burst_left != 0) begin
        fail("burst starts inside a burst");
      end
      if (rs_addr[3:0] != 0) begin
        fail($sformatf("burst address %h not 16-byte aligned", rs_addr));
      end
      if ((rs_addr >> 8) != ((rs_addr + 16 * rs_len) >> 8)) begin
        fail($sformatf("burst at %h of %0d beats crosses 256 bytes", rs_addr, rs_len + 1));
      end
      burst_addr = rs_addr;
      burst_left = rs_len + 1;
      bursts++;
    end
    if (burst_left == 0) begin
      fail("beat outside a burst");
      return;
    end
    addr = burst_addr;
    burst_addr += 16;
    burst_left--;
    if (rs_last != (burst_left == 0)) begin
      fail($sformatf("rs_last %0d with %0d beats left", rs_last, burst_left));
    end
    row = int'((addr - next_base) / next_stride);
    if (rs_first) begin
      if (row != int'((addr + 16 * rs_len - next_base) / next_stride)) begin
        fail($sformatf("burst at %h crosses a row end", addr));
      end
    end
    for (int b = 0; b < 16; b++) begin
      if (rs_strb[b]) begin
        longint byte_addr;
        int column;
        byte_addr = addr + b;
        column = int'((byte_addr - next_base) % next_stride);
        if (byte_addr < next_base || row >= next_height || column >= next_width) begin
          fail($sformatf("strobe on byte %h outside level L+1", byte_addr));
        end else if (written.exists(byte_addr)) begin
          fail($sformatf("byte %h written twice", byte_addr));
        end
        written[byte_addr] = rs_data[8 * b +: 8];
      end
    end
    beats++;
  endfunction

  // compare the written level with the model
  function automatic void check_level_next(int pass);
    int wrong = 0;
    int missing = 0;
    if (!next_write) begin
      if (beats != 0) begin
        fail($sformatf("%0d beats with next_write low", beats));
      end
      $display("pass %0d: level L+1 not written, no beats: %s", pass, beats == 0 ? "PASS" : "FAIL");
      return;
    end
    for (int y = 0; y < next_height; y++) begin
      for (int x = 0; x < next_width; x++) begin
        longint byte_addr;
        byte_addr = next_base + longint'(y) * next_stride + x;
        if (!written.exists(byte_addr)) begin
          missing++;
          if (missing <= 5) fail($sformatf("level L+1 pixel (%0d, %0d) not written", x, y));
        end else if (written[byte_addr] != next_expected[y * next_width + x]) begin
          wrong++;
          if (wrong <= 5) fail($sformatf("level L+1 pixel (%0d, %0d) is %0d, model %0d",
                                         x, y, written[byte_addr], next_expected[y * next_width + x]));
        end
      end
    end
    if (burst_left != 0) begin
      fail("last burst not finished");
    end
    $display("pass %0d: level L+1 %0dx%0d, %0d beats in %0d bursts (%0d row ends from the spill), %0d wrong, %0d missing: %s",
             pass, next_width, next_height, beats, bursts, spills, wrong, missing,
             (wrong == 0 && missing == 0 && burst_left == 0) ? "PASS" : "FAIL");
  endfunction

  // one cycle of monitoring, with the inputs of the cycle applied
  function automatic void monitor(logic in_reset);
    if (in_reset) begin
      last_stall = 1'b0;
      return;
    end

    // The sequencer advances the level at every pass_done of a running pass,
    // so pass_done must come once a pass, after the level's last group and
    // level end.
    if (pass_done) begin
      assert (pass_open)
        else fail("pass_done with no pass running: seen a second time");
      assert (!pass_open || (taken == groups && level_ends == 1))
        else fail($sformatf("pass_done after %0d of %0d groups and %0d level ends: the pass ends early",
                            taken, groups, level_ends));
      dones_seen++;
      if (pass_open) begin
        level_advances++;
      end
      if (pass_open && taken == groups && level_ends == 1) begin
        full_advances++;
      end
      pass_open = 1'b0;
      done_cycle = cycle;
      done_stalled = stall;
    end
    if (last_stall) begin
      if (cand_valid !== last_cand_valid || cand0 !== last_cand0 || cand1 !== last_cand1
          || cand_level_end !== last_level_end || beat_word() !== last_beat) begin
        fail("outputs changed after a stalled cycle");
      end
    end
    if (pix_take && stall) begin
      fail("pix_take while stalled");
    end
    if (stall && u_dut.pix_live) begin
      pix_phase_stalls[u_dut.pix_phase]++;
    end
    if (stall && u_dut.score_live) begin
      score_phase_stalls[u_dut.score_phase]++;
    end
    if (!stall) begin
      if (pix_take) begin
        taken++;
      end
      if (cand_valid == 2'b11) begin
        pairs++;
      end
      if (rs_valid && u_dut.u_resample.beat_state_q.spill) begin
        spills++;
      end
      if (cand_valid == 2'b10) begin
        fail("slot 1 valid without slot 0");
      end
      if (cand_valid[0]) begin
        check_cand(cand0);
      end
      if (cand_valid[1]) begin
        check_cand(cand1);
      end
      if (cand_level_end) begin
        level_ends++;
        if (cands_seen != cand_count) begin
          fail($sformatf("level end after %0d of %0d candidates", cands_seen, cand_count));
        end
      end
      if (rs_valid) begin
        take_beat();
      end
    end
    last_stall = stall;
    last_cand_valid = cand_valid;
    last_cand0 = cand0;
    last_cand1 = cand1;
    last_level_end = cand_level_end;
    last_beat = beat_word();
  endfunction

  // group of pixels for the next take, padding from the vector file
  function automatic logic [NUM_LANES*8-1:0] group(int index);
    logic [NUM_LANES*8-1:0] value;
    value = '0;
    if (index < groups) begin
      int row;
      int column;
      row = index / row_groups;
      column = (index % row_groups) * NUM_LANES;
      for (int k = 0; k < NUM_LANES; k++) begin
        value[8 * k +: 8] = pixels[row * padded_width + column + k];
      end
    end else begin
      for (int k = 0; k < NUM_LANES; k++) begin
        value[8 * k +: 8] = 8'($urandom);
      end
    end
    return value;
  endfunction

  // one cycle: inputs at the falling edge, outputs read before the rising edge
  task automatic step(logic start, logic in_reset);
    @(negedge clk);
    cycle++;
    front_en = gate_open;
    others_en = others_open;
    pass_start = start;
    if (start) begin
      pass_open = 1'b1;
    end
    stall = in_reset ? logic'($urandom_range(1)) : next_stall();
    pix_data = group(taken);
    #3;
    monitor(in_reset | rst);
  endtask

  // pass-end pattern of a pass, from its pass_start to the next one; bit 0
  // stalls the cycle of pass_done, bit 1 the gap, bit 2 the level end, and
  // the core gate closes in the gap at an odd number of bits
  function automatic void set_pattern(int pass);
    logic [2:0] pattern;
    pattern = 3'(pass - 1);
    done_stall = pattern[0];
    gap_stall = pattern[1];
    end_hold = pattern[2] ? 3 : 0;
    others_gap = ~^pattern;
    $display("pass %0d: end pattern %0d: level end stalled %0d cycles, stall in the cycle of pass_done %0d, through the gap %0d, core gate %s in the gap",
             pass, pattern, end_hold, done_stall, gap_stall, others_gap ? "open" : "closed");
  endfunction

  // one pass: start while the stall may be high, run to pass_done
  task automatic run_pass(int pass, int reset_cycle, output logic was_reset);
    int start_cycle;
    int limit;
    int advances;
    was_reset = 1'b0;
    start_pass_state();
    advances = level_advances;
    limit = 40 * groups + 2000;
    $display("pass %0d: start, %0d groups of %0d pixels", pass, groups, NUM_LANES);

    // open the gates a cycle before pass_start, as the sequencer does
    gate_open = 1'b1;
    others_open = 1'b1;
    step(1'b0, 1'b0);
    start_cycle = cycle;
    step(1'b1, 1'b0);
    in_gap = 1'b0;
    end_held = 0;
    if (stall_mode == STALL_PASS_END) begin
      first_read_left = FIRST_READ;
      set_pattern(pass);
    end
    while (!pass_done) begin
      step(1'b0, 1'b0);
      if (reset_cycle != 0 && cycle - start_cycle == reset_cycle) begin
        $display("pass %0d: core reset at cycle %0d, %0d groups taken", pass, cycle, taken);
        rst = 1'b1;
        gate_open = 1'b0;
        pass_open = 1'b0;
        for (int i = 0; i < 10; i++) begin
          step(1'b0, 1'b1);
          if (i > 0 && (cand_valid != 0 || rs_valid || cand_level_end || pass_done || pix_take)) begin
            fail("output valid during reset");
          end
        end
        rst = 1'b0;
        was_reset = 1'b1;
        return;
      end
      if (cycle - start_cycle > limit) begin
        fail($sformatf("watchdog: no pass_done after %0d cycles", limit));
        $display("BENCH FAIL %s: watchdog", run_name);
        $finish;
      end
    end

    // the sequencer closes the front end's gate after the cycle of pass_done
    gate_open = 1'b0;
    others_open = others_gap;
    in_gap = 1'b1;
    if (level_advances - advances != 1) begin
      fail($sformatf("%0d level advances in the pass", level_advances - advances));
    end
    if (taken != groups) begin
      fail($sformatf("%0d groups taken, level has %0d", taken, groups));
    end
    if (level_ends != 1) begin
      fail($sformatf("%0d level ends", level_ends));
    end
    $display("pass %0d: done at cycle %0d, %0d groups taken, %0d of %0d candidates (%0d cycles with two), level end %0d: %s",
             pass, cycle - start_cycle, taken, cands_seen, cand_count, pairs, level_ends,
             (taken == groups && cands_seen == cand_count && level_ends == 1) ? "PASS" : "FAIL");
    check_level_next(pass);

    // the phase pattern must stall every phase of both macro schedules
    if (stall_mode == STALL_PHASES) begin
      string counts;
      int missed;
      counts = "";
      missed = 0;
      for (int k = 0; k < PHASES; k++) begin
        counts = {counts, $sformatf(" %0d/%0d", pix_phase_stalls[k], score_phase_stalls[k])};
        if (pix_phase_stalls[k] == 0 || score_phase_stalls[k] == 0) begin
          missed++;
        end
      end
      if (missed != 0) begin
        fail($sformatf("%0d schedule phases never stalled", missed));
      end
      $display("pass %0d: stalls by phase, pixel/score:%s: %s", pass, counts, missed == 0 ? "PASS" : "FAIL");
    end

    // pass_done is one cycle wide
    step(1'b0, 1'b0);
    if (pass_done) begin
      fail("pass_done longer than one cycle");
    end
  endtask

  // closed cycles after a pass, while the sequencer computes the next level;
  // no output of the front end may be valid behind the closed gate
  task automatic gap(int pass, int cycles);
    int valid = 0;
    for (int i = 0; i < cycles; i++) begin
      step(1'b0, 1'b0);
      if (pass_done || cand_valid != 0 || rs_valid || cand_level_end || pix_take) begin
        valid++;
        fail($sformatf("pass_done %0d, cand_valid %b, rs_valid %0d, cand_level_end %0d, pix_take %0d with the front end's gate closed",
                       pass_done, cand_valid, rs_valid, cand_level_end, pix_take));
      end
    end
    $display("pass %0d: pass_done at cycle %0d with the stall %0d, then %0d cycles with the front end's gate closed, %0d with an output valid: %s",
             pass, done_cycle, done_stalled, cycles + 1, valid, valid == 0 ? "PASS" : "FAIL");
  endtask

  initial begin
    int seed;
    logic was_reset;
    if (!$value$plusargs("run=%s", run_name)) begin
      $display("BENCH FAIL: no +run");
      $finish;
    end
    if (!$value$plusargs("vectors=%s", folder)) begin
      $display("BENCH FAIL: no +vectors");
      $finish;
    end
    folder = {folder, "/", run_name};
    $readmemh({folder, "/settings.hex"}, settings);
    $readmemh({folder, "/pixels.hex"}, pixels);
    $readmemh({folder, "/cands.hex"}, cands_expected);
    $readmemh({folder, "/next.hex"}, next_expected);
    width = int'(settings[0]);
    height = int'(settings[1]);
    next_write = int'(settings[4]);
    next_width = int'(settings[5]);
    next_height = int'(settings[6]);
    next_base = longint'(settings[7]);
    next_stride = int'(settings[8]);
    stall_mode = int'(settings[9]);
    stall_percent = int'(settings[10]);
    passes = int'(settings[11]);
    reset_at = int'(settings[12]);
    cand_count = int'(settings[13]);
    seed = int'(settings[14]);
    padded_width = int'(settings[15]);
    void'($urandom(seed));
    row_groups = BLOCK_PIXELS * ((width + BLOCK_PIXELS - 1) / BLOCK_PIXELS) / NUM_LANES;
    groups = height * row_groups;
    $display("run %s: %0d lanes, level %0dx%0d, %0d candidates, stall mode %0d at %0d%%",
             run_name, NUM_LANES, width, height, cand_count, stall_mode, stall_percent);

    ctx = '0;
    ctx.width = 12'(width);
    ctx.height = 12'(height);
    ctx.thr_low = 8'(settings[2]);
    ctx.thr_high = 8'(settings[3]);
    ctx.next_write = next_write != 0;
    ctx.next_width = 12'(next_width);
    ctx.next_height = 12'(next_height);
    ctx.next_base = 40'(next_base);
    ctx.next_stride = 16'(next_stride);

    // reset for 8 cycles
    for (int i = 0; i < 8; i++) begin
      step(1'b0, 1'b1);
    end
    rst = 1'b0;

    // a reset run starts a pass, resets mid-pass, and starts again in the
    // first cycle after the reset
    if (reset_at != 0) begin
      run_pass(0, reset_at, was_reset);
      if (!was_reset) begin
        fail("pass ended before the reset");
      end
    end else begin
      for (int i = 0; i < 5; i++) begin
        step(1'b0, 1'b0);
      end
    end
    for (int pass = 1; pass <= passes; pass++) begin
      run_pass(pass, 0, was_reset);
      gap(pass, (pass == passes) ? GAP_CYCLES - 1 + FIRST_READ : GAP_CYCLES - 1);
    end
    $display("passes %0d: pass_done in %0d cycles, %0d level advances, %0d after the whole level: %s",
             passes, dones_seen, level_advances, full_advances,
             (dones_seen == passes && full_advances == passes) ? "PASS" : "FAIL");
    if (dones_seen != passes || full_advances != passes) begin
      fail("pass_done not once for each whole pass");
    end

    if (errors == 0) begin
      $display("BENCH PASS %s", run_name);
    end else begin
      $display("BENCH FAIL %s: %0d errors", run_name, errors);
      $fatal(1, "front-end bench failed");
    end
    $finish;
  end

endmodule
