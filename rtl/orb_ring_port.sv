// Ring handshake, core side

// Four-phase handshake, one command per request. A command is taken, or a
// request that was already high when the core left reset is refused, three
// to four cycles after the request edge. A taken command is answered by the
// acknowledge in the same cycle, a refused one by the refusal flag.
module orb_ring_port (
  input  logic        clk,
  input  logic        rst,

  // ring side, ring_clk domain
  input  logic        ring_req,
  input  logic        ring_reset,

  // core side answer, held for the ring side
  output logic        core_ack,
  output logic        core_refuse,
  output logic        core_ready,
  output logic [2:0]  core_code,
  output logic [31:0] core_data,

  // command to the sequencer
  output logic        cmd_valid,
  input  logic [2:0]  answer_code,
  input  logic [31:0] answer_data
);

  logic req_sync;
  logic ring_reset_sync;
  logic [2:0] settle_q;
  logic [2:0] settle_d;
  logic armed_q;
  logic armed_d;
  logic refuse;
  logic refuse_q;
  logic refuse_d;
  logic ack_q;
  logic ack_d;
  logic [2:0] code_q;
  logic [31:0] data_q;

  // synchronise request and ring reset
  orb_sync u_sync_req (
    .clk_i(clk),
    .rst_i(rst),
    .d_i(ring_req),
    .q_o(req_sync)
  );

  orb_sync u_sync_ring_reset (
    .clk_i(clk),
    .rst_i(rst),
    .d_i(ring_reset),
    .q_o(ring_reset_sync)
  );

  // The ready flag rises in the first cycle out of reset, and the request is
  // read from a sample taken one cycle later. A ring side that saw the flag
  // low therefore knows that the core reads its request only after then.
  assign settle_d = {settle_q[1:0], 1'b1};

  // arm once the request has been seen low
  always_comb begin
    armed_d = armed_q;
    if (ring_reset_sync) begin
      armed_d = 1'b0;
    end else if (settle_q[2] && !req_sync) begin
      armed_d = 1'b1;
    end
  end

  // A request already high when the core settles may have been raised before
  // the reset, so it is refused and never taken. The refusal has a flag of
  // its own: the answer registers may still be read for a command taken just
  // before the reset, and they keep that answer through the reset.
  assign refuse = settle_q[2] && !armed_q && req_sync && !refuse_q && !ring_reset_sync;

  // take a command on a new request
  assign cmd_valid = armed_q && req_sync && !ack_q && !ring_reset_sync;

  // acknowledge until the request falls
  always_comb begin
    ack_d = ack_q;
    if (ring_reset_sync) begin
      ack_d = 1'b0;
    end else if (cmd_valid) begin
      ack_d = 1'b1;
    end else if (!req_sync) begin
      ack_d = 1'b0;
    end
  end

  // refuse until the request falls
  always_comb begin
    refuse_d = refuse_q;
    if (ring_reset_sync) begin
      refuse_d = 1'b0;
    end else if (refuse) begin
      refuse_d = 1'b1;
    end else if (!req_sync) begin
      refuse_d = 1'b0;
    end
  end

  // control registers
  always_ff @(posedge clk) begin
    if (rst) begin
      settle_q <= '0;
      armed_q <= 1'b0;
      ack_q <= 1'b0;
      refuse_q <= 1'b0;
    end else begin
      settle_q <= settle_d;
      armed_q <= armed_d;
      ack_q <= ack_d;
      refuse_q <= refuse_d;
    end
  end

  // answer holding registers, loaded while the acknowledge is low
  always_ff @(posedge clk) begin
    if (cmd_valid) begin
      code_q <= answer_code;
      data_q <= answer_data;
    end
  end

  assign core_ack = ack_q;
  assign core_refuse = refuse_q;
  assign core_ready = settle_q[0];
  assign core_code = code_q;
  assign core_data = data_q;

endmodule
