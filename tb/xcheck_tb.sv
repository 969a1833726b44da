// X check bench: from an all-X start, holds each reset for its minimum low time with every other
// input at 0, then checks at every clk cycle that no control output is X or Z. The clk-domain
// readies and valids are checked from the first clk edge of the reset on, as the interface
// promises; the ring, TAP and scan outputs once all resets have been released.
`timescale 1ns / 1ps

module xcheck_tb;

  localparam realtime CLK_PERIOD = 1.25;
  localparam realtime RING_PERIOD = 10.0;
  localparam realtime TCK_PERIOD = 40.0;

  // minimum low times of the interface
  localparam int RST_CYCLES = 4;
  localparam int RING_RST_CYCLES = 4;
  localparam int TRST_CYCLES = 1;

  // window after the resets: the 2-cycle release, the 2,048-cycle list init and a margin
  localparam int CYCLES = 3000;
  localparam int REPORT_LIMIT = 8;

  logic clk;
  logic ring_clk;
  logic tck;
  logic rst_n;
  logic ring_rst_n;
  logic trst_n;

  logic [3:0] dec_ready;
  logic ins_ready;
  logic vic_req_ready;
  logic vic_valid;
  logic ring_out_valid;
  logic tdo;
  logic [15:0] scan_out;

  logic core_armed = 1'b0;
  logic all_armed = 1'b0;
  int cycle;
  int unknown_seen;
  int init_cycle;

  rut u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .dec_valid      (4'b0),
    .dec_ready      (dec_ready),
    .dec_data       (64'b0),
    .ins_valid      (1'b0),
    .ins_ready      (ins_ready),
    .ins_data       (48'b0),
    .vic_req_valid  (1'b0),
    .vic_req_ready  (vic_req_ready),
    .vic_valid      (vic_valid),
    .vic_ready      (1'b0),
    .vic_data       (),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'b0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (),
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (1'b0),
    .tdi            (1'b0),
    .tdo            (tdo),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'b0),
    .scan_out       (scan_out)
  );

  // clocks
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  initial begin
    tck = 1'b0;
    forever #(TCK_PERIOD / 2) tck = ~tck;
  end

  // resets, asserted together at time 0 and each released a quarter period after its last edge
  initial begin
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    trst_n = 1'b0;
    fork
      begin
        repeat (RST_CYCLES) @(posedge clk);
        #(CLK_PERIOD / 4) rst_n = 1'b1;
      end
      begin
        repeat (RING_RST_CYCLES) @(posedge ring_clk);
        #(RING_PERIOD / 4) ring_rst_n = 1'b1;
      end
      begin
        repeat (TRST_CYCLES) @(posedge tck);
        #(TCK_PERIOD / 4) trst_n = 1'b1;
      end
    join
    $display("xcheck_tb: resets of %0d clk, %0d ring_clk and %0d tck cycles released at %0.2f ns",
             RST_CYCLES, RING_RST_CYCLES, TRST_CYCLES, $realtime);
    all_armed = 1'b1;
  end

  // the clk-domain readies and valids are checked from the first clk edge of the reset
  initial begin
    @(posedge clk);
    core_armed = 1'b1;
  end

  // watchdog
  initial begin
    #(TCK_PERIOD * 8 + CLK_PERIOD * (CYCLES + 64));
    $error("xcheck_tb: watchdog at %0.2f ns", $realtime);
    $display("BENCH FAIL");
    $finish;
  end

  // checks, each clk cycle in the low phase
  initial begin
    cycle = 0;
    unknown_seen = 0;
    init_cycle = -1;
    wait (core_armed);
    while (!all_armed || cycle < CYCLES) begin
      @(negedge clk);
      check_output("dec_ready", 16'(dec_ready));
      check_output("ins_ready", 16'(ins_ready));
      check_output("vic_req_ready", 16'(vic_req_ready));
      check_output("vic_valid", 16'(vic_valid));
      if (all_armed) begin
        check_output("ring_out_valid", 16'(ring_out_valid));
        check_output("tdo", 16'(tdo));
        check_output("scan_out", scan_out);
        if (init_cycle < 0 && dec_ready === 4'hF) begin
          init_cycle = cycle;
        end
        cycle++;
      end
    end

    // the window must hold the list init
    if (init_cycle < 0) begin
      $error("xcheck_tb: dec_ready did not rise within %0d cycles after the resets: the window misses the end of the list init", CYCLES);
    end else begin
      $display("xcheck_tb: dec_ready high %0d cycles after the resets, at the end of the list init", init_cycle);
    end
    $display("xcheck_tb: %0d cycles checked after the resets, %0d unknown control outputs seen", CYCLES, unknown_seen);
    if (unknown_seen == 0 && init_cycle >= 0) begin
      $display("BENCH PASS");
    end else begin
      $error("xcheck_tb: control outputs unknown or list init not seen");
      $display("BENCH FAIL");
    end
    $finish;
  end

  task automatic check_output(input string name, input logic [15:0] value);
    if ($isunknown(value)) begin
      unknown_seen++;
      if (unknown_seen <= REPORT_LIMIT) begin
        $display("xcheck_tb: %0.2f ns: %s = %0b (rst_n %b, ring_rst_n %b, trst_n %b)",
                 $realtime, name, value, rst_n, ring_rst_n, trst_n);
      end
    end
  endtask

endmodule
