// 7x7 Gaussian of the tile, patch row written 6 cycles after each tile row from row 6 on

module orb_gauss
  import orb_backend_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // tile rows, at least 3 cycles apart
  input  logic row_valid,
  input  logic [ROW_INDEX_W-1:0] row_index,
  input  logic row_slot,
  input  logic [TILE_SIZE*8-1:0] row_data,

  // newest tile row, held from the cycle after its strobe until the next strobe
  output logic [TILE_SIZE*8-1:0] held_row,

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
  localparam int GROUP = 5;
  localparam int GROUPS = (CHUNK + GROUP - 1) / GROUP;
  localparam int BOXES = SPAN - 3;
  localparam logic [5:0] FIRST_OUTPUT_ROW = 6'(TAPS - 1);

  logic [TILE_SIZE*8-1:0] window_q [TAPS];
  logic [1:0] phase_q;
  logic phase_valid_q;
  logic [4:0] phase_row_q;
  logic phase_slot_q;
  logic [PHASES-1:0] select_q [TAPS][GROUPS];
  logic [7:0] column [TAPS][CHUNK];
  logic [10:0] outer [CHUNK];
  logic [8:0] inner [CHUNK];
  logic [11:0] vertical [CHUNK];

  logic v_valid_q;
  logic [1:0] v_phase_q;
  logic [4:0] v_row_q;
  logic v_slot_q;
  logic [11:0] vertical_q [CHUNK];
  logic [11:0] carry_q [TAPS-1];
  logic [11:0] span [SPAN];
  logic [12:0] pair [SPAN-1];
  logic [13:0] box [BOXES];

  logic box_valid_q;
  logic [1:0] box_phase_q;
  logic [4:0] box_row_q;
  logic box_slot_q;
  logic [13:0] box_q [BOXES];
  logic [14:0] double_box [BOXES-1];
  logic [7:0] smoothed [CHUNK];

  logic out_valid_q;
  logic out_last_q;
  logic [5:0] out_addr_q;
  logic [PATCH_WORD_W-1:0] out_word_q;

  // window of the last seven tile rows
  always_ff @(posedge clk) begin
    if (row_valid) begin
      for (int r = 0; r < TAPS - 1; r++) begin
        window_q[r] <= window_q[r+1];
      end
      window_q[TAPS-1] <= row_data;
    end
  end

  // phases 0, 1 and 2 in the three cycles after a row from row 6 on
  always_ff @(posedge clk) begin
    if (rst) begin
      phase_valid_q <= 1'b0;
      phase_q <= '0;
    end else if (row_valid && row_index >= FIRST_OUTPUT_ROW) begin
      phase_valid_q <= 1'b1;
      phase_q <= '0;
    end else if (phase_valid_q) begin
      phase_valid_q <= (phase_q != 2'(PHASES - 1));
      phase_q <= phase_q + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (row_valid) begin
      phase_row_q <= 5'(row_index - FIRST_OUTPUT_ROW);
      phase_slot_q <= row_slot;
    end
  end

  // one-hot phase, one copy per window row and group of five columns to keep the select fanout low;
  // each copy rotates its own bits, so synthesis cannot merge the copies
  always_ff @(posedge clk) begin
    for (int r = 0; r < TAPS; r++) begin
      for (int g = 0; g < GROUPS; g++) begin
        if (row_valid) begin
          select_q[r][g] <= 3'b001;
        end else if (phase_valid_q) begin
          select_q[r][g] <= {select_q[r][g][1:0], select_q[r][g][2]};
        end
      end
    end
  end

  // columns of this phase; past column 36 the values are never used
  always_comb begin
    for (int r = 0; r < TAPS; r++) begin
      for (int k = 0; k < CHUNK; k++) begin
        column[r][k] = ({8{select_q[r][k/GROUP][0]}} & window_q[r][8*k +: 8])
                     | ({8{select_q[r][k/GROUP][1]}} & window_q[r][8*(CHUNK+k) +: 8])
                     | ({8{select_q[r][k/GROUP][2]}} & window_q[r][8*((2*CHUNK+k) % TILE_SIZE) +: 8]);
      end
    end
  end

  // vertical taps 1 2 3 4 3 2 1
  always_comb begin
    for (int k = 0; k < CHUNK; k++) begin
      outer[k] = 11'(column[0][k]) + 11'(column[6][k]) + ((11'(column[1][k]) + 11'(column[5][k])) << 1);
      inner[k] = 9'(column[2][k]) + 9'(column[4][k]);
      vertical[k] = 12'(outer[k]) + (12'(inner[k]) << 1) + 12'(inner[k]) + (12'(column[3][k]) << 2);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      v_valid_q <= 1'b0;
    end else begin
      v_valid_q <= phase_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (phase_valid_q) begin
      v_phase_q <= phase_q;
      v_row_q <= phase_row_q;
      v_slot_q <= phase_slot_q;
      vertical_q <= vertical;
    end
  end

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

  always_ff @(posedge clk) begin
    if (v_valid_q) begin
      box_phase_q <= v_phase_q;
      box_row_q <= v_row_q;
      box_slot_q <= v_slot_q;
      box_q <= box;
      for (int k = 0; k < TAPS - 1; k++) begin
        carry_q[k] <= vertical_q[CHUNK-TAPS+1+k];
      end
    end
  end

  // second box sum and rounding: output u = 13 * phase - 6 + k
  always_comb begin
    for (int k = 0; k < BOXES - 1; k++) begin
      double_box[k] = 15'(box_q[k]) + 15'(box_q[k+1]);
    end
    for (int k = 0; k < CHUNK; k++) begin
      smoothed[k] = 8'((17'(double_box[k]) + 17'(double_box[k+2]) + 17'd128) >> 8);
    end
  end

  always_ff @(posedge clk) begin
    if (box_valid_q) begin
      for (int k = 0; k < CHUNK; k++) begin
        for (int p = 0; p < PHASES; p++) begin
          if (box_phase_q == 2'(p) && CHUNK * p - TAPS + 1 + k >= 0 && CHUNK * p - TAPS + 1 + k < PATCH_SIZE) begin
            out_word_q[8*(CHUNK*p-TAPS+1+k) +: 8] <= smoothed[k];
          end
        end
      end
      out_word_q[PATCH_WORD_W-1 -: 8] <= '0;
      out_last_q <= (box_row_q == 5'(PATCH_SIZE - 1));
      out_addr_q <= {box_slot_q, box_row_q};
    end
  end

  // write once the third phase has filled the word
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= box_valid_q & (box_phase_q == 2'(PHASES - 1));
    end
  end

  assign held_row = window_q[TAPS-1];
  assign write_valid = out_valid_q;
  assign write_last = out_last_q;
  assign write_addr = out_addr_q;
  assign write_data = out_word_q;

endmodule
