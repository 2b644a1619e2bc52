// Sequencer level geometry and pass control test

`timescale 1ps / 1ps

module tb_seq;
  import orb_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always begin
    #470 clk = 1'b1;
    #471 clk = 1'b0;
  end

  // the bench plays the ring side of the handshake
  logic ring_req = 1'b0;
  logic ring_reset = 1'b0;
  logic ring_push = 1'b0;
  frame_desc_t ring_desc;
  logic core_ack;
  logic core_refuse;
  logic core_ready;
  logic [2:0] core_code;
  logic [31:0] core_data;

  logic pass_start;
  level_ctx_t ctx;
  logic pass_done = 1'b0;
  logic list_free = 1'b1;
  logic wr_idle = 1'b1;
  logic rd_idle = 1'b1;
  logic frame_done = 1'b0;
  logic [15:0] frame_dropped = '0;
  logic front_en;
  logic back_en;
  logic axi_en;

  orb_seq u_seq (
    .clk(clk), .rst(rst), .scan_en(1'b0),
    .ring_req(ring_req), .ring_reset(ring_reset), .ring_push(ring_push), .ring_desc(ring_desc),
    .core_ack(core_ack), .core_refuse(core_refuse), .core_ready(core_ready), .core_code(core_code), .core_data(core_data),
    .pass_start(pass_start), .ctx(ctx), .pass_done(pass_done), .list_free(list_free),
    .wr_idle(wr_idle), .rd_idle(rd_idle),
    .frame_done(frame_done), .frame_dropped(frame_dropped),
    .rd_error(1'b0), .wr_error(1'b0),
    .front_en(front_en), .back_en(back_en), .axi_en(axi_en)
  );

  int errors = 0;
  int checks = 0;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      if (errors < 20) begin
        $display("  FAIL %s", what);
      end
    end
  endtask

  initial begin
    #100ms;
    $display("BENCH FAIL tb_seq: watchdog");
    $fatal(1);
  end

  // reference geometry, as the specification's pyramid levels
  typedef struct {
    int width;
    int height;
    longint stride;
    longint base;
  } level_t;

  level_t ref_levels [NUM_LEVELS];
  int ref_count;

  function automatic void reference(input frame_desc_t d);
    ref_levels[0].width = d.width;
    ref_levels[0].height = d.height;
    ref_levels[0].stride = d.stride;
    ref_levels[0].base = d.frame_base;
    ref_count = 1;
    for (int l = 0; l < NUM_LEVELS - 1; l++) begin
      level_t n;
      n.width = ref_levels[l].width * 256 / 307;
      n.height = ref_levels[l].height * 256 / 307;
      n.stride = 16 * ((n.width + 15) / 16);
      n.base = (l == 0) ? longint'(d.scratch_base) : ref_levels[l].base + ref_levels[l].stride * ref_levels[l].height;
      ref_levels[l + 1] = n;
      if (ref_count == l + 1 && n.width >= 16 && n.height >= 16) begin
        ref_count = l + 2;
      end
    end
  endfunction

  // Cycle c is the clock period that begins at the edge setting cycle to c,
  // so a process at an edge reads the number of the period that just ended.
  int cycle = 0;
  int take_cycle = -1;
  int pop_cycle = -1;
  int done_cycle = -1;
  bit ack_prev = 1'b0;
  bit back_prev = 1'b0;

  int pops = 0;
  int ack_pops = 0;

  // The core takes a command in the cycle before its acknowledge rises, and
  // a frame leaves the queue in the cycle before back_en rises. A frame must
  // not leave the queue in a cycle in which the acknowledge is high, so that
  // a core reset before the ring side sees the acknowledge leaves no record
  // of the frame.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    ack_prev <= core_ack;
    back_prev <= back_en;
    if (!rst) begin
      if (core_ack && !ack_prev) begin
        take_cycle <= cycle - 1;
      end
      if (back_en && !back_prev) begin
        pop_cycle <= cycle - 1;
        pops <= pops + 1;
        ack_pops <= ack_pops + int'(ack_prev);
        check(!ack_prev, $sformatf("frame left the queue in cycle %0d with the acknowledge high", cycle - 1));
      end
      if (frame_done) begin
        done_cycle <= cycle;
      end
    end
  end

  // ring side of the handshake
  int pushed = 0;

  task automatic send_command(input bit push, input frame_desc_t d, output logic [2:0] code, output logic [31:0] data);
    @(posedge clk);
    #1;
    ring_push = push;
    ring_desc = d;
    ring_req = 1'b1;
    while (!core_ack) @(posedge clk);
    code = core_code;
    data = core_data;
    if (push && code == 3'd0) begin
      pushed++;
    end
    #1;
    ring_req = 1'b0;
    while (core_ack) @(posedge clk);
  endtask

  // pass responder with random delays, list and write idle
  level_ctx_t seen [$];
  int pass_cycles = 0;
  int idle_cycles = 0;
  int frame_cycles = 0;
  bit running = 1'b0;
  bit lf_prev;
  bit wi_prev;
  bit fe_prev;
  int frames_done = 0;
  level_ctx_t held;

  // With manual_end set, the frame-end record of a frame whose last pass has
  // ended (end_pending) comes in cycle end_cycle, which the test chooses.
  bit manual_end = 1'b0;
  bit end_pending = 1'b0;
  int end_cycle = -1;

  always @(posedge clk) begin
    pass_done <= 1'b0;
    frame_done <= 1'b0;
    lf_prev <= list_free;
    wi_prev <= wr_idle;
    fe_prev <= front_en;
    if (!rst) begin
      // the front end opens only once a list is free and the writes are done
      if (front_en && !fe_prev) begin
        check(lf_prev && wi_prev, "front end enabled only with list_free and wr_idle");
      end
      if (pass_start) begin
        check(!running, "pass_start while a pass runs");
        check(fe_prev && front_en, "front end enabled the cycle before pass_start");
        check(back_en && axi_en, "back end and AXI enabled during a pass");
        seen.push_back(ctx);
        held <= ctx;
        running <= 1'b1;
        pass_cycles <= $urandom_range(40, 1);
      end else if (running) begin
        check(ctx == held, "context held during the pass");
        check(front_en, "front end enabled during the pass");
        if (pass_cycles == 1) begin
          pass_done <= 1'b1;
          running <= 1'b0;
          // writes of the level just written stay outstanding for a while
          wr_idle <= !ctx.next_write;
          idle_cycles <= $urandom_range(30, 1);
          if (ctx.frame_last && manual_end) begin
            end_pending <= 1'b1;
          end else if (ctx.frame_last) begin
            frame_cycles <= $urandom_range(60, 1);
          end
        end
        pass_cycles <= pass_cycles - 1;
      end
      if (idle_cycles == 1) begin
        wr_idle <= 1'b1;
      end
      if (idle_cycles > 0) begin
        idle_cycles <= idle_cycles - 1;
      end
      if (frame_cycles == 1) begin
        frame_done <= 1'b1;
        frame_dropped <= 16'd3;
        frames_done <= frames_done + 1;
      end
      if (frame_cycles > 0) begin
        frame_cycles <= frame_cycles - 1;
      end
      if (end_pending && cycle == end_cycle - 1) begin
        frame_done <= 1'b1;
        frame_dropped <= 16'd3;
        frames_done <= frames_done + 1;
        end_pending <= 1'b0;
      end
      list_free <= ($urandom_range(99) < 80);
    end
  end

  // axi_en follows a frame or outstanding writes
  always @(posedge clk) begin
    if (!rst && !wi_prev) begin
      check(axi_en, "AXI enabled while writes are outstanding");
    end
  end

  // run one frame and compare every level
  task automatic run_frame(input frame_desc_t d, input bit print);
    logic [2:0] code;
    logic [31:0] data;
    int done_before;
    int wait_cycles;
    seen.delete();
    reference(d);
    done_before = frames_done;
    send_command(1'b1, d, code, data);
    check(code == 3'd0, "PUSH accepted");
    wait_cycles = 0;
    while (frames_done == done_before && wait_cycles < 100000) begin
      @(posedge clk);
      wait_cycles++;
    end
    repeat (3) @(posedge clk);
    check(!back_en && !front_en, "enables low after the frame");
    check(seen.size() == ref_count, $sformatf("%0dx%0d: %0d passes, expected %0d", d.width, d.height, seen.size(), ref_count));
    if (print) begin
      $display("  frame %0dx%0d, stride %0d, frame base 0x%010x, scratch base 0x%010x", d.width, d.height, d.stride, d.frame_base, d.scratch_base);
      $display("    L     W     H      S            B   budget  last  write  next W x H, S, B");
    end
    for (int l = 0; l < seen.size() && l < NUM_LEVELS; l++) begin
      level_ctx_t c;
      bit last;
      c = seen[l];
      last = (l == ref_count - 1);
      if (print) begin
        $display("    %0d  %4d  %4d  %5d  0x%010x  %6d  %4d  %5d  %0dx%0d, %0d, 0x%010x", c.level, c.width, c.height, c.stride, c.base,
                 c.budget, c.frame_last, c.next_write, c.next_width, c.next_height, c.next_stride, c.next_base);
      end
      check(c.level == 3'(l), "level number");
      check(c.width == ref_levels[l].width && c.height == ref_levels[l].height,
            $sformatf("level %0d size %0dx%0d, expected %0dx%0d", l, c.width, c.height, ref_levels[l].width, ref_levels[l].height));
      check(c.stride == ref_levels[l].stride, $sformatf("level %0d stride %0d, expected %0d", l, c.stride, ref_levels[l].stride));
      check(c.base == ref_levels[l].base, $sformatf("level %0d base 0x%0x, expected 0x%0x", l, c.base, ref_levels[l].base));
      check(c.budget == d.budget[l] && c.tag == d.tag && c.thr_high == d.thr_high && c.thr_low == d.thr_low,
            $sformatf("level %0d budget, tag and thresholds", l));
      check(c.frame_last == last && c.next_write == !last, $sformatf("level %0d frame_last %0d next_write %0d", l, c.frame_last, c.next_write));
      if (!last) begin
        check(c.next_width == ref_levels[l + 1].width && c.next_height == ref_levels[l + 1].height
              && c.next_stride == ref_levels[l + 1].stride && c.next_base == ref_levels[l + 1].base,
              $sformatf("level %0d next level geometry", l));
      end
    end
  endtask

  function automatic frame_desc_t make_desc(input int width, input int height, input int pad);
    frame_desc_t d;
    d.width = 12'(width);
    d.height = 12'(height);
    d.stride = 16'(16 * ((width + 15) / 16) + 16 * pad);
    d.frame_base = {$urandom_range(255), $urandom} & 40'hff_ffff_fff0;
    d.scratch_base = {$urandom_range(255), $urandom} & 40'hff_ffff_fff0;
    d.tag = 16'($urandom);
    for (int l = 0; l < NUM_LEVELS; l++) begin
      d.budget[l] = 9'($urandom_range(256));
    end
    d.thr_high = 8'($urandom_range(254, 20));
    d.thr_low = 8'($urandom_range(19, 1));
    return d;
  endfunction

  // wait until the given cycle, one step after its edge
  task automatic wait_cycle(input int target);
    while (cycle < target) begin
      @(posedge clk);
      #1;
    end
  endtask

  // STATUS raised in a given cycle, with the cycle the core takes it
  task automatic status_at(input int raise, output logic [2:0] code, output logic [31:0] data, output int take);
    logic [31:0] answer;
    check(cycle < raise, $sformatf("STATUS raise in cycle %0d planned in the past (cycle %0d)", raise, cycle));
    wait_cycle(raise);
    ring_push = 1'b0;
    ring_desc = '0;
    ring_req = 1'b1;
    while (!core_ack) @(posedge clk);
    code = core_code;
    answer = core_data;
    #1;
    ring_req = 1'b0;
    while (core_ack) @(posedge clk);
    #1;
    data = answer;
    take = take_cycle;
  endtask

  // Every frame pushed is waiting, in progress or completed in one answer.
  function automatic int status_sum(input logic [31:0] data);
    return int'(data[2:0]) + int'(data[3]) + int'(data[15:8]);
  endfunction

  // end the frame in progress once its last pass is over
  task automatic end_frame();
    int done_before;
    done_before = frames_done;
    while (!end_pending) begin
      @(posedge clk);
      #1;
    end
    end_cycle = cycle + 2;
    while (frames_done == done_before) begin
      @(posedge clk);
      #1;
    end
  endtask

  // one frame in progress at its last pass, and a number waiting
  task automatic set_queue(input int waiting);
    logic [2:0] code;
    logic [31:0] data;
    while (pushed - frames_done > waiting + 1) begin
      end_frame();
    end
    while (pushed - frames_done < waiting + 1) begin
      send_command(1'b1, make_desc(16, 16, 0), code, data);
      check(code == 3'd0, "PUSH accepted");
    end
    while (!end_pending) begin
      @(posedge clk);
      #1;
    end
  endtask

  // The frame-end record of the frame in progress comes in cycle F, and a
  // STATUS is taken in cycle F + offset, from 6 cycles before the record to
  // 12 after, with 0 to 4 frames waiting. The frame leaves bit 3 at F + 1,
  // and the next frame leaves the queue from F + 2.
  localparam int FIRST_OFFSET = -6;
  localparam int LAST_OFFSET = 12;
  localparam int LEAD = 12;

  task automatic status_sweep();
    logic [2:0] code;
    logic [31:0] data;
    int latency;
    int take;
    int raise;
    int end_at;
    int done_before;
    int sum;
    int offset;
    int pop_offset;
    int pop_takes;
    int after_pop_takes;
    int covered [FIRST_OFFSET:LAST_OFFSET];
    string pop_note;

    manual_end = 1'b1;
    pop_takes = 0;
    after_pop_takes = 0;
    for (int k = FIRST_OFFSET; k <= LAST_OFFSET; k++) begin
      covered[k] = 0;
    end

    // latency from the request to the take, idle
    raise = cycle + 2;
    status_at(raise, code, data, take);
    latency = take - raise;
    sum = status_sum(data);
    $display("  idle STATUS 0x%08x, taken %0d cycles after the request rises, sum %0d, pushed %0d", data, latency, sum, pushed);
    check(code == 3'd0 && sum == pushed && data[3:0] == 4'd0, $sformatf("idle STATUS 0x%08x, pushed %0d", data, pushed));
    check(latency >= 1 && latency < LEAD + FIRST_OFFSET, $sformatf("STATUS taken %0d cycles after the request", latency));

    $display("    offset  waiting  STATUS      waiting + busy + completed = sum  pushed  next pop");
    for (int k = FIRST_OFFSET; k <= LAST_OFFSET; k++) begin
      for (int w = 0; w <= 4; w++) begin
        set_queue(w);
        done_before = frames_done;
        end_at = cycle + LEAD;
        end_cycle = end_at;
        status_at(end_at + k - latency, code, data, take);

        // the frame end, then the next frame's pop
        wait_cycle(end_at + 3);
        check(frames_done == done_before + 1 && done_cycle == end_at,
              $sformatf("frame-end record in cycle %0d, planned %0d", done_cycle, end_at));
        pop_note = "-";
        if (w > 0) begin
          while (pop_cycle <= end_at) begin
            @(posedge clk);
            #1;
          end
          pop_offset = pop_cycle - end_at;
          pop_note = $sformatf("%0d", pop_offset);
        end

        // the sum, at the planned offset
        offset = take - end_at;
        sum = status_sum(data);
        $display("    %6d  %7d  0x%08x  %7d + %4d + %9d = %3d  %6d  %8s", offset, w, data,
                 data[2:0], data[3], data[15:8], sum, pushed, pop_note);
        check(code == 3'd0, $sformatf("STATUS code %0d at offset %0d", code, offset));
        check(offset == k, $sformatf("STATUS taken at offset %0d, planned %0d", offset, k));
        check(sum % 256 == pushed % 256,
              $sformatf("STATUS at offset %0d with %0d waiting: %0d + %0d + %0d = %0d, pushed %0d",
                        offset, w, data[2:0], data[3], data[15:8], sum, pushed));
        if (offset >= FIRST_OFFSET && offset <= LAST_OFFSET) begin
          covered[offset]++;
        end

        // the frame is in progress before its record, and well after it the
        // next frame is
        if (offset < 0) begin
          check(data[2:0] == 3'(w) && data[3] && data[15:8] == 8'(done_before),
                $sformatf("STATUS 0x%08x before the frame end, %0d waiting", data, w));
        end
        if (offset >= 8) begin
          check(data[2:0] == 3'((w > 0) ? w - 1 : 0) && data[3] == (w > 0) && data[15:8] == 8'(done_before + 1),
                $sformatf("STATUS 0x%08x after the frame end, %0d waiting", data, w));
        end

        // taken in the cycle of the pop and the cycle after
        if (w > 0 && take == pop_cycle) begin
          pop_takes++;
        end
        if (w > 0 && take == pop_cycle + 1) begin
          after_pop_takes++;
        end
      end
    end

    // every offset, and the pop cycle, seen
    for (int k = FIRST_OFFSET; k <= LAST_OFFSET; k++) begin
      check(covered[k] == 5, $sformatf("offset %0d taken %0d times, planned 5", k, covered[k]));
    end
    $display("  STATUS taken in the pop cycle %0d times, in the cycle after %0d times", pop_takes, after_pop_takes);
    check(pop_takes > 0, "a STATUS taken in the cycle the next frame leaves the queue");
    check(after_pop_takes > 0, "a STATUS taken in the cycle after the next frame leaves the queue");

    // finish the queued frames
    while (pushed != frames_done) begin
      end_frame();
    end
    manual_end = 1'b0;
    repeat (3) @(posedge clk);
    raise = cycle + 2;
    status_at(raise, code, data, take);
    sum = status_sum(data);
    $display("  idle STATUS 0x%08x after %0d frames, sum %0d", data, pushed, sum);
    check(code == 3'd0 && sum == pushed && data[3:0] == 4'd0 && data[15:8] == 8'(frames_done),
          $sformatf("idle STATUS 0x%08x after %0d frames", data, pushed));
  endtask

  // The ring side holds its request for a number of cycles after the
  // acknowledge rises. With end_after at 0 or more, the frame in progress
  // ends that many cycles after the acknowledge rises, so the core is idle
  // with a frame waiting while the acknowledge is high.
  localparam int HOLD = 20;

  task automatic hold_command(input string name, input bit push, input int end_after);
    frame_desc_t d;
    logic [2:0] code;
    logic [31:0] data;
    int pop_before;
    int rise;
    int fall;
    int idle_waiting;
    int wait_cycles;
    int errors_before;

    d = make_desc(16, 16, 0);
    pop_before = pop_cycle;
    idle_waiting = 0;

    // request, then the acknowledge
    @(posedge clk);
    #1;
    ring_push = push;
    ring_desc = d;
    ring_req = 1'b1;
    while (!core_ack) begin
      @(posedge clk);
      #1;
    end
    rise = cycle;
    code = core_code;
    data = core_data;
    if (push && code == 3'd0) begin
      pushed++;
    end
    if (end_after >= 0) begin
      end_cycle = rise + end_after;
    end

    // hold the request, counting idle cycles with a frame waiting
    for (int i = 0; i < HOLD; i++) begin
      if (core_ack && !back_en) begin
        idle_waiting++;
      end
      @(posedge clk);
      #1;
    end
    ring_req = 1'b0;
    while (core_ack) begin
      if (!back_en) begin
        idle_waiting++;
      end
      @(posedge clk);
      #1;
    end
    fall = cycle;

    // the waiting frame leaves the queue once the acknowledge is low
    wait_cycles = 0;
    while (pop_cycle == pop_before && wait_cycles < 50) begin
      @(posedge clk);
      #1;
      wait_cycles++;
    end
    $display("  %s: code %0d, data 0x%08x", name, code, data);
    $display("    acknowledge high in cycles %0d to %0d, core idle with a frame waiting %0d of them, frame left the queue in cycle %0d",
             rise, fall - 1, idle_waiting, pop_cycle);
    errors_before = errors;
    check(code == 3'd0, $sformatf("%s: code %0d", name, code));
    if (!push) begin
      check(data[2:0] == 3'd1 && data[3], $sformatf("%s: STATUS 0x%08x, planned one frame waiting and one in progress", name, data));
    end
    check(idle_waiting >= HOLD / 2,
          $sformatf("%s: core idle with a frame waiting under the acknowledge for %0d cycles, planned at least %0d", name, idle_waiting, HOLD / 2));
    check(pop_cycle != pop_before, $sformatf("%s: waiting frame not popped within 50 cycles after the acknowledge fell", name));
    check(pop_cycle >= fall && pop_cycle <= fall + 2,
          $sformatf("%s: frame popped in cycle %0d, acknowledge high in cycles %0d to %0d", name, pop_cycle, rise, fall - 1));
    if (errors != errors_before) begin
      $display("    FAIL %s, %0d of its checks failed", name, errors - errors_before);
    end
  endtask

  // a PUSH and a STATUS whose acknowledge covers the only chance to pop
  task automatic ack_hold_cases();
    manual_end = 1'b1;

    // PUSH into an idle sequencer with an empty queue
    check(pushed == frames_done && !back_en, $sformatf("idle and empty before the PUSH, %0d pushed, %0d done", pushed, frames_done));
    hold_command("PUSH, idle and empty", 1'b1, -1);
    end_frame();

    // PUSH while the last frame ends under the acknowledge
    set_queue(0);
    hold_command("PUSH, frame ends under acknowledge", 1'b1, 4);
    end_frame();

    // STATUS while the last frame ends, one frame waiting
    set_queue(1);
    hold_command("STATUS, frame ends under acknowledge", 1'b0, 4);
    end_frame();

    manual_end = 1'b0;
    check(pushed == frames_done, $sformatf("%0d pushed, %0d done after the cases", pushed, frames_done));
  endtask

  initial begin
    logic [2:0] code;
    logic [31:0] data;
    frame_desc_t d;

    $display("tb_seq: reset");
    repeat (10) @(posedge clk);
    #1;
    rst = 1'b0;

    // the AXI master gets one clock after reset, then its gate closes
    check(axi_en && !front_en && !back_en, "only the AXI enable high in the first cycle after reset");
    @(posedge clk);
    #1;
    check(!axi_en && !front_en && !back_en, "every enable low when idle");
    repeat (5) @(posedge clk);

    $display("tb_seq: level tables of the specification's sizes");
    d = make_desc(1280, 800, 0);
    d.frame_base = 40'h00_1000_0000;
    d.scratch_base = 40'h00_2000_0000;
    run_frame(d, 1'b1);
    d = make_desc(2048, 48, 0);
    run_frame(d, 1'b1);
    d = make_desc(16, 16, 0);
    run_frame(d, 1'b1);
    d = make_desc(40, 40, 3);
    run_frame(d, 1'b1);

    $display("tb_seq: STATUS sum around the frame end, offsets %0d to %0d", FIRST_OFFSET, LAST_OFFSET);
    status_sweep();

    $display("tb_seq: frames waiting while the acknowledge is held %0d cycles", HOLD);
    ack_hold_cases();

    $display("tb_seq: 300 random sizes");
    for (int i = 0; i < 300; i++) begin
      d = make_desc($urandom_range(2048, 16), $urandom_range(2048, 16), $urandom_range(4));
      run_frame(d, 1'b0);
    end

    $display("tb_seq: STATUS after the frames");
    send_command(1'b0, d, code, data);
    check(code == 3'd0 && data[15:8] == 8'(frames_done) && data[31:16] == 16'(3 * frames_done) && data[3:0] == 4'd0,
          $sformatf("STATUS 0x%08x after %0d frames", data, frames_done));

    $display("tb_seq: %0d frames left the queue, %0d of them with the acknowledge high", pops, ack_pops);
    check(pops == frames_done, $sformatf("%0d frames left the queue, %0d ended", pops, frames_done));

    if (errors == 0) begin
      $display("BENCH PASS tb_seq: %0d checks", checks);
      $finish;
    end else begin
      $display("BENCH FAIL tb_seq: %0d of %0d checks failed", errors, checks);
      $fatal(1);
    end
  end

endmodule
