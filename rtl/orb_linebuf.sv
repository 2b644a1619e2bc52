// Line buffer, column group in one cycle, one group a cycle

module orb_linebuf #(
  parameter int NUM_LANES = 2
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic stall,

  // level size
  input  logic [6:0] words_last_i,

  // pixel stream, stage 0
  input  logic pix_live_i,
  input  logic [3:0] pix_phase_i,
  input  logic [6:0] pix_word_i,
  input  logic [2:0] pix_line_i,
  input  logic [NUM_LANES-1:0][7:0] pix_data_i,

  // nine-row column group, rows y-8 to y, stage 1
  output logic [8:0][NUM_LANES-1:0][7:0] column_o,

  // score stream
  input  logic score_live_i,
  input  logic [3:0] score_phase_i,
  input  logic [6:0] score_word_i,
  input  logic score_line_i,
  input  logic [NUM_LANES-1:0][7:0] score_i,

  // scores of the two rows above the score stream
  output logic [NUM_LANES-1:0][7:0] score_top_o,
  output logic [NUM_LANES-1:0][7:0] score_mid_o
);

  localparam int PHASES = 16 / NUM_LANES;
  localparam int GROUP_BITS = NUM_LANES * 8;

  // Each macro is written at phase 0 and read at phases PHASES-3 (even line)
  // and PHASES-2 (odd line). A word goes from rd_out straight into its word
  // register one cycle after the read, so the even line loads one phase early
  // and keeps its last group in a separate register.
  localparam logic [3:0] READ_EVEN = 4'(PHASES - 3);
  localparam logic [3:0] READ_ODD = 4'(PHASES - 2);
  localparam logic [3:0] LOAD_EVEN = 4'(PHASES - 2);
  localparam logic [3:0] LOAD_ODD = 4'(PHASES - 1);
  localparam logic [3:0] PHASE_LAST = 4'(PHASES - 1);

  typedef struct packed {
    logic full;
    logic [2:0] line;
    logic [6:0] word;
  } write_t;

  logic macro_en;
  logic [4:0] macro_clk;
  logic [4:0] macro_ce;
  logic [4:0] macro_we;
  logic [4:0][7:0] macro_addr;
  logic [4:0][127:0] macro_wdata;
  logic [4:0][127:0] macro_rdata;

  logic [7:0][127:0] line_word_d;
  logic [7:0][127:0] line_word_q;
  logic [3:0][GROUP_BITS-1:0] line_early_d;
  logic [3:0][GROUP_BITS-1:0] line_early_q;
  logic [15:0][7:0] pix_acc_d;
  logic [15:0][7:0] pix_acc_q;
  write_t pix_write_d;
  write_t pix_write_q;
  logic [7:0][GROUP_BITS-1:0] line_group;
  logic [8:0][NUM_LANES-1:0][7:0] column_d;

  logic [1:0][127:0] score_word_d;
  logic [1:0][127:0] score_word_q;
  logic [GROUP_BITS-1:0] score_early_d;
  logic [GROUP_BITS-1:0] score_early_q;
  logic [15:0][7:0] score_acc_d;
  logic [15:0][7:0] score_acc_q;
  write_t score_write_d;
  write_t score_write_q;
  logic [1:0][GROUP_BITS-1:0] score_group;

  logic [6:0] pix_next_word;
  logic pix_read_even;
  logic pix_read_odd;
  logic pix_write;
  logic [6:0] score_next_word;
  logic score_read_even;
  logic score_read_odd;
  logic score_write;

  // macro clock gates, held with the stall so that rd_out keeps its word
  assign macro_en = ~stall | rst;

  for (genvar m = 0; m < 5; m++) begin : g_macro
    orb_icg u_gate (
      .clk_i(clk),
      .en_i(macro_en),
      .test_en_i(scan_en),
      .gclk_o(macro_clk[m])
    );

    orb_sram_256x128 u_sram (
      .clk_i(macro_clk[m]),
      .ce_i(macro_ce[m]),
      .we_i(macro_we[m]),
      .addr_i(macro_addr[m]),
      .wdata_i(macro_wdata[m]),
      .rdata_o(macro_rdata[m])
    );
  end

  // pixel line schedule
  assign pix_next_word = (pix_word_i == words_last_i) ? 7'd0 : pix_word_i + 7'd1;
  assign pix_read_even = pix_live_i & (pix_phase_i == READ_EVEN);
  assign pix_read_odd = pix_live_i & (pix_phase_i == READ_ODD);
  assign pix_write = pix_live_i & (pix_phase_i == 4'd0) & pix_write_q.full;

  for (genvar m = 0; m < 4; m++) begin : g_pix_port
    logic write_here;

    assign write_here = pix_write & (pix_write_q.line[2:1] == 2'(m));
    assign macro_ce[m] = pix_read_even | pix_read_odd | write_here;
    assign macro_we[m] = write_here;
    assign macro_addr[m] = write_here ? {pix_write_q.line[0], pix_write_q.word} : {pix_read_odd, pix_next_word};
    assign macro_wdata[m] = pix_acc_q;
  end

  // pixel word registers
  always_comb begin
    line_word_d = line_word_q;
    line_early_d = line_early_q;
    for (int m = 0; m < 4; m++) begin
      if (pix_live_i & (pix_phase_i == LOAD_EVEN)) begin
        line_word_d[2 * m] = macro_rdata[m];
        line_early_d[m] = line_word_q[2 * m][PHASES * GROUP_BITS - 1 -: GROUP_BITS];
      end
      if (pix_live_i & (pix_phase_i == LOAD_ODD)) begin
        line_word_d[2 * m + 1] = macro_rdata[m];
      end
    end
  end

  orb_bank_reg #(
    .WIDTH(8 * 128)
  ) u_line_word (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .stall(stall),
    .d_i(line_word_d),
    .q_o(line_word_q)
  );

  orb_bank_reg #(
    .WIDTH(4 * GROUP_BITS)
  ) u_line_early (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .stall(stall),
    .d_i(line_early_d),
    .q_o(line_early_q)
  );

  // incoming row, assembled into the word that is written at the next phase 0
  always_comb begin
    pix_acc_d = pix_acc_q;
    pix_write_d = pix_write_q;
    if (pix_live_i) begin
      for (int k = 0; k < NUM_LANES; k++) begin
        pix_acc_d[NUM_LANES * pix_phase_i + k] = pix_data_i[k];
      end
      if (pix_phase_i == 4'd0) begin
        pix_write_d.full = 1'b0;
      end
      if (pix_phase_i == PHASE_LAST) begin
        pix_write_d.full = 1'b1;
        pix_write_d.line = pix_line_i;
        pix_write_d.word = pix_word_i;
      end
    end
  end

  orb_bank_reg #(
    .WIDTH(128)
  ) u_pix_acc (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .stall(stall),
    .d_i(pix_acc_d),
    .q_o(pix_acc_q)
  );

  orb_bank_reg #(
    .WIDTH($bits(write_t)),
    .RESET(1'b1)
  ) u_pix_write (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .stall(stall),
    .d_i(pix_write_d),
    .q_o(pix_write_q)
  );

  // column group, line L holds the rows y with y mod 8 = L
  always_comb begin
    for (int l = 0; l < 8; l++) begin
      line_group[l] = line_word_q[l][pix_phase_i * GROUP_BITS +: GROUP_BITS];
      if ((l % 2 == 0) && (pix_phase_i == PHASE_LAST)) begin
        line_group[l] = line_early_q[l / 2];
      end
    end
    for (int k = 0; k < 8; k++) begin
      column_d[k] = line_group[3'(pix_line_i + 3'(k))];
    end
    column_d[8] = pix_data_i;
  end

  orb_bank_reg #(
    .WIDTH(9 * GROUP_BITS)
  ) u_column (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .stall(stall),
    .d_i(column_d),
    .q_o(column_o)
  );

  // score line schedule, the same as a pixel macro's
  assign score_next_word = (score_word_i == words_last_i) ? 7'd0 : score_word_i + 7'd1;
  assign score_read_even = score_live_i & (score_phase_i == READ_EVEN);
  assign score_read_odd = score_live_i & (score_phase_i == READ_ODD);
  assign score_write = score_live_i & (score_phase_i == 4'd0) & score_write_q.full;

  assign macro_ce[4] = score_read_even | score_read_odd | score_write;
  assign macro_we[4] = score_write;
  assign macro_addr[4] = score_write ? {score_write_q.line[0], score_write_q.word} : {score_read_odd, score_next_word};
  assign macro_wdata[4] = score_acc_q;

  // score word registers
  always_comb begin
    score_word_d = score_word_q;
    score_early_d = score_early_q;
    if (score_live_i & (score_phase_i == LOAD_EVEN)) begin
      score_word_d[0] = macro_rdata[4];
      score_early_d = score_word_q[0][PHASES * GROUP_BITS - 1 -: GROUP_BITS];
    end
    if (score_live_i & (score_phase_i == LOAD_ODD)) begin
      score_word_d[1] = macro_rdata[4];
    end
  end

  orb_bank_reg #(
    .WIDTH(2 * 128)
  ) u_score_word (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .stall(stall),
    .d_i(score_word_d),
    .q_o(score_word_q)
  );

  orb_bank_reg #(
    .WIDTH(GROUP_BITS)
  ) u_score_early (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .stall(stall),
    .d_i(score_early_d),
    .q_o(score_early_q)
  );

  // current score row, assembled like the incoming pixel row
  always_comb begin
    score_acc_d = score_acc_q;
    score_write_d = score_write_q;
    if (score_live_i) begin
      for (int k = 0; k < NUM_LANES; k++) begin
        score_acc_d[NUM_LANES * score_phase_i + k] = score_i[k];
      end
      if (score_phase_i == 4'd0) begin
        score_write_d.full = 1'b0;
      end
      if (score_phase_i == PHASE_LAST) begin
        score_write_d.full = 1'b1;
        score_write_d.line = {2'b00, score_line_i};
        score_write_d.word = score_word_i;
      end
    end
  end

  orb_bank_reg #(
    .WIDTH(128)
  ) u_score_acc (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .stall(stall),
    .d_i(score_acc_d),
    .q_o(score_acc_q)
  );

  orb_bank_reg #(
    .WIDTH($bits(write_t)),
    .RESET(1'b1)
  ) u_score_write (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .stall(stall),
    .d_i(score_write_d),
    .q_o(score_write_q)
  );

  // score rows r-2 and r-1 for score row r, line r mod 2 holds row r-2
  always_comb begin
    score_group[0] = score_word_q[0][score_phase_i * GROUP_BITS +: GROUP_BITS];
    score_group[1] = score_word_q[1][score_phase_i * GROUP_BITS +: GROUP_BITS];
    if (score_phase_i == PHASE_LAST) begin
      score_group[0] = score_early_q;
    end
  end

  assign score_top_o = score_group[score_line_i];
  assign score_mid_o = score_group[~score_line_i];

endmodule
