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
    .core_ack(core_ack), .core_ready(core_ready), .core_code(core_code), .core_data(core_data),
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

  // ring side of the handshake
  task automatic send_command(input bit push, input frame_desc_t d, output logic [2:0] code, output logic [31:0] data);
    @(posedge clk);
    #1;
    ring_push = push;
    ring_desc = d;
    ring_req = 1'b1;
    while (!core_ack) @(posedge clk);
    code = core_code;
    data = core_data;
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
          if (ctx.frame_last) begin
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

    $display("tb_seq: 300 random sizes");
    for (int i = 0; i < 300; i++) begin
      d = make_desc($urandom_range(2048, 16), $urandom_range(2048, 16), $urandom_range(4));
      run_frame(d, 1'b0);
    end

    $display("tb_seq: STATUS after the frames");
    send_command(1'b0, d, code, data);
    check(code == 3'd0 && data[15:8] == 8'(frames_done) && data[31:16] == 16'(3 * frames_done) && data[3:0] == 4'd0,
          $sformatf("STATUS 0x%08x after %0d frames", data, frames_done));

    if (errors == 0) begin
      $display("BENCH PASS tb_seq: %0d checks", checks);
      $finish;
    end else begin
      $display("BENCH FAIL tb_seq: %0d of %0d checks failed", errors, checks);
      $fatal(1);
    end
  end

endmodule
