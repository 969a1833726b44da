// Reference run of the memory BIST pattern set (doc/atpg_interface.rst, "BIST pattern file").
//
// Function: four-state RTL simulation of rut from an all-X start (every register and memory word
//   unknown), driven with the stimulus of the set that scripts/atpg/bist_set.py builds; records
//   tdo at every tck strobe (0, 1, x or z) for the generator, which writes the expected values
//   of the pattern file from them and checks the decoded reads against its algorithm model.
// Timing (ps, one time base): clk falls at 1250 n and rises at 1250 n + 625; rst_n low in clk
//   cycles 0 to RST_CYCLES - 1, high from 1250 RST_CYCLES on; tck cycle k spans
//   [TCK_START + 40000 k, + 40000): trst_n, tms and tdi change at its start (tck falls), tdo is
//   strobed 1000 ps before tck rises at + 20000. TCK_START is a multiple of 1250, so every tck
//   edge falls on a clk falling edge, 625 ps from the nearest clk rising edge.
// Interfaces (plusargs): +stim=FILE ($readmemb, one line a tck cycle: trst_n tms tdi), +out=FILE
//   (one strobe a line), +tck_cycles=N, +tck_start_ps=T, +rst_cycles=R; fault hook of the macro
//   models (models/rut_fault_pkg.sv), for the generator's planted run: +bist_stuck_a=M,ADDR,BIT,VAL
//   and +bist_stuck_b=... Every other input is held at 0 (test_mode = 0, scan_en = 0, ring_clk
//   and ring_rst_n low), as the generator's levels.
// Checks: the stimulus is read whole and every strobe written; a simulated-time watchdog. The
//   generator judges the recorded values. Ends in BENCH PASS or BENCH FAIL.
`timescale 1ps / 1ps

module bist_ref_tb;

  localparam int unsigned CLK_PERIOD_PS = 1250;
  localparam int unsigned TCK_PERIOD_PS = 40000;
  localparam int unsigned MAX_TCK = 1 << 16;

  logic clk;
  logic rst_n;
  logic tck;
  logic trst_n;
  logic tms;
  logic tdi;
  logic tdo;
  logic [3:0] dec_ready;
  logic ins_ready;
  logic vic_req_ready;
  logic vic_valid;
  logic ring_out_valid;
  logic [15:0] scan_out;

  logic [2:0] stim [MAX_TCK];
  int tck_cycles;
  longint tck_start_ps;
  int rst_cycles;
  string stim_path;
  string out_path;
  int out_fd;
  int strobes;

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
    .ring_clk       (1'b0),
    .ring_rst_n     (1'b0),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'b0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (),
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'b0),
    .scan_out       (scan_out)
  );

  function automatic void fail(input string text);
    $display("bist_ref_tb: error: %s", text);
    $display("BENCH FAIL");
    $finish;
  endfunction

  // planted stuck cell for the generator's failing case: "M,ADDR,BIT,VAL"
  task automatic stuck_from_plusarg(input string name);
    string text;
    int m;
    int addr;
    int bit_index;
    int value;
    if ($value$plusargs({name, "=%s"}, text)) begin
      if ($sscanf(text, "%d,%d,%d,%d", m, addr, bit_index, value) != 4 || m < 0 || m > 8) begin
        fail({"bad +", name, " '", text, "'"});
      end
      rut_fault_pkg::stuck_en[m] = 1'b1;
      rut_fault_pkg::stuck_addr[m] = addr;
      rut_fault_pkg::stuck_bit[m] = bit_index;
      rut_fault_pkg::stuck_val[m] = value[0];
      $display("bist_ref_tb: memory %0d word %0d bit %0d stuck at %0d", m, addr, bit_index, value);
    end
  endtask

  initial begin
    longint now;
    longint end_ps;
    int k;
    clk = 1'b0;
    rst_n = 1'b0;
    tck = 1'b0;
    trst_n = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    strobes = 0;
    if (!$value$plusargs("stim=%s", stim_path) || !$value$plusargs("out=%s", out_path)
        || !$value$plusargs("tck_cycles=%d", tck_cycles) || !$value$plusargs("tck_start_ps=%d", tck_start_ps)
        || !$value$plusargs("rst_cycles=%d", rst_cycles)) begin
      fail("needs +stim, +out, +tck_cycles, +tck_start_ps and +rst_cycles");
    end
    if (tck_cycles <= 0 || tck_cycles > MAX_TCK || tck_start_ps % CLK_PERIOD_PS != 0 || rst_cycles <= 0) begin
      fail("stimulus sizes out of range");
    end
    for (int i = 0; i < tck_cycles; i++) begin
      stim[i] = 3'bxxx;
    end
    $readmemb(stim_path, stim, 0, tck_cycles - 1);
    for (int i = 0; i < tck_cycles; i++) begin
      if ($isunknown(stim[i])) begin
        fail($sformatf("stimulus line %0d missing or not binary", i + 1));
      end
    end
    stuck_from_plusarg("bist_stuck_a");
    stuck_from_plusarg("bist_stuck_b");
    out_fd = $fopen(out_path, "w");
    if (out_fd == 0) begin
      fail({"cannot write ", out_path});
    end

    // one loop over the 625 ps grid: strobe first, then the edges of this instant
    end_ps = tck_start_ps + longint'(tck_cycles) * TCK_PERIOD_PS;
    now = 0;
    while (now < end_ps) begin
      if (now >= tck_start_ps && (now - tck_start_ps) % TCK_PERIOD_PS == 20000) begin
        $fwrite(out_fd, "%b\n", tdo);
        strobes++;
        tck = 1'b1;
      end
      if (now % CLK_PERIOD_PS == 0) begin
        clk = 1'b0;
        rst_n = (now / CLK_PERIOD_PS) < rst_cycles ? 1'b0 : 1'b1;
      end else begin
        clk = 1'b1;
      end
      if (now >= tck_start_ps && (now - tck_start_ps) % TCK_PERIOD_PS == 0) begin
        k = int'((now - tck_start_ps) / TCK_PERIOD_PS);
        tck = 1'b0;
        {trst_n, tms, tdi} = stim[k];
      end
      #(CLK_PERIOD_PS / 2);
      now += CLK_PERIOD_PS / 2;
    end
    $fclose(out_fd);
    if (strobes != tck_cycles) begin
      fail($sformatf("%0d strobes written for %0d tck cycles", strobes, tck_cycles));
    end
    $display("bist_ref_tb: %0d tck cycles from %0d ps, rst_n low for %0d clk cycles, %0d clk cycles, %0d strobes -> %s",
             tck_cycles, tck_start_ps, rst_cycles, end_ps / CLK_PERIOD_PS, strobes, out_path);
    $display("BENCH PASS");
    $finish;
  end

  // watchdog in simulated time: the loop ends at the stimulus' last tck cycle
  initial begin
    #1;
    wait (tck_cycles > 0);
    #(tck_start_ps + longint'(tck_cycles + 4) * TCK_PERIOD_PS);
    fail("watchdog: the stimulus did not finish in its simulated time");
  end

endmodule
