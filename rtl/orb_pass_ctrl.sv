// Front-end pass control, one pixel group a cycle

module orb_pass_ctrl #(
  parameter int NUM_LANES = 2,
  parameter int SCORE_STAGE = 4,
  parameter int SCORE_LAG = 2,
  parameter int FLUSH_STEPS = 16
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic stall,

  // core clock, group enable
  input  logic core_clk,
  input  logic group_en,

  // sequencer
  input  logic pass_start,
  input  logic [11:0] width_i,
  input  logic [11:0] height_i,
  output logic pass_done,

  // reader
  output logic pix_take,

  // candidate writer
  output logic cand_level_end,

  // pass start and level size, to the units
  output logic pass_init_o,
  output logic [7:0] words_last_o,

  // pixel stream position, stage 0
  output logic pix_live_o,
  output logic [3:0] pix_phase_o,
  output logic [7:0] pix_word_o,
  output logic [10:0] pix_row_o,

  // score stream position, stage SCORE_STAGE
  output logic score_live_o,
  output logic [3:0] score_phase_o,
  output logic [7:0] score_word_o,
  output logic [11:0] score_row_o
);

  // Groups of three straddle words, so three lanes take a block of three
  // words in 16 phases. The word of a position is that of its first pixel.
  localparam int PHASES = (NUM_LANES == 3) ? 16 : 16 / NUM_LANES;
  localparam logic [3:0] PHASE_LAST = 4'(PHASES - 1);

  // The score group of a column leaves the lanes SCORE_LAG groups after its
  // pixel group, so the score stream starts SCORE_LAG groups before row 0.
  localparam logic [3:0] SCORE_PHASE_INIT = 4'(PHASES - SCORE_LAG);

  // a group at this phase reaches the last byte of its word
  function automatic logic word_step(input logic [3:0] phase);
    return 5'(4'(NUM_LANES * phase)) + 5'(NUM_LANES) >= 5'd16;
  endfunction

  typedef enum logic [1:0] {
    IDLE  = 2'd0,
    RUN   = 2'd1,
    FLUSH = 2'd2,
    FINAL = 2'd3
  } state_t;

  typedef struct packed {
    state_t state;
    logic [3:0] phase;
    logic [7:0] word;
    logic [10:0] row;
    logic [7:0] words_last;
    logic [10:0] rows_last;
    logic [4:0] flush;
    logic level_end;
    logic [SCORE_STAGE:1] live;
    logic [3:0] score_phase;
    logic [7:0] score_word;
    logic [11:0] score_row;
  } ctrl_t;

  ctrl_t ctrl_d;
  ctrl_t ctrl_q;
  logic start_pending_d;
  logic start_pending_q;
  logic pass_done_d;
  logic pass_done_q;
  logic start;
  logic run;
  logic group_last;
  logic pass_last;
  logic score_live;
  logic score_group_last;
  logic [6:0] width_words_last;
  logic [7:0] words_last;
  logic word_end;
  logic score_word_end;

  // start request, kept while the stall holds the pass state
  assign start = (ctrl_q.state == IDLE) & (pass_start | start_pending_q);
  assign start_pending_d = (start_pending_q | pass_start) & stall;

  assign run = ctrl_q.state == RUN;
  assign group_last = ctrl_q.phase == PHASE_LAST;
  assign pass_last = group_last & (ctrl_q.word == ctrl_q.words_last) & (ctrl_q.row == ctrl_q.rows_last);
  assign score_live = ctrl_q.live[SCORE_STAGE];
  assign score_group_last = ctrl_q.score_phase == PHASE_LAST;

  // last word of a row, W-1 >> 4 rounded up to the last word of a block
  assign width_words_last = 7'((width_i - 12'd1) >> 4);

  if (NUM_LANES == 3) begin : g_block_words
    logic [3:0] digit_sum;
    logic [1:0] remainder;

    // 4 = 1 mod 3, so the base-4 digits sum to the same remainder
    assign digit_sum = 4'(width_words_last[1:0]) + 4'(width_words_last[3:2]) + 4'(width_words_last[5:4])
                     + 4'(width_words_last[6]);
    assign remainder = 2'(digit_sum % 4'd3);
    assign words_last = 8'(width_words_last) + 8'(2'd2 - remainder);
  end else begin : g_words
    assign words_last = 8'(width_words_last);
  end

  // the next group starts a new word
  assign word_end = word_step(ctrl_q.phase);
  assign score_word_end = word_step(ctrl_q.score_phase);

  always_comb begin
    ctrl_d = ctrl_q;
    ctrl_d.level_end = 1'b0;

    // live bits follow the pixel groups down the pipeline
    ctrl_d.live = {ctrl_q.live[SCORE_STAGE-1:1], run};

    // pass state
    case (ctrl_q.state)
      IDLE: begin
        if (start) begin
          ctrl_d.state = RUN;
          ctrl_d.phase = '0;
          ctrl_d.word = '0;
          ctrl_d.row = '0;
          ctrl_d.words_last = words_last;
          ctrl_d.rows_last = 11'(height_i - 12'd1);
          ctrl_d.score_phase = SCORE_PHASE_INIT;
          ctrl_d.score_word = words_last;
          ctrl_d.score_row = '1;
        end
      end
      RUN: begin
        if (pass_last) begin
          ctrl_d.state = FLUSH;
          ctrl_d.flush = 5'(FLUSH_STEPS - 1);
        end
      end
      FLUSH: begin
        ctrl_d.flush = ctrl_q.flush - 5'd1;
        if (ctrl_q.flush == '0) begin
          ctrl_d.state = FINAL;
          ctrl_d.level_end = 1'b1;
        end
      end
      default: begin
        ctrl_d.state = IDLE;
      end
    endcase

    // pixel position
    if (run) begin
      ctrl_d.phase = group_last ? 4'd0 : ctrl_q.phase + 4'd1;
      if (word_end) begin
        ctrl_d.word = ctrl_q.word + 8'd1;
      end
      if (group_last & (ctrl_q.word == ctrl_q.words_last)) begin
        ctrl_d.word = '0;
        ctrl_d.row = ctrl_q.row + 11'd1;
      end
    end

    // score position
    if (score_live) begin
      ctrl_d.score_phase = score_group_last ? 4'd0 : ctrl_q.score_phase + 4'd1;
      if (score_word_end) begin
        ctrl_d.score_word = ctrl_q.score_word + 8'd1;
      end
      if (score_group_last & (ctrl_q.score_word == ctrl_q.words_last)) begin
        ctrl_d.score_word = '0;
        ctrl_d.score_row = ctrl_q.score_row + 12'd1;
      end
    end
  end

  orb_bank_reg #(
    .WIDTH($bits(ctrl_t)),
    .RESET(1'b1)
  ) u_ctrl (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .group_en(group_en),
    .stall(stall),
    .d_i(ctrl_d),
    .q_o(ctrl_q)
  );

  // handshake flags on the ungated clock, so a stall neither loses a start nor
  // stretches the one-cycle done
  assign pass_done_d = ctrl_q.level_end & ~stall;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_pending_q <= 1'b0;
      pass_done_q <= 1'b0;
    end else begin
      start_pending_q <= start_pending_d;
      pass_done_q <= pass_done_d;
    end
  end

  // outputs
  assign pass_done = pass_done_q;
  assign pix_take = run & ~stall & ~rst;
  assign cand_level_end = ctrl_q.level_end;
  assign pass_init_o = start;
  assign words_last_o = ctrl_q.words_last;
  assign pix_live_o = run;
  assign pix_phase_o = ctrl_q.phase;
  assign pix_word_o = ctrl_q.word;
  assign pix_row_o = ctrl_q.row;
  assign score_live_o = score_live;
  assign score_phase_o = ctrl_q.score_phase;
  assign score_word_o = ctrl_q.score_word;
  assign score_row_o = ctrl_q.score_row;

endmodule
