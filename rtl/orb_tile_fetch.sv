// Keypoint tile fetch, one beat per cycle, each row complete in the row register one cycle after its last beat

module orb_tile_fetch
  import orb_pkg::*;
  import orb_backend_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // core clock, group enable
  input  logic core_clk,
  input  logic group_en,

  // survivor stream
  input  logic kp_valid,
  output logic kp_ready,
  input  logic kp_level_end,
  input  logic [COORD_W-1:0] kp_x,
  input  logic [COORD_W-1:0] kp_y,
  input  logic [RESP_W-1:0] kp_resp,
  // only the level, base, stride, tag and last-level flag of the context are used here
  /* verilator lint_off UNUSEDSIGNAL */
  input  level_ctx_t kp_ctx,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [DROPPED_W-1:0] kp_dropped,

  // job queue
  output logic job_valid,
  input  logic job_ready,
  output job_t job_data,

  // patch slots
  input  logic [1:0] slot_free,
  output logic claim_valid,
  output logic claim_slot,

  // tile read client
  output logic tile_ar_valid,
  input  logic tile_ar_ready,
  output logic [ADDR_W-1:0] tile_ar_addr,
  output logic [3:0] tile_ar_len,
  input  logic tile_r_valid,
  output logic tile_r_ready,
  input  logic [BEAT_W-1:0] tile_r_data,
  input  logic tile_r_last,

  // tile rows: the last beat of a row, then the row's index and slot from the next cycle on
  output logic row_end,
  output logic [ROW_INDEX_W-1:0] row_end_index,
  output logic row_end_slot,
  output logic [ROW_INDEX_W-1:0] row_index,
  output logic row_slot,
  output logic [TILE_SIZE*8-1:0] row_data
);

  typedef enum logic [1:0] {
    IDLE,
    MULTIPLY,
    CLAIM,
    ROWS
  } fetch_state_t;

  // receive plan of one tile: byte offset, beats per row, slot
  typedef struct packed {
    logic [3:0] offset;
    logic four_beats;
    logic slot;
  } plan_t;

  // the multiplicand starts at stride << 10, below 2**26
  localparam int OFFSET_W = STRIDE_W + COORD_W - 1;
  localparam logic [5:0] LAST_ROW = 6'(TILE_SIZE - 1);

  fetch_state_t state_q;
  fetch_state_t state_d;
  logic parity_q;
  logic [3:0] step_q;
  logic [COORD_W-1:0] multiplier_q;
  logic [OFFSET_W-1:0] multiplicand_q;
  logic [ADDR_W-1:0] row_addr_q;
  logic [ADDR_W-1:0] row_addr_d;
  logic [ADDR_W-1:0] row_addr_base;
  logic [ADDR_W-1:0] row_addr_step;
  logic start_item;
  logic [3+COORD_W+OFFSET_W:0] multiply_d;
  logic [5:0] issue_row_q;
  logic split_q;

  logic burst_valid;
  logic [ADDR_W-1:4] burst_addr;
  logic [3:0] burst_len;
  logic ar_valid_q;
  logic [ADDR_W-1:4] ar_addr_q;
  logic [3:0] ar_len_q;

  logic accept;
  logic plan_push;
  logic plan_push_ready;
  plan_t plan_push_data;
  logic plan_valid;
  logic plan_pop;
  plan_t plan;

  logic ar_free;
  logic [3:0] row_offset;
  logic [2:0] row_beats;
  logic [4:0] page_beats;
  logic [2:0] first_beats;
  logic row_splits;
  logic row_issue;
  logic row_done;

  logic [1:0] beat_q;
  logic [5:0] recv_row_q;
  logic [TILE_SIZE*8-1:0] row_q;
  logic [5:0] row_index_q;
  logic row_slot_q;
  logic beat;
  logic beat_last;
  logic [BEAT_W-1:0] rotated;
  logic [TILE_SIZE-1:0] byte_write;

  // accept an item and work out its first row address while the patch slot is still busy
  assign kp_ready = ~rst & (state_q == IDLE) & job_ready & plan_push_ready;
  assign accept = kp_valid & kp_ready;

  // queue the item for BRIEF and the records
  assign job_valid = kp_valid & ~rst & (state_q == IDLE) & plan_push_ready;
  assign job_data.level_end = kp_level_end;
  assign job_data.slot = parity_q;
  assign job_data.level = kp_ctx.level;
  assign job_data.frame_last = kp_ctx.frame_last;
  assign job_data.y = kp_y;
  assign job_data.x = kp_x;
  assign job_data.value = kp_level_end ? kp_dropped : kp_resp;
  assign job_data.tag = kp_ctx.tag;

  // claim the patch slot before the first read, so every beat can be taken as it arrives
  assign claim_valid = (state_q == CLAIM) & slot_free[parity_q];
  assign claim_slot = parity_q;

  // slot parity
  always_ff @(posedge clk) begin
    if (rst) begin
      parity_q <= 1'b0;
    end else if (claim_valid) begin
      parity_q <= ~parity_q;
    end
  end

  // split the row into bursts at 256-byte boundaries, one burst each time the read address register is empty
  assign ar_free = ~ar_valid_q;
  assign row_offset = row_addr_q[3:0];
  assign row_beats = (row_offset > 4'd11) ? 3'd4 : 3'd3;
  assign page_beats = 5'd16 - {1'b0, row_addr_q[7:4]};
  assign row_splits = page_beats < {2'b0, row_beats};
  assign first_beats = row_splits ? page_beats[2:0] : row_beats;
  assign row_issue = (state_q == ROWS) & ar_free;
  assign row_done = row_issue & (split_q | ~row_splits);

  // next state
  always_comb begin
    state_d = state_q;
    case (state_q)
      IDLE: begin
        if (accept & ~kp_level_end) begin
          state_d = MULTIPLY;
        end
      end
      MULTIPLY: begin
        if (step_q == 4'd0) begin
          state_d = CLAIM;
        end
      end
      CLAIM: begin
        if (slot_free[parity_q]) begin
          state_d = ROWS;
        end
      end
      ROWS: begin
        if (row_done && issue_row_q == LAST_ROW) begin
          state_d = IDLE;
        end
      end
      default: begin
        state_d = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= IDLE;
    end else begin
      state_q <= state_d;
    end
  end

  // First row address, base + x - 18 at the accept, then (y - 18) * stride added one multiplier bit
  // a cycle from the top bit down. The multiplicand starts at stride << 10 and stops at stride, which
  // the rows then add. These registers and the read address are held by clock gates.
  assign start_item = accept & ~kp_level_end;
  assign multiply_d = start_item ? {4'd10, kp_y - COORD_W'(TILE_HALF), OFFSET_W'(kp_ctx.stride) << 10}
                                 : {step_q - 4'd1, multiplier_q << 1,
                                    (step_q == 4'd0) ? multiplicand_q : multiplicand_q >> 1};

  orb_bank_reg #(
    .WIDTH(4 + COORD_W + OFFSET_W)
  ) u_multiply (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .group_en(group_en),
    .stall(~(start_item | (state_q == MULTIPLY))),
    .d_i(multiply_d),
    .q_o({step_q, multiplier_q, multiplicand_q})
  );

  // row address, the next row's once a row is issued; one adder for the three sums
  always_comb begin
    if (start_item) begin
      row_addr_base = kp_ctx.base;
      row_addr_step = ADDR_W'(kp_x - COORD_W'(TILE_HALF));
    end else begin
      row_addr_base = row_addr_q;
      row_addr_step = ADDR_W'(multiplicand_q);
    end
  end

  assign row_addr_d = row_addr_base + row_addr_step;

  orb_bank_reg #(
    .WIDTH(ADDR_W)
  ) u_row_address (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .group_en(group_en),
    .stall(~(start_item | (state_q == MULTIPLY & multiplier_q[COORD_W-1]) | row_done)),
    .d_i(row_addr_d),
    .q_o(row_addr_q)
  );

  // row and burst counters
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_row_q <= '0;
      split_q <= 1'b0;
    end else if (state_q == MULTIPLY) begin
      issue_row_q <= '0;
      split_q <= 1'b0;
    end else if (row_issue) begin
      if (row_done) begin
        issue_row_q <= issue_row_q + 6'd1;
        split_q <= 1'b0;
      end else begin
        split_q <= 1'b1;
      end
    end
  end

  // burst of this cycle
  assign burst_valid = row_issue;
  assign burst_addr = split_q ? {row_addr_q[ADDR_W-1:8] + 32'd1, 4'd0} : row_addr_q[ADDR_W-1:4];
  assign burst_len = split_q ? 4'(row_beats - first_beats - 3'd1) : 4'(first_beats - 3'd1);

  // read address register, so tile_ar_ready drives no address logic
  always_ff @(posedge clk) begin
    if (rst) begin
      ar_valid_q <= 1'b0;
    end else if (burst_valid) begin
      ar_valid_q <= 1'b1;
    end else if (tile_ar_ready) begin
      ar_valid_q <= 1'b0;
    end
  end

  orb_bank_reg #(
    .WIDTH(ADDR_W)
  ) u_read_address (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .group_en(group_en),
    .stall(~burst_valid),
    .d_i({burst_addr, burst_len}),
    .q_o({ar_addr_q, ar_len_q})
  );

  assign tile_ar_valid = ar_valid_q;
  assign tile_ar_addr = {ar_addr_q, 4'd0};
  assign tile_ar_len = ar_len_q;

  // receive plans, one per tile in flight
  assign plan_push = claim_valid;
  assign plan_push_data.offset = row_addr_q[3:0];
  assign plan_push_data.four_beats = plan_push_data.offset > 4'd11;
  assign plan_push_data.slot = parity_q;

  orb_reg_fifo #(
    .WIDTH($bits(plan_t)),
    .DEPTH(2)
  ) u_plan_fifo (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .core_clk(core_clk),
    .group_en(group_en),
    .push_valid(plan_push),
    .push_ready(plan_push_ready),
    .push_data(plan_push_data),
    .pop_valid(plan_valid),
    .pop_ready(plan_pop),
    .pop_data(plan)
  );

  // take beats of planned tiles only
  assign tile_r_ready = plan_valid & ~rst;
  assign beat = tile_r_valid & plan_valid;
  assign beat_last = (beat_q == (plan.four_beats ? 2'd3 : 2'd2));
  assign plan_pop = beat & beat_last & (recv_row_q == LAST_ROW);

  // beat and row counters
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_q <= '0;
      recv_row_q <= '0;
    end else if (beat) begin
      if (beat_last) begin
        beat_q <= '0;
        recv_row_q <= (recv_row_q == LAST_ROW) ? 6'd0 : recv_row_q + 6'd1;
      end else begin
        beat_q <= beat_q + 2'd1;
      end
    end
  end

  // rotate the beat so that tile byte j lands on byte j mod 16
  assign rotated = BEAT_W'({tile_r_data, tile_r_data} >> {plan.offset, 3'b000});

  // Write each tile byte from the beat that holds it, beat (j + offset) / 16. Each byte has its own
  // clock gate. The Gaussian and the orientation read the row here in the cycles after its last beat,
  // before the next row's beats reach the columns they read.
  always_comb begin
    for (int j = 0; j < TILE_SIZE; j++) begin
      byte_write[j] = beat & (beat_q == 2'((6'(j) + 6'(plan.offset)) >> 4));
    end
  end

  for (genvar j = 0; j < TILE_SIZE; j++) begin : g_row_byte
    orb_bank_reg #(
      .WIDTH(8)
    ) u_byte (
      .clk(core_clk),
      .rst(rst),
      .scan_en(scan_en),
      .group_en(group_en),
      .stall(~byte_write[j]),
      .d_i(rotated[8*(j%16) +: 8]),
      .q_o(row_q[8*j +: 8])
    );
  end

  always_ff @(posedge clk) begin
    if (beat & beat_last) begin
      row_index_q <= recv_row_q;
      row_slot_q <= plan.slot;
    end
  end

  assign row_end = beat & beat_last;
  assign row_end_index = recv_row_q;
  assign row_end_slot = plan.slot;
  assign row_index = row_index_q;
  assign row_slot = row_slot_q;
  assign row_data = row_q;

  // beats are counted per row, so the burst ends carry nothing new
  logic unused_last;
  assign unused_last = tile_r_last;

endmodule
