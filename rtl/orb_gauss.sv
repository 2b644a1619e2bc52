// 7x7 Gaussian of the tile, patch row written 5 cycles after the last beat of each tile row from row 6 on

module orb_gauss
  import orb_backend_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // core clock, group enable
  input  logic core_clk,
  input  logic group_en,

  // tile rows, at least 3 cycles apart; the row register is read in place
  input  logic row_end,
  input  logic [ROW_INDEX_W-1:0] row_end_index,
  input  logic [ROW_INDEX_W-1:0] row_index,
  input  logic row_slot,
  input  logic [TILE_SIZE*8-1:0] row_data,

  // newest window row, each chunk from the end of its phase until the next row's phase
  output logic [TILE_SIZE*8-1:0] window_row,

  // patch row write
  output logic write_valid,
  output logic write_last,
  output logic [5:0] write_addr,
  output logic [PATCH_WORD_W-1:0] write_data
);

  // a row is filtered in three phases of 13 columns
  localparam int TAPS = 7;
  localparam int CHUNK = 13;
  localparam int PHASES = 3;
  localparam int SPAN = CHUNK + TAPS - 1;
  localparam int GROUP = 3;
  localparam int GROUPS = (CHUNK + GROUP - 1) / GROUP;
  localparam int BOXES = SPAN - 3;
  localparam int ROW_W = TILE_SIZE * 8;
  localparam int VERTICAL_W = 12;
  localparam int BOX_W = 14;
  localparam int FIRST_OUTPUT = CHUNK - TAPS + 1;
  localparam logic [5:0] FIRST_OUTPUT_ROW = 6'(TAPS - 1);
  localparam int ROWS = TAPS - 1;

  logic [ROW_W-1:0] window_q [ROWS];
  logic [ROW_W-1:0] source [TAPS];
  logic [PHASES-1:1] late_q;
  logic output_q;
  logic [PHASES-1:0] shift;
  logic [1:0] phase;
  logic phase_valid;
  logic [TAPS-1:0][GROUPS-1:0][PHASES-1:0] select_d;
  logic [TAPS-1:0][GROUPS-1:0][PHASES-1:0] select_q;
  logic [7:0] column [TAPS][CHUNK];
  logic [COMPRESS_W-1:0] tap [9];
  compressed_t level [7];
  logic [CHUNK-1:0][VERTICAL_W-1:0] vertical;

  logic v_valid_q;
  logic [1:0] v_phase_q;
  logic [4:0] v_row_q;
  logic v_slot_q;
  logic [CHUNK-1:0][VERTICAL_W-1:0] vertical_q;
  logic [TAPS-2:0][VERTICAL_W-1:0] carry_q;
  logic [VERTICAL_W-1:0] span [SPAN];
  logic [12:0] pair [SPAN-1];
  logic [BOXES-1:0][BOX_W-1:0] box;

  logic box_valid_q;
  logic [1:0] box_phase_q;
  logic [4:0] box_row_q;
  logic box_slot_q;
  logic [BOXES-1:0][BOX_W-1:0] box_q;
  logic [14:0] double_box [BOXES-1];
  logic [CHUNK-1:0][7:0] smoothed;

  logic out_valid_q;
  logic out_last_q;
  logic [5:0] out_addr_q;
  logic [PATCH_SIZE-1:0][7:0] out_word_q;

  // The wide registers are held by clock gates rather than enables: the window, the
  // vertical sums, the box sums and each phase's part of the patch word.

  // Phase 0 runs in the cycle of the row's last beat, phases 1 and 2 in the two cycles after it.
  // The newest row is read in the tile fetch's row register: a beat of the next row reaches
  // columns 0 to 15 at the end of phase 1 at the earliest, and columns 16 to 31 at the end of
  // phase 2, after the phases that read them.
  always_ff @(posedge clk) begin
    if (rst) begin
      late_q <= '0;
    end else begin
      late_q <= {late_q[1], row_end};
    end
  end

  always_ff @(posedge clk) begin
    if (row_end) begin
      output_q <= (row_end_index >= FIRST_OUTPUT_ROW);
    end
  end

  assign shift = {late_q, row_end};
  assign phase = late_q[2] ? 2'd2 : (late_q[1] ? 2'd1 : 2'd0);
  assign phase_valid = (row_end & (row_end_index >= FIRST_OUTPUT_ROW)) | (|late_q & output_q);

  // window of the six rows before the newest, each chunk shifted at the end of its phase
  for (genvar r = 0; r < ROWS; r++) begin : g_window
    for (genvar p = 0; p < PHASES; p++) begin : g_chunk
      localparam int LOW = 8 * CHUNK * p;
      localparam int HIGH = (p == PHASES - 1) ? ROW_W - 1 : 8 * CHUNK * (p + 1) - 1;

      orb_bank_reg #(
        .WIDTH(HIGH - LOW + 1)
      ) u_window (
        .clk(core_clk),
        .rst(rst),
        .scan_en(scan_en),
        .group_en(group_en),
        .stall(~shift[p]),
        .d_i((r == ROWS - 1) ? row_data[HIGH:LOW] : window_q[(r+1)%ROWS][HIGH:LOW]),
        .q_o(window_q[r][HIGH:LOW])
      );
    end
  end

  // One-hot phase, one copy per window row and group of three columns to keep the select fanout low;
  // each copy rotates its own bits, so synthesis cannot merge the copies. It rests on phase 0 from
  // the end of phase 2, so phase 0 needs no select change in the last beat's cycle. Every row sets
  // phase 1, so the select needs no reset: rows 0 to 5 write no patch row.
  always_comb begin
    for (int r = 0; r < TAPS; r++) begin
      for (int g = 0; g < GROUPS; g++) begin
        select_d[r][g] = row_end ? 3'b010 : {select_q[r][g][1:0], select_q[r][g][2]};
      end
    end
  end

  orb_bank_reg #(
    .WIDTH(TAPS * GROUPS * PHASES)
  ) u_select (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .group_en(group_en),
    .stall(~(|shift)),
    .d_i(select_d),
    .q_o(select_q)
  );

  // columns of this phase; past column 36 the values are never used
  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      source[r] = window_q[r];
    end
    source[TAPS-1] = row_data;
    for (int r = 0; r < TAPS; r++) begin
      for (int k = 0; k < CHUNK; k++) begin
        column[r][k] = ({8{select_q[r][k/GROUP][0]}} & source[r][8*k +: 8])
                     | ({8{select_q[r][k/GROUP][1]}} & source[r][8*(CHUNK+k) +: 8])
                     | ({8{select_q[r][k/GROUP][2]}} & source[r][8*((2*CHUNK+k) % TILE_SIZE) +: 8]);
      end
    end
  end

  // vertical taps 1 2 3 4 3 2 1 as nine shifted rows, compressed to two and added
  always_comb begin
    for (int k = 0; k < CHUNK; k++) begin
      tap[0] = COMPRESS_W'(column[0][k]);
      tap[1] = COMPRESS_W'(column[6][k]);
      tap[2] = COMPRESS_W'(column[1][k]) << 1;
      tap[3] = COMPRESS_W'(column[5][k]) << 1;
      tap[4] = COMPRESS_W'(column[2][k]);
      tap[5] = COMPRESS_W'(column[2][k]) << 1;
      tap[6] = COMPRESS_W'(column[4][k]);
      tap[7] = COMPRESS_W'(column[4][k]) << 1;
      tap[8] = COMPRESS_W'(column[3][k]) << 2;
      level[0] = compress(tap[0], tap[1], tap[2]);
      level[1] = compress(tap[3], tap[4], tap[5]);
      level[2] = compress(tap[6], tap[7], tap[8]);
      level[3] = compress(level[0].sum, level[0].carry, level[1].sum);
      level[4] = compress(level[1].carry, level[2].sum, level[2].carry);
      level[5] = compress(level[3].sum, level[3].carry, level[4].sum);
      level[6] = compress(level[5].sum, level[5].carry, level[4].carry);
      vertical[k] = 12'(level[6].sum + level[6].carry);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      v_valid_q <= 1'b0;
    end else begin
      v_valid_q <= phase_valid;
    end
  end

  // the row tags are taken in phase 2 only, when they are the filtered row's
  orb_bank_reg #(
    .WIDTH(CHUNK * VERTICAL_W + 8)
  ) u_vertical (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .group_en(group_en),
    .stall(~phase_valid),
    .d_i({row_slot, 5'(row_index - FIRST_OUTPUT_ROW), phase, vertical}),
    .q_o({v_slot_q, v_row_q, v_phase_q, vertical_q})
  );

  // horizontal taps as two 4-wide box sums, the first over the last six columns and this phase
  always_comb begin
    for (int k = 0; k < TAPS - 1; k++) begin
      span[k] = carry_q[k];
    end
    for (int k = 0; k < CHUNK; k++) begin
      span[TAPS-1+k] = vertical_q[k];
    end
    for (int k = 0; k < SPAN - 1; k++) begin
      pair[k] = 13'(span[k]) + 13'(span[k+1]);
    end
    for (int k = 0; k < BOXES; k++) begin
      box[k] = 14'(pair[k]) + 14'(pair[k+2]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      box_valid_q <= 1'b0;
    end else begin
      box_valid_q <= v_valid_q;
    end
  end

  orb_bank_reg #(
    .WIDTH(BOXES * BOX_W + (TAPS - 1) * VERTICAL_W + 8)
  ) u_box (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .group_en(group_en),
    .stall(~v_valid_q),
    .d_i({v_slot_q, v_row_q, v_phase_q, vertical_q[CHUNK-1:FIRST_OUTPUT], box}),
    .q_o({box_slot_q, box_row_q, box_phase_q, carry_q, box_q})
  );

  // second box sum and rounding: output u = 13 * phase - 6 + k
  always_comb begin
    for (int k = 0; k < BOXES - 1; k++) begin
      double_box[k] = 15'(box_q[k]) + 15'(box_q[k+1]);
    end
    for (int k = 0; k < CHUNK; k++) begin
      smoothed[k] = 8'((17'(double_box[k]) + 17'(double_box[k+2]) + 17'd128) >> 8);
    end
  end

  // phase 0 gives patch pixels 0 to 6, phase 1 pixels 7 to 19, phase 2 pixels 20 to 30
  orb_bank_reg #(
    .WIDTH(8 * (CHUNK - TAPS + 1))
  ) u_out_first (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .group_en(group_en),
    .stall(~(box_valid_q & (box_phase_q == 2'd0))),
    .d_i(smoothed[CHUNK-1:TAPS-1]),
    .q_o(out_word_q[CHUNK-TAPS:0])
  );

  orb_bank_reg #(
    .WIDTH(8 * CHUNK)
  ) u_out_middle (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .group_en(group_en),
    .stall(~(box_valid_q & (box_phase_q == 2'd1))),
    .d_i(smoothed),
    .q_o(out_word_q[2*CHUNK-TAPS:CHUNK-TAPS+1])
  );

  orb_bank_reg #(
    .WIDTH(8 * (PATCH_SIZE - 2 * CHUNK + TAPS - 1) + 6 + 1)
  ) u_out_last (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .group_en(group_en),
    .stall(~(box_valid_q & (box_phase_q == 2'd2))),
    .d_i({box_slot_q, box_row_q, box_row_q == 5'(PATCH_SIZE - 1), smoothed[PATCH_SIZE-2*CHUNK+TAPS-2:0]}),
    .q_o({out_addr_q, out_last_q, out_word_q[PATCH_SIZE-1:2*CHUNK-TAPS+1]})
  );

  // write once the third phase has filled the word
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= box_valid_q & (box_phase_q == 2'(PHASES - 1));
    end
  end

  assign window_row = window_q[ROWS-1];
  assign write_valid = out_valid_q;
  assign write_last = out_last_q;
  assign write_addr = out_addr_q;
  assign write_data = {8'd0, out_word_q};

endmodule
