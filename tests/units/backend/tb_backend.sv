// Back-end unit bench

`timescale 1ns / 1ps

module tb_backend;
  import orb_pkg::*;

  typedef struct {
    logic level_end;
    logic [COORD_W-1:0] x;
    logic [COORD_W-1:0] y;
    logic [RESP_W-1:0] resp;
    logic [2:0] level;
    logic [ADDR_W-1:0] base;
    logic [STRIDE_W-1:0] stride;
    logic [TAG_W-1:0] tag;
    logic frame_last;
    logic [15:0] dropped;
    logic [SIZE_W-1:0] width;
    logic [SIZE_W-1:0] height;
  } item_t;

  typedef struct {
    logic [ADDR_W-1:0] addr;
    int beats;
    longint due;
  } burst_t;

  // clock and reset
  logic clk = 1'b0;
  logic rst;
  always #0.5 clk = ~clk;

  // ports of the back end
  logic kp_valid;
  logic kp_ready;
  logic kp_level_end;
  logic [COORD_W-1:0] kp_x;
  logic [COORD_W-1:0] kp_y;
  logic [RESP_W-1:0] kp_resp;
  level_ctx_t kp_ctx;
  logic [15:0] kp_dropped;
  logic tile_ar_valid;
  logic tile_ar_ready;
  logic [ADDR_W-1:0] tile_ar_addr;
  logic [3:0] tile_ar_len;
  logic tile_r_valid;
  logic tile_r_ready;
  logic [BEAT_W-1:0] tile_r_data;
  logic tile_r_last;
  logic [63:0] axis_tdata;
  logic axis_tvalid;
  logic axis_tready;
  logic axis_tlast;
  logic frame_done;
  logic [15:0] frame_dropped;

  // vectors
  string run_name;
  string vector_dir;
  string vector_set;
  logic [127:0] memory [logic [35:0]];
  item_t items [$];
  logic [64:0] expected [$];

  // run settings
  int latency_min = 1;
  int latency_max = 40;
  int gap_percent = 25;
  int ar_ready_percent = 70;
  int tready_percent = 60;
  int tready_hold_max = 1;
  int item_gap_percent = 30;
  longint reset_cycle = -1;
  longint timeout = 400000;
  int seed = 1;

  // bench state
  longint cycle = 0;
  int errors = 0;
  int item_index = 0;
  int beat_index = 0;
  int frame_end_index = 0;
  int burst_beat = 0;
  int tready_hold = 0;
  int resets_done = 0;
  bit in_reset = 1'b1;
  bit finished = 1'b0;
  burst_t bursts [$];
  logic [15:0] frame_drops [$];
  longint header_cycles [$];
  longint first_item_cycle = 0;
  int bursts_by_beats [5];
  logic last_valid_q;
  logic last_ready_q;
  logic [64:0] last_beat_q;

  orb_backend u_dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .core_clk(clk),
    .group_en(1'b1),
    .kp_valid(kp_valid),
    .kp_ready(kp_ready),
    .kp_level_end(kp_level_end),
    .kp_x(kp_x),
    .kp_y(kp_y),
    .kp_resp(kp_resp),
    .kp_ctx(kp_ctx),
    .kp_dropped(kp_dropped),
    .tile_ar_valid(tile_ar_valid),
    .tile_ar_ready(tile_ar_ready),
    .tile_ar_addr(tile_ar_addr),
    .tile_ar_len(tile_ar_len),
    .tile_r_valid(tile_r_valid),
    .tile_r_ready(tile_r_ready),
    .tile_r_data(tile_r_data),
    .tile_r_last(tile_r_last),
    .axis_tdata(axis_tdata),
    .axis_tvalid(axis_tvalid),
    .axis_tready(axis_tready),
    .axis_tlast(axis_tlast),
    .frame_done(frame_done),
    .frame_dropped(frame_dropped)
  );

  // report a mismatch
  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // pick the settings of the named run
  function automatic void choose_run();
    vector_set = "bins";
    case (run_name)
      "bins": begin
      end
      "frames": begin
        vector_set = "frames";
      end
      "fast_memory": begin
        latency_min = 1;
        latency_max = 1;
        gap_percent = 0;
        ar_ready_percent = 100;
        tready_percent = 100;
        item_gap_percent = 0;
      end
      "frames_fast": begin
        vector_set = "frames";
        latency_min = 1;
        latency_max = 1;
        gap_percent = 0;
        ar_ready_percent = 100;
        tready_percent = 100;
        item_gap_percent = 0;
      end
      "latency_150": begin
        latency_min = 150;
        latency_max = 150;
        gap_percent = 0;
        ar_ready_percent = 100;
        tready_percent = 100;
        item_gap_percent = 0;
      end
      "stream_stall": begin
        vector_set = "frames";
        tready_percent = 30;
        tready_hold_max = 400;
      end
      "mid_reset": begin
        vector_set = "frames";
        reset_cycle = 3000;
      end
      default: begin
        $display("BENCH FAIL: unknown run %s", run_name);
        $fatal(1);
      end
    endcase
  endfunction

  // read the memory, items and expected beats
  task automatic load_vectors();
    int fd;
    int count;
    logic [35:0] word;
    logic [127:0] data;
    item_t item;
    logic [3:0] level_end;
    logic [3:0] frame_last;
    logic [3:0] last;
    logic [63:0] beat;

    fd = $fopen({vector_dir, "/", vector_set, "/mem.txt"}, "r");
    if (fd == 0) begin
      $display("BENCH FAIL: no memory file in %s/%s", vector_dir, vector_set);
      $fatal(1);
    end
    while ($fscanf(fd, "%h %h", word, data) == 2) begin
      memory[word] = data;
    end
    $fclose(fd);

    fd = $fopen({vector_dir, "/", vector_set, "/items.txt"}, "r");
    if (fd == 0) begin
      $display("BENCH FAIL: no item file");
      $fatal(1);
    end
    forever begin
      count = $fscanf(fd, "%h %h %h %h %h %h %h %h %h %h %h %h\n", level_end, item.x, item.y, item.resp,
                      item.level, item.base, item.stride, item.tag, frame_last, item.dropped,
                      item.width, item.height);
      if (count != 12) begin
        break;
      end
      item.level_end = level_end[0];
      item.frame_last = frame_last[0];
      items.push_back(item);
    end
    $fclose(fd);

    fd = $fopen({vector_dir, "/", vector_set, "/expect.txt"}, "r");
    if (fd == 0) begin
      $display("BENCH FAIL: no expected-beat file");
      $fatal(1);
    end
    while ($fscanf(fd, "%h %h\n", last, beat) == 2) begin
      expected.push_back({last[0], beat});
    end
    $fclose(fd);

    if (memory.num() == 0 || items.size() == 0 || expected.size() == 0) begin
      $display("BENCH FAIL: empty vectors in %s/%s", vector_dir, vector_set);
      $fatal(1);
    end
    $display("run %s: %0d memory words, %0d items, %0d beats expected", run_name, memory.num(),
             items.size(), expected.size());
  endtask

  // drive one item
  function automatic void present_item(input item_t item);
    kp_valid <= 1'b1;
    kp_level_end <= item.level_end;
    kp_x <= item.x;
    kp_y <= item.y;
    kp_resp <= item.resp;
    kp_dropped <= item.dropped;
    kp_ctx <= '0;
    kp_ctx.level <= item.level;
    kp_ctx.width <= item.width;
    kp_ctx.height <= item.height;
    kp_ctx.base <= item.base;
    kp_ctx.stride <= item.stride;
    kp_ctx.tag <= item.tag;
    kp_ctx.frame_last <= item.frame_last;
  endfunction

  // check one read burst
  function automatic void check_burst(input logic [ADDR_W-1:0] addr, input logic [3:0] len);
    int beats;
    beats = int'(len) + 1;
    if (addr[3:0] != 4'd0) begin
      fail($sformatf("tile AR address %h not 16-byte aligned", addr));
    end
    if (beats > 4) begin
      fail($sformatf("tile AR of %0d beats", beats));
    end
    if (int'(addr[7:0]) + 16 * beats > 256) begin
      fail($sformatf("tile AR at %h of %0d beats crosses 256 bytes", addr, beats));
    end
    for (int k = 0; k < beats; k++) begin
      if (!memory.exists(36'(addr[ADDR_W-1:4] + 36'(k)))) begin
        fail($sformatf("tile AR at %h reads outside the level images", addr));
        break;
      end
    end
  endfunction

  // start
  initial begin
    if (!$value$plusargs("run=%s", run_name)) begin
      run_name = "bins";
    end
    if (!$value$plusargs("vectors=%s", vector_dir)) begin
      vector_dir = "vectors";
    end
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    choose_run();
    load_vectors();
    rst = 1'b1;
    kp_valid = 1'b0;
    tile_ar_ready = 1'b0;
    tile_r_valid = 1'b0;
    axis_tready = 1'b0;
    repeat (8) @(posedge clk);
    rst <= 1'b0;
  end

  // bench clock: stimulus and checks
  always @(posedge clk) begin
    cycle++;
    in_reset = rst;

    // core reset in mid-traffic, then everything restarts from the first item
    if (!rst && cycle == reset_cycle) begin
      $display("run %s: reset at cycle %0d after %0d of %0d beats", run_name, cycle, beat_index, expected.size());
      rst <= 1'b1;
      resets_done++;
    end

    if (in_reset) begin
      // every valid and ready output is low once the reset has reached the registers
      if (cycle > 1 && (resets_done == 0 || cycle > reset_cycle + 1)) begin
        if (kp_ready || tile_ar_valid || tile_r_ready || axis_tvalid) begin
          fail("a valid or ready output is high in reset");
        end
      end
      kp_valid <= 1'b0;
      tile_r_valid <= 1'b0;
      tile_ar_ready <= 1'b0;
      axis_tready <= 1'b0;
      last_valid_q <= 1'b0;

      // release, with the first item in the first cycle after the reset
      if (resets_done > 0 && cycle == reset_cycle + 8) begin
        rst <= 1'b0;
        item_index = 0;
        beat_index = 0;
        frame_end_index = 0;
        header_cycles.delete();
        frame_drops.delete();
        bursts.delete();
        burst_beat = 0;
        present_item(items[0]);
      end
    end else begin

      // survivor items
      if (kp_valid && kp_ready) begin
        if (item_index == 0) begin
          first_item_cycle = cycle;
        end
        item_index++;
      end
      if (!kp_valid || kp_ready) begin
        if (item_index < items.size() && $urandom_range(99) >= item_gap_percent) begin
          present_item(items[item_index]);
        end else begin
          kp_valid <= 1'b0;
        end
      end

      // tile read addresses
      if (tile_ar_valid && tile_ar_ready) begin
        burst_t burst;
        check_burst(tile_ar_addr, tile_ar_len);
        if (int'(tile_ar_len) < 4) begin
          bursts_by_beats[int'(tile_ar_len) + 1]++;
        end

        burst.addr = tile_ar_addr;
        burst.beats = int'(tile_ar_len) + 1;
        burst.due = cycle + longint'($urandom_range(latency_max, latency_min));
        bursts.push_back(burst);
      end
      tile_ar_ready <= ($urandom_range(99) < ar_ready_percent);

      // tile read data, in order, with gaps
      if (tile_r_valid && !tile_r_ready) begin
        fail("tile_r_ready low with read data waiting");
      end
      if (tile_r_valid && tile_r_ready) begin
        burst_beat++;
        if (burst_beat == bursts[0].beats) begin
          void'(bursts.pop_front());
          burst_beat = 0;
        end
      end
      if (!tile_r_valid || tile_r_ready) begin
        if (bursts.size() > 0 && bursts[0].due <= cycle && $urandom_range(99) >= gap_percent) begin
          tile_r_valid <= 1'b1;
          tile_r_data <= memory[36'(bursts[0].addr[ADDR_W-1:4] + 36'(burst_beat))];
          tile_r_last <= (burst_beat == bursts[0].beats - 1);
        end else begin
          tile_r_valid <= 1'b0;
        end
      end

      // record beats: hold rule
      if (last_valid_q && !last_ready_q) begin
        if (!axis_tvalid || {axis_tlast, axis_tdata} != last_beat_q) begin
          fail("record beat changed or dropped before it was taken");
        end
      end
      last_valid_q <= axis_tvalid;
      last_ready_q <= axis_tready;
      last_beat_q <= {axis_tlast, axis_tdata};

      // record beats: compare with the model
      if (axis_tvalid && axis_tready) begin
        if (beat_index >= expected.size()) begin
          fail($sformatf("extra beat %h", axis_tdata));
        end else begin
          if ({axis_tlast, axis_tdata} != expected[beat_index]) begin
            fail($sformatf("beat %0d is %0d %h, model %0d %h", beat_index, axis_tlast, axis_tdata,
                           expected[beat_index][64], expected[beat_index][63:0]));
          end
          if (beat_index == 0 || expected[beat_index-1][64]) begin
            if (axis_tdata[63:62] == 2'b01) begin
              header_cycles.push_back(cycle);
            end
            if (axis_tdata[63:62] == 2'b10) begin
              frame_drops.push_back(axis_tdata[47:32]);
            end
          end
          beat_index++;
          if (beat_index % 50 == 0) begin
            $display("run %s: %0d of %0d beats at cycle %0d", run_name, beat_index, expected.size(), cycle);
          end
        end
      end

      // frame end, one cycle after its beat is taken
      if (frame_done) begin
        if (frame_drops.size() == 0) begin
          fail("frame_done without a frame-end beat");
        end else begin
          if (frame_dropped != frame_drops[0]) begin
            fail($sformatf("frame_dropped %0d, record %0d", frame_dropped, frame_drops[0]));
          end
          void'(frame_drops.pop_front());
          frame_end_index++;
        end
      end

      // stream ready, in random stretches
      if (tready_hold > 0) begin
        tready_hold--;
      end else begin
        axis_tready <= ($urandom_range(99) < tready_percent);
        tready_hold = $urandom_range(tready_hold_max - 1, 0);
      end
    end

    // end of the run
    if (!finished && beat_index == expected.size() && item_index == items.size() && frame_drops.size() == 0) begin
      finished = 1'b1;
      timeout = cycle + 500;
    end
    if (cycle >= timeout) begin
      if (!finished) begin
        fail($sformatf("watchdog: %0d of %0d beats, %0d of %0d items", beat_index, expected.size(),
                       item_index, items.size()));
      end
      report();
    end
  end

  // summary
  task automatic report();
    int keypoints;
    keypoints = header_cycles.size();
    if (keypoints > 0) begin
      $display("run %s: first header %0d cycles after the first item was taken", run_name,
               header_cycles[0] - first_item_cycle);
    end
    if (keypoints > 1) begin
      $display("run %s: %0d keypoints, %0.1f cycles per keypoint between the first and last header",
               run_name, keypoints,
               real'(header_cycles[keypoints-1] - header_cycles[0]) / real'(keypoints - 1));
    end
    $display("run %s: tile bursts of 1, 2, 3 and 4 beats: %0d, %0d, %0d, %0d", run_name,
             bursts_by_beats[1], bursts_by_beats[2], bursts_by_beats[3], bursts_by_beats[4]);
    $display("run %s: %0d beats, %0d frame ends, %0d errors", run_name, beat_index, frame_end_index, errors);
    if (errors == 0) begin
      $display("BENCH PASS %s", run_name);
      $finish;
    end else begin
      $display("BENCH FAIL %s", run_name);
      $fatal(1);
    end
  endtask

endmodule
