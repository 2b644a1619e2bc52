// Ring node and sequencer handshake test

`timescale 1ps / 1ps

module tb_ring #(
  parameter int CLK_PERIOD_PS = 941
);
  import orb_pkg::*;

  localparam logic [5:0] ST_OK = 6'd0;
  localparam logic [5:0] ST_BAD_ADDRESS = 6'd1;
  localparam logic [5:0] ST_BAD_DESCRIPTOR = 6'd2;
  localparam logic [5:0] ST_QUEUE_FULL = 6'd3;
  localparam logic [5:0] ST_CORE_RESET = 6'd4;
  localparam int RESPONSE_TIMEOUT = 400;

  // clocks and resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  localparam int CLK_HIGH_PS = CLK_PERIOD_PS / 2;
  localparam int CLK_LOW_PS = CLK_PERIOD_PS - CLK_HIGH_PS;
  localparam int RING_PERIOD_PS = 10000;

  always begin
    #(CLK_HIGH_PS) clk = 1'b1;
    #(CLK_LOW_PS) clk = 1'b0;
  end

  initial begin
    #1234;
    forever begin
      #(RING_PERIOD_PS / 2) ring_clk = 1'b1;
      #(RING_PERIOD_PS / 2) ring_clk = 1'b0;
    end
  end

  // reset synchronisers as in the top, ring node and sequencer
  logic rst_sync_n;
  logic ring_rst_sync_n;
  logic rst;
  logic ring_rst;
  logic master_rst_n;

  orb_rst_sync u_rst_sync (.clk_i(clk), .rst_ni(rst_n), .test_mode_i(1'b0), .rst_no(rst_sync_n));
  orb_rst_sync u_ring_rst_sync (.clk_i(ring_clk), .rst_ni(ring_rst_n), .test_mode_i(1'b0), .rst_no(ring_rst_sync_n));
  // the ring master is a peer on the same reset, behind its own synchroniser
  orb_rst_sync u_master_rst_sync (.clk_i(ring_clk), .rst_ni(ring_rst_n), .test_mode_i(1'b0), .rst_no(master_rst_n));
  assign rst = !rst_sync_n;
  assign ring_rst = !ring_rst_sync_n;

  logic [7:0] in_data = '0;
  logic in_valid = 1'b0;
  logic [7:0] out_data;
  logic out_valid;
  logic ring_req;
  logic ring_reset;
  logic ring_push;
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
  logic frame_done = 1'b0;
  logic [15:0] frame_dropped = '0;
  logic rd_error = 1'b0;
  logic wr_error = 1'b0;
  logic front_en;
  logic back_en;
  logic axi_en;

  orb_ring_node u_node (
    .clk(ring_clk), .rst(ring_rst),
    .ring_in_data(in_data), .ring_in_valid(in_valid),
    .ring_out_data(out_data), .ring_out_valid(out_valid),
    .ring_req(ring_req), .ring_reset(ring_reset), .ring_push(ring_push), .ring_desc(ring_desc),
    .core_ack(core_ack), .core_refuse(core_refuse), .core_ready(core_ready), .core_code(core_code), .core_data(core_data)
  );

  orb_seq u_seq (
    .clk(clk), .rst(rst), .scan_en(1'b0),
    .ring_req(ring_req), .ring_reset(ring_reset), .ring_push(ring_push), .ring_desc(ring_desc),
    .core_ack(core_ack), .core_refuse(core_refuse), .core_ready(core_ready), .core_code(core_code), .core_data(core_data),
    .pass_start(pass_start), .ctx(ctx), .pass_done(pass_done), .list_free(list_free),
    .wr_idle(1'b1), .rd_idle(1'b1),
    .frame_done(frame_done), .frame_dropped(frame_dropped),
    .rd_error(rd_error), .wr_error(wr_error),
    .front_en(front_en), .back_en(back_en), .axi_en(axi_en)
  );

  // bookkeeping
  int errors = 0;
  int checks = 0;
  int ring_cycle = 0;
  frame_desc_t expected_frames [$];
  int frames_started = 0;
  int drop_total = 0;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      $display("  FAIL %s", what);
    end
  endtask

  // watchdog
  initial begin
    #200ms;
    $display("BENCH FAIL tb_ring: watchdog");
    $fatal(1);
  end

  // ring output monitor
  typedef struct {
    logic [7:0] data;
    int cycle;
  } ring_byte_t;

  ring_byte_t out_bytes [$];
  int in_cycles [$];
  int valid_in_reset = 0;

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
    if (out_valid) begin
      out_bytes.push_back('{data: out_data, cycle: ring_cycle});
    end
    if (in_valid) begin
      in_cycles.push_back(ring_cycle);
    end
    if (ring_rst && !ring_rst_n && out_valid) begin
      valid_in_reset++;
    end
  end

  // ring master
  int gap_percent = 30;
  bit drive_now = 1'b0;

  // drive_now sends the first byte at once, just after a ring_clk edge
  task automatic send_byte(input logic [7:0] b);
    if (drive_now) begin
      drive_now = 1'b0;
      in_data = b;
      in_valid = 1'b1;
      return;
    end
    while ($urandom_range(99) < gap_percent) begin
      @(posedge ring_clk);
      #1;
      in_valid = 1'b0;
    end
    @(posedge ring_clk);
    #1;
    in_data = b;
    in_valid = 1'b1;
  endtask

  task automatic idle_ring();
    @(posedge ring_clk);
    #1;
    in_valid = 1'b0;
  endtask

  task automatic send_packet(input logic [7:0] bytes [6]);
    for (int i = 0; i < 6; i++) begin
      send_byte(bytes[i]);
    end
    idle_ring();
  endtask

  task automatic get_packet(output logic [7:0] bytes [6], output bit ok);
    int waited = 0;
    ok = 1'b1;
    for (int i = 0; i < 6; i++) begin
      while (out_bytes.size() == 0 && waited < RESPONSE_TIMEOUT) begin
        @(posedge ring_clk);
        waited++;
      end
      if (out_bytes.size() == 0) begin
        ok = 1'b0;
        return;
      end
      bytes[i] = out_bytes.pop_front().data;
    end
  endtask

  task automatic transact(input bit write, input logic [7:0] addr, input logic [31:0] data,
                          output logic [5:0] status, output logic [31:0] rdata);
    logic [7:0] req [6];
    logic [7:0] resp [6];
    bit ok;
    req[0] = {1'b1, write, 6'd0};
    req[1] = addr;
    req[2] = data[7:0];
    req[3] = data[15:8];
    req[4] = data[23:16];
    req[5] = data[31:24];
    send_packet(req);
    get_packet(resp, ok);
    status = 6'h3f;
    rdata = 'x;
    if (!ok) begin
      check(1'b0, $sformatf("no response to %s 0x%02x", write ? "write" : "read", addr));
      return;
    end
    check(resp[0][7] == 1'b0 && resp[0][6] == write, $sformatf("response header 0x%02x", resp[0]));
    check(resp[1] == addr, $sformatf("response address 0x%02x for 0x%02x", resp[1], addr));
    status = resp[0][5:0];
    rdata = {resp[5], resp[4], resp[3], resp[2]};
    if (write || status != ST_OK) begin
      check(rdata == 32'd0, $sformatf("response data 0x%08x not zero", rdata));
    end
  endtask

  task automatic write_reg(input logic [7:0] addr, input logic [31:0] data, input logic [5:0] expect_status);
    logic [5:0] status;
    logic [31:0] rdata;
    transact(1'b1, addr, data, status, rdata);
    check(status == expect_status, $sformatf("write 0x%02x status %0d, expected %0d", addr, status, expect_status));
  endtask

  task automatic read_reg(input logic [7:0] addr, input logic [31:0] expect_data, input logic [5:0] expect_status);
    logic [5:0] status;
    logic [31:0] rdata;
    transact(1'b0, addr, 32'd0, status, rdata);
    check(status == expect_status, $sformatf("read 0x%02x status %0d, expected %0d", addr, status, expect_status));
    if (expect_status == ST_OK) begin
      check(rdata == expect_data, $sformatf("read 0x%02x data 0x%08x, expected 0x%08x", addr, rdata, expect_data));
    end
  endtask

  task automatic read_status(output logic [31:0] value, output logic [5:0] status);
    transact(1'b0, 8'h11, 32'd0, status, value);
  endtask

  // descriptors
  function automatic frame_desc_t good_desc(input int tag);
    frame_desc_t d;
    d.frame_base = 40'h12_3456_7890 + 40'(tag) * 40'h100000;
    d.scratch_base = 40'h80_0000_0000 + 40'(tag) * 40'h200000;
    d.width = 12'd640 + 12'(tag * 16);
    d.height = 12'd480 - 12'(tag);
    d.stride = 16'd1024;
    d.tag = 16'h5a00 + 16'(tag);
    for (int i = 0; i < NUM_LEVELS; i++) begin
      d.budget[i] = 9'((tag * 37 + i * 29) % 257);
    end
    d.thr_high = 8'd20 + 8'(tag);
    d.thr_low = 8'd5 + 8'(tag % 3);
    return d;
  endfunction

  task automatic write_desc(input frame_desc_t d);
    write_reg(8'h01, {16'd0, d.thr_low, d.thr_high}, ST_OK);
    write_reg(8'h02, d.frame_base[31:0], ST_OK);
    write_reg(8'h03, {24'd0, d.frame_base[39:32]}, ST_OK);
    write_reg(8'h04, d.scratch_base[31:0], ST_OK);
    write_reg(8'h05, {24'd0, d.scratch_base[39:32]}, ST_OK);
    write_reg(8'h06, {4'd0, d.height, 4'd0, d.width}, ST_OK);
    write_reg(8'h07, {16'd0, d.stride}, ST_OK);
    write_reg(8'h08, {16'd0, d.tag}, ST_OK);
    for (int i = 0; i < 4; i++) begin
      write_reg(8'h09 + 8'(i), {7'd0, d.budget[2 * i + 1], 7'd0, d.budget[2 * i]}, ST_OK);
    end
  endtask

  task automatic push(input frame_desc_t d, input logic [5:0] expect_status);
    write_desc(d);
    write_reg(8'h10, 32'hdead_beef, expect_status);
    if (expect_status == ST_OK) begin
      expected_frames.push_back(d);
    end
  endtask

  // pass responder, 30 cycles a pass and 50 more for the frame end
  frame_desc_t running_frame;
  int pass_timer = 0;
  int frame_timer = 0;

  always @(posedge clk) begin
    pass_done <= 1'b0;
    frame_done <= 1'b0;
    if (rst) begin
      pass_timer <= 0;
      frame_timer <= 0;
    end else begin
      if (pass_start) begin
        pass_timer <= 30;
        check(front_en, "front end enable high at pass_start");
        check(back_en && axi_en, "back end and AXI enables high at pass_start");
        if (ctx.level != 3'd0) begin
          check(ctx.thr_high == running_frame.thr_high && ctx.thr_low == running_frame.thr_low,
                $sformatf("level %0d thresholds %0d/%0d of frame tag 0x%04x, pushed with %0d/%0d", ctx.level,
                          ctx.thr_high, ctx.thr_low, ctx.tag, running_frame.thr_high, running_frame.thr_low));
        end
        if (ctx.level == 3'd0) begin
          frame_desc_t d;
          frames_started++;
          if (expected_frames.size() == 0) begin
            check(1'b0, "frame started that was not pushed");
          end else begin
            d = expected_frames.pop_front();
            running_frame = d;
            if (ctx.thr_high != d.thr_high || ctx.thr_low != d.thr_low) begin
              $display("  frame tag 0x%04x runs at thresholds %0d/%0d, pushed with %0d/%0d", ctx.tag,
                       ctx.thr_high, ctx.thr_low, d.thr_high, d.thr_low);
            end
            check(ctx.tag == d.tag && ctx.width == d.width && ctx.height == d.height
                  && ctx.base == d.frame_base && ctx.stride == d.stride
                  && ctx.thr_high == d.thr_high && ctx.thr_low == d.thr_low
                  && ctx.budget == d.budget[0],
                  $sformatf("level 0 context of frame tag 0x%04x", d.tag));
          end
        end
      end
      if (pass_timer == 1) begin
        pass_done <= 1'b1;
        if (ctx.frame_last) begin
          frame_timer <= 50;
        end
      end
      if (pass_timer > 0) begin
        pass_timer <= pass_timer - 1;
      end
      if (frame_timer == 1) begin
        frame_done <= 1'b1;
        frame_dropped <= 16'(ctx.tag[3:0]) * 16'd1000;
      end
      if (frame_timer > 0) begin
        frame_timer <= frame_timer - 1;
      end
    end
  end

  // reset one domain when the ring node raises its request
  typedef enum {RESET_NONE, RESET_CORE_LONG, RESET_CORE_SHORT, RESET_CORE_PHASE, RESET_RING} reset_kind_t;
  reset_kind_t reset_on_request = RESET_NONE;
  int reset_phase_ps = 0;

  initial begin
    forever begin
      @(posedge ring_req);
      case (reset_on_request)
        RESET_CORE_LONG: begin
          rst_n = 1'b0;
          #30ns;
          rst_n = 1'b1;
        end
        RESET_CORE_SHORT: begin
          // the shortest core reset, 8 clk cycles
          rst_n = 1'b0;
          repeat (8) @(posedge clk);
          rst_n = 1'b1;
        end
        RESET_CORE_PHASE: begin
          // the request rises on a ring_clk edge; the 8-cycle reset starts
          // reset_phase_ps later, so most phases fall between two ring edges
          #(reset_phase_ps * 1ps);
          rst_n = 1'b0;
          repeat (8) @(posedge clk);
          rst_n = 1'b1;
        end
        RESET_RING: begin
          @(posedge ring_clk);
          #1;
          ring_rst_n = 1'b0;
          repeat (3) @(posedge ring_clk);
          ring_rst_n = 1'b1;
        end
        default: ;
      endcase
      reset_on_request = RESET_NONE;
    end
  end

  // ring cycles
  task automatic ring_wait(input int n);
    repeat (n) @(posedge ring_clk);
  endtask

  // The core reset of a test may outlast its request at a slow clk, so a
  // STATUS read that expects the core out of reset waits for it.
  task automatic wait_core_settled();
    wait (rst_n && reset_on_request == RESET_NONE);
    repeat (4) @(posedge clk);
    ring_wait(3);
  endtask

  // the first cycle in which the master may drive a byte
  int first_cycle = 0;

  task automatic wait_master_out_of_reset();
    do begin
      @(posedge ring_clk);
      #1;
    end while (!master_rst_n);
    first_cycle = ring_cycle;
  endtask

  // Core reset swept around a PUSH. The first offset lets the reset and
  // its synchroniser end two ring_clk periods before the last byte, and the
  // last one comes after the acknowledge has reached the ring node.
  localparam int SWEEP_STEP_PS = RING_PERIOD_PS / 40;
  localparam int SWEEP_LAST_PS = 5 * RING_PERIOD_PS + 6 * CLK_PERIOD_PS;

  typedef enum {
    SWEEP_QUEUED,
    SWEEP_TAKEN_BEFORE,
    SWEEP_REFUSED,
    SWEEP_FAILED
  } sweep_outcome_t;

  // record the case, the queue only at clk edges out of reset, since the
  // reset discards a push or pop in its first cycle
  bit sweep_on = 1'b0;
  bit sweep_reset_done = 1'b0;
  longint push_ps [$];
  longint pop_ps [$];
  longint rst_n_fall_ps;
  longint rst_n_rise_ps;
  longint rst_rise_ps;
  longint rst_fall_ps;
  longint last_byte_ps;
  longint req_rise_ps;
  longint req_fall_ps;
  longint ack_rise_ps;
  longint refuse_rise_ps;
  longint answer_ps;

  // Times of the interface description, sections Resets and Response time,
  // counted from the rise of rst_n. The core leaves reset at the second clk
  // edge after it and samples the request at the fourth. Events within
  // WINDOW_MARGIN_PS of a bound are not judged, since the order of equal
  // times in simulation is not a property of the design.
  localparam int WINDOW_MARGIN_PS = 2;
  localparam longint REFUSED_BY_PS = 2 * CLK_PERIOD_PS;
  localparam longint TAKEN_AFTER_PS = (3 * CLK_PERIOD_PS > 4 * CLK_PERIOD_PS - 2 * RING_PERIOD_PS)
                                      ? 3 * CLK_PERIOD_PS : 4 * CLK_PERIOD_PS - 2 * RING_PERIOD_PS;
  localparam longint REFUSAL_HEADER_PS = 5 * RING_PERIOD_PS + 6 * CLK_PERIOD_PS;

  // cases judged by each statement, over one sweep
  int window_refused_early = 0;
  int window_taken_late = 0;
  int window_high_at_sample = 0;
  int window_low_at_sample = 0;
  int window_high_after_leave = 0;
  longint window_latest_refusal_ps = -1;

  always @(posedge clk) begin
    if (sweep_on && !rst) begin
      if (u_seq.push) begin
        push_ps.push_back($time);
      end
      if (u_seq.pop) begin
        pop_ps.push_back($time);
      end
    end
  end

  always @(posedge ring_clk) begin
    if (sweep_on && u_node.packet_end && u_node.rx_local_q) begin
      last_byte_ps = $time;
    end
    if (sweep_on && out_valid && answer_ps < 0) begin
      answer_ps = $time;
    end
  end

  always @(posedge rst) begin
    if (sweep_on) rst_rise_ps = $time;
  end

  always @(negedge rst) begin
    if (sweep_on) rst_fall_ps = $time;
  end

  always @(posedge ring_req) begin
    if (sweep_on && req_rise_ps < 0) req_rise_ps = $time;
  end

  always @(negedge ring_req) begin
    if (sweep_on && req_fall_ps < 0) req_fall_ps = $time;
  end

  always @(posedge core_ack) begin
    if (sweep_on && ack_rise_ps < 0) ack_rise_ps = $time;
  end

  always @(posedge core_refuse) begin
    if (sweep_on && refuse_rise_ps < 0) refuse_rise_ps = $time;
  end

  function automatic string outcome_text(input sweep_outcome_t outcome);
    case (outcome)
      SWEEP_QUEUED: return "OK, queued after the reset";
      SWEEP_TAKEN_BEFORE: return "OK, taken before the reset";
      SWEEP_REFUSED: return "CORE_RESET, nothing queued";
      default: return "failed";
    endcase
  endfunction

  function automatic string ns(input longint ps);
    if (ps < 0) begin
      return "-";
    end
    return $sformatf("%0.3f", real'(ps) / 1000.0);
  endfunction

  function automatic string ns_list(input longint times [$]);
    string text;
    text = "";
    foreach (times[i]) begin
      text = {text, (i == 0) ? "" : " ", ns(times[i])};
    end
    return (times.size() == 0) ? "none" : text;
  endfunction

  // Leave the core and the ring node idle with nothing queued: wait for any
  // handshake to end, then reset the core with no request pending.
  task automatic sweep_clean();
    int waited;
    waited = 0;
    while ((core_ack || ring_req || out_valid || u_node.ack_sync) && waited < RESPONSE_TIMEOUT) begin
      @(posedge ring_clk);
      waited++;
    end
    check(waited < RESPONSE_TIMEOUT, "sweep: handshake idle before the clean-up reset");
    rst_n = 1'b0;
    #(8 * CLK_PERIOD_PS);
    rst_n = 1'b1;
    wait (!rst);
    waited = 0;
    while (!(u_seq.u_port.armed_q && u_node.ready_sync) && waited < RESPONSE_TIMEOUT) begin
      @(posedge ring_clk);
      waited++;
    end
    check(waited < RESPONSE_TIMEOUT, "sweep: core armed and ready seen after the clean-up reset");
    check(u_seq.count_q == 3'd0 && !u_seq.frame_active_q && out_bytes.size() == 0,
          "sweep: nothing queued or running after the clean-up reset");
    out_bytes.delete();
  endtask

  // One PUSH with rst_n asserted offset_ps after the ring_clk edge that
  // takes its last byte, held low for reset_cycles clk periods.
  task automatic sweep_case(input int offset_ps, input int reset_cycles, input logic [15:0] tag,
                            output sweep_outcome_t outcome, output bit answered);
    logic [5:0] status;
    logic [31:0] rdata;
    longint edge_ps;
    longint reset_delay_ps;
    int lead;
    int pushes_before;
    int pushes_after;
    int pops_before;
    int pops_after;
    bit ok;

    // The first byte goes out just after an edge, so the last byte is taken
    // six edges later. An early reset starts that many edges before it.
    lead = (offset_ps < -5 * RING_PERIOD_PS) ? (-offset_ps / RING_PERIOD_PS) - 4 : 0;
    @(posedge ring_clk);
    edge_ps = $time + longint'(lead + 6) * RING_PERIOD_PS;
    #1;
    push_ps.delete();
    pop_ps.delete();
    rst_n_fall_ps = -1;
    rst_n_rise_ps = -1;
    rst_rise_ps = -1;
    rst_fall_ps = -1;
    last_byte_ps = -1;
    req_rise_ps = -1;
    req_fall_ps = -1;
    ack_rise_ps = -1;
    refuse_rise_ps = -1;
    answer_ps = -1;
    sweep_reset_done = 1'b0;
    sweep_on = 1'b1;
    reset_delay_ps = edge_ps + longint'(offset_ps) - longint'($time);
    fork
      begin
        #(reset_delay_ps);
        rst_n = 1'b0;
        rst_n_fall_ps = $time;
        #(reset_cycles * CLK_PERIOD_PS);
        rst_n = 1'b1;
        rst_n_rise_ps = $time;
        sweep_reset_done = 1'b1;
      end
    join_none
    if (lead > 0) begin
      ring_wait(lead);
      #1;
    end
    gap_percent = 0;
    drive_now = 1'b1;
    transact(1'b1, 8'h10, 32'h0, status, rdata);
    gap_percent = 30;

    // let the reset end and any late push or pop show
    wait (sweep_reset_done);
    wait (!rst);
    repeat (8) @(posedge clk);
    ring_wait(4);
    sweep_on = 1'b0;

    pushes_before = 0;
    pushes_after = 0;
    foreach (push_ps[i]) begin
      if (push_ps[i] < rst_rise_ps) pushes_before++;
      else pushes_after++;
    end
    pops_before = 0;
    pops_after = 0;
    foreach (pop_ps[i]) begin
      if (pop_ps[i] < rst_rise_ps) pops_before++;
      else pops_after++;
    end

    // OK queued the frame, after the reset or before it (then dropped);
    // CORE_RESET left nothing queued and started nothing
    outcome = SWEEP_FAILED;
    if (status == ST_OK && pushes_before == 0 && pushes_after == 1 && pops_before == 0 && pops_after == 1
        && u_seq.count_q == 3'd0 && u_seq.frame_active_q && u_seq.tag_q == tag) begin
      outcome = SWEEP_QUEUED;
    end else if (status == ST_OK && pushes_before == 1 && pushes_after == 0 && pops_after == 0
                 && u_seq.count_q == 3'd0 && !u_seq.frame_active_q) begin
      outcome = SWEEP_TAKEN_BEFORE;
    end else if (status == ST_CORE_RESET && pushes_after == 0 && pops_before == 0 && pops_after == 0
                 && u_seq.count_q == 3'd0 && !u_seq.frame_active_q) begin
      outcome = SWEEP_REFUSED;
    end
    ok = (outcome != SWEEP_FAILED) && (last_byte_ps == edge_ps);
    check(ok, {$sformatf("sweep clk %0d ps, %0d-cycle reset, offset %0d ps: status %0d, last byte %s ns (expected %s), ",
                         CLK_PERIOD_PS, reset_cycles, offset_ps, status, ns(last_byte_ps), ns(edge_ps)),
               $sformatf("rst_n low %s to %s ns, core reset %s to %s ns, ring_req %s to %s ns, core_ack rise %s ns, ",
                         ns(rst_n_fall_ps), ns(rst_n_rise_ps), ns(rst_rise_ps), ns(rst_fall_ps),
                         ns(req_rise_ps), ns(req_fall_ps), ns(ack_rise_ps)),
               $sformatf("answer %s ns, pushes at %s, pops at %s ns, count %0d, frame active %0d",
                         ns(answer_ps), ns_list(push_ps), ns_list(pop_ps), u_seq.count_q, u_seq.frame_active_q)});
    check_reset_window(offset_ps, reset_cycles, status, outcome);
    answered = (status != 6'h3f);
    if (answered) begin
      sweep_clean();
    end
  endtask

  // The case against the interface description: a last byte within 2 clk
  // cycles of the rise of rst_n is answered CORE_RESET, and one more than
  // max(3 clk, 4 clk - 2 ring_clk) cycles after it is queued after the
  // reset; the core refuses exactly the requests that are high in its sample
  // at the fourth clk edge, and the header of a refused request leaves at
  // most 5 ring_clk plus 6 clk cycles after the rise of rst_n.
  task automatic check_reset_window(input int offset_ps, input int reset_cycles, input logic [5:0] status,
                                    input sweep_outcome_t outcome);
    longint after_rise;
    longint sample_ps;
    bit high_at_sample;
    string where;
    where = $sformatf("sweep window clk %0d ps, %0d-cycle reset, offset %0d ps", CLK_PERIOD_PS, reset_cycles, offset_ps);
    if (rst_n_rise_ps < 0 || rst_fall_ps < 0 || last_byte_ps < 0) begin
      check(1'b0, {where, ": reset or last byte not seen"});
      return;
    end
    after_rise = last_byte_ps - rst_n_rise_ps;
    if (after_rise >= 0 && after_rise <= REFUSED_BY_PS - WINDOW_MARGIN_PS) begin
      window_refused_early++;
      check(status == ST_CORE_RESET,
            $sformatf("%s: last byte %0d ps after rst_n rose, status %0d, expected CORE_RESET", where, after_rise, status));
    end
    if (after_rise > TAKEN_AFTER_PS + WINDOW_MARGIN_PS) begin
      window_taken_late++;
      check(outcome == SWEEP_QUEUED,
            $sformatf("%s: last byte %0d ps after rst_n rose, %s, expected OK and queued after the reset",
                      where, after_rise, outcome_text(outcome)));
    end
    sample_ps = rst_fall_ps + 2 * CLK_PERIOD_PS;
    if (req_rise_ps >= 0
        && (req_rise_ps < sample_ps - WINDOW_MARGIN_PS || req_rise_ps > sample_ps + WINDOW_MARGIN_PS)
        && (req_fall_ps < 0 || req_fall_ps < sample_ps - WINDOW_MARGIN_PS || req_fall_ps > sample_ps + WINDOW_MARGIN_PS)) begin
      high_at_sample = (req_rise_ps < sample_ps) && (req_fall_ps < 0 || req_fall_ps > sample_ps);
      if (high_at_sample) begin
        window_high_at_sample++;
        if (req_rise_ps > rst_fall_ps) begin
          window_high_after_leave++;
        end
      end else begin
        window_low_at_sample++;
      end
      check(high_at_sample == (refuse_rise_ps >= 0),
            $sformatf("%s: ring_req %s to %s ns, %s at the sample at %s ns, but the core %s",
                      where, ns(req_rise_ps), ns(req_fall_ps), high_at_sample ? "high" : "low", ns(sample_ps),
                      (refuse_rise_ps >= 0) ? "refused it" : "did not refuse it"));
    end
    if (refuse_rise_ps >= 0 && status == ST_CORE_RESET) begin
      if (answer_ps - rst_n_rise_ps > window_latest_refusal_ps) begin
        window_latest_refusal_ps = answer_ps - rst_n_rise_ps;
      end
      check(answer_ps - rst_n_rise_ps <= REFUSAL_HEADER_PS,
            $sformatf("%s: refused header %0d ps after rst_n rose, bound %0d ps", where,
                      answer_ps - rst_n_rise_ps, REFUSAL_HEADER_PS));
    end
  endtask

  // tests
  logic [31:0] status_word;
  logic [5:0] st;
  logic [7:0] pkt [6];
  logic [7:0] resp [6];
  bit ok;
  frame_desc_t d;
  int waiting_before;
  int n;
  logic [7:0] unmapped [7] = '{8'h0D, 8'h0E, 8'h0F, 8'h12, 8'h20, 8'h7F, 8'hFF};
  int sweep_cycles [2] = '{8, 12};
  bit sweep_stuck = 1'b0;

  initial begin
    $display("tb_ring: reset both domains");
    #50ns;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait_master_out_of_reset();

    // identifier and reset values
    $display("tb_ring: ID and reset values, first request in the first ring cycle after reset");
    gap_percent = 0;
    drive_now = 1'b1;
    in_cycles.delete();
    read_reg(8'h00, 32'h4F52_4201, ST_OK);
    gap_percent = 30;
    check(in_cycles.size() > 0 && in_cycles[0] == first_cycle, "first byte in the first cycle after the ring reset");
    read_reg(8'h01, 32'h0000_0714, ST_OK);
    for (int a = 2; a <= 8; a++) begin
      read_reg(8'(a), 32'd0, ST_OK);
    end
    for (int a = 9; a <= 12; a++) begin
      read_reg(8'(a), 32'h0100_0100, ST_OK);
    end

    // read-write registers keep their defined bits only
    $display("tb_ring: write and read back every RW register");
    write_reg(8'h01, 32'hffff_a1b2, ST_OK);
    read_reg(8'h01, 32'h0000_a1b2, ST_OK);
    write_reg(8'h02, 32'hdead_beef, ST_OK);
    read_reg(8'h02, 32'hdead_beef, ST_OK);
    write_reg(8'h03, 32'hffff_ff5c, ST_OK);
    read_reg(8'h03, 32'h0000_005c, ST_OK);
    write_reg(8'h04, 32'h1234_5678, ST_OK);
    read_reg(8'h04, 32'h1234_5678, ST_OK);
    write_reg(8'h05, 32'hffff_ffa7, ST_OK);
    read_reg(8'h05, 32'h0000_00a7, ST_OK);
    write_reg(8'h06, 32'hffff_ffff, ST_OK);
    read_reg(8'h06, 32'h0fff_0fff, ST_OK);
    write_reg(8'h07, 32'hffff_1230, ST_OK);
    read_reg(8'h07, 32'h0000_1230, ST_OK);
    write_reg(8'h08, 32'hffff_beef, ST_OK);
    read_reg(8'h08, 32'h0000_beef, ST_OK);
    for (int a = 9; a <= 12; a++) begin
      write_reg(8'(a), 32'hffff_ffff, ST_OK);
      read_reg(8'(a), 32'h01ff_01ff, ST_OK);
    end

    // errors of address
    $display("tb_ring: BAD_ADDRESS for unmapped and read-only addresses");
    write_reg(8'h00, 32'h1, ST_BAD_ADDRESS);
    read_reg(8'h00, 32'h4F52_4201, ST_OK);
    write_reg(8'h11, 32'h1, ST_BAD_ADDRESS);
    read_reg(8'h10, 32'h0, ST_BAD_ADDRESS);
    for (int i = 0; i < 7; i++) begin
      read_reg(unmapped[i], 32'h0, ST_BAD_ADDRESS);
      write_reg(unmapped[i], 32'h0, ST_BAD_ADDRESS);
    end

    // rejected descriptors
    $display("tb_ring: BAD_DESCRIPTOR for each field out of range");
    for (int c = 0; c < 13; c++) begin
      d = good_desc(9);
      case (c)
        0: d.width = 12'd15;
        1: d.width = 12'd2049;
        2: d.height = 12'd15;
        3: d.height = 12'd2049;
        4: d.frame_base[3:0] = 4'h8;
        5: d.scratch_base[3:0] = 4'h1;
        6: d.stride[3:0] = 4'h4;
        7: begin
          d.width = 12'd1040;
          d.stride = 16'd1024;
        end
        8: d.budget[5] = 9'd257;
        9: d.thr_low = 8'd0;
        10: d.thr_low = d.thr_high + 8'd1;
        11: d.budget[0] = 9'd511;
        12: d.height = 12'd4095;
        default: ;
      endcase
      push(d, ST_BAD_DESCRIPTOR);
    end
    read_status(status_word, st);
    check(st == ST_OK && status_word == 32'd0, $sformatf("STATUS 0x%08x after rejected pushes", status_word));

    // limits accepted
    $display("tb_ring: limits 16 and 2048 accepted, queue full with four waiting");
    list_free = 1'b0;
    d = good_desc(1);
    d.width = 12'd16;
    d.height = 12'd2048;
    d.stride = 16'd16;
    d.thr_low = d.thr_high;
    d.budget[3] = 9'd256;
    push(d, ST_OK);
    for (int t = 2; t <= 5; t++) begin
      d = good_desc(t);
      if (t == 2) begin
        d.width = 12'd2048;
        d.height = 12'd16;
        d.stride = 16'd2048;
        d.budget[7] = 9'd0;
      end
      push(d, ST_OK);
    end
    read_status(status_word, st);
    check(st == ST_OK && status_word[3:0] == 4'b1100, $sformatf("STATUS 0x%08x with one running and four waiting", status_word));
    push(good_desc(6), ST_QUEUE_FULL);
    read_status(status_word, st);
    check(st == ST_OK && status_word[2:0] == 3'd4, $sformatf("STATUS 0x%08x after QUEUE_FULL", status_word));

    // ring reset alone, mid-packet, with frames queued in the core
    $display("tb_ring: ring reset in mid-packet keeps the core queue");
    send_byte(8'hC0);
    send_byte(8'h01);
    send_byte(8'h33);
    ring_rst_n = 1'b0;
    in_valid = 1'b0;
    ring_wait(4);
    ring_rst_n = 1'b1;
    wait_master_out_of_reset();
    check(valid_in_reset == 0, "ring_out_valid low during ring reset");
    check(out_bytes.size() == 0, "no response after ring reset");
    out_bytes.delete();
    gap_percent = 0;
    drive_now = 1'b1;
    in_cycles.delete();
    read_reg(8'h01, 32'h0000_0714, ST_OK);
    gap_percent = 30;
    check(in_cycles.size() > 0 && in_cycles[0] == first_cycle, "first byte in the first cycle after the ring reset");
    read_reg(8'h09, 32'h0100_0100, ST_OK);
    read_status(status_word, st);
    check(st == ST_OK && status_word[3:0] == 4'b1100, $sformatf("STATUS 0x%08x after ring reset", status_word));

    // run the queued frames
    $display("tb_ring: run the queued frames, error and drop counts");
    list_free = 1'b1;
    for (int i = 0; i < 20; i++) begin
      @(posedge clk);
      wr_error <= 1'b1;
      rd_error <= (i % 2 == 0);
    end
    @(posedge clk);
    wr_error <= 1'b0;
    rd_error <= 1'b0;
    n = 0;
    do begin
      ring_wait(50);
      read_status(status_word, st);
      n++;
    end while (status_word[15:8] != 8'd5 && n < 200);
    drop_total = 0;
    for (int t = 1; t <= 5; t++) begin
      drop_total += ((16'h5a00 + t) & 15) * 1000;
    end
    check(status_word == {16'(drop_total), 8'd5, 4'd15, 1'b0, 3'd0},
          $sformatf("STATUS 0x%08x after five frames, expected 0x%08x", status_word,
                    {16'(drop_total), 8'd5, 4'd15, 1'b0, 3'd0}));
    check(frames_started == 5 && expected_frames.size() == 0, $sformatf("%0d frames started", frames_started));
    check(!front_en && !back_en, "root gate enables low when idle");

    // hop count forwarding
    $display("tb_ring: forwarding with one cycle of latency");
    out_bytes.delete();
    in_cycles.delete();
    pkt = '{8'hC3, 8'h01, 8'h11, 8'h22, 8'h33, 8'h44};
    send_packet(pkt);
    ring_wait(3);
    check(out_bytes.size() == 6 && in_cycles.size() == 6, "six bytes forwarded");
    for (int i = 0; i < 6 && i < out_bytes.size() && i < in_cycles.size(); i++) begin
      logic [7:0] expect_byte;
      expect_byte = (i == 0) ? 8'hC2 : pkt[i];
      check(out_bytes[i].data == expect_byte, $sformatf("forwarded byte %0d 0x%02x", i, out_bytes[i].data));
      check(out_bytes[i].cycle == in_cycles[i] + 1, $sformatf("forwarded byte %0d latency %0d", i, out_bytes[i].cycle - in_cycles[i]));
    end
    out_bytes.delete();
    in_cycles.delete();
    pkt = '{8'h00, 8'h11, 8'h12, 8'h34, 8'h56, 8'h78};
    send_packet(pkt);
    pkt = '{8'h43, 8'h06, 8'h00, 8'h00, 8'h00, 8'h00};
    send_packet(pkt);
    pkt = '{8'hBF, 8'h06, 8'h9a, 8'hbc, 8'hde, 8'hf0};
    send_packet(pkt);
    ring_wait(3);
    check(out_bytes.size() == 18, $sformatf("%0d bytes of three packets forwarded", out_bytes.size()));
    for (int i = 0; i < out_bytes.size() && i < in_cycles.size(); i++) begin
      check(out_bytes[i].cycle == in_cycles[i] + 1, "forwarded latency one cycle");
    end
    check(out_bytes.size() == 18 && out_bytes[0].data == 8'h00 && out_bytes[6].data == 8'h43 && out_bytes[12].data == 8'hBE,
          "responses unchanged, request hop decremented");
    out_bytes.delete();
    read_reg(8'h06, 32'h0, ST_OK);

    // core reset before it answers a PUSH
    $display("tb_ring: core reset during a pending PUSH");
    d = good_desc(7);
    write_desc(d);
    reset_on_request = RESET_CORE_LONG;
    write_reg(8'h10, 32'h0, ST_CORE_RESET);
    wait_core_settled();
    read_status(status_word, st);
    check(st == ST_OK && status_word == 32'd0, $sformatf("STATUS 0x%08x after core reset", status_word));
    read_reg(8'h08, {16'd0, d.tag}, ST_OK);

    // the shortest core reset ends while the request is still high
    $display("tb_ring: core reset of 8 cycles during a pending PUSH");
    reset_on_request = RESET_CORE_SHORT;
    write_reg(8'h10, 32'h0, ST_CORE_RESET);
    wait_core_settled();
    read_status(status_word, st);
    check(st == ST_OK && status_word == 32'd0, $sformatf("STATUS 0x%08x after the short core reset", status_word));

    // the shortest core reset at ten phases of one ring_clk period; the
    // core may have taken the PUSH before its reset (OK) or not (CORE_RESET),
    // and the reset drops it either way
    $display("tb_ring: core reset of 8 cycles at ten phases of ring_clk during a pending PUSH");
    list_free = 1'b0;
    for (int phase = 0; phase < 10; phase++) begin
      logic [31:0] unused_data;
      reset_phase_ps = phase * 1000;
      reset_on_request = RESET_CORE_PHASE;
      transact(1'b1, 8'h10, 32'h0, st, unused_data);
      check(st == ST_OK || st == ST_CORE_RESET,
            $sformatf("PUSH with a core reset %0d ps after the request: status %0d", reset_phase_ps, st));
      wait_core_settled();
      read_status(status_word, st);
      check(st == ST_OK && status_word == 32'd0,
            $sformatf("STATUS 0x%08x after the core reset at %0d ps", status_word, reset_phase_ps));
      $display("  phase %0d ps: answered", reset_phase_ps);
    end

    // requests while the core is held in reset
    $display("tb_ring: PUSH and STATUS while the core is in reset");
    rst_n = 1'b0;
    ring_wait(3);
    write_reg(8'h10, 32'h0, ST_CORE_RESET);
    read_status(status_word, st);
    check(st == ST_CORE_RESET, $sformatf("STATUS status %0d in core reset", st));
    read_reg(8'h08, {16'd0, d.tag}, ST_OK);
    d.width = 12'd8;
    write_desc(d);
    write_reg(8'h10, 32'h0, ST_BAD_DESCRIPTOR);

    // a PUSH just after the core reset ends
    $display("tb_ring: PUSH in the first ring cycle after the core reset ends");
    d = good_desc(8);
    write_desc(d);
    list_free = 1'b0;
    @(posedge ring_clk);
    rst_n = 1'b1;

    // The core leaves reset two clk edges after rst_n rises. At 941 ps that
    // is within the ring_clk cycle, and at a slow clk it is later.
    repeat (2) @(posedge clk);
    write_reg(8'h10, 32'h0, ST_OK);
    expected_frames.push_back(d);
    read_status(status_word, st);
    check(st == ST_OK && status_word[3:0] == 4'b1000, $sformatf("STATUS 0x%08x after push", status_word));

    // ring reset while a PUSH is in the handshake
    $display("tb_ring: ring reset during a pending PUSH");
    d = good_desc(10);
    write_desc(d);
    reset_on_request = RESET_RING;
    pkt = '{8'hC0, 8'h10, 8'h00, 8'h00, 8'h00, 8'h00};
    send_packet(pkt);
    while (reset_on_request != RESET_NONE) @(posedge ring_clk);
    wait_master_out_of_reset();
    ring_wait(5);
    check(out_bytes.size() == 0, "no response after ring reset in the handshake");
    out_bytes.delete();
    read_status(status_word, st);
    waiting_before = int'(status_word[2:0]);
    check(st == ST_OK && status_word[3] && (waiting_before == 1 || waiting_before == 0),
          $sformatf("STATUS 0x%08x after ring reset in the handshake", status_word));
    if (waiting_before == 1) begin
      expected_frames.push_back(d);
    end
    $display("  pushed frame %0s kept", waiting_before == 1 ? "was" : "was not");

    // each queued frame keeps the thresholds pushed with it across a ring
    // reset alone, and a core reset alone leaves the registers as written
    $display("tb_ring: thresholds of queued frames across a ring reset alone");
    n = 0;
    list_free = 1'b1;
    do begin
      ring_wait(50);
      read_status(status_word, st);
      n++;
    end while (status_word[3:0] != 4'd0 && n < 200);
    check(expected_frames.size() == 0, "queue empty before the threshold test");
    list_free = 1'b0;
    d = good_desc(12);
    d.thr_high = 8'd40;
    d.thr_low = 8'd9;
    push(d, ST_OK);
    ring_rst_n = 1'b0;
    ring_wait(3);
    ring_rst_n = 1'b1;
    wait_master_out_of_reset();
    read_reg(8'h01, 32'h0000_0714, ST_OK);
    d = good_desc(13);
    d.thr_high = 8'd20;
    d.thr_low = 8'd7;
    for (int a = 2; a <= 12; a++) begin
      logic [31:0] value;
      case (a)
        2: value = d.frame_base[31:0];
        3: value = {24'd0, d.frame_base[39:32]};
        4: value = d.scratch_base[31:0];
        5: value = {24'd0, d.scratch_base[39:32]};
        6: value = {4'd0, d.height, 4'd0, d.width};
        7: value = {16'd0, d.stride};
        8: value = {16'd0, d.tag};
        default: value = {7'd0, d.budget[2 * (a - 9) + 1], 7'd0, d.budget[2 * (a - 9)]};
      endcase
      write_reg(8'(a), value, ST_OK);
    end
    write_reg(8'h10, 32'h0, ST_OK);
    expected_frames.push_back(d);
    read_status(status_word, st);
    check(st == ST_OK && status_word[3:0] == 4'b1001, $sformatf("STATUS 0x%08x with one frame running and one waiting", status_word));
    list_free = 1'b1;
    n = 0;
    do begin
      ring_wait(50);
      read_status(status_word, st);
      n++;
    end while (status_word[3:0] != 4'd0 && n < 200);
    check(expected_frames.size() == 0, "both frames of the ring reset test started");

    $display("tb_ring: thresholds after a core reset alone");
    list_free = 1'b0;
    d = good_desc(14);
    d.thr_high = 8'd40;
    d.thr_low = 8'd9;
    write_desc(d);
    write_reg(8'h10, 32'h0, ST_OK);
    rst_n = 1'b0;
    ring_wait(2);
    rst_n = 1'b1;
    ring_wait(3);
    wait_core_settled();
    read_status(status_word, st);
    check(st == ST_OK && status_word == 32'd0, $sformatf("STATUS 0x%08x after the core reset", status_word));
    read_reg(8'h01, 32'h0000_0928, ST_OK);
    d.tag = d.tag + 16'd1;
    write_reg(8'h08, {16'd0, d.tag}, ST_OK);
    push(d, ST_OK);
    list_free = 1'b1;
    n = 0;
    do begin
      ring_wait(50);
      read_status(status_word, st);
      n++;
    end while (status_word[3:0] != 4'd0 && n < 200);
    check(expected_frames.size() == 0 && status_word[15:8] == 8'd1,
          $sformatf("STATUS 0x%08x after the frame pushed after the core reset", status_word));
    list_free = 1'b0;

    // everything still works
    $display("tb_ring: recovery");
    d = good_desc(11);
    push(d, ST_OK);
    list_free = 1'b1;
    n = 0;
    do begin
      ring_wait(50);
      read_status(status_word, st);
      n++;
    end while (status_word[3:0] != 4'd0 && n < 200);
    check(expected_frames.size() == 0, "every accepted frame started");
    check(status_word[15:8] == 8'd2, $sformatf("STATUS 0x%08x at the end", status_word));

    // rst_n asserted around the last byte of a PUSH, in steps of a fortieth
    // of a ring_clk period, with a valid descriptor and an empty queue
    $display("tb_ring: core reset swept around the last byte of a PUSH in %0d ps steps", SWEEP_STEP_PS);
    list_free = 1'b0;
    d = good_desc(15);
    write_desc(d);
    sweep_clean();
    begin
      sweep_outcome_t outcome;
      bit answered;
      sweep_case(300, 12, d.tag, outcome, answered);
      sweep_stuck = !answered;
      $display("  rst_n low 300 ps after the last byte for 12 cycles: %s", outcome_text(outcome));
    end
    foreach (sweep_cycles[r]) begin
      int outcomes [4];
      int offsets;
      int first_ps;
      sweep_outcome_t outcome;
      bit answered;
      outcomes = '{0, 0, 0, 0};
      offsets = 0;
      window_refused_early = 0;
      window_taken_late = 0;
      window_high_at_sample = 0;
      window_low_at_sample = 0;
      window_high_after_leave = 0;
      window_latest_refusal_ps = -1;
      first_ps = -(((sweep_cycles[r] + 4) * CLK_PERIOD_PS + 2 * RING_PERIOD_PS) / SWEEP_STEP_PS + 1) * SWEEP_STEP_PS;
      for (int offset = first_ps; offset <= SWEEP_LAST_PS && !sweep_stuck; offset += SWEEP_STEP_PS) begin
        sweep_case(offset, sweep_cycles[r], d.tag, outcome, answered);
        outcomes[outcome]++;
        offsets++;
        sweep_stuck = !answered;
      end
      $display("  clk %0d ps, %0d-cycle reset, offsets %0d to %0d ps: %0d offsets, %0d OK (%0d queued after the reset, %0d taken before it), %0d CORE_RESET, %0d failed",
               CLK_PERIOD_PS, sweep_cycles[r], first_ps, SWEEP_LAST_PS, offsets, outcomes[SWEEP_QUEUED] + outcomes[SWEEP_TAKEN_BEFORE],
               outcomes[SWEEP_QUEUED], outcomes[SWEEP_TAKEN_BEFORE], outcomes[SWEEP_REFUSED], outcomes[SWEEP_FAILED]);
      $display("  window: %0d last bytes within %0d ps of the rise of rst_n, %0d more than %0d ps after it; %0d requests high (%0d raised after the core left reset) and %0d low at the core's sample; latest refused header %0d ps after the rise (bound %0d ps)",
               window_refused_early, REFUSED_BY_PS, window_taken_late, TAKEN_AFTER_PS, window_high_at_sample,
               window_high_after_leave, window_low_at_sample, window_latest_refusal_ps, REFUSAL_HEADER_PS);
    end
    check(!sweep_stuck, "sweep: every PUSH answered");

    if (errors == 0) begin
      $display("BENCH PASS tb_ring: %0d checks", checks);
      $finish;
    end else begin
      $display("BENCH FAIL tb_ring: %0d of %0d checks failed", errors, checks);
      $fatal(1);
    end
  end

endmodule
