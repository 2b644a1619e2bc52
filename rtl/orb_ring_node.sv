// Register ring node

// Forwards a byte one ring_clk cycle after it arrives. A request addressed
// to this node is answered three cycles after its last byte for a register,
// and after the core handshake for PUSH and STATUS.
module orb_ring_node
  import orb_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // ring bytes
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  // handshake to the core
  output logic        ring_req,
  output logic        ring_reset,
  output logic        ring_push,
  output frame_desc_t ring_desc,
  input  logic        core_ack,
  input  logic        core_refuse,
  input  logic        core_ready,
  input  logic [2:0]  core_code,
  input  logic [31:0] core_data
);

  // register map
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_THRESH = 8'h01;
  localparam logic [7:0] ADDR_FRAME_BASE_LO = 8'h02;
  localparam logic [7:0] ADDR_FRAME_BASE_HI = 8'h03;
  localparam logic [7:0] ADDR_SCRATCH_BASE_LO = 8'h04;
  localparam logic [7:0] ADDR_SCRATCH_BASE_HI = 8'h05;
  localparam logic [7:0] ADDR_SIZE = 8'h06;
  localparam logic [7:0] ADDR_STRIDE = 8'h07;
  localparam logic [7:0] ADDR_TAG = 8'h08;
  localparam logic [7:0] ADDR_BUDGET01 = 8'h09;
  localparam logic [7:0] ADDR_BUDGET23 = 8'h0A;
  localparam logic [7:0] ADDR_BUDGET45 = 8'h0B;
  localparam logic [7:0] ADDR_BUDGET67 = 8'h0C;
  localparam logic [7:0] ADDR_PUSH = 8'h10;
  localparam logic [7:0] ADDR_STATUS = 8'h11;
  localparam logic [31:0] BLOCK_ID = 32'h4F52_4201;

  // response status
  localparam logic [5:0] STATUS_OK = 6'd0;
  localparam logic [5:0] STATUS_BAD_ADDRESS = 6'd1;
  localparam logic [5:0] STATUS_BAD_DESCRIPTOR = 6'd2;
  localparam logic [5:0] STATUS_CORE_RESET = 6'd4;

  // descriptor limits
  localparam logic [SIZE_W-1:0] SIZE_MIN = 12'd16;
  localparam logic [SIZE_W-1:0] SIZE_MAX = 12'd2048;
  localparam logic [BUDGET_W-1:0] BUDGET_MAX = 9'd256;

  localparam int PACKET_BYTES = 6;

  // bases and stride are multiples of 16 in a pushed descriptor
  localparam int ALIGN = 4;

  typedef enum logic [2:0] {
    EX_IDLE,
    EX_DECODE,
    EX_START,
    EX_WAIT,
    EX_SEND
  } exec_state_t;

  // receive side
  logic [2:0] rx_count_q;
  logic rx_forward_q;
  logic rx_local_q;
  logic rx_write_q;
  logic [7:0] rx_addr_q;
  logic [31:0] rx_data_q;
  logic rx_header;
  logic header_local;
  logic forward;
  logic packet_end;

  // execution
  exec_state_t exec_q;
  exec_state_t exec_d;
  logic [5:0] resp_status_q;
  logic [5:0] resp_status_d;
  logic [31:0] resp_data_q;
  logic [31:0] resp_data_d;
  logic [2:0] tx_count_q;
  logic send;
  logic [7:0] tx_byte;

  // handshake
  logic ack_sync;
  logic refuse_sync;
  logic ready_sync;
  logic [1:0] wait_q;
  logic req_q;
  logic req_d;
  logic push_sel_q;
  logic push_sel_d;
  logic push_q;
  logic load_hold;
  frame_desc_t desc_q;
  logic reset_q;

  // registers
  logic [7:0] thr_high_q;
  logic [7:0] thr_low_q;
  logic [31:0] frame_base_lo_q;
  logic [7:0] frame_base_hi_q;
  logic [31:0] scratch_base_lo_q;
  logic [7:0] scratch_base_hi_q;
  logic [SIZE_W-1:0] width_q;
  logic [SIZE_W-1:0] height_q;
  logic [STRIDE_W-1:0] stride_q;
  logic [TAG_W-1:0] tag_q;
  logic [NUM_LEVELS-1:0][BUDGET_W-1:0] budget_q;
  logic reg_write;
  logic [31:0] read_data;
  logic read_ok;
  frame_desc_t desc_now;
  logic desc_ok;
  logic budgets_ok;

  // output
  logic [7:0] out_data_q;
  logic out_valid_q;

  // classify the header byte
  assign rx_header = (rx_count_q == 3'd0);
  assign header_local = ring_in_data[7] && (ring_in_data[5:0] == 6'd0);
  assign forward = ring_in_valid && (rx_header ? !header_local : rx_forward_q);
  assign packet_end = ring_in_valid && (rx_count_q == 3'(PACKET_BYTES - 1));

  // receive a packet
  always_ff @(posedge clk) begin
    if (rst) begin
      rx_count_q <= '0;
      rx_forward_q <= 1'b0;
      rx_local_q <= 1'b0;
    end else if (ring_in_valid) begin
      rx_count_q <= packet_end ? 3'd0 : rx_count_q + 3'd1;
      if (rx_header) begin
        rx_forward_q <= !header_local;
        rx_local_q <= header_local;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ring_in_valid && rx_local_q) begin
      case (rx_count_q)
        3'd1: rx_addr_q <= ring_in_data;
        3'd2: rx_data_q[7:0] <= ring_in_data;
        3'd3: rx_data_q[15:8] <= ring_in_data;
        3'd4: rx_data_q[23:16] <= ring_in_data;
        3'd5: rx_data_q[31:24] <= ring_in_data;
        default: ;
      endcase
    end
    if (ring_in_valid && rx_header && header_local) begin
      rx_write_q <= ring_in_data[6];
    end
  end

  // descriptor from the registers
  assign desc_now.frame_base = {frame_base_hi_q, frame_base_lo_q};
  assign desc_now.scratch_base = {scratch_base_hi_q, scratch_base_lo_q};
  assign desc_now.width = width_q;
  assign desc_now.height = height_q;
  assign desc_now.stride = stride_q;
  assign desc_now.tag = tag_q;
  assign desc_now.budget = budget_q;
  assign desc_now.thr_high = thr_high_q;
  assign desc_now.thr_low = thr_low_q;

  // check the descriptor before it crosses
  always_comb begin
    budgets_ok = 1'b1;
    for (int i = 0; i < NUM_LEVELS; i++) begin
      if (budget_q[i] > BUDGET_MAX) begin
        budgets_ok = 1'b0;
      end
    end
  end

  assign desc_ok = (width_q >= SIZE_MIN) && (width_q <= SIZE_MAX)
                && (height_q >= SIZE_MIN) && (height_q <= SIZE_MAX)
                && (frame_base_lo_q[3:0] == 4'd0)
                && (scratch_base_lo_q[3:0] == 4'd0)
                && (stride_q[3:0] == 4'd0)
                && (stride_q >= STRIDE_W'(width_q))
                && budgets_ok
                && (thr_low_q != 8'd0)
                && (thr_low_q <= thr_high_q);

  // read the registers
  always_comb begin
    read_ok = 1'b1;
    read_data = '0;
    case (rx_addr_q)
      ADDR_ID: read_data = BLOCK_ID;
      ADDR_THRESH: read_data = {16'd0, thr_low_q, thr_high_q};
      ADDR_FRAME_BASE_LO: read_data = frame_base_lo_q;
      ADDR_FRAME_BASE_HI: read_data = {24'd0, frame_base_hi_q};
      ADDR_SCRATCH_BASE_LO: read_data = scratch_base_lo_q;
      ADDR_SCRATCH_BASE_HI: read_data = {24'd0, scratch_base_hi_q};
      ADDR_SIZE: read_data = {4'd0, height_q, 4'd0, width_q};
      ADDR_STRIDE: read_data = {16'd0, stride_q};
      ADDR_TAG: read_data = {16'd0, tag_q};
      ADDR_BUDGET01: read_data = {7'd0, budget_q[1], 7'd0, budget_q[0]};
      ADDR_BUDGET23: read_data = {7'd0, budget_q[3], 7'd0, budget_q[2]};
      ADDR_BUDGET45: read_data = {7'd0, budget_q[5], 7'd0, budget_q[4]};
      ADDR_BUDGET67: read_data = {7'd0, budget_q[7], 7'd0, budget_q[6]};
      default: read_ok = 1'b0;
    endcase
  end

  // execute a request
  always_comb begin
    exec_d = exec_q;
    resp_status_d = resp_status_q;
    resp_data_d = resp_data_q;
    req_d = req_q;
    push_sel_d = push_sel_q;
    reg_write = 1'b0;
    load_hold = 1'b0;
    case (exec_q)
      EX_IDLE: begin
        if (packet_end && rx_local_q) begin
          exec_d = EX_DECODE;
        end
      end
      EX_DECODE: begin
        resp_status_d = STATUS_OK;
        resp_data_d = '0;
        exec_d = EX_SEND;
        if (rx_write_q) begin
          if (rx_addr_q == ADDR_PUSH) begin
            if (desc_ok) begin
              push_sel_d = 1'b1;
              exec_d = EX_START;
            end else begin
              resp_status_d = STATUS_BAD_DESCRIPTOR;
            end
          end else if (read_ok && rx_addr_q != ADDR_ID) begin
            reg_write = 1'b1;
          end else begin
            resp_status_d = STATUS_BAD_ADDRESS;
          end
        end else begin
          if (rx_addr_q == ADDR_STATUS) begin
            push_sel_d = 1'b0;
            exec_d = EX_START;
          end else if (read_ok) begin
            resp_data_d = read_data;
          end else begin
            resp_status_d = STATUS_BAD_ADDRESS;
          end
        end
      end
      EX_START: begin
        if (!ready_sync) begin
          resp_status_d = STATUS_CORE_RESET;
          exec_d = EX_SEND;
        end else if (!ack_sync && !refuse_sync) begin
          load_hold = 1'b1;
          req_d = 1'b1;
          exec_d = EX_WAIT;
        end
      end
      EX_WAIT: begin
        if (ack_sync) begin
          resp_status_d = 6'(core_code);
          resp_data_d = (core_code == 3'd0) ? core_data : 32'd0;
          req_d = 1'b0;
          exec_d = EX_SEND;
        end else if (refuse_sync || (wait_q == 2'd2 && !ready_sync)) begin
          resp_status_d = STATUS_CORE_RESET;
          req_d = 1'b0;
          exec_d = EX_SEND;
        end
      end
      EX_SEND: begin
        if (send && tx_count_q == 3'(PACKET_BYTES - 1)) begin
          exec_d = EX_IDLE;
        end
      end
      default: begin
        exec_d = EX_IDLE;
      end
    endcase
  end

  // The ready flag counts from the third cycle after the request rises. Its
  // synchroniser then holds a sample taken a cycle after the rise, so a low
  // flag shows a core reset that the core sees the request after, and the
  // core refuses the request instead of taking it.
  always_ff @(posedge clk) begin
    if (rst) begin
      exec_q <= EX_IDLE;
      req_q <= 1'b0;
      wait_q <= '0;
      tx_count_q <= '0;
    end else begin
      exec_q <= exec_d;
      req_q <= req_d;
      if (exec_q != EX_WAIT) begin
        wait_q <= '0;
      end else if (wait_q != 2'd2) begin
        wait_q <= wait_q + 2'd1;
      end
      if (exec_q != EX_SEND) begin
        tx_count_q <= '0;
      end else if (send) begin
        tx_count_q <= tx_count_q + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    push_sel_q <= push_sel_d;
    resp_status_q <= resp_status_d;
    resp_data_q <= resp_data_d;
  end

  // write a register
  always_ff @(posedge clk) begin
    if (rst) begin
      thr_high_q <= 8'd20;
      thr_low_q <= 8'd7;
      frame_base_lo_q <= '0;
      frame_base_hi_q <= '0;
      scratch_base_lo_q <= '0;
      scratch_base_hi_q <= '0;
      width_q <= '0;
      height_q <= '0;
      stride_q <= '0;
      tag_q <= '0;
      budget_q <= {NUM_LEVELS{9'd256}};
    end else if (reg_write) begin
      case (rx_addr_q)
        ADDR_THRESH: begin
          thr_high_q <= rx_data_q[7:0];
          thr_low_q <= rx_data_q[15:8];
        end
        ADDR_FRAME_BASE_LO: frame_base_lo_q <= rx_data_q;
        ADDR_FRAME_BASE_HI: frame_base_hi_q <= rx_data_q[7:0];
        ADDR_SCRATCH_BASE_LO: scratch_base_lo_q <= rx_data_q;
        ADDR_SCRATCH_BASE_HI: scratch_base_hi_q <= rx_data_q[7:0];
        ADDR_SIZE: begin
          width_q <= rx_data_q[11:0];
          height_q <= rx_data_q[27:16];
        end
        ADDR_STRIDE: stride_q <= rx_data_q[15:0];
        ADDR_TAG: tag_q <= rx_data_q[15:0];
        ADDR_BUDGET01: begin
          budget_q[0] <= rx_data_q[8:0];
          budget_q[1] <= rx_data_q[24:16];
        end
        ADDR_BUDGET23: begin
          budget_q[2] <= rx_data_q[8:0];
          budget_q[3] <= rx_data_q[24:16];
        end
        ADDR_BUDGET45: begin
          budget_q[4] <= rx_data_q[8:0];
          budget_q[5] <= rx_data_q[24:16];
        end
        ADDR_BUDGET67: begin
          budget_q[6] <= rx_data_q[8:0];
          budget_q[7] <= rx_data_q[24:16];
        end
        default: ;
      endcase
    end
  end

  // synchronise the core answer
  orb_sync u_sync_ack (
    .clk_i(clk),
    .rst_i(rst),
    .d_i(core_ack),
    .q_o(ack_sync)
  );

  orb_sync u_sync_refuse (
    .clk_i(clk),
    .rst_i(rst),
    .d_i(core_refuse),
    .q_o(refuse_sync)
  );

  orb_sync u_sync_ready (
    .clk_i(clk),
    .rst_i(rst),
    .d_i(core_ready),
    .q_o(ready_sync)
  );

  // Holding registers keep no reset, so a ring reset in mid-request leaves
  // the copy stable while the core may still be reading it.
  always_ff @(posedge clk) begin
    if (load_hold) begin
      push_q <= push_sel_q;
      desc_q.frame_base[ADDR_W-1:ALIGN] <= desc_now.frame_base[ADDR_W-1:ALIGN];
      desc_q.scratch_base[ADDR_W-1:ALIGN] <= desc_now.scratch_base[ADDR_W-1:ALIGN];
      desc_q.width <= desc_now.width;
      desc_q.height <= desc_now.height;
      desc_q.stride[STRIDE_W-1:ALIGN] <= desc_now.stride[STRIDE_W-1:ALIGN];
      desc_q.tag <= desc_now.tag;
      desc_q.budget <= desc_now.budget;
      desc_q.thr_high <= desc_now.thr_high;
      desc_q.thr_low <= desc_now.thr_low;
    end
  end

  // A PUSH passes the check only with these bits 0, so they are not held.
  assign desc_q.frame_base[ALIGN-1:0] = '0;
  assign desc_q.scratch_base[ALIGN-1:0] = '0;
  assign desc_q.stride[ALIGN-1:0] = '0;

  // registered copy of the ring reset for the core
  always_ff @(posedge clk) begin
    reset_q <= rst;
  end

  // response bytes
  always_comb begin
    case (tx_count_q)
      3'd0: tx_byte = {1'b0, rx_write_q, resp_status_q};
      3'd1: tx_byte = rx_addr_q;
      3'd2: tx_byte = resp_data_q[7:0];
      3'd3: tx_byte = resp_data_q[15:8];
      3'd4: tx_byte = resp_data_q[23:16];
      default: tx_byte = resp_data_q[31:24];
    endcase
  end

  // Forwarded bytes take the output first. A response goes out only while
  // nothing is forwarded, since the ring carries one request at a time.
  assign send = (exec_q == EX_SEND) && !forward;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= forward || send;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_data_q <= '0;
    end else if (forward && rx_header && ring_in_data[7]) begin
      out_data_q <= {ring_in_data[7:6], ring_in_data[5:0] - 6'd1};
    end else if (forward) begin
      out_data_q <= ring_in_data;
    end else if (send) begin
      out_data_q <= tx_byte;
    end
  end

  assign ring_out_data = out_data_q;
  assign ring_out_valid = out_valid_q;
  assign ring_req = req_q;
  assign ring_reset = reset_q;
  assign ring_push = push_q;
  assign ring_desc = desc_q;

endmodule
