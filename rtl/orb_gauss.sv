// 7x7 Gaussian of the tile, one patch row 3 cycles after each tile row from row 6 on

module orb_gauss
  import orb_backend_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // tile rows
  input  logic row_valid,
  input  logic [ROW_INDEX_W-1:0] row_index,
  input  logic row_slot,
  input  logic [TILE_SIZE*8-1:0] row_data,

  // patch row write
  output logic write_valid,
  output logic write_last,
  output logic [5:0] write_addr,
  output logic [PATCH_WORD_W-1:0] write_data
);

  localparam int TAPS = 7;
  localparam int WINDOW_ROWS = TAPS - 1;
  localparam int BOX_COLUMNS = TILE_SIZE - 3;
  localparam logic [5:0] FIRST_OUTPUT_ROW = 6'(WINDOW_ROWS);

  logic [TILE_SIZE*8-1:0] window_q [WINDOW_ROWS];

  logic v_valid_q;
  logic [4:0] v_row_q;
  logic v_slot_q;
  logic [11:0] vertical_q [TILE_SIZE];
  logic [11:0] vertical [TILE_SIZE];

  logic box_valid_q;
  logic [4:0] box_row_q;
  logic box_slot_q;
  logic [13:0] box_q [BOX_COLUMNS];
  logic [12:0] pair [TILE_SIZE-1];
  logic [13:0] box [BOX_COLUMNS];

  logic out_valid_q;
  logic out_last_q;
  logic [5:0] out_addr_q;
  logic [PATCH_WORD_W-1:0] out_word_q;
  logic [14:0] double_box [BOX_COLUMNS-1];
  logic [PATCH_WORD_W-1:0] out_word;

  // window of the six rows above the incoming one
  always_ff @(posedge clk) begin
    if (row_valid) begin
      for (int r = 0; r < WINDOW_ROWS - 1; r++) begin
        window_q[r] <= window_q[r+1];
      end
      window_q[WINDOW_ROWS-1] <= row_data;
    end
  end

  // vertical taps 1 2 3 4 3 2 1
  always_comb begin
    for (int c = 0; c < TILE_SIZE; c++) begin
      vertical[c] = 12'(window_q[0][8*c +: 8]) + 12'(row_data[8*c +: 8])
                  + ((12'(window_q[1][8*c +: 8]) + 12'(window_q[5][8*c +: 8])) << 1)
                  + 12'(3) * (12'(window_q[2][8*c +: 8]) + 12'(window_q[4][8*c +: 8]))
                  + (12'(window_q[3][8*c +: 8]) << 2);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      v_valid_q <= 1'b0;
    end else begin
      v_valid_q <= row_valid & (row_index >= FIRST_OUTPUT_ROW);
    end
  end

  always_ff @(posedge clk) begin
    if (row_valid) begin
      v_row_q <= 5'(row_index - FIRST_OUTPUT_ROW);
      v_slot_q <= row_slot;
      vertical_q <= vertical;
    end
  end

  // horizontal taps as two 4-wide box sums: first box
  always_comb begin
    for (int c = 0; c < TILE_SIZE - 1; c++) begin
      pair[c] = 13'(vertical_q[c]) + 13'(vertical_q[c+1]);
    end
    for (int c = 0; c < BOX_COLUMNS; c++) begin
      box[c] = 14'(pair[c]) + 14'(pair[c+2]);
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
      box_row_q <= v_row_q;
      box_slot_q <= v_slot_q;
      box_q <= box;
    end
  end

  // second box, rounding and the patch word with pixel 31 zero
  always_comb begin
    for (int c = 0; c < BOX_COLUMNS - 1; c++) begin
      double_box[c] = 15'(box_q[c]) + 15'(box_q[c+1]);
    end
    out_word = '0;
    for (int u = 0; u < PATCH_SIZE; u++) begin
      out_word[8*u +: 8] = 8'((17'(double_box[u]) + 17'(double_box[u+2]) + 17'd128) >> 8);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= box_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (box_valid_q) begin
      out_last_q <= (box_row_q == 5'(PATCH_SIZE - 1));
      out_addr_q <= {box_slot_q, box_row_q};
      out_word_q <= out_word;
    end
  end

  assign write_valid = out_valid_q;
  assign write_last = out_last_q;
  assign write_addr = out_addr_q;
  assign write_data = out_word_q;

endmodule
