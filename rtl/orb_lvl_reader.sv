// Level reader

// Reads the level row by row in bursts of at most 16 beats that never cross
// 256 bytes, and hands NUM_LANES pixels a cycle to the front end. A beat in
// the read buffer is given as groups from the next cycle. rd_stall is
// registered and is low in a cycle only if a group is there.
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
  localparam int GROUPS = 16 / NUM_LANES;
  localparam int GROUP_CNT_W = $clog2(GROUPS + 1);

  if (NUM_LANES != 1 && NUM_LANES != 2 && NUM_LANES != 4) begin : g_lanes_check
    $error("NUM_LANES must be 1, 2 or 4");
  end

  // ctx fields that this unit does not use
  /* verilator lint_off UNUSEDSIGNAL */
  level_ctx_t ctx_unused;
  /* verilator lint_on UNUSEDSIGNAL */
  assign ctx_unused = ctx;

  // beats a row
  logic [7:0] row_beats;

  // address side
  logic ar_active_q;
  logic ar_valid_q;
  logic [ADDR_W-1:0] ar_addr_q;
  logic [3:0] ar_len_q;
  logic [ADDR_W-1:0] row_addr_q;
  logic [ADDR_W-1:0] next_addr_q;
  logic [7:0] ar_beats_left_q;
  logic [SIZE_W-1:0] ar_rows_left_q;
  logic [4:0] boundary_room;
  logic [7:0] burst_beats;
  logic row_end;
  logic form_burst;

  // data side
  logic data_active_q;
  logic [BEAT_W-1:0] beat_q;
  logic [GROUP_CNT_W-1:0] groups_left_q;
  logic last_beat_q;
  logic [7:0] data_beats_left_q;
  logic [SIZE_W-1:0] data_rows_left_q;
  logic load;
  logic group_next;
  logic stall_q;

  assign row_beats = 8'((13'(ctx.width) + 13'd15) >> 4);

  // form the next burst of the row
  assign boundary_room = 5'd16 - 5'(next_addr_q[7:4]);
  assign burst_beats = (ar_beats_left_q < 8'(boundary_room)) ? ar_beats_left_q : 8'(boundary_room);
  assign row_end = (burst_beats == ar_beats_left_q);
  assign form_burst = ar_active_q && !ar_valid_q;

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

  always_ff @(posedge clk) begin
    if (pass_start) begin
      row_addr_q <= ctx.base;
      next_addr_q <= ctx.base;
      ar_beats_left_q <= row_beats;
      ar_rows_left_q <= ctx.height;
    end else if (form_burst) begin
      ar_addr_q <= next_addr_q;
      ar_len_q <= 4'(burst_beats - 8'd1);
      if (row_end) begin
        row_addr_q <= row_addr_q + ADDR_W'(ctx.stride);
        next_addr_q <= row_addr_q + ADDR_W'(ctx.stride);
        ar_beats_left_q <= row_beats;
        ar_rows_left_q <= ar_rows_left_q - 12'd1;
      end else begin
        next_addr_q <= next_addr_q + {28'd0, burst_beats, 4'd0};
        ar_beats_left_q <= ar_beats_left_q - burst_beats;
      end
    end
  end

  // load a beat when the current one is used up
  assign load = data_active_q && r_valid
             && ((groups_left_q == '0) || (groups_left_q == GROUP_CNT_W'(1) && pix_take));

  always_ff @(posedge clk) begin
    if (load) begin
      beat_q <= r_data;
    end else if (pix_take) begin
      beat_q <= beat_q >> GROUP_W;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      data_beats_left_q <= row_beats;
      data_rows_left_q <= ctx.height;
    end else if (load) begin
      if (data_beats_left_q == 8'd1) begin
        data_beats_left_q <= row_beats;
        data_rows_left_q <= data_rows_left_q - 12'd1;
      end else begin
        data_beats_left_q <= data_beats_left_q - 8'd1;
      end
    end
  end

  // A group is certain in the next cycle whether or not one is taken in this
  // cycle. The take is left out to keep the stall net off this flag.
  assign group_next = (groups_left_q > GROUP_CNT_W'(1))
                   || r_valid
                   || ((groups_left_q != '0) && last_beat_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      data_active_q <= 1'b0;
      groups_left_q <= '0;
      last_beat_q <= 1'b0;
      stall_q <= 1'b0;
    end else if (pass_start) begin
      data_active_q <= (ctx.height != '0);
      groups_left_q <= '0;
      last_beat_q <= 1'b0;
      stall_q <= (ctx.height != '0);
    end else begin
      stall_q <= data_active_q && !group_next;
      if (load) begin
        groups_left_q <= GROUP_CNT_W'(GROUPS);
        last_beat_q <= (data_rows_left_q == 12'd1) && (data_beats_left_q == 8'd1);
      end else if (pix_take) begin
        groups_left_q <= groups_left_q - GROUP_CNT_W'(1);
        if (last_beat_q && groups_left_q == GROUP_CNT_W'(1)) begin
          data_active_q <= 1'b0;
        end
      end
    end
  end

  assign ar_valid = ar_valid_q;
  assign ar_addr = ar_addr_q;
  assign ar_len = ar_len_q;
  assign r_ready = load;
  assign pix_data = beat_q[GROUP_W-1:0];
  assign rd_stall = stall_q;

endmodule
