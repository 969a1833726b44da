// Top-level self-checking bench of rut, written from doc/interface.rst.
// One run per +test=NAME (+seed=N, +period_ns=P for clk); the environment class drives the
// ports, applies every transfer to the reference model and ends with BENCH PASS or BENCH FAIL.
// Debug options: +trace_unit=U, +trace_victim, +trace_from=C +trace_to=C, +max_errors=N.
// Clock periods are run options.
/* verilator lint_off ZERODLY */
module rut_tb;
  import rut_tb_env_pkg::*;

  rut_tb_if bif ();
  rut_tb_env env;

  initial begin
    env = new(bif);
    env.run();
  end

  // clocks start once the run has chosen their periods
  initial begin
    while (env == null || !env.clocks_go) begin
      #1ns;
    end
    forever begin
      #(env.clk_period_ns * 0.5 * 1ns);
      bif.clk = ~bif.clk;
    end
  end

  initial begin
    while (env == null || !env.clocks_go) begin
      #1ns;
    end
    #(0.37 * env.clk_period_ns * 1ns);
    forever begin
      #(env.ring_period_ns * 0.5 * 1ns);
      bif.ring_clk = ~bif.ring_clk;
    end
  end

  initial begin
    while (env == null || !env.clocks_go) begin
      #1ns;
    end
    #(0.71 * env.clk_period_ns * 1ns);
    forever begin
      #(env.tck_period_ns * 0.5 * 1ns);
      bif.tck = ~bif.tck;
    end
  end

  always @(posedge bif.clk) begin
    env.on_clk_rise();
  end

  always @(negedge bif.clk) begin
    env.on_clk_fall();
  end

  always @(posedge bif.ring_clk) begin
    env.on_ring_clk_rise();
  end

  always @(negedge bif.ring_clk) begin
    env.on_ring_clk_fall();
  end

  // Port inputs, copied from the interface every 250 ps (from 13 ps on). Verilator does not wake the design's
  // combinational logic on a write through a virtual interface, so the class's writes reach
  // the design through these module-level copies; the step never meets a clock edge of the runs.
  logic drive_rst_n;
  logic [3:0] drive_dec_valid;
  logic [63:0] drive_dec_data;
  logic drive_ins_valid;
  logic [47:0] drive_ins_data;
  logic drive_vic_req_valid;
  logic drive_vic_ready;
  logic drive_ring_rst_n;
  logic drive_ring_in_valid;
  logic [7:0] drive_ring_in_data;
  logic drive_trst_n;
  logic drive_tms;
  logic drive_tdi;
  logic drive_test_mode;
  logic drive_scan_en;
  logic [15:0] drive_scan_in;

  function automatic void copy_inputs();
    drive_rst_n = bif.rst_n;
    if (env != null) begin
      env.rst_n_in = drive_rst_n;
    end
    drive_dec_valid = bif.dec_valid;
    drive_dec_data = bif.dec_data;
    drive_ins_valid = bif.ins_valid;
    drive_ins_data = bif.ins_data;
    drive_vic_req_valid = bif.vic_req_valid;
    drive_vic_ready = bif.vic_ready;
    drive_ring_rst_n = bif.ring_rst_n;
    drive_ring_in_valid = bif.ring_in_valid;
    drive_ring_in_data = bif.ring_in_data;
    drive_trst_n = bif.trst_n;
    drive_tms = bif.tms;
    drive_tdi = bif.tdi;
    drive_test_mode = bif.test_mode;
    drive_scan_en = bif.scan_en;
    drive_scan_in = bif.scan_in;
  endfunction

  initial begin
    copy_inputs();
    #13ps;
    forever begin
      copy_inputs();
      #250ps;
    end
  end

  rut dut (
    .clk            (bif.clk),
    .rst_n          (drive_rst_n),
    .dec_valid      (drive_dec_valid),
    .dec_ready      (bif.dec_ready),
    .dec_data       (drive_dec_data),
    .ins_valid      (drive_ins_valid),
    .ins_ready      (bif.ins_ready),
    .ins_data       (drive_ins_data),
    .vic_req_valid  (drive_vic_req_valid),
    .vic_req_ready  (bif.vic_req_ready),
    .vic_valid      (bif.vic_valid),
    .vic_ready      (drive_vic_ready),
    .vic_data       (bif.vic_data),
    .ring_clk       (bif.ring_clk),
    .ring_rst_n     (drive_ring_rst_n),
    .ring_in_valid  (drive_ring_in_valid),
    .ring_in_data   (drive_ring_in_data),
    .ring_out_valid (bif.ring_out_valid),
    .ring_out_data  (bif.ring_out_data),
    .tck            (bif.tck),
    .trst_n         (drive_trst_n),
    .tms            (drive_tms),
    .tdi            (drive_tdi),
    .tdo            (bif.tdo),
    .test_mode      (drive_test_mode),
    .scan_en        (drive_scan_en),
    .scan_in        (drive_scan_in),
    .scan_out       (bif.scan_out)
  );

endmodule
