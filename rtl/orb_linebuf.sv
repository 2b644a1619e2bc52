// Line buffer, column group in one cycle, one group a cycle

module orb_linebuf #(
  parameter int NUM_LANES = 2
) (
  input  logic rst,
  input  logic scan_en,
  input  logic stall,

  // core clock, group enable
  input  logic core_clk,
  input  logic group_en,

  // level size
  input  logic [7:0] words_last_i,

  // pixel stream, stage 0
  input  logic pix_live_i,
  input  logic [3:0] pix_phase_i,
  input  logic [7:0] pix_word_i,
  input  logic [2:0] pix_line_i,
  input  logic [NUM_LANES-1:0][7:0] pix_data_i,

  // nine-row column group, rows y-8 to y, stage 1
  output logic [8:0][NUM_LANES-1:0][7:0] column_o,

  // score stream
  input  logic score_live_i,
  input  logic [3:0] score_phase_i,
  input  logic [7:0] score_word_i,
  input  logic score_line_i,
  input  logic [NUM_LANES-1:0][7:0] score_i,

  // scores of the two rows above the score stream
  output logic [NUM_LANES-1:0][7:0] score_top_o,
  output logic [NUM_LANES-1:0][7:0] score_mid_o
);

  // Three lanes take a block of three words in 16 phases, and their groups
  // straddle words. Other lane counts take one word in 16/NUM_LANES phases.
  localparam int PHASES = (NUM_LANES == 3) ? 16 : 16 / NUM_LANES;
  localparam int PHASE_BITS = $clog2(PHASES);
  localparam int GROUP_BITS = NUM_LANES * 8;

  // byte of its word where the group of a phase starts
  function automatic int group_offset(input int phase);
    return (NUM_LANES * phase) % 16;
  endfunction

  // the group of a phase holds the first pixel of a word
  function automatic bit needs_next(input int phase);
    int offset;
    offset = group_offset(phase);
    return (offset == 0) || (offset + NUM_LANES > 16);
  endfunction

  // Each macro reads its even line three phases and its odd line two phases
  // before the group that needs the next word, and a word goes from rd_out
  // straight into its word register one cycle after the read. The even line
  // so loads a phase early, and both keep the end of the old word in a tail
  // register for the groups that still need it.
  function automatic int tail_bytes(input int parity);
    int bytes;
    bytes = 0;
    for (int t = 0; t < PHASES; t++) begin
      if (needs_next(t)) begin
        if (parity == 0 && 16 - group_offset((t + PHASES - 1) % PHASES) > bytes) begin
          bytes = 16 - group_offset((t + PHASES - 1) % PHASES);
        end
        if (parity == 1 && group_offset(t) + NUM_LANES > 16 && 16 - group_offset(t) > bytes) begin
          bytes = 16 - group_offset(t);
        end
      end
    end
    return bytes;
  endfunction

  // words of the block loaded into a line's word register by this phase
  function automatic int held_word(input int parity, input int phase);
    int count;
    count = 0;
    for (int t = 1; t <= PHASES; t++) begin
      if ((t == PHASES || needs_next(t)) && t - 1 + parity <= phase) begin
        count++;
      end
    end
    return count;
  endfunction

  // byte of {tail, word} that gives a lane its pixel at a phase
  function automatic int group_source(input int parity, input int phase, input int lane);
    int pixel;
    pixel = NUM_LANES * phase + lane;
    if (pixel / 16 == held_word(parity, phase)) begin
      return pixel % 16;
    end
    return pixel % 16 + tail_bytes(parity);
  endfunction

  // the group at this phase, AHEAD phases on, holds the first pixel of a word
  function automatic logic next_word_in(input logic [3:0] phase, input logic [3:0] ahead);
    logic [3:0] later;
    logic [3:0] offset;
    later = (phase + ahead) & 4'(PHASES - 1);
    offset = 4'(NUM_LANES * later);
    return (offset == 4'd0) || (5'(offset) + 5'(NUM_LANES) > 5'd16);
  endfunction

  // the group at this phase reaches the last byte of its word
  function automatic logic word_step(input logic [3:0] phase);
    return 5'(4'(NUM_LANES * phase)) + 5'(NUM_LANES) >= 5'd16;
  endfunction

  localparam int EVEN_TAIL = tail_bytes(0);
  localparam int ODD_TAIL = tail_bytes(1);

  // pixels of a straddling group that belong to the next word
  localparam int HEAD_BYTES = (NUM_LANES == 3) ? 2 : 0;
  localparam int ACC_BYTES = 16 + HEAD_BYTES;
  localparam int ACC_INDEX_BITS = $clog2(ACC_BYTES);

  // streams: 0 pixels into lines 0-7, 1 scores into lines 8 and 9
  localparam int STREAMS = 2;
  localparam int LINES = 10;

  typedef struct packed {
    logic full;
    logic [2:0] line;
    logic [7:0] word;
  } write_t;

  logic macro_en;
  logic [4:0] macro_clk;
  logic [4:0] macro_ce;
  logic [4:0] macro_we;
  logic [4:0][7:0] macro_addr;
  logic [4:0][127:0] macro_wdata;
  logic [4:0][127:0] macro_rdata;

  logic [STREAMS-1:0] stream_live;
  logic [STREAMS-1:0][3:0] stream_phase;
  logic [STREAMS-1:0][7:0] stream_word;
  logic [STREAMS-1:0][2:0] stream_line;
  logic [STREAMS-1:0][GROUP_BITS-1:0] stream_data;
  logic [STREAMS-1:0][7:0] stream_next_word;
  logic [STREAMS-1:0] stream_read_even;
  logic [STREAMS-1:0] stream_read_odd;
  logic [STREAMS-1:0] stream_load_even;
  logic [STREAMS-1:0] stream_load_odd;
  logic [STREAMS-1:0] stream_write;
  logic [STREAMS-1:0][127:0] stream_wdata;
  write_t [STREAMS-1:0] stream_write_q;

  logic [LINES-1:0][GROUP_BITS-1:0] line_group;
  logic [8:0][NUM_LANES-1:0][7:0] column_d;

  // macro clock gates, held with the stall so that rd_out keeps its word
  assign macro_en = (group_en & ~stall) | rst;

  for (genvar m = 0; m < 5; m++) begin : g_macro
    orb_icg u_gate (
      .clk_i(core_clk),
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

  // stream positions
  assign stream_live = {score_live_i, pix_live_i};
  assign stream_phase = {score_phase_i, pix_phase_i};
  assign stream_word = {score_word_i, pix_word_i};
  assign stream_line = {{2'b00, score_line_i}, pix_line_i};
  assign stream_data = {score_i, pix_data_i};

  // incoming row of each stream, assembled into the word that is written in
  // the group after its last byte
  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    logic [ACC_BYTES-1:0][7:0] acc_d;
    logic [ACC_BYTES-1:0][7:0] acc_q;
    write_t write_d;
    write_t write_q;

    assign stream_next_word[s] = (stream_word[s] == words_last_i) ? 8'd0 : stream_word[s] + 8'd1;
    assign stream_read_even[s] = stream_live[s] & next_word_in(stream_phase[s], 4'd3);
    assign stream_read_odd[s] = stream_live[s] & next_word_in(stream_phase[s], 4'd2);
    assign stream_load_even[s] = stream_live[s] & next_word_in(stream_phase[s], 4'd2);
    assign stream_load_odd[s] = stream_live[s] & next_word_in(stream_phase[s], 4'd1);

    // a word past the 128 of a line only pads the last block of a wide row
    assign stream_write[s] = stream_live[s] & write_q.full & ~write_q.word[7];
    assign stream_wdata[s] = acc_q[15:0];
    assign stream_write_q[s] = write_q;

    always_comb begin
      logic [3:0] offset;
      acc_d = acc_q;
      write_d = write_q;
      offset = 4'(NUM_LANES * stream_phase[s]);
      if (stream_live[s]) begin
        if (write_q.full) begin
          for (int b = 0; b < HEAD_BYTES; b++) begin
            acc_d[b] = acc_q[16 + b];
          end
        end
        for (int k = 0; k < NUM_LANES; k++) begin
          acc_d[ACC_INDEX_BITS'(5'(offset) + 5'(k))] = stream_data[s][8 * k +: 8];
        end
        write_d.full = word_step(stream_phase[s]);
        if (word_step(stream_phase[s])) begin
          write_d.line = stream_line[s];
          write_d.word = stream_word[s];
        end
      end
    end

    orb_bank_reg #(
      .WIDTH(8 * ACC_BYTES)
    ) u_acc (
      .clk(core_clk),
      .rst(rst),
      .scan_en(scan_en),
      .group_en(group_en),
      .stall(stall),
      .d_i(acc_d),
      .q_o(acc_q)
    );

    orb_bank_reg #(
      .WIDTH($bits(write_t)),
      .RESET(1'b1)
    ) u_write (
      .clk(core_clk),
      .rst(rst),
      .scan_en(scan_en),
      .group_en(group_en),
      .stall(stall),
      .d_i(write_d),
      .q_o(write_q)
    );
  end

  // macro ports: pixel macro m holds lines 2m and 2m+1, the score macro
  // lines 8 and 9; a write takes the cycles between the reads
  for (genvar m = 0; m < 5; m++) begin : g_port
    localparam int S = (m == 4) ? 1 : 0;

    logic write_here;

    if (m == 4) begin : g_score
      assign write_here = stream_write[S];
    end else begin : g_pixel
      assign write_here = stream_write[S] & (stream_write_q[S].line[2:1] == 2'(m));
    end

    assign macro_ce[m] = stream_read_even[S] | stream_read_odd[S] | write_here;
    assign macro_we[m] = write_here;
    assign macro_addr[m] = write_here ? {stream_write_q[S].line[0], stream_write_q[S].word[6:0]}
                                      : {stream_read_odd[S], stream_next_word[S][6:0]};
    assign macro_wdata[m] = stream_wdata[S];
  end

  // word and tail registers of every line, and its group at each phase
  for (genvar n = 0; n < LINES; n++) begin : g_line
    localparam int S = (n >= 8) ? 1 : 0;
    localparam int PARITY = n % 2;
    localparam int TAIL = (PARITY == 0) ? EVEN_TAIL : ODD_TAIL;

    logic load;
    logic [127:0] word_d;
    logic [127:0] word_q;
    logic [PHASES-1:0][GROUP_BITS-1:0] choice;
    logic [16+TAIL-1:0][7:0] source;

    assign load = (PARITY == 0) ? stream_load_even[S] : stream_load_odd[S];
    assign word_d = load ? macro_rdata[n / 2] : word_q;

    orb_bank_reg #(
      .WIDTH(128)
    ) u_word (
      .clk(core_clk),
      .rst(rst),
      .scan_en(scan_en),
      .group_en(group_en),
      .stall(stall),
      .d_i(word_d),
      .q_o(word_q)
    );

    if (TAIL > 0) begin : g_tail
      logic [TAIL-1:0][7:0] tail_d;
      logic [TAIL-1:0][7:0] tail_q;

      assign tail_d = load ? word_q[127 -: 8 * TAIL] : tail_q;

      orb_bank_reg #(
        .WIDTH(8 * TAIL)
      ) u_tail (
        .clk(core_clk),
        .rst(rst),
        .scan_en(scan_en),
        .group_en(group_en),
        .stall(stall),
        .d_i(tail_d),
        .q_o(tail_q)
      );

      assign source = {tail_q, word_q};
    end else begin : g_no_tail
      assign source = word_q;
    end

    for (genvar p = 0; p < PHASES; p++) begin : g_phase
      for (genvar k = 0; k < NUM_LANES; k++) begin : g_lane
        localparam int SOURCE = group_source(PARITY, p, k);

        assign choice[p][8 * k +: 8] = source[SOURCE];
      end
    end

    assign line_group[n] = choice[stream_phase[S][PHASE_BITS-1:0]];
  end

  // column group, line L holds the rows y with y mod 8 = L
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      column_d[k] = line_group[3'(pix_line_i + 3'(k))];
    end
    column_d[8] = pix_data_i;
  end

  orb_bank_reg #(
    .WIDTH(9 * GROUP_BITS)
  ) u_column (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .group_en(group_en),
    .stall(stall),
    .d_i(column_d),
    .q_o(column_o)
  );

  // score rows r-2 and r-1 for score row r, line r mod 2 holds row r-2
  assign score_top_o = score_line_i ? line_group[9] : line_group[8];
  assign score_mid_o = score_line_i ? line_group[8] : line_group[9];

endmodule
