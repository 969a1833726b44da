// Chain flush bench: shifts a pattern through every scan chain of the laid-out netlist at once
// and checks each scan_out against its scan_in, delayed by the chain length. Chain lengths and
// inversions come from chain_flush_chains.svh, written by scripts/chain_flush/chain_flush.py.
`timescale 1ns / 1ps

module chain_flush_tb;

  `include "chain_flush_chains.svh"

  // 100 MHz tester clock on clk and ring_clk; scan_in changes at the falling edge and
  // scan_out is strobed 1 ns before the rising edge
  localparam realtime PERIOD = 10.0;
  localparam realtime STROBE = 1.0;

  // 0011 pairs through every register, then a pseudo-random run that fixes the latency
  localparam int PAIRS_CYCLES = MAX_LENGTH;
  localparam int CYCLES = 3 * MAX_LENGTH;
  localparam int REPORT_LIMIT = 4;

  logic tester_clk;
  logic [CHAIN_COUNT-1:0] scan_in;
  logic [CHAIN_COUNT-1:0] scan_out;
  logic [CYCLES-1:0] shifted [CHAIN_COUNT];
  logic [31:0] lfsr [CHAIN_COUNT];
  int checked [CHAIN_COUNT];
  int mismatches [CHAIN_COUNT];
  int unsigned seed;
  logic expected;
  logic value;
  int failures;

  rut u_dut (
    .clk            (tester_clk),
    .rst_n          (1'b1),
    .dec_valid      (4'b0),
    .dec_ready      (),
    .dec_data       (64'b0),
    .ins_valid      (1'b0),
    .ins_ready      (),
    .ins_data       (48'b0),
    .vic_req_valid  (1'b0),
    .vic_req_ready  (),
    .vic_valid      (),
    .vic_ready      (1'b0),
    .vic_data       (),
    .ring_clk       (tester_clk),
    .ring_rst_n     (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'b0),
    .ring_out_valid (),
    .ring_out_data  (),
    .tck            (1'b0),
    .trst_n         (1'b0),
    .tms            (1'b0),
    .tdi            (1'b0),
    .tdo            (),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // watchdog
  initial begin
    #(PERIOD * (CYCLES + 16));
    $display("chain_flush_tb: watchdog at %0t", $realtime);
    $display("BENCH FAIL");
    $finish;
  end

  // shift, strobe and summary
  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      lfsr[chain] = (seed * 32'h9E3779B1) ^ (32'(chain + 1) * 32'h85EBCA6B) | 32'h1;
      checked[chain] = 0;
      mismatches[chain] = 0;
    end
    tester_clk = 1'b0;
    scan_in = '0;
    failures = 0;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      // apply
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if (cycle < PAIRS_CYCLES) begin
          value = 1'(((cycle >> 1) + chain) & 1);
        end else begin
          value = lfsr[chain][31];
          lfsr[chain] = {lfsr[chain][30:0], 1'b0} ^ (lfsr[chain][31] ? 32'h04C11DB7 : 32'h0);
        end
        scan_in[chain] = value;
        shifted[chain][cycle] = value;
      end
      #(PERIOD / 2 - STROBE);

      // strobe
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if (cycle >= chain_length(chain)) begin
          expected = shifted[chain][cycle - chain_length(chain)] ^ CHAIN_INVERT[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= REPORT_LIMIT) begin
              $display("chain_flush_tb: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
          end
        end
      end
      #(STROBE);
      tester_clk = 1'b1;
      #(PERIOD / 2);
      tester_clk = 1'b0;
    end

    // per chain summary
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      $display("chain_flush_tb: chain %0d of %0d registers, inverting %0b: %0d bits checked, %0d mismatches",
               chain, chain_length(chain), CHAIN_INVERT[chain], checked[chain], mismatches[chain]);
      if (mismatches[chain] != 0) begin
        failures++;
      end
    end
    $display("chain_flush_tb: seed %0d, %0d cycles, %0d chains failing", seed, CYCLES, failures);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
