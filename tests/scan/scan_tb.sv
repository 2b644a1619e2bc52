// Scan chain flush bench

`timescale 1ns/10ps

module scan_tb;

  `include "scan_params.svh"

  // shift at 100 MHz on both clocks (specification modes)
  localparam real PERIOD_NS = 10.0;
  localparam real RING_OFFSET_NS = 3.3;
  localparam int PROGRESS_CYCLES = 1000;

  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;
  logic scan_en;
  logic test_mode;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  `include "scan_dut.svh"

  // per chain state
  logic [31:0] lfsr [CHAINS];
  logic sent [CHAINS][CYCLES];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int cycle [2];
  logic done [2];

  // Step a chain's sequence by one bit (Galois LFSR, x^32 + x^22 + x^2 + x + 1)
  function automatic logic [31:0] lfsr_next(logic [31:0] state);
    return state[0] ? (state >> 1) ^ 32'h8020_0003 : state >> 1;
  endfunction

  // Check the chain's output, then drive its next input bit
  task automatic shift_chain(int chain, int now);
    logic expected;
    if (now >= chain_length(chain)) begin
      // odd chains invert, since each SDFH stage gives QN
      expected = sent[chain][now - chain_length(chain)] ^ chain_length(chain) % 2;
      compared[chain]++;
      if (scan_out[chain] !== expected) begin
        if (mismatches[chain] == 0)
          first_mismatch[chain] = now;
        mismatches[chain]++;
      end
    end
    lfsr[chain] = lfsr_next(lfsr[chain]);
    sent[chain][now] = lfsr[chain][0];
    scan_in[chain] = lfsr[chain][0];
  endtask

  // Sample and drive on the falling edge of each chain's clock
  task automatic clock_edge(int domain);
    if (done[domain])
      return;
    for (int chain = 0; chain < CHAINS; chain++)
      if (chain_clock(chain) == domain)
        shift_chain(chain, cycle[domain]);
    cycle[domain]++;
    if (cycle[domain] % PROGRESS_CYCLES == 0) begin
      $display("scan: %0s cycle %0d of %0d", domain ? "ring_clk" : "clk", cycle[domain], CYCLES);
      $fflush;
    end
    if (cycle[domain] == CYCLES)
      done[domain] = 1'b1;
  endtask

  always @(negedge clk)
    clock_edge(0);

  always @(negedge ring_clk)
    clock_edge(1);

  // clocks
  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_OFFSET_NS);
    forever #(PERIOD_NS / 2) ring_clk = ~ring_clk;
  end

  // Hold shift mode with resets released and the synchronisers bypassed
  initial begin
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    scan_en = 1'b1;
    test_mode = 1'b1;
    scan_in = '0;
    cycle[0] = 0;
    cycle[1] = 0;
    done[0] = 1'b0;
    done[1] = 1'b0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1234_5678 ^ (chain * 32'h9e37_79b9);
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end
    $display("scan: %0d chains, %0d cycles a clock", CHAINS, CYCLES);
    $fflush;
  end

  // verdict
  initial begin
    bit failed;
    wait (done[0] && done[1]);
    failed = 1'b0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0 && compared[chain] > 0)
        $display("scan: chain %0d %0s length %0d compared %0d mismatches 0 PASS", chain,
                 chain_clock(chain) ? "ring_clk" : "clk", chain_length(chain), compared[chain]);
      else begin
        $display("scan: chain %0d %0s length %0d compared %0d mismatches %0d first at cycle %0d FAIL", chain,
                 chain_clock(chain) ? "ring_clk" : "clk", chain_length(chain), compared[chain], mismatches[chain],
                 first_mismatch[chain]);
        failed = 1'b1;
      end
    end
    if (failed)
      $display("BENCH FAIL");
    else
      $display("BENCH PASS");
    $finish;
  end

  // watchdog at twice the shift time
  initial begin
    #(2.0 * (CYCLES + 10) * PERIOD_NS);
    $display("scan: watchdog expired at clk cycle %0d, ring_clk cycle %0d", cycle[0], cycle[1]);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
