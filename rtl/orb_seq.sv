// Frame sequencer

// Frame queue of four descriptors, level loop and status. The geometry of the
// next level takes 15 cycles after a pass ends. A pass then starts once a
// list is free and every write response has returned.
module orb_seq
  import orb_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // ring handshake, ring side (ring_clk domain)
  input  logic        ring_req,
  input  logic        ring_reset,
  input  logic        ring_push,
  input  frame_desc_t ring_desc,
  output logic        core_ack,
  output logic        core_refuse,
  output logic        core_ready,
  output logic [2:0]  core_code,
  output logic [31:0] core_data,

  // pass control
  output logic        pass_start,
  output level_ctx_t  ctx,
  input  logic        pass_done,
  input  logic        list_free,
  input  logic        wr_idle,
  input  logic        rd_idle,

  // frame end from the back end
  input  logic        frame_done,
  input  logic [15:0] frame_dropped,

  // AXI error responses
  input  logic        rd_error,
  input  logic        wr_error,

  // root clock gate enables
  output logic        front_en,
  output logic        back_en,
  output logic        axi_en
);

  localparam int QUEUE_DEPTH = 4;
  localparam int GEOM_STEPS = 12;
  localparam int MIN_SIZE = 16;

  // Bases and strides are multiples of 16 and sizes 16 to 2,048 in every
  // pushed descriptor, so the low 4 bits and size bit 11 are not stored.
  // Levels 1 to 7 are at most 1,707 pixels wide, so their stride is 7 bits
  // above bit 4.
  localparam int ALIGN = 4;
  localparam int BASE_W = ADDR_W - ALIGN;
  localparam int PITCH_W = STRIDE_W - ALIGN;
  localparam int NEXT_PITCH_W = 7;
  localparam int SIDE_W = SIZE_W - 1;
  localparam int PRODUCT_W = PITCH_W + SIZE_W;

  // answer codes, as the ring status field
  localparam logic [2:0] CODE_OK = 3'd0;
  localparam logic [2:0] CODE_QUEUE_FULL = 3'd3;

  // level step 307/256
  localparam logic [9:0] DIVISOR = 10'd307;

  typedef enum logic [3:0] {
    ST_IDLE,
    ST_INIT,
    ST_GEOM,
    ST_FINISH,
    ST_CONTEXT,
    ST_WAIT,
    ST_START,
    ST_RUN,
    ST_END
  } state_t;

  typedef struct packed {
    logic [BASE_W-1:0] frame_base;
    logic [BASE_W-1:0] scratch_base;
    logic [SIDE_W-1:0] width;
    logic [SIDE_W-1:0] height;
    logic [PITCH_W-1:0] stride;
    logic [TAG_W-1:0] tag;
    logic [NUM_LEVELS-1:0][BUDGET_W-1:0] budget;
    logic [7:0] thr_high;
    logic [7:0] thr_low;
  } entry_t;

  state_t state_q;
  state_t state_d;

  // bank gate group enable
  logic group_en;

  // ring handshake
  logic cmd_valid;
  logic [2:0] answer_code;
  logic [31:0] answer_data;

  // frame queue
  entry_t entry_d;

  // descriptor bits that the ring node's check fixes
  /* verilator lint_off UNUSEDSIGNAL */
  frame_desc_t desc_unused;
  /* verilator lint_on UNUSEDSIGNAL */
  entry_t queue_q [QUEUE_DEPTH];
  logic [1:0] wr_ptr_q;
  logic [QUEUE_DEPTH-1:0] rd_select_q;
  logic [2:0] count_q;
  logic [2:0] count_d;
  logic push;
  logic pop;
  entry_t head;
  logic [SIZE_W-1:0] head_width;
  logic [SIZE_W-1:0] head_height;

  // frame in progress
  logic frame_active_q;
  logic frame_active_d;
  logic frame_seen_q;
  logic frame_in_progress;
  logic [BASE_W-1:0] scratch_q;
  logic [TAG_W-1:0] tag_q;
  logic [NUM_LEVELS-1:0][BUDGET_W-1:0] budget_q;
  logic [7:0] thr_high_q;
  logic [7:0] thr_low_q;

  // running level, which is also the context of its pass
  logic [2:0] level_q;
  logic [SIZE_W-1:0] width_q;
  logic [SIZE_W-1:0] height_q;
  logic [PITCH_W-1:0] stride_q;
  logic [BASE_W-1:0] base_q;
  logic level_advance;
  logic [2*SIZE_W+PITCH_W+BASE_W-1:0] level_d;

  // next level; the quotients shift into its width and height
  logic [SIZE_W-1:0] next_width_q;
  logic [SIZE_W-1:0] next_height_q;
  logic [NEXT_PITCH_W-1:0] next_stride_q;
  logic [BASE_W-1:0] next_base_q;
  logic [BASE_W-1:0] next_base;
  logic [NEXT_PITCH_W-1:0] next_beats;
  logic next_processed_q;

  // geometry engine
  logic [3:0] step_q;
  logic [3:0] step_d;
  logic [9:0] rem_width_q;
  logic [9:0] rem_width_d;
  logic [9:0] rem_height_q;
  logic [9:0] rem_height_d;
  logic [PRODUCT_W-1:0] product_q;
  logic [PRODUCT_W-1:0] product_d;
  logic width_fits;
  logic height_fits;
  logic width_bit;
  logic height_bit;
  logic multiplier_bit;

  // pass control
  logic pass_start_q;
  logic front_en_q;
  logic axi_en_q;

  // status
  logic [3:0] error_q;
  logic [3:0] error_d;
  logic [7:0] completed_q;
  logic [15:0] dropped_q;
  logic [16:0] dropped_sum;
  logic [4:0] error_sum;

  // core side of the ring handshake
  orb_ring_port u_port (
    .clk(clk),
    .rst(rst),
    .ring_req(ring_req),
    .ring_reset(ring_reset),
    .core_ack(core_ack),
    .core_refuse(core_refuse),
    .core_ready(core_ready),
    .core_code(core_code),
    .core_data(core_data),
    .cmd_valid(cmd_valid),
    .answer_code(answer_code),
    .answer_data(answer_data)
  );

  // answer a command from the current counts
  always_comb begin
    answer_code = CODE_OK;
    answer_data = '0;
    if (ring_push) begin
      if (count_q == 3'(QUEUE_DEPTH)) begin
        answer_code = CODE_QUEUE_FULL;
      end
    end else begin
      answer_data = {dropped_q, completed_q, error_q, frame_in_progress, count_q};
    end
  end

  // A frame counts as completed from the edge that takes its frame-end
  // record, one cycle before it leaves the in-progress flag.
  assign frame_in_progress = frame_active_q && !frame_seen_q;

  // queue a pushed descriptor
  assign push = cmd_valid && ring_push && (count_q != 3'(QUEUE_DEPTH));

  // A frame starts only once the handshake that may have queued it has
  // ended. A core reset before the ring side sees the acknowledge, which the
  // ring side answers with CORE_RESET, then leaves no record of the frame.
  assign pop = (state_q == ST_IDLE) && (count_q != 3'd0) && !core_ack;

  assign desc_unused = ring_desc;

  assign entry_d.frame_base = ring_desc.frame_base[ADDR_W-1:ALIGN];
  assign entry_d.scratch_base = ring_desc.scratch_base[ADDR_W-1:ALIGN];
  assign entry_d.width = ring_desc.width[SIDE_W-1:0];
  assign entry_d.height = ring_desc.height[SIDE_W-1:0];
  assign entry_d.stride = ring_desc.stride[STRIDE_W-1:ALIGN];
  assign entry_d.tag = ring_desc.tag;
  assign entry_d.budget = ring_desc.budget;
  assign entry_d.thr_high = ring_desc.thr_high;
  assign entry_d.thr_low = ring_desc.thr_low;

  // head as an AND-OR of the entries under a one-hot read index
  always_comb begin
    head = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      head = head | (queue_q[i] & {$bits(entry_t){rd_select_q[i]}});
    end
  end
  assign count_d = count_q + 3'(push) - 3'(pop);

  // restore size bit 11, set only for 2,048
  assign head_width = {head.width == '0, head.width};
  assign head_height = {head.height == '0, head.height};

  // The sequencer runs on clk, which no root gate holds, so its bank gates
  // have no group condition.
  assign group_en = 1'b1;

  // descriptor entries, each loaded through its own clock gates
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    orb_bank_reg #(
      .WIDTH($bits(entry_t))
    ) u_entry (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .group_en(group_en),
      .stall(!(push && (wr_ptr_q == 2'(i)))),
      .d_i(entry_d),
      .q_o(queue_q[i])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_ptr_q <= '0;
      rd_select_q <= QUEUE_DEPTH'(1);
      count_q <= '0;
    end else begin
      wr_ptr_q <= wr_ptr_q + 2'(push);
      if (pop) begin
        rd_select_q <= {rd_select_q[QUEUE_DEPTH-2:0], rd_select_q[QUEUE_DEPTH-1]};
      end
      count_q <= count_d;
    end
  end

  // The remainders shift left against a fixed divisor, so each step
  // compares and subtracts 10 bits with a constant. Below the 10-bit window
  // the dividend holds size bits 2:0 and then zeros, taken by step number.
  // The product takes the height from its top bit. The running level holds
  // through the steps.
  assign width_fits = rem_width_q >= DIVISOR;
  assign height_fits = rem_height_q >= DIVISOR;
  assign width_bit = |(width_q[2:0] & (3'b100 >> step_q));
  assign height_bit = |(height_q[2:0] & (3'b100 >> step_q));
  assign multiplier_bit = height_q[4'(SIZE_W - 1) - step_q];

  always_comb begin
    if (state_q == ST_INIT) begin
      step_d = '0;
      rem_width_d = {1'b0, width_q[SIZE_W-1:3]};
      rem_height_d = {1'b0, height_q[SIZE_W-1:3]};
      product_d = '0;
    end else begin
      step_d = step_q + 4'd1;
      if (width_fits) begin
        rem_width_d = {rem_width_q[8:0] - DIVISOR[8:0], width_bit};
      end else begin
        rem_width_d = {rem_width_q[8:0], width_bit};
      end
      if (height_fits) begin
        rem_height_d = {rem_height_q[8:0] - DIVISOR[8:0], height_bit};
      end else begin
        rem_height_d = {rem_height_q[8:0], height_bit};
      end
      product_d = {product_q[PRODUCT_W-2:0], 1'b0} + (multiplier_bit ? PRODUCT_W'(stride_q) : PRODUCT_W'(0));
    end
  end

  orb_bank_reg #(
    .WIDTH(4 + 2 * 10 + PRODUCT_W)
  ) u_divide (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .group_en(group_en),
    .stall(!(state_q == ST_INIT || state_q == ST_GEOM)),
    .d_i({step_d, rem_width_d, rem_height_d, product_d}),
    .q_o({step_q, rem_width_q, rem_height_q, product_q})
  );

  // next level size, one quotient bit a step
  orb_bank_reg #(
    .WIDTH(2 * SIZE_W)
  ) u_next_size (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .group_en(group_en),
    .stall(state_q != ST_GEOM),
    .d_i({next_width_q[SIZE_W-2:0], width_fits, next_height_q[SIZE_W-2:0], height_fits}),
    .q_o({next_width_q, next_height_q})
  );

  // next level stride and base
  assign next_beats = NEXT_PITCH_W'((13'(next_width_q) + 13'd15) >> 4);
  assign next_base = (level_q == 3'd0) ? scratch_q : base_q + BASE_W'(product_q);

  orb_bank_reg #(
    .WIDTH(NEXT_PITCH_W + BASE_W)
  ) u_next_reg (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .group_en(group_en),
    .stall(state_q != ST_FINISH),
    .d_i({next_beats, next_base}),
    .q_o({next_stride_q, next_base_q})
  );

  always_ff @(posedge clk) begin
    if (state_q == ST_CONTEXT) begin
      next_processed_q <= (level_q != 3'(NUM_LEVELS - 1))
                       && (next_width_q >= 12'(MIN_SIZE))
                       && (next_height_q >= 12'(MIN_SIZE));
    end
  end

  // frame fields, loaded at the pop
  orb_bank_reg #(
    .WIDTH(BASE_W + TAG_W + NUM_LEVELS * BUDGET_W + 16)
  ) u_frame_reg (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .group_en(group_en),
    .stall(!pop),
    .d_i({head.scratch_base, head.tag, head.budget, head.thr_high, head.thr_low}),
    .q_o({scratch_q, tag_q, budget_q, thr_high_q, thr_low_q})
  );

  // running level, from the queue or the next level
  assign level_advance = state_q == ST_RUN && pass_done;

  always_comb begin
    if (pop) begin
      level_d = {head_width, head_height, head.stride, head.frame_base};
    end else begin
      level_d = {next_width_q, next_height_q, PITCH_W'(next_stride_q), next_base_q};
    end
  end

  orb_bank_reg #(
    .WIDTH(2 * SIZE_W + PITCH_W + BASE_W)
  ) u_level_reg (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .group_en(group_en),
    .stall(!(pop || level_advance)),
    .d_i(level_d),
    .q_o({width_q, height_q, stride_q, base_q})
  );

  // Level context, straight from the registers above. It holds from the
  // context state to the end of the pass; units read it only in a pass.
  always_comb begin
    ctx.level = level_q;
    ctx.width = width_q;
    ctx.height = height_q;
    ctx.base = {base_q, ALIGN'(0)};
    ctx.stride = {stride_q, ALIGN'(0)};
    ctx.budget = budget_q[level_q];
    ctx.tag = tag_q;
    ctx.thr_high = thr_high_q;
    ctx.thr_low = thr_low_q;
    ctx.frame_last = !next_processed_q;
    ctx.next_write = next_processed_q;
    ctx.next_width = next_width_q;
    ctx.next_height = next_height_q;
    ctx.next_base = {next_base_q, ALIGN'(0)};
    ctx.next_stride = STRIDE_W'({next_stride_q, ALIGN'(0)});
  end

  // level loop
  always_comb begin
    state_d = state_q;
    case (state_q)
      ST_IDLE: begin
        if (pop) begin
          state_d = ST_INIT;
        end
      end
      ST_INIT: begin
        state_d = ST_GEOM;
      end
      ST_GEOM: begin
        if (step_q == 4'(GEOM_STEPS - 1)) begin
          state_d = ST_FINISH;
        end
      end
      ST_FINISH: begin
        state_d = ST_CONTEXT;
      end
      ST_CONTEXT: begin
        state_d = ST_WAIT;
      end
      ST_WAIT: begin
        if (list_free && wr_idle) begin
          state_d = ST_START;
        end
      end
      ST_START: begin
        state_d = ST_RUN;
      end
      ST_RUN: begin
        if (pass_done) begin
          state_d = next_processed_q ? ST_INIT : ST_END;
        end
      end
      ST_END: begin
        if (frame_seen_q) begin
          state_d = ST_IDLE;
        end
      end
      default: begin
        state_d = ST_IDLE;
      end
    endcase
  end

  // The frame stays in progress after its last pass until the back end has
  // sent the frame-end record, so the next frame waits in ST_END.
  always_comb begin
    frame_active_d = frame_active_q;
    if (pop) begin
      frame_active_d = 1'b1;
    end else if (state_q == ST_END && frame_seen_q) begin
      frame_active_d = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= ST_IDLE;
      level_q <= '0;
      frame_active_q <= 1'b0;
      frame_seen_q <= 1'b0;
      pass_start_q <= 1'b0;
      front_en_q <= 1'b0;
      // The AXI master gets one clock after reset so that rready and bready
      // rise, and they then hold high behind the closed gate.
      axi_en_q <= 1'b1;
    end else begin
      state_q <= state_d;
      frame_active_q <= frame_active_d;
      pass_start_q <= (state_q == ST_START);
      axi_en_q <= frame_active_d || !wr_idle || !rd_idle;

      // next level
      if (pop) begin
        level_q <= '0;
      end else if (level_advance) begin
        level_q <= level_q + 3'd1;
      end

      // frame-end record seen
      if (pop) begin
        frame_seen_q <= 1'b0;
      end else if (frame_done) begin
        frame_seen_q <= 1'b1;
      end

      // front end open from the cycle before pass_start to pass_done
      if (state_q == ST_WAIT && state_d == ST_START) begin
        front_en_q <= 1'b1;
      end else if (level_advance) begin
        front_en_q <= 1'b0;
      end
    end
  end

  // status counters
  assign error_sum = 5'(error_q) + 5'(rd_error) + 5'(wr_error);
  assign error_d = (error_sum > 5'd15) ? 4'd15 : error_sum[3:0];
  assign dropped_sum = 17'(dropped_q) + 17'(frame_done ? frame_dropped : 16'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      error_q <= '0;
      completed_q <= '0;
      dropped_q <= '0;
    end else begin
      error_q <= error_d;
      if (frame_done) begin
        completed_q <= completed_q + 8'd1;
      end
      dropped_q <= dropped_sum[16] ? 16'hffff : dropped_sum[15:0];
    end
  end

  assign pass_start = pass_start_q;
  assign front_en = front_en_q;
  assign back_en = frame_active_q;
  assign axi_en = axi_en_q;

endmodule
