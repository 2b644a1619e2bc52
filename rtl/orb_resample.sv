// Level L+1 resampler, beats in 6 cycles, one group a cycle

module orb_resample #(
  parameter int NUM_LANES = 2
) (
  input  logic rst,
  input  logic scan_en,
  input  logic stall,

  // core clock, group enable
  input  logic core_clk,
  input  logic group_en,

  // pass and level L+1
  input  logic pass_init_i,
  input  logic next_write_i,
  input  logic [11:0] next_width_i,
  input  logic [11:0] next_height_i,
  input  logic [39:0] next_base_i,
  input  logic [15:0] next_stride_i,
  input  logic [7:0] words_last_i,

  // pixel stream position, stage 0
  input  logic pix_live_i,
  input  logic [3:0] pix_phase_i,
  input  logic [7:0] pix_word_i,
  input  logic [10:0] pix_row_i,

  // rows y-1 and y of the pixel group, stage 1
  input  logic [NUM_LANES-1:0][7:0] upper_i,
  input  logic [NUM_LANES-1:0][7:0] lower_i,

  // beats of level L+1 to the write master, stage 7
  output logic rs_valid,
  output logic rs_first,
  output logic rs_last,
  output logic [127:0] rs_data,
  output logic [15:0] rs_strb,
  output logic [39:0] rs_addr,
  output logic [3:0] rs_len
);

  localparam int PHASES = (NUM_LANES == 3) ? 16 : 16 / NUM_LANES;

  // a group ends at most one beat and the row, so the row's last beat then
  // holds at most NUM_LANES-1 bytes
  localparam int SPILL_BYTES = (NUM_LANES > 1) ? NUM_LANES - 1 : 1;

  // source step 307/256 of a pixel
  localparam logic [19:0] STEP = 20'd307;

  // level L+1 base and stride are multiples of 16
  localparam int ALIGN = 4;
  localparam int BASE_W = 40 - ALIGN;

  // columns run to 2,063 in the last block of a 2,048-pixel row with three lanes
  typedef struct packed {
    logic live;
    logic row_end;
    logic [11:0] source_row;
    logic [11:0] group_last;
  } position_t;

  // next output row with its source position, and the next output column as
  // its byte in the beat and the columns left in the row; source[k] is the
  // source position of output column out_column + k
  typedef struct packed {
    logic [10:0] out_row;
    logic [19:0] out_row_source;
    logic [3:0] out_column;
    logic [11:0] columns_left;
    logic [NUM_LANES-1:0][19:0] source;
  } walk_t;

  // byte of an output pixel in its beat, and the row's last pixel
  typedef struct packed {
    logic last;
    logic [3:0] offset;
  } place_t;

  typedef struct packed {
    logic [NUM_LANES-1:0] valid;
    logic [NUM_LANES-1:0][2:0] select;
    logic [NUM_LANES-1:0][7:0] fraction;
    place_t [NUM_LANES-1:0] place;
  } pick_t;

  typedef struct packed {
    logic [NUM_LANES-1:0][8:0] step;
    logic [NUM_LANES-1:0][7:0] upper;
  } rise_t;

  typedef struct packed {
    logic [NUM_LANES-1:0] valid;
    logic [NUM_LANES-1:0][15:0] left;
    logic [NUM_LANES-1:0][16:0] delta;
    logic [NUM_LANES-1:0][7:0] fraction;
    place_t [NUM_LANES-1:0] place;
  } pair_t;

  typedef struct packed {
    logic [NUM_LANES-1:0] valid;
    logic [NUM_LANES-1:0][15:0] left;
    logic [NUM_LANES-1:0][20:0] high;
    logic [NUM_LANES-1:0][20:0] low;
    place_t [NUM_LANES-1:0] place;
  } partial_t;

  typedef struct packed {
    logic [NUM_LANES-1:0] valid;
    logic [NUM_LANES-1:0][7:0] pixel;
    place_t [NUM_LANES-1:0] place;
  } pixel_t;

  // The address of the next beat is row_addr + 16 * beat. row_next follows
  // row_addr + stride a cycle late, which is in time because rows of level
  // L+1 end at least four groups apart.
  typedef struct packed {
    logic [BASE_W-1:0] row_addr;
    logic [BASE_W-1:0] row_next;
    logic [6:0] beat;
    logic spill;
  } beat_state_t;

  // the data of a beat is kept apart, since one lane needs no copy of it
  typedef struct packed {
    logic first;
    logic last;
    logic row_last;
    logic [BASE_W-1:0] addr;
    logic [3:0] len;
  } beat_t;

  position_t position_d;
  position_t position_q;
  position_t position_late_q;
  walk_t walk_d;
  walk_t walk_q;
  walk_t walk_init;
  pick_t pick_d;
  pick_t pick_q;
  rise_t rise_d;
  rise_t rise_q;
  logic [NUM_LANES-1:0][15:0] vertical_d;
  logic [NUM_LANES-1:0][15:0] vertical_q;
  logic [15:0] vertical_last_q;
  pair_t pair_d;
  pair_t pair_q;
  partial_t partial_d;
  partial_t partial_q;
  pixel_t pixel_d;
  pixel_t pixel_q;
  logic [15:0][7:0] assembly_d;
  logic [15:0][7:0] assembly_q;
  logic [SPILL_BYTES-1:0][7:0] spill_d;
  logic [SPILL_BYTES-1:0][7:0] spill_q;
  beat_state_t beat_state_d;
  beat_state_t beat_state_q;
  logic rs_valid_d;
  logic rs_valid_q;
  beat_t beat_d;
  beat_t beat_q;
  logic [127:0] beat_data_d;
  logic [127:0] beat_data_q;

  logic [10:0] width_last;
  logic [6:0] beat_last;
  logic [15:0] row_last_strb;

  // address bits below the beat
  /* verilator lint_off UNUSEDSIGNAL */
  logic [ALIGN-1:0] base_unused;
  logic [ALIGN-1:0] stride_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign base_unused = next_base_i[ALIGN-1:0];
  assign stride_unused = next_stride_i[ALIGN-1:0];

  assign width_last = 11'(next_width_i - 12'd1);
  assign beat_last = width_last[10:4];
  assign row_last_strb = 16'((17'd2 << width_last[3:0]) - 17'd1);

  // stage 1 position; row y passes for output rows with iy = y - 1
  always_comb begin
    logic [11:0] column;
    column = {pix_word_i, 4'(NUM_LANES * pix_phase_i)};
    position_d.live = pix_live_i;
    position_d.row_end = (pix_phase_i == 4'(PHASES - 1)) & (pix_word_i == words_last_i);
    position_d.source_row = 12'(pix_row_i) - 12'd1;
    position_d.group_last = column + 12'(NUM_LANES - 1);
  end

  orb_bank_reg #(
    .WIDTH($bits(position_t)),
    .RESET(1'b1)
  ) u_position (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .group_en(group_en),
    .stall(stall),
    .d_i(position_d),
    .q_o(position_q)
  );

  // stage 2 position, beside the vertical steps
  orb_bank_reg #(
    .WIDTH($bits(position_t)),
    .RESET(1'b1)
  ) u_position_late (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .group_en(group_en),
    .stall(stall),
    .d_i(position_q),
    .q_o(position_late_q)
  );

  // walk at the start of a row
  always_comb begin
    walk_init = walk_q;
    walk_init.out_column = '0;
    walk_init.columns_left = next_width_i;
    for (int m = 0; m < NUM_LANES; m++) begin
      walk_init.source[m] = STEP * 20'(m);
    end
  end

  // Output (x', y') is made when source column ix+1 of source row iy+1 passes,
  // ix = x'*307 >> 8 and iy = y'*307 >> 8. The sources of the next walk are
  // formed beside the comparisons and picked by the count of outputs; the
  // source of column out_column + m is source[0] + 307 m.
  always_comb begin
    logic row_active;
    logic [2*NUM_LANES-1:0][19:0] source;
    int count;
    walk_d = walk_q;
    row_active = next_write_i & (12'(walk_q.out_row) < next_height_i)
               & (position_late_q.source_row == walk_q.out_row_source[19:8]);
    for (int m = 0; m < 2 * NUM_LANES; m++) begin
      source[m] = (m < NUM_LANES) ? walk_q.source[m] : walk_q.source[m - NUM_LANES] + STEP * 20'(NUM_LANES);
    end
    count = 0;
    for (int k = 0; k < NUM_LANES; k++) begin
      pick_d.valid[k] = position_late_q.live & row_active
                      & (walk_q.source[k][19:8] < position_late_q.group_last)
                      & (12'(k) < walk_q.columns_left);
      pick_d.select[k] = 3'(walk_q.source[k][10:8] - position_late_q.group_last[2:0] + 3'(NUM_LANES));
      pick_d.fraction[k] = walk_q.source[k][7:0];
      pick_d.place[k].offset = walk_q.out_column + 4'(k);
      pick_d.place[k].last = walk_q.columns_left == 12'(k + 1);
      if (pick_d.valid[k]) begin
        count = k + 1;
      end
    end
    if (position_late_q.live) begin
      for (int c = 0; c <= NUM_LANES; c++) begin
        if (count == c) begin
          walk_d.out_column = walk_q.out_column + 4'(c);
          walk_d.columns_left = walk_q.columns_left - 12'(c);
          for (int m = 0; m < NUM_LANES; m++) begin
            walk_d.source[m] = source[c + m];
          end
        end
      end
      if (position_late_q.row_end) begin
        walk_d = walk_init;
        if (row_active) begin
          walk_d.out_row = walk_q.out_row + 11'd1;
          walk_d.out_row_source = walk_q.out_row_source + STEP;
        end
      end
    end
    if (pass_init_i) begin
      walk_d = walk_init;
      walk_d.out_row = '0;
      walk_d.out_row_source = '0;
    end
  end

  orb_bank_reg #(
    .WIDTH($bits(walk_t)),
    .RESET(1'b1)
  ) u_walk (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .group_en(group_en),
    .stall(stall),
    .d_i(walk_d),
    .q_o(walk_q)
  );

  orb_bank_reg #(
    .WIDTH($bits(pick_t))
  ) u_pick (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .group_en(group_en),
    .stall(stall),
    .d_i(pick_d),
    .q_o(pick_q)
  );

  // vertical pass first, v = p(u,iy)*(256-fy) + p(u,iy+1)*fy, which gives the
  // same integer as the horizontal pass first; the step p(u,iy+1) - p(u,iy)
  // a stage ahead of its product
  always_comb begin
    for (int k = 0; k < NUM_LANES; k++) begin
      rise_d.step[k] = 9'({1'b0, lower_i[k]} - {1'b0, upper_i[k]});
      rise_d.upper[k] = upper_i[k];
    end
  end

  orb_bank_reg #(
    .WIDTH($bits(rise_t))
  ) u_rise (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .group_en(group_en),
    .stall(stall),
    .d_i(rise_d),
    .q_o(rise_q)
  );

  always_comb begin
    for (int k = 0; k < NUM_LANES; k++) begin
      logic signed [17:0] product;
      product = $signed(rise_q.step[k]) * $signed({1'b0, walk_q.out_row_source[7:0]});
      vertical_d[k] = 16'($signed({2'b00, rise_q.upper[k], 8'd0}) + product);
    end
  end

  orb_bank_reg #(
    .WIDTH($bits(vertical_d))
  ) u_vertical (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .group_en(group_en),
    .stall(stall),
    .d_i(vertical_d),
    .q_o(vertical_q)
  );

  // column c-1 for the first output of the next group
  orb_bank_reg #(
    .WIDTH(16)
  ) u_vertical_last (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .group_en(group_en),
    .stall(stall),
    .d_i(vertical_q[NUM_LANES-1]),
    .q_o(vertical_last_q)
  );

  // pick the two columns of each output
  always_comb begin
    logic [NUM_LANES:0][15:0] column_values;
    column_values = {vertical_q, vertical_last_q};
    for (int k = 0; k < NUM_LANES; k++) begin
      logic [15:0] right;
      pair_d.left[k] = column_values[pick_q.select[k]];
      right = column_values[pick_q.select[k] + 3'd1];
      pair_d.delta[k] = 17'(right) - 17'(pair_d.left[k]);
    end
    pair_d.valid = pick_q.valid;
    pair_d.fraction = pick_q.fraction;
    pair_d.place = pick_q.place;
  end

  orb_bank_reg #(
    .WIDTH($bits(pair_t)),
    .RESET(1'b1)
  ) u_pair (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .group_en(group_en),
    .stall(stall),
    .d_i(pair_d),
    .q_o(pair_q)
  );

  // horizontal pass, the product on the two halves of the fraction
  always_comb begin
    for (int k = 0; k < NUM_LANES; k++) begin
      partial_d.high[k] = 21'($signed(pair_q.delta[k]) * $signed({1'b0, pair_q.fraction[k][7:4]}));
      partial_d.low[k] = 21'($signed(pair_q.delta[k]) * $signed({1'b0, pair_q.fraction[k][3:0]}));
    end
    partial_d.valid = pair_q.valid;
    partial_d.left = pair_q.left;
    partial_d.place = pair_q.place;
  end

  orb_bank_reg #(
    .WIDTH($bits(partial_t)),
    .RESET(1'b1)
  ) u_partial (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .group_en(group_en),
    .stall(stall),
    .d_i(partial_d),
    .q_o(partial_q)
  );

  // horizontal sum, round half up
  always_comb begin
    for (int k = 0; k < NUM_LANES; k++) begin
      logic signed [24:0] sum;
      sum = $signed({1'b0, partial_q.left[k], 8'd0}) + (25'($signed(partial_q.high[k])) <<< 4)
          + 25'($signed(partial_q.low[k])) + 25'sd32768;
      pixel_d.pixel[k] = 8'(sum >>> 16);
    end
    pixel_d.valid = partial_q.valid;
    pixel_d.place = partial_q.place;
  end

  orb_bank_reg #(
    .WIDTH($bits(pixel_t)),
    .RESET(1'b1)
  ) u_pixel (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .group_en(group_en),
    .stall(stall),
    .d_i(pixel_d),
    .q_o(pixel_q)
  );

  // Beat assembly. A beat leaves when its byte 15 or the row's last pixel is
  // written. When a group ends one beat and the row in the next, the bytes of
  // the row's last beat wait one cycle in the spill register.
  always_comb begin
    logic [NUM_LANES-1:0] complete;
    logic [15:0][7:0] merged;
    logic any_complete;
    logic second_complete;
    int first_complete;
    logic emit;
    logic emit_last;
    logic [3:0] beat_slot;
    logic [4:0] room;

    for (int k = 0; k < NUM_LANES; k++) begin
      complete[k] = pixel_q.valid[k] & ((pixel_q.place[k].offset == 4'hf) | pixel_q.place[k].last);
    end
    any_complete = |complete;
    first_complete = NUM_LANES;
    for (int k = NUM_LANES - 1; k >= 0; k--) begin
      if (complete[k]) begin
        first_complete = k;
      end
    end
    second_complete = 1'b0;
    for (int k = 0; k < NUM_LANES; k++) begin
      if (complete[k] & (k > first_complete)) begin
        second_complete = 1'b1;
      end
    end

    // bytes up to the first completing pixel belong to the current beat
    merged = assembly_q;
    for (int k = 0; k < NUM_LANES; k++) begin
      if (pixel_q.valid[k] & (k <= first_complete)) begin
        merged[pixel_q.place[k].offset] = pixel_q.pixel[k];
      end
    end

    // Bytes after it start the next beat, or fill the spill. With one lane
    // the assembly takes the completing byte and is the beat's data.
    assembly_d = (any_complete && NUM_LANES > 1) ? assembly_q : merged;
    spill_d = spill_q;
    for (int k = 0; k < NUM_LANES; k++) begin
      if (pixel_q.valid[k] & (k > first_complete)) begin
        assembly_d[pixel_q.place[k].offset] = pixel_q.pixel[k];
      end
    end
    for (int k = 1; k < NUM_LANES; k++) begin
      for (int b = 0; b < SPILL_BYTES; b++) begin
        if (pixel_q.valid[k] & (k > first_complete) & (pixel_q.place[k].offset == 4'(b))) begin
          spill_d[b] = pixel_q.pixel[k];
        end
      end
    end

    emit = beat_state_q.spill | any_complete;
    emit_last = beat_state_q.beat == beat_last;
    beat_slot = beat_state_q.row_addr[3:0] + beat_state_q.beat[3:0];
    room = 5'd15 - 5'(beat_slot);

    beat_data_d = beat_state_q.spill ? 128'(spill_q) : merged;
    beat_d.row_last = emit_last;
    beat_d.addr = beat_state_q.row_addr + BASE_W'(beat_state_q.beat);
    beat_d.first = (beat_state_q.beat == '0) | (beat_slot == 4'd0);
    beat_d.last = emit_last | (beat_slot == 4'hf);
    beat_d.len = ((7'(room) < beat_last - beat_state_q.beat)) ? 4'(room) : 4'(beat_last - beat_state_q.beat);
    rs_valid_d = emit;

    beat_state_d = beat_state_q;
    beat_state_d.spill = second_complete;
    beat_state_d.row_next = beat_state_q.row_addr + BASE_W'(next_stride_i[15:ALIGN]);
    if (emit) begin
      beat_state_d.beat = beat_state_q.beat + 7'd1;
      if (emit_last) begin
        beat_state_d.row_addr = beat_state_q.row_next;
        beat_state_d.beat = '0;
      end
    end
    if (pass_init_i) begin
      beat_state_d.row_addr = next_base_i[39:ALIGN];
      beat_state_d.beat = '0;
      beat_state_d.spill = 1'b0;
    end
  end

  orb_bank_reg #(
    .WIDTH($bits(spill_d))
  ) u_spill (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .group_en(group_en),
    .stall(stall),
    .d_i(spill_d),
    .q_o(spill_q)
  );

  orb_bank_reg #(
    .WIDTH($bits(beat_state_t)),
    .RESET(1'b1)
  ) u_beat_state (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .group_en(group_en),
    .stall(stall),
    .d_i(beat_state_d),
    .q_o(beat_state_q)
  );

  orb_bank_reg #(
    .WIDTH(1),
    .RESET(1'b1)
  ) u_rs_valid (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .group_en(group_en),
    .stall(stall),
    .d_i(rs_valid_d),
    .q_o(rs_valid_q)
  );

  orb_bank_reg #(
    .WIDTH($bits(beat_t))
  ) u_beat (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .group_en(group_en),
    .stall(stall),
    .d_i(beat_d),
    .q_o(beat_q)
  );

  if (NUM_LANES > 1) begin : g_beat_data
    orb_bank_reg #(
      .WIDTH(128)
    ) u_assembly (
      .clk(core_clk),
      .rst(rst),
      .scan_en(scan_en),
      .group_en(group_en),
      .stall(stall),
      .d_i(assembly_d),
      .q_o(assembly_q)
    );

    orb_bank_reg #(
      .WIDTH(128)
    ) u_beat_data (
      .clk(core_clk),
      .rst(rst),
      .scan_en(scan_en),
      .group_en(group_en),
      .stall(stall),
      .d_i(beat_data_d),
      .q_o(beat_data_q)
    );
  end else begin : g_assembly_data
    // One lane never spills, and the beat's bytes stay in the assembly for
    // the cycle after it completes. Each byte has its own gate, opened by
    // the pixel written to it.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [255:0] merge_unused;
    /* verilator lint_on UNUSEDSIGNAL */

    assign merge_unused = {assembly_d, beat_data_d};

    for (genvar b = 0; b < 16; b++) begin : g_byte
      orb_bank_reg #(
        .WIDTH(8)
      ) u_assembly (
        .clk(core_clk),
        .rst(rst),
        .scan_en(scan_en),
        .group_en(group_en & pixel_q.valid[0] & (pixel_q.place[0].offset == 4'(b))),
        .stall(stall),
        .d_i(pixel_q.pixel[0]),
        .q_o(assembly_q[b])
      );
    end

    assign beat_data_q = assembly_q;
  end

  // outputs
  assign rs_valid = rs_valid_q;
  assign rs_first = beat_q.first;
  assign rs_last = beat_q.last;
  assign rs_data = beat_data_q;
  assign rs_strb = beat_q.row_last ? row_last_strb : 16'hffff;
  assign rs_addr = {beat_q.addr, ALIGN'(0)};
  assign rs_len = beat_q.len;

endmodule
