// Candidate writer

// Cell rule, band compaction and quota for one level at a time, one list
// write a cycle; a candidate is in the list 2 cycles after it is taken. A band
// end holds the front end for at least 5 cycles, for one cycle an entry of the
// band (two after the first removal) when a low entry lies in a flagged cell,
// and until the band's quota is ready, 18 cycles after its first candidate. A
// full list compacts the band in the same way before it takes a candidate
// while the band holds low entries in flagged cells. With one or two lanes
// at most one candidate comes a cycle and only slot 0 is used.
module orb_cand_wr
  import orb_pkg::*;
#(
  parameter int NUM_LANES = 1
) (
  input  logic clk,
  input  logic rst,

  // front end
  input  logic stall,
  input  logic [1:0] cand_valid,
  input  cand_t cand0,
  input  cand_t cand1,
  input  logic cand_level_end,
  output logic list_stall,

  // level of the list being filled
  input  logic [6:0] level_bands,
  output logic level_done,
  output logic [11:0] level_count,
  output logic [15:0] level_dropped,

  // list port
  output logic mem_ce,
  output logic mem_we,
  output logic [10:0] mem_addr,
  output logic [38:0] mem_wdata,
  input  logic [38:0] mem_rdata
);

  typedef enum logic [2:0] {
    RUN,
    CHECK,
    COMPACT,
    QUOTA,
    TRIM,
    DROP,
    SETTLE,
    FINAL
  } state_t;

  // FIFO entry {is_cand, level_end, cand}
  localparam int ENTRY_W = 41;
  localparam int SLOTS = (NUM_LANES > 2) ? 2 : 1;

  // The flag rises at an occupancy (count plus push) of ALMOST_FULL, from a
  // count of at most ALMOST_FULL - 1, and the candidates taken in that cycle
  // are pushed in the next: 8 entries for two slots, 4 for one.
  localparam int ALMOST_FULL = 2 * SLOTS + 1;
  localparam int FIFO_DEPTH = ALMOST_FULL - 1 + 2 * SLOTS;

  // input stage
  logic take_q;
  logic in_end_q;
  logic taken_end;
  logic [1:0] push_count;
  logic [ENTRY_W-1:0] push_data0;
  logic [ENTRY_W-1:0] push_data1;

  // FIFO head
  logic head_valid;
  logic [ENTRY_W-1:0] head_data;
  logic head_is_cand;
  logic head_end;
  cand_t head_cand;
  logic [5:0] head_band;
  logic [5:0] head_cell;
  logic head_rejected;
  logic head_in_band;
  logic make_room;
  logic write_slot;
  logic pop;
  logic [3:0] fifo_count;
  logic [4:0] occupancy;

  // level and band state
  state_t state_q;
  state_t state_d;
  logic band_valid_q;
  logic band_valid_d;
  logic [5:0] band_q;
  logic [5:0] band_d;
  logic [11:0] band_start_q;
  logic [11:0] band_start_d;
  logic [11:0] wr_ptr_q;
  logic [11:0] wr_ptr_d;
  logic [15:0] dropped_q;
  logic [15:0] dropped_d;
  logic [63:0] flag_high_q;
  logic [63:0] flag_high_d;
  logic [63:0] flag_low_q;
  logic [63:0] flag_low_d;
  logic removable_q;
  logic removable_d;
  logic early_q;
  logic early_d;
  logic level_end_q;
  logic level_end_d;
  logic [12:0] over_q;
  logic [12:0] over_d;
  logic [16:0] dropped_sum;
  logic [15:0] dropped_inc;
  logic list_stall_q;
  logic div_start;
  logic div_done;
  logic [11:0] quota;
  logic append;

  // compaction
  logic [11:0] read_idx_q;
  logic [11:0] read_idx_d;
  logic reads_left;
  logic compact_done;
  logic [11:0] keep_idx_q;
  logic [11:0] keep_idx_d;
  logic shifted_q;
  logic shifted_d;
  logic read_pending_q;
  logic data_valid_q;
  cand_t data_q;
  logic keep_q;
  logic write_now;
  logic read_now;

  // register the inputs every cycle so the stall reaches one flop only
  always_ff @(posedge clk) begin
    if (rst) begin
      take_q <= 1'b0;
      in_end_q <= 1'b0;
    end else begin
      take_q <= ~stall;
      in_end_q <= cand_level_end;
    end
  end

  assign taken_end = in_end_q & take_q;

  // form FIFO entries, level end on the last candidate or alone
  if (SLOTS == 2) begin : g_two_slots
    logic [1:0] in_valid_q;
    cand_t in_cand0_q;
    cand_t in_cand1_q;
    logic [1:0] taken;

    always_ff @(posedge clk) begin
      if (rst) begin
        in_valid_q <= '0;
      end else begin
        in_valid_q <= cand_valid;
      end
    end

    always_ff @(posedge clk) begin
      in_cand0_q <= cand0;
      in_cand1_q <= cand1;
    end

    assign taken = in_valid_q & {2{take_q}};

    always_comb begin
      push_count = 2'd0;
      push_data0 = '0;
      push_data1 = '0;
      unique case (taken)
        2'b01: begin
          push_count = 2'd1;
          push_data0 = {1'b1, taken_end, in_cand0_q};
        end
        2'b10: begin
          push_count = 2'd1;
          push_data0 = {1'b1, taken_end, in_cand1_q};
        end
        2'b11: begin
          push_count = 2'd2;
          push_data0 = {1'b1, 1'b0, in_cand0_q};
          push_data1 = {1'b1, taken_end, in_cand1_q};
        end
        default: begin
          if (taken_end) begin
            push_count = 2'd1;
            push_data0 = {1'b0, 1'b1, 39'd0};
          end
        end
      endcase
    end
  end else begin : g_one_slot
    // the front end leaves slot 1 empty with one or two lanes
    logic in_valid_q;
    cand_t in_cand_q;
    logic taken;
    logic slot1_unused;

    assign slot1_unused = cand_valid[1] | (|cand1);

    always_ff @(posedge clk) begin
      if (rst) begin
        in_valid_q <= 1'b0;
      end else begin
        in_valid_q <= cand_valid[0];
      end
    end

    always_ff @(posedge clk) begin
      in_cand_q <= cand0;
    end

    assign taken = in_valid_q & take_q;

    // a level end alone carries the last register contents, which no
    // state reads
    always_comb begin
      push_count = {1'b0, taken | taken_end};
      push_data0 = {taken, taken_end, in_cand_q};
      push_data1 = '0;
    end
  end

  orb_cand_fifo #(
    .WIDTH(ENTRY_W),
    .DEPTH(FIFO_DEPTH),
    .SLOTS(SLOTS)
  ) u_fifo (
    .clk(clk),
    .rst(rst),
    .push_count(push_count),
    .push_data0(push_data0),
    .push_data1(push_data1),
    .head_valid(head_valid),
    .head_data(head_data),
    .pop(pop),
    .count(fifo_count)
  );

  assign head_is_cand = head_data[40];
  assign head_end = head_data[39];
  assign head_cand = head_data[38:0];
  assign head_band = head_cand.y[10:5];
  assign head_cell = head_cand.x[10:5];

  // dropped count plus the excess
  assign dropped_sum = {1'b0, dropped_q} + {5'd0, over_q[11:0]};

  // dropped count plus one, saturating
  assign dropped_inc = (&dropped_q) ? dropped_q : dropped_q + 16'd1;

  // quota of the current band
  orb_quota_div u_quota (
    .clk(clk),
    .rst(rst),
    .start(div_start),
    .band(band_d),
    .bands(level_bands),
    .done(div_done),
    .quota(quota)
  );

  // compaction decision on the registered read word
  assign write_now = (state_q == COMPACT) & data_valid_q & keep_q & shifted_q;
  assign reads_left = read_idx_q != wr_ptr_q;
  assign read_now = (state_q == COMPACT) & ~write_now & reads_left;

  // every read of the band decided: none left to issue and none in flight
  assign compact_done = ~reads_left & ~read_pending_q & ~data_valid_q;

  // a low candidate in a flagged cell never takes a place
  assign head_rejected = ~head_cand.high & flag_high_q[head_cell];
  assign head_in_band = ~(band_valid_q & (head_band != band_q));
  assign write_slot = (state_q == RUN) & head_valid & head_is_cand & ~wr_ptr_q[11] & head_in_band;
  assign append = write_slot & ~head_rejected;

  // Before a full list drops a candidate, it gives up the band's low entries
  // in flagged cells; the head's own flag counts, and at least one entry goes.
  assign make_room = head_valid & head_is_cand & band_valid_q & wr_ptr_q[11] & head_in_band & ~head_rejected
                     & (removable_q | (head_cand.high & flag_low_q[head_cell]));

  // Whether the band holds low entries in flagged cells, kept up to date
  // without a 64-bit reduction: only a high head can flag a cell that holds
  // low entries, and every compaction and band end removes them all.
  always_comb begin
    removable_d = removable_q;
    if ((state_q == RUN) & head_valid & head_is_cand & head_cand.high & band_valid_q & head_in_band
        & flag_low_q[head_cell]) begin
      removable_d = 1'b1;
    end
    if (state_q == SETTLE) begin
      removable_d = 1'b0;
    end
    if ((state_q == COMPACT) & compact_done) begin
      removable_d = 1'b0;
    end
  end

  // writer control
  always_comb begin
    state_d = state_q;
    band_valid_d = band_valid_q;
    band_d = band_q;
    band_start_d = band_start_q;
    wr_ptr_d = wr_ptr_q;
    dropped_d = dropped_q;
    flag_high_d = flag_high_q;
    flag_low_d = flag_low_q;
    level_end_d = level_end_q;
    early_d = early_q;
    over_d = over_q;
    read_idx_d = read_idx_q;
    keep_idx_d = keep_idx_q;
    shifted_d = shifted_q;
    div_start = 1'b0;
    pop = 1'b0;

    unique case (state_q)
      RUN: begin
        // the first candidate opens its band, which neither of the holds
        // below can meet, so the divider start does not wait for them
        if (head_valid & head_is_cand & !band_valid_q) begin
          band_valid_d = 1'b1;
          band_d = head_band;
          band_start_d = wr_ptr_q;
          div_start = 1'b1;
        end

        if (head_valid) begin
          if (head_is_cand & band_valid_q & (head_band != band_q)) begin
            // band end before a candidate of a later band
            state_d = CHECK;
            level_end_d = 1'b0;
          end else if (make_room) begin
            // compact early, then take the same head again
            state_d = CHECK;
            early_d = 1'b1;
            if (head_cand.high) begin
              flag_high_d[head_cell] = 1'b1;
            end
          end else begin
            pop = 1'b1;
            if (head_is_cand) begin
              if (head_cand.high) begin
                flag_high_d[head_cell] = 1'b1;
              end
              if (append) begin
                wr_ptr_d = wr_ptr_q + 12'd1;
                if (!head_cand.high) begin
                  flag_low_d[head_cell] = 1'b1;
                end
              end else if (!head_rejected) begin
                dropped_d = dropped_inc;
              end
            end
            if (head_end) begin
              level_end_d = 1'b1;
              state_d = (head_is_cand | band_valid_q) ? CHECK : FINAL;
            end
          end
        end
      end

      CHECK: begin
        read_idx_d = band_start_q;
        keep_idx_d = band_start_q;
        shifted_d = 1'b0;
        state_d = removable_q ? COMPACT : QUOTA;
      end

      COMPACT: begin
        if (compact_done) begin
          wr_ptr_d = keep_idx_q;
          flag_low_d = flag_low_q & ~flag_high_q;
          early_d = 1'b0;
          state_d = early_q ? RUN : QUOTA;
        end
        if (data_valid_q) begin
          if (keep_q) begin
            keep_idx_d = keep_idx_q + 12'd1;
          end else begin
            shifted_d = 1'b1;
          end
        end
        if (read_now) begin
          read_idx_d = read_idx_q + 12'd1;
        end
      end

      QUOTA: begin
        over_d = {1'b0, wr_ptr_q} - {1'b0, quota};
        if (div_done) begin
          state_d = TRIM;
        end
      end

      // entries beyond the quota are cut, and over_q keeps their number; the
      // quotient holds until the next band opens
      TRIM: begin
        over_d = '0;
        if (!over_q[12] && (over_q != 13'd0)) begin
          over_d = over_q;
          wr_ptr_d = quota;
        end
        state_d = DROP;
      end

      // count them, saturating
      DROP: begin
        dropped_d = dropped_sum[16] ? 16'hFFFF : dropped_sum[15:0];
        state_d = SETTLE;
      end

      SETTLE: begin
        flag_high_d = '0;
        flag_low_d = '0;
        band_valid_d = 1'b0;
        state_d = level_end_q ? FINAL : RUN;
      end

      FINAL: begin
        wr_ptr_d = '0;
        dropped_d = '0;
        level_end_d = 1'b0;
        state_d = RUN;
      end

      default: begin
        state_d = RUN;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= RUN;
      band_valid_q <= 1'b0;
      wr_ptr_q <= '0;
      dropped_q <= '0;
      flag_high_q <= '0;
      flag_low_q <= '0;
      removable_q <= 1'b0;
      early_q <= 1'b0;
      level_end_q <= 1'b0;
      read_pending_q <= 1'b0;
      data_valid_q <= 1'b0;
      list_stall_q <= 1'b0;
    end else begin
      state_q <= state_d;
      band_valid_q <= band_valid_d;
      wr_ptr_q <= wr_ptr_d;
      dropped_q <= dropped_d;
      flag_high_q <= flag_high_d;
      flag_low_q <= flag_low_d;
      removable_q <= removable_d;
      early_q <= early_d;
      level_end_q <= level_end_d;
      read_pending_q <= read_now;
      data_valid_q <= read_pending_q;
      list_stall_q <= (occupancy >= 5'(ALMOST_FULL)) | (state_d != RUN);
    end
  end

  always_ff @(posedge clk) begin
    band_q <= band_d;
    band_start_q <= band_start_d;
    over_q <= over_d;
    read_idx_q <= read_idx_d;
    keep_idx_q <= keep_idx_d;
    shifted_q <= shifted_d;
    // the read word is used only in the cycle after its read returns
    data_q <= mem_rdata;
    keep_q <= mem_rdata[38] | ~flag_high_q[mem_rdata[10:5]];
  end

  // FIFO and input stage together, so the flag holds the front end before
  // the two candidates of each of the next two cycles can overflow the FIFO
  assign occupancy = {1'b0, fifo_count} + 5'(push_count);
  assign list_stall = list_stall_q;

  // A rejected candidate is still written to the first free place, where the
  // next append overwrites it, to keep the flag lookup off the macro inputs.
  always_comb begin
    mem_ce = write_slot | write_now | read_now;
    mem_we = write_slot | write_now;
    mem_addr = wr_ptr_q[10:0];
    mem_wdata = head_cand;
    if (write_now) begin
      mem_addr = keep_idx_q[10:0];
      mem_wdata = data_q;
    end else if (read_now) begin
      mem_addr = read_idx_q[10:0];
    end
  end

  // level result
  assign level_done = state_q == FINAL;
  assign level_count = wr_ptr_q;
  assign level_dropped = dropped_q;

endmodule
