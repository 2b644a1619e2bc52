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
  localparam int BLOCK_WORDS = (NUM_LANES == 3) ? 3 : 1;
  localparam int GROUP_BITS = NUM_LANES * 8;

  // macro accesses
  localparam int ACCESS_NONE = 0;
  localparam int ACCESS_READ_EVEN = 1;
  localparam int ACCESS_WRITE = 2;
  localparam int ACCESS_READ_ODD_NEXT = 3;
  localparam int ACCESS_READ_ODD = 4;

  localparam int NO_WORD = -1000;

  // word of the block that holds the first pixel of a phase's group
  function automatic int group_word(input int phase);
    return (NUM_LANES * phase) / 16;
  endfunction

  // the group at this phase reaches the last byte of its word
  function automatic bit step_at(input int phase);
    return (NUM_LANES * phase) % 16 + NUM_LANES >= 16;
  endfunction

  // the group at this phase holds the first byte of a word
  function automatic bit first_at(input int phase);
    int offset;
    offset = (NUM_LANES * phase) % 16;
    return (offset == 0) || (offset + NUM_LANES > 16);
  endfunction

  // number of accesses a macro would make at a phase: the even line's next
  // word one phase before the word's first group, the write in the phase
  // after the word's last group, then the odd line's next and current words
  function automatic int access_count(input int phase);
    int count;
    count = 0;
    if (first_at((phase + 1) % PHASES)) begin
      count++;
    end
    for (int back = 1; back <= 3; back++) begin
      if (step_at((phase + PHASES - back) % PHASES)) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int access_at(input int phase);
    if (first_at((phase + 1) % PHASES)) begin
      return ACCESS_READ_EVEN;
    end
    if (step_at((phase + PHASES - 1) % PHASES)) begin
      return ACCESS_WRITE;
    end
    if (step_at((phase + PHASES - 2) % PHASES)) begin
      return ACCESS_READ_ODD_NEXT;
    end
    if (step_at((phase + PHASES - 3) % PHASES)) begin
      return ACCESS_READ_ODD;
    end
    return ACCESS_NONE;
  endfunction

  // Word of a line on rd_out at time t, counted in phases from the start of
  // block 0 (words of block b are b*BLOCK_WORDS onwards), or NO_WORD. The
  // macro clock runs only with an access, so rd_out keeps the last word read.
  function automatic int shown_word(input int parity, input int t);
    int shifted;
    int phase;
    int block;
    int kind;
    int word;
    word = NO_WORD;
    for (int back = PHASES; back >= 1; back--) begin
      shifted = t - back + 4 * PHASES;
      phase = shifted % PHASES;
      block = shifted / PHASES - 4;
      kind = access_at(phase);
      if (kind == ACCESS_WRITE) begin
        word = NO_WORD;
      end else if (kind != ACCESS_NONE) begin
        if ((kind == ACCESS_READ_EVEN) == (parity == 0)) begin
          word = block * BLOCK_WORDS + group_word(phase) + ((kind == ACCESS_READ_ODD) ? 0 : 1);
        end else begin
          word = NO_WORD;
        end
      end
    end
    return word;
  endfunction

  // lane k's byte at a phase is taken from rd_out
  function automatic bit direct(input int parity, input int phase, input int lane);
    return shown_word(parity, phase) == (NUM_LANES * phase + lane) / 16;
  endfunction

  // Phases in which a capture byte of a line loads from rd_out: for each use
  // of the byte that rd_out does not serve, the last phase before it in
  // which rd_out shows the word.
  function automatic logic [PHASES-1:0] load_mask(input int parity, input int position);
    logic [PHASES-1:0] mask;
    int pixel;
    bit found;
    mask = '0;
    for (int phase = 0; phase < PHASES; phase++) begin
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        pixel = NUM_LANES * phase + lane;
        if (pixel % 16 == position && !direct(parity, phase, lane)) begin
          found = 1'b0;
          for (int t = phase - 1; t > phase - 2 * PHASES; t--) begin
            if (!found && shown_word(parity, t) == pixel / 16) begin
              mask[(t + 2 * PHASES) % PHASES] = 1'b1;
              found = 1'b1;
            end
          end
        end
      end
    end
    return mask;
  endfunction

  // capture bytes from this position on that load in the same phases
  function automatic int run_bytes(input int parity, input int position);
    int bytes;
    bytes = 1;
    while (position + bytes < 16 && load_mask(parity, position + bytes) == load_mask(parity, position)) begin
      bytes++;
    end
    return bytes;
  endfunction

  // At most one access a phase, and every byte taken from a capture register
  // was loaded from its own word and not loaded again before its use.
  function automatic bit schedule_ok(input int parity);
    int pixel;
    int last_load;
    logic [PHASES-1:0] mask;
    bit ok;
    ok = 1'b1;
    for (int phase = 0; phase < PHASES; phase++) begin
      if (access_count(phase) > 1) begin
        ok = 1'b0;
      end
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        pixel = NUM_LANES * phase + lane;
        mask = load_mask(parity, pixel % 16);
        last_load = NO_WORD;
        for (int t = phase - 2 * PHASES + 1; t < phase; t++) begin
          if (mask[(t + 2 * PHASES) % PHASES]) begin
            last_load = t;
          end
        end
        if (!direct(parity, phase, lane)
            && (last_load == NO_WORD || shown_word(parity, last_load) != pixel / 16)) begin
          ok = 1'b0;
        end
      end
    end
    return ok;
  endfunction

  // phases of each access
  function automatic logic [PHASES-1:0] access_mask(input int kind);
    logic [PHASES-1:0] mask;
    for (int phase = 0; phase < PHASES; phase++) begin
      mask[phase] = access_at(phase) == kind;
    end
    return mask;
  endfunction

  // pixels of a straddling group that belong to the next word
  function automatic int head_bytes();
    int bytes;
    bytes = 0;
    for (int phase = 0; phase < PHASES; phase++) begin
      if (step_at(phase) && NUM_LANES * phase + NUM_LANES - 16 * (group_word(phase) + 1) > bytes) begin
        bytes = NUM_LANES * phase + NUM_LANES - 16 * (group_word(phase) + 1);
      end
    end
    return bytes;
  endfunction

  localparam logic [PHASES-1:0] READ_EVEN_AT = access_mask(ACCESS_READ_EVEN);
  localparam logic [PHASES-1:0] READ_ODD_NEXT_AT = access_mask(ACCESS_READ_ODD_NEXT);
  localparam logic [PHASES-1:0] READ_ODD_AT = access_mask(ACCESS_READ_ODD);
  localparam logic [PHASES-1:0] WRITE_AT = access_mask(ACCESS_WRITE);

  // phases whose group reaches the last byte of its word
  function automatic logic [PHASES-1:0] step_mask();
    logic [PHASES-1:0] mask;
    for (int phase = 0; phase < PHASES; phase++) begin
      mask[phase] = step_at(phase);
    end
    return mask;
  endfunction

  localparam logic [PHASES-1:0] STEP_AT = step_mask();

  localparam int HEAD_BYTES = head_bytes();
  localparam int ACC_BYTES = 16 + HEAD_BYTES;

  // byte of the shift register where the word written at a phase starts
  function automatic int write_offset(input int phase);
    int step;
    step = (phase + PHASES - 1) % PHASES;
    return ACC_BYTES - NUM_LANES * (step + 1) + 16 * group_word(step);
  endfunction

  if (!schedule_ok(0) || !schedule_ok(1)) begin : g_schedule_check
    $fatal(1, "orb_linebuf: no read schedule for %0d lanes", NUM_LANES);
  end

  // streams: 0 pixels into lines 0-7, 1 scores into lines 8 and 9
  localparam int STREAMS = 2;
  localparam int LINES = 10;

  typedef struct packed {
    logic full;
    logic [2:0] line;
    logic [7:0] word;
  } write_t;

  logic [4:0] macro_en;
  logic [4:0] macro_clk;
  logic [4:0] macro_ce;
  logic [4:0] macro_we;
  logic [4:0][7:0] macro_addr;
  logic [4:0][127:0] macro_wdata;
  logic [4:0][15:0][7:0] macro_rdata;

  logic [STREAMS-1:0] stream_live;
  logic [STREAMS-1:0][3:0] stream_phase;
  logic [STREAMS-1:0][PHASES-1:0] stream_phase_hot;
  logic [STREAMS-1:0][7:0] stream_word;
  logic [STREAMS-1:0][2:0] stream_line;
  logic [STREAMS-1:0][GROUP_BITS-1:0] stream_data;
  logic [STREAMS-1:0][7:0] stream_next_word;
  logic [STREAMS-1:0] stream_read_even;
  logic [STREAMS-1:0] stream_read_odd_next;
  logic [STREAMS-1:0] stream_read_odd;
  logic [STREAMS-1:0] stream_write;
  logic [STREAMS-1:0][127:0] stream_wdata;
  write_t [STREAMS-1:0] stream_write_q;

  logic [LINES-1:0][GROUP_BITS-1:0] line_group;
  logic [7:0] line_hot;
  logic [8:0][NUM_LANES-1:0][7:0] column_d;

  // stream positions
  assign stream_live = {score_live_i, pix_live_i};
  assign stream_phase = {score_phase_i, pix_phase_i};
  assign stream_word = {score_word_i, pix_word_i};
  assign stream_line = {{2'b00, score_line_i}, pix_line_i};
  assign stream_data = {score_i, pix_data_i};

  // incoming row of each stream, shifted in a group at a time; the word is
  // written in the group after its last byte
  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    logic [PHASE_BITS-1:0] phase;
    logic [ACC_BYTES-1:0][7:0] acc_d;
    logic [ACC_BYTES-1:0][7:0] acc_q;
    logic [15:0][7:0] wdata;
    write_t write_d;
    write_t write_q;

    assign phase = stream_phase[s][PHASE_BITS-1:0];

    for (genvar p = 0; p < PHASES; p++) begin : g_phase_hot
      assign stream_phase_hot[s][p] = phase == PHASE_BITS'(p);
    end

    assign stream_next_word[s] = (stream_word[s] == words_last_i) ? 8'd0 : stream_word[s] + 8'd1;
    assign stream_read_even[s] = stream_live[s] & READ_EVEN_AT[phase];
    assign stream_read_odd_next[s] = stream_live[s] & READ_ODD_NEXT_AT[phase];
    assign stream_read_odd[s] = stream_live[s] & READ_ODD_AT[phase];

    // a word past the 128 of a line only pads the last block of a wide row
    assign stream_write[s] = stream_live[s] & write_q.full & ~write_q.word[7];
    assign stream_wdata[s] = wdata;
    assign stream_write_q[s] = write_q;

    // The register shifts in every open cycle; bytes shifted in outside a
    // pass are never written, because the first word of a pass is complete
    // only after its own groups.
    assign acc_d = {stream_data[s], acc_q[ACC_BYTES-1:NUM_LANES]};

    always_comb begin
      wdata = acc_q[15:0];
      for (int p = 0; p < PHASES; p++) begin
        if (WRITE_AT[p] && phase == PHASE_BITS'(p)) begin
          wdata = acc_q[write_offset(p) +: 16];
        end
      end
    end

    always_comb begin
      write_d = write_q;
      if (stream_live[s]) begin
        write_d.full = STEP_AT[phase];
        if (STEP_AT[phase]) begin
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

  // macros: pixel macro m holds lines 2m and 2m+1, the score macro lines 8
  // and 9. A macro's clock runs only in a cycle with an access, so rd_out
  // keeps its word between accesses; the stall holds it as well.
  for (genvar m = 0; m < 5; m++) begin : g_macro
    localparam int S = (m == 4) ? 1 : 0;

    logic write_here;
    logic read_odd_any;

    if (m == 4) begin : g_score
      assign write_here = stream_write[S];
    end else begin : g_pixel
      assign write_here = stream_write[S] & (stream_write_q[S].line[2:1] == 2'(m));
    end

    assign read_odd_any = stream_read_odd_next[S] | stream_read_odd[S];
    assign macro_ce[m] = stream_read_even[S] | read_odd_any | write_here;
    assign macro_we[m] = write_here;
    assign macro_addr[m] = write_here ? {stream_write_q[S].line[0], stream_write_q[S].word[6:0]}
                                      : {read_odd_any, stream_read_odd[S] ? stream_word[S][6:0]
                                                                          : stream_next_word[S][6:0]};
    assign macro_wdata[m] = stream_wdata[S];
    assign macro_en[m] = (group_en & ~stall & macro_ce[m]) | rst;

    orb_icg u_gate (
      .clk_i(core_clk),
      .en_i(macro_en[m]),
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

  // capture registers of every line, and its group at each phase
  for (genvar n = 0; n < LINES; n++) begin : g_line
    localparam int S = (n >= 8) ? 1 : 0;
    localparam int PARITY = n % 2;

    logic [PHASE_BITS-1:0] phase;
    logic [15:0][7:0] capture;
    logic [PHASES-1:0][GROUP_BITS-1:0] choice;
    logic [GROUP_BITS-1:0] group;

    assign phase = stream_phase[S][PHASE_BITS-1:0];

    // one bank for each run of bytes with the same load phases, its gate
    // open only in those phases
    for (genvar b = 0; b < 16; b++) begin : g_byte
      localparam logic [PHASES-1:0] LOAD_AT = load_mask(PARITY, b);

      if (LOAD_AT == '0) begin : g_unused
        assign capture[b] = '0;
      end else if (b == 0 || load_mask(PARITY, b - 1) != LOAD_AT) begin : g_bank
        localparam int BYTES = run_bytes(PARITY, b);

        orb_bank_reg #(
          .WIDTH(8 * BYTES)
        ) u_capture (
          .clk(core_clk),
          .rst(rst),
          .scan_en(scan_en),
          .group_en(group_en & LOAD_AT[phase]),
          .stall(stall),
          .d_i(macro_rdata[n / 2][b +: BYTES]),
          .q_o(capture[b +: BYTES])
        );
      end
    end

    for (genvar p = 0; p < PHASES; p++) begin : g_phase
      for (genvar k = 0; k < NUM_LANES; k++) begin : g_lane
        localparam int BYTE = (NUM_LANES * p + k) % 16;

        if (direct(PARITY, p, k)) begin : g_direct
          assign choice[p][8 * k +: 8] = macro_rdata[n / 2][BYTE];
        end else begin : g_captured
          assign choice[p][8 * k +: 8] = capture[BYTE];
        end
      end
    end

    // Select through the one-hot phase: the AND-OR maps to about half the
    // cells of a multiplexer tree on the phase's binary code.
    always_comb begin
      group = '0;
      for (int p = 0; p < PHASES; p++) begin
        group |= {GROUP_BITS{stream_phase_hot[S][p]}} & choice[p];
      end
    end

    assign line_group[n] = group;
  end

  // Column group: line L holds the rows y with y mod 8 = L, so row y-8+k is
  // in line (y+k) mod 8. Rotate the lines through the one-hot y mod 8, as
  // an AND-OR for the same reason as the group select.
  for (genvar n = 0; n < 8; n++) begin : g_line_hot
    assign line_hot[n] = pix_line_i == 3'(n);
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      column_d[k] = '0;
      for (int n = 0; n < 8; n++) begin
        column_d[k] |= {GROUP_BITS{line_hot[n]}} & line_group[(k + n) % 8];
      end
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
