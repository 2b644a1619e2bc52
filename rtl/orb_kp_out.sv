// Keypoint and frame-end records, a beat 1 cycle after its request or descriptor beat, one beat per cycle

module orb_kp_out
  import orb_pkg::*;
  import orb_backend_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // core clock, group enable
  input  logic core_clk,
  input  logic group_en,

  // record requests
  input  logic record_valid,
  output logic record_ready,
  input  record_t record_data,

  // descriptor beats of the current keypoint
  input  logic desc_valid,
  output logic desc_ready,
  input  logic [63:0] desc_data,

  // AXI4-Stream, every output from a register
  output logic [63:0] axis_tdata,
  output logic axis_tvalid,
  input  logic axis_tready,
  output logic axis_tlast,

  // frame end accepted
  output logic frame_done,
  output logic [DROPPED_W-1:0] frame_dropped
);

  localparam int KP_COUNT_W = 12;
  localparam logic [2:0] LAST_BEAT = 3'd4;

  logic [2:0] beat_index_q;
  logic [KP_COUNT_W-1:0] kp_count_q;
  logic [DROPPED_W-1:0] dropped_q;
  logic [DROPPED_W:0] dropped_total;
  logic [DROPPED_W-1:0] dropped_sum;
  logic silent_end;
  logic take;
  logic [63:0] header;
  logic [63:0] frame_beat;

  logic beat_valid;
  logic beat_ready;
  logic beat_last;
  logic beat_frame_end;
  logic [63:0] beat_data;

  logic out_valid_q;
  logic [63:0] out_data_q;
  logic out_last_q;
  logic out_frame_end_q;
  logic skid_valid_q;
  logic [63:0] skid_data_q;
  logic skid_last_q;
  logic skid_frame_end_q;
  logic out_free;
  logic [64:0] out_d;

  logic frame_done_q;
  logic [DROPPED_W-1:0] frame_dropped_q;

  // A request is taken with its first beat, and a keypoint's four descriptor beats follow.
  // A level end that does not end the frame has no beat and is taken at once.
  assign silent_end = record_data.job.level_end & ~record_data.job.frame_last;
  assign record_ready = (beat_index_q == 3'd0) & (silent_end | beat_ready);
  assign desc_ready = (beat_index_q != 3'd0) & beat_ready;
  assign take = record_valid & record_ready;

  // keypoint header beat
  assign header = {
    2'b01,
    record_data.job.level,
    record_data.bin,
    record_data.job.y,
    record_data.job.x,
    record_data.job.value,
    record_data.job.tag
  };

  // frame dropped count, saturating
  assign dropped_total = {1'b0, dropped_q} + {1'b0, record_data.job.value};
  assign dropped_sum = dropped_total[DROPPED_W] ? '1 : dropped_total[DROPPED_W-1:0];

  // frame-end beat
  assign frame_beat = {
    2'b10,
    2'b00,
    kp_count_q,
    dropped_sum,
    16'd0,
    record_data.job.tag
  };

  // frame counters
  always_ff @(posedge clk) begin
    if (rst) begin
      kp_count_q <= '0;
      dropped_q <= '0;
    end else if (take) begin
      if (!record_data.job.level_end) begin
        kp_count_q <= kp_count_q + 12'd1;
      end else if (record_data.job.frame_last) begin
        kp_count_q <= '0;
        dropped_q <= '0;
      end else begin
        dropped_q <= dropped_sum;
      end
    end
  end

  // beats: header or frame end, then the descriptor beats
  assign beat_valid = (beat_index_q == 3'd0) ? (record_valid & ~silent_end) : desc_valid;
  assign beat_last = (beat_index_q == 3'd0) ? record_data.job.level_end : (beat_index_q == LAST_BEAT);
  assign beat_frame_end = (beat_index_q == 3'd0) & record_data.job.level_end;
  assign beat_data = (beat_index_q != 3'd0) ? desc_data : (record_data.job.level_end ? frame_beat : header);

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_index_q <= '0;
    end else if (beat_valid && beat_ready) begin
      beat_index_q <= beat_last ? 3'd0 : beat_index_q + 3'd1;
    end
  end

  // output register with a skid register, so tready drives no logic upstream
  assign beat_ready = ~skid_valid_q;
  assign out_free = ~out_valid_q | axis_tready;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid_q <= skid_valid_q | beat_valid;
        skid_valid_q <= 1'b0;
      end else if (beat_valid && beat_ready) begin
        skid_valid_q <= 1'b1;
      end
    end
  end

  // data registers held by clock gates
  assign out_d = skid_valid_q ? {skid_data_q, skid_frame_end_q} : {beat_data, beat_frame_end};

  orb_bank_reg #(
    .WIDTH(65)
  ) u_out (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .group_en(group_en),
    .stall(~out_free),
    .d_i(out_d),
    .q_o({out_data_q, out_frame_end_q})
  );

  // Reset the last flag and load it with a valid beat only, so that tlast is
  // known whenever tvalid is low.
  always_ff @(posedge clk) begin
    if (rst) begin
      out_last_q <= 1'b0;
    end else if (out_free) begin
      out_last_q <= skid_valid_q ? skid_last_q : (beat_valid & beat_last);
    end
  end

  orb_bank_reg #(
    .WIDTH(66)
  ) u_skid (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .group_en(group_en),
    .stall(~(~out_free & beat_valid & beat_ready)),
    .d_i({beat_data, beat_last, beat_frame_end}),
    .q_o({skid_data_q, skid_last_q, skid_frame_end_q})
  );

  assign axis_tdata = out_data_q;
  assign axis_tvalid = out_valid_q;
  assign axis_tlast = out_last_q;

  // frame end accepted, registered to keep tready off the sequencer's paths
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_done_q <= 1'b0;
    end else begin
      frame_done_q <= out_valid_q & axis_tready & out_frame_end_q;
    end
  end

  always_ff @(posedge clk) begin
    if (out_valid_q && axis_tready && out_frame_end_q) begin
      frame_dropped_q <= out_data_q[47:32];
    end
  end

  assign frame_done = frame_done_q;
  assign frame_dropped = frame_dropped_q;

endmodule
