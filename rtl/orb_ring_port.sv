// Ring handshake, core side

// Four-phase handshake, one command per request. A command is taken two to
// three cycles after the request edge and answered in the same cycle.
module orb_ring_port (
  input  logic        clk,
  input  logic        rst,

  // ring side, ring_clk domain
  input  logic        ring_req,
  input  logic        ring_reset,

  // core side answer, held for the ring side
  output logic        core_ack,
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
  logic [1:0] settle_q;
  logic [1:0] settle_d;
  logic armed_q;
  logic armed_d;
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

  // The synchronisers read low for two cycles after the core reset whatever
  // the ring side drives, so the request is trusted only after they refill.
  assign settle_d = {settle_q[0], 1'b1};

  // arm once the request has been seen low
  always_comb begin
    armed_d = armed_q;
    if (ring_reset_sync) begin
      armed_d = 1'b0;
    end else if (settle_q[1] && !req_sync) begin
      armed_d = 1'b1;
    end
  end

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

  // control registers
  always_ff @(posedge clk) begin
    if (rst) begin
      settle_q <= 2'b00;
      armed_q <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      settle_q <= settle_d;
      armed_q <= armed_d;
      ack_q <= ack_d;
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
  assign core_ready = armed_q;
  assign core_code = code_q;
  assign core_data = data_q;

endmodule
