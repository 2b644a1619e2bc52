// Level reader

// Reads the level row by row in bursts of at most LVL_BURST_BEATS beats that
// never cross a boundary of that many beats, and hands NUM_LANES pixels a
// cycle to the front end. A row is
// given as Wp / NUM_LANES groups, Wp being the width rounded up to 16 pixels,
// or to 48 with three lanes; the beats past the row's last read beat are
// padding and read nothing. A beat in the read buffer is given as groups from
// the next cycle. rd_stall is registered and is low in a cycle only if a
// group is there.
module orb_lvl_reader
  import orb_pkg::*;
#(
  parameter int NUM_LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst,

  // pass
  input  logic                   pass_start,
  input  level_ctx_t             ctx,

  // read client
  output logic                   ar_valid,
  input  logic                   ar_ready,
  output logic [ADDR_W-1:0]      ar_addr,
  output logic [3:0]             ar_len,
  input  logic                   r_valid,
  output logic                   r_ready,
  input  logic [BEAT_W-1:0]      r_data,

  // pixel groups
  output logic [NUM_LANES*8-1:0] pix_data,
  input  logic                   pix_take,
  output logic                   rd_stall
);

  localparam int GROUP_W = NUM_LANES * 8;

  // A group of three can straddle two beats, so its first bytes wait in the
  // buffer while the next beat joins them.
  localparam int STRADDLE_BYTES = (16 % NUM_LANES == 0) ? 0 : NUM_LANES - 1;
  localparam int BUFFER_BYTES = 16 + STRADDLE_BYTES;
  localparam int BUFFER_W = BUFFER_BYTES * 8;
  localparam int COUNT_W = $clog2(BUFFER_BYTES + 1);

  // bursts end at each block of LVL_BURST_BEATS beats
  localparam int BLOCK_W = $clog2(LVL_BURST_BEATS);

  // ctx fields that this unit does not use
  /* verilator lint_off UNUSEDSIGNAL */
  level_ctx_t ctx_unused;
  /* verilator lint_on UNUSEDSIGNAL */
  assign ctx_unused = ctx;

  // beats a row, read and given
  logic [7:0] row_beats;
  logic [7:0] row_blocks_beats;
  logic [1:0] pad_beats;

  // address side
  logic ar_active_q;
  logic ar_valid_q;
  logic [3:0] ar_len_q;
  logic ar_row_end_q;
  logic [ADDR_W-1:4] row_addr_q;
  logic [ADDR_W-1:4] next_addr_q;
  logic [7:0] ar_beats_left_q;
  logic [SIZE_W-1:0] ar_rows_left_q;
  logic [BLOCK_W:0] boundary_room;
  logic [7:0] burst_beats;
  logic row_end;
  logic form_burst;
  logic ar_taken;

  // data side
  logic data_active_q;
  logic [BUFFER_W-1:0] buffer_q;
  logic [COUNT_W-1:0] bytes_left_q;
  logic last_beat_q;
  logic [7:0] data_beats_left_q;
  logic [SIZE_W-1:0] data_rows_left_q;
  logic pad_beat;
  logic beat_valid;
  logic [COUNT_W-1:0] bytes_rest;
  logic [BUFFER_W-1:0] buffer_rest;
  logic [BUFFER_W-1:0] buffer_joined;
  logic load;
  logic group_next;
  logic stall_q;

  assign row_beats = 8'((13'(ctx.width) + 13'd15) >> 4);

  // with three lanes, beats a row up to a whole number of three-beat blocks
  if (NUM_LANES == 3) begin : g_block_beats
    logic [6:0] beats_last;
    logic [3:0] digit_sum;
    logic [1:0] remainder;

    // 4 = 1 mod 3, so the base-4 digits sum to the same remainder
    assign beats_last = 7'((ctx.width - 12'd1) >> 4);
    assign digit_sum = 4'(beats_last[1:0]) + 4'(beats_last[3:2]) + 4'(beats_last[5:4]) + 4'(beats_last[6]);
    assign remainder = 2'(digit_sum % 4'd3);
    assign pad_beats = 2'd2 - remainder;
  end else begin : g_word_beats
    assign pad_beats = 2'd0;
  end

  assign row_blocks_beats = row_beats + 8'(pad_beats);

  // form the next burst of the row from the address on offer
  assign boundary_room = (BLOCK_W + 1)'(LVL_BURST_BEATS) - (BLOCK_W + 1)'(next_addr_q[BLOCK_W+3:4]);
  assign burst_beats = (ar_beats_left_q < 8'(boundary_room)) ? ar_beats_left_q : 8'(boundary_room);
  assign row_end = (burst_beats == ar_beats_left_q);
  assign form_burst = ar_active_q && !ar_valid_q;
  assign ar_taken = ar_valid_q && ar_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      ar_active_q <= 1'b0;
      ar_valid_q <= 1'b0;
    end else if (pass_start) begin
      ar_active_q <= (ctx.height != '0);
      ar_valid_q <= 1'b0;
    end else if (form_burst) begin
      ar_valid_q <= 1'b1;
      if (row_end && ar_rows_left_q == 12'd1) begin
        ar_active_q <= 1'b0;
      end
    end else if (ar_ready) begin
      ar_valid_q <= 1'b0;
    end
  end

  // Reset the burst length: a netlist simulation reads the unknown length
  // bits through the read master's reservation count, where they cancel in
  // logic, as an unknown arvalid.
  always_ff @(posedge clk) begin
    if (rst) begin
      ar_len_q <= '0;
    end else if (form_burst && !pass_start) begin
      ar_len_q <= 4'(burst_beats - 8'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (form_burst) begin
      ar_row_end_q <= row_end;
    end
  end

  // Move on to the next burst when the AR is taken. A burst that does not
  // end the row ends at its block boundary. Bases and strides are multiples
  // of 16 (descriptor rule), so the addresses keep no byte bits.
  always_ff @(posedge clk) begin
    if (pass_start) begin
      row_addr_q <= ctx.base[ADDR_W-1:4];
      next_addr_q <= ctx.base[ADDR_W-1:4];
      ar_beats_left_q <= row_beats;
      ar_rows_left_q <= ctx.height;
    end else if (ar_taken) begin
      if (ar_row_end_q) begin
        row_addr_q <= row_addr_q + (ADDR_W - 4)'(ctx.stride[STRIDE_W-1:4]);
        next_addr_q <= row_addr_q + (ADDR_W - 4)'(ctx.stride[STRIDE_W-1:4]);
        ar_beats_left_q <= row_beats;
        ar_rows_left_q <= ar_rows_left_q - 12'd1;
      end else begin
        next_addr_q <= {next_addr_q[ADDR_W-1:BLOCK_W+4] + (ADDR_W - BLOCK_W - 4)'(1), BLOCK_W'(0)};
        ar_beats_left_q <= ar_beats_left_q - 8'(ar_len_q) - 8'd1;
      end
    end
  end

  // The last beats of a row beyond the read ones are padding. They need no
  // read data, and their pixels are undefined.
  assign pad_beat = data_beats_left_q <= 8'(pad_beats);
  assign beat_valid = pad_beat || r_valid;

  // load a beat when fewer than a group of bytes would be left
  assign bytes_rest = pix_take ? bytes_left_q - COUNT_W'(NUM_LANES) : bytes_left_q;
  assign buffer_rest = pix_take ? buffer_q >> GROUP_W : buffer_q;
  assign load = data_active_q && beat_valid && (bytes_rest < COUNT_W'(NUM_LANES));

  // the new beat goes above the bytes of a straddling group
  always_comb begin
    buffer_joined = BUFFER_W'(r_data);
    for (int b = 1; b <= STRADDLE_BYTES; b++) begin
      if (bytes_rest == COUNT_W'(b)) begin
        buffer_joined = (BUFFER_W'(r_data) << (8 * b)) | (buffer_rest & BUFFER_W'((1 << (8 * b)) - 1));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      buffer_q <= buffer_joined;
    end else if (pix_take) begin
      buffer_q <= buffer_rest;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      data_beats_left_q <= row_blocks_beats;
      data_rows_left_q <= ctx.height;
    end else if (load) begin
      if (data_beats_left_q == 8'd1) begin
        data_beats_left_q <= row_blocks_beats;
        data_rows_left_q <= data_rows_left_q - 12'd1;
      end else begin
        data_beats_left_q <= data_beats_left_q - 8'd1;
      end
    end
  end

  // A group is certain in the next cycle whether or not one is taken in this
  // cycle. The take is left out to keep the stall net off this flag.
  assign group_next = (bytes_left_q >= COUNT_W'(2 * NUM_LANES))
                   || beat_valid
                   || ((bytes_left_q >= COUNT_W'(NUM_LANES)) && last_beat_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      data_active_q <= 1'b0;
      bytes_left_q <= '0;
      last_beat_q <= 1'b0;
      stall_q <= 1'b0;
    end else if (pass_start) begin
      data_active_q <= (ctx.height != '0);
      bytes_left_q <= '0;
      last_beat_q <= 1'b0;
      stall_q <= (ctx.height != '0);
    end else begin
      stall_q <= data_active_q && !group_next;
      if (load) begin
        bytes_left_q <= bytes_rest + COUNT_W'(16);
        last_beat_q <= (data_rows_left_q == 12'd1) && (data_beats_left_q == 8'd1);
      end else if (pix_take) begin
        bytes_left_q <= bytes_rest;
        if (last_beat_q && bytes_rest < COUNT_W'(NUM_LANES)) begin
          data_active_q <= 1'b0;
        end
      end
    end
  end

  assign ar_valid = ar_valid_q;
  assign ar_addr = {next_addr_q, 4'd0};
  assign ar_len = ar_len_q;
  assign r_ready = load && !pad_beat;
  assign pix_data = buffer_q[GROUP_W-1:0];
  assign rd_stall = stall_q;

endmodule
