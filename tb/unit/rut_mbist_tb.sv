// Unit bench of the memory BIST: rut_tap driven at its pins, rut_mbist, and the nine macro
// wrappers with their models under random functional traffic. A reference model checks every
// BIST operation and compare, the signatures, fail flags and first failing addresses read
// through the TAP, stuck-at faults, aborts, and that no lone reset starts BIST. +seed=N.
module rut_mbist_tb;
  import rut_pkg::*;

  // times in ps
  localparam int unsigned CLK_HALF = 625;
  localparam int unsigned TCK_HALF = 20000;
  localparam int unsigned WATCHDOG_TCK = 60000;
  localparam int unsigned DONE_SKEW = 30000;

  // algorithm: 16 backgrounds on the register files, one on the link macro; LFSR taps
  // x^64 + x^63 + x^61 + x^60 + 1 and x^39 + x^4 + 1
  localparam int unsigned RF_N = 128;
  localparam int unsigned LK_N = 2048;
  localparam int unsigned RF_BG = 16;
  localparam int unsigned RF_OPS = RF_BG * 10 * RF_N + 2 * RF_N;
  localparam int unsigned LK_OPS = 10 * LK_N + 2 * LK_N;
  localparam int unsigned MAX_CYCLES = 40000;
  localparam logic [63:0] RF_POLY = 64'hB000_0000_0000_0001;
  localparam logic [63:0] RF_SEED = 64'h9E37_79B9_7F4A_7C15;
  localparam logic [63:0] LK_POLY = 64'h11;
  localparam logic [63:0] LK_SEED = 64'h4B_3C96_A5E1;
  localparam logic [63:0] LK_MASK = 64'h7F_FFFF_FFFF;

  // TAP
  localparam int unsigned STATUS_W = 272;
  localparam int unsigned SCAN_MAX = 320;
  localparam logic [31:0] IDCODE = 32'h1525_4001;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_CTRL = 4'b0010;
  localparam logic [3:0] IR_STATUS = 4'b0011;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  typedef struct packed {
    logic [10:0] addr;
    logic [63:0] data;
  } compare_t;

  // pins and wires
  logic clk = 1'b0;
  logic tck = 1'b0;
  logic rst_pin_n = 1'b1;
  logic trst_n = 1'b1;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic core_rst_n;
  logic bist_req;
  logic running;
  logic done;
  logic done_late;
  logic hold;
  logic [15:0] cycles;
  rf_bist_t rf_bist;
  lk_bist_t lk_bist;
  bist_res_t [NUM_BANKS:0] bist_res;

  // functional traffic into the wrappers
  logic [NUM_BANKS-1:0] f_ren;
  logic [NUM_BANKS-1:0][WORD_W-1:0] f_raddr;
  logic [NUM_BANKS-1:0] f_wen;
  logic [NUM_BANKS-1:0][WORD_W-1:0] f_waddr;
  logic [NUM_BANKS-1:0][63:0] f_wdata;
  logic [NUM_BANKS-1:0][63:0] f_wmask;
  logic f_ce;
  logic f_we;
  logic [UNIT_W-1:0] f_addr;
  logic [LINK_W-1:0] f_link_wdata;

  // bench state
  int unsigned seed;
  int unsigned rng_state;
  int unsigned traffic_state;
  int unsigned tck_phase;
  int unsigned tck_choice;
  int unsigned errors = 0;
  bit expect_idle = 1'b0;
  bit abort_expected = 1'b0;
  int unsigned starts = 0;
  int unsigned runs_completed = 0;
  int unsigned done_rises = 0;
  bit done_prev = 1'b0;
  int unsigned last_run_cycles = 0;

  // reference model state
  logic [63:0] rf_background [RF_BG];
  logic [63:0] rf_random [RF_N];
  logic [63:0] lk_random [LK_N];
  int unsigned rf_index;
  int unsigned lk_index;
  compare_t rf_pending [$];
  compare_t lk_pending [$];
  logic [15:0] ref_sig [NUM_BANKS+1];
  bit ref_fail [NUM_BANKS+1];
  int unsigned ref_addr [NUM_BANKS+1];
  logic [15:0] golden_sig [NUM_BANKS+1];
  int unsigned run_cycles;
  bit running_seen = 1'b0;
  bit rf_read_prev = 1'b0;
  logic [WORD_W-1:0] rf_raddr_prev;
  bit lk_read_prev = 1'b0;
  logic [UNIT_W-1:0] lk_addr_prev;
  bit core_rst_prev = 1'b0;

  // clocks
  always #(CLK_HALF) clk = ~clk;

  // tck period drawn per seed from 39.2 ns to 40.6 ns, so that run ends fall at varying
  // phases of tck
  initial begin : tck_gen
    #1;
    wait_ps(tck_phase);
    forever begin
      case (tck_choice)
        0: #19600;
        1: #19700;
        2: #19800;
        3: #19900;
        4: #20000;
        5: #20100;
        6: #20200;
        default: #20300;
      endcase
      tck = ~tck;
    end
  end

  // done reaches the TAP up to 30 ns after running falls, as when its synchroniser resolves
  // one tck later than that of running
  assign #(DONE_SKEW) done_late = done;

  // design under test
  rut_rst_sync u_rst_sync (
    .clk       (clk),
    .arst_n    (rst_pin_n),
    .test_mode (1'b0),
    .rst_n_o   (core_rst_n)
  );

  rut_tap u_tap (
    .tck          (tck),
    .trst_n       (trst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .bist_req     (bist_req),
    .bist_running (running),
    .bist_done    (done_late),
    .bist_cycles  (cycles),
    .bist_res     (bist_res)
  );

  rut_mbist u_mbist (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .test_en (1'b0),
    .req     (bist_req),
    .running (running),
    .done    (done),
    .cycles  (cycles),
    .hold    (hold),
    .rf_bist (rf_bist),
    .lk_bist (lk_bist)
  );

  // instance path g_bank[b] gives the model its fault index b
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    logic [63:0] rdata;

    rut_rf_wrap u_rf (
      .clk      (clk),
      .ren      (f_ren[b]),
      .raddr    (f_raddr[b]),
      .rdata    (rdata),
      .wen      (f_wen[b]),
      .waddr    (f_waddr[b]),
      .wdata    (f_wdata[b]),
      .wmask    (f_wmask[b]),
      .bist     (rf_bist),
      .bist_res (bist_res[b])
    );
  end

  logic [LINK_W-1:0] link_rdata;

  rut_link_ram u_link (
    .clk      (clk),
    .ce       (f_ce),
    .we       (f_we),
    .addr     (f_addr),
    .wdata    (f_link_wdata),
    .rdata    (link_rdata),
    .bist     (lk_bist),
    .bist_res (bist_res[NUM_BANKS])
  );

  // a delay drawn at run time, in steps of 1 ps
  task automatic wait_ps(input int unsigned delay);
    repeat (delay) #1;
  endtask

  // random numbers, xorshift32
  function automatic int unsigned rand32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int unsigned traffic32();
    traffic_state = traffic_state ^ (traffic_state << 13);
    traffic_state = traffic_state ^ (traffic_state >> 17);
    traffic_state = traffic_state ^ (traffic_state << 5);
    return traffic_state;
  endfunction

  function automatic int unsigned rand_range(input int unsigned lo, input int unsigned hi);
    return lo + rand32() % (hi - lo + 1);
  endfunction

  function automatic void fail(input string msg);
    errors++;
    $display("ERROR %0t ps: %s", $time, msg);
  endfunction

  // reference LFSR and MISR
  function automatic logic [63:0] lfsr_next(input logic [63:0] x, input int unsigned width, input logic [63:0] poly);
    logic msb;
    logic [63:0] mask;
    msb = x[width-1];
    mask = (width == 64) ? '1 : ((64'd1 << width) - 64'd1);
    x = (x << 1) & mask;
    if (msb) begin
      x = x ^ poly;
    end
    return x;
  endfunction

  function automatic logic [15:0] misr_next(input logic [15:0] sig, input logic [63:0] data);
    logic [15:0] folded;
    folded = data[15:0] ^ data[31:16] ^ data[47:32] ^ data[63:48];
    return ({sig[14:0], 1'b0} ^ (sig[15] ? 16'h100B : 16'h0000)) ^ folded;
  endfunction

  // operation i of a run: March C- element by element for each background, then the
  // pseudo-random pass
  function automatic void ref_op(input int unsigned i, input bit link, output bit write,
                                 output int unsigned addr, output logic [63:0] data);
    int unsigned n;
    int unsigned num_bg;
    int unsigned march;
    int unsigned j;
    int unsigned element;
    int unsigned k;
    logic [63:0] d;
    logic [63:0] mask;
    n = link ? LK_N : RF_N;
    num_bg = link ? 1 : RF_BG;
    march = 10 * n;
    mask = link ? LK_MASK : '1;
    if (i < num_bg * march) begin
      j = i % march;
      d = link ? LK_SEED : rf_background[i / march];
      if (j < n) begin
        write = 1'b1;
        addr = j;
        data = d;
      end else if (j < 9 * n) begin
        element = (j - n) / (2 * n);
        k = (j - n) % (2 * n);
        addr = (element < 2) ? k / 2 : n - 1 - k / 2;
        write = k % 2 == 1;
        data = (((element % 2) == 1) != write) ? (~d & mask) : d;
      end else begin
        write = 1'b0;
        addr = j - 9 * n;
        data = d;
      end
    end else begin
      j = i - num_bg * march;
      write = j < n;
      addr = j % n;
      data = link ? lk_random[addr] : rf_random[addr];
    end
  endfunction

  // a compare: the expected word, and each collar's view of the read data with its fault
  task automatic check_compare(input bit link, input compare_t c, input logic [63:0] exp,
                               input int unsigned cmp_addr);
    logic [63:0] word;
    int unsigned first;
    int unsigned last;
    if (exp !== c.data || cmp_addr != 32'(c.addr)) begin
      fail($sformatf("%s compare: addr %0d exp %h, reference addr %0d exp %h",
                     link ? "link" : "rf", cmp_addr, exp, c.addr, c.data));
    end
    first = link ? NUM_BANKS : 0;
    last = link ? NUM_BANKS : NUM_BANKS - 1;
    for (int unsigned m = first; m <= last; m++) begin
      word = c.data;
      if (rut_fault_pkg::stuck_en[m] && rut_fault_pkg::stuck_addr[m] == 32'(c.addr)) begin
        word[rut_fault_pkg::stuck_bit[m] % (link ? LINK_W : 64)] = rut_fault_pkg::stuck_val[m];
      end
      ref_sig[m] = misr_next(ref_sig[m], word);
      if (word != c.data && !ref_fail[m]) begin
        ref_fail[m] = 1'b1;
        ref_addr[m] = 32'(c.addr);
      end
    end
  endtask

  // one BIST operation against the reference stream
  task automatic check_op(input bit link, input bit is_read, input bit is_write,
                          input int unsigned addr, input int unsigned waddr, input logic [63:0] wdata);
    bit write;
    int unsigned ref_addr_op;
    logic [63:0] data;
    int unsigned index;
    index = link ? lk_index : rf_index;
    if (index >= (link ? LK_OPS : RF_OPS)) begin
      fail($sformatf("%s operation beyond the end of the run", link ? "link" : "rf"));
      return;
    end
    ref_op(index, link, write, ref_addr_op, data);
    if (link) begin
      lk_index++;
    end else begin
      rf_index++;
    end
    if (is_read && is_write) begin
      fail("read and write in one BIST operation");
    end else if (write) begin
      if (!is_write || waddr != ref_addr_op || wdata !== data) begin
        fail($sformatf("%s op %0d: got rd %0d wr %0d addr %0d data %h, reference write addr %0d data %h",
                       link ? "link" : "rf", index, is_read, is_write, waddr, wdata, ref_addr_op, data));
      end
    end else begin
      if (!is_read || addr != ref_addr_op) begin
        fail($sformatf("%s op %0d: got rd %0d wr %0d addr %0d, reference read addr %0d",
                       link ? "link" : "rf", index, is_read, is_write, addr, ref_addr_op));
      end
      if (link) begin
        lk_pending.push_back('{addr: 11'(ref_addr_op), data: data});
      end else begin
        rf_pending.push_back('{addr: 11'(ref_addr_op), data: data});
      end
    end
  endtask

  // monitor: handshake rules, the operation stream, compares and the collars' results
  always @(posedge clk) begin : monitor
    compare_t c;
    if (hold !== running) begin
      fail("hold differs from running");
    end
    if (running && done) begin
      fail("done while running");
    end
    if (core_rst_prev && (rf_bist.en !== running || lk_bist.en !== running)) begin
      fail("BIST bus enable differs from running");
    end
    if (done && !done_prev) begin
      done_rises++;
    end
    done_prev = done;
    if (expect_idle && (running || rf_bist.en || lk_bist.en)) begin
      fail("BIST selected the macros without a request");
    end
    if ((!rf_bist.en && rf_bist.cmp) || (!lk_bist.en && lk_bist.cmp)) begin
      fail("compare outside BIST");
    end
    if (running && !running_seen) begin
      starts++;
      rf_index = 0;
      lk_index = 0;
      rf_pending.delete();
      lk_pending.delete();
      run_cycles = 0;
      for (int m = 0; m <= NUM_BANKS; m++) begin
        ref_sig[m] = '0;
        ref_fail[m] = 1'b0;
        ref_addr[m] = 0;
      end
    end
    if (running) begin
      run_cycles++;
    end

    // compares arrive the cycle after their read, unless rst_n cut the run in between
    if (core_rst_prev) begin
      if (rf_bist.cmp !== rf_read_prev || (rf_bist.cmp && rf_bist.cmp_addr !== rf_raddr_prev)) begin
        fail("rf compare not aligned to its read");
      end
      if (lk_bist.cmp !== lk_read_prev || (lk_bist.cmp && lk_bist.cmp_addr !== lk_addr_prev)) begin
        fail("link compare not aligned to its read");
      end
    end
    if (rf_bist.cmp) begin
      if (rf_pending.size() == 0) begin
        fail("rf compare without a read");
      end else begin
        c = rf_pending.pop_front();
        check_compare(1'b0, c, rf_bist.exp, 32'(rf_bist.cmp_addr));
      end
    end
    if (lk_bist.cmp) begin
      if (lk_pending.size() == 0) begin
        fail("link compare without a read");
      end else begin
        c = lk_pending.pop_front();
        check_compare(1'b1, c, {25'd0, lk_bist.exp}, 32'(lk_bist.cmp_addr));
      end
    end

    // operations
    if (rf_bist.en && (rf_bist.ren || rf_bist.wen)) begin
      check_op(1'b0, rf_bist.ren, rf_bist.wen, 32'(rf_bist.raddr), 32'(rf_bist.waddr), rf_bist.wdata);
    end
    if (lk_bist.en && lk_bist.ce) begin
      check_op(1'b1, !lk_bist.we, lk_bist.we, 32'(lk_bist.addr), 32'(lk_bist.addr), {25'd0, lk_bist.wdata});
    end
    rf_read_prev = rf_bist.en && rf_bist.ren;
    rf_raddr_prev = rf_bist.raddr;
    lk_read_prev = lk_bist.en && lk_bist.ce && !lk_bist.we;
    lk_addr_prev = lk_bist.addr;
    core_rst_prev = core_rst_n;

    // end of a run
    if (!running && running_seen) begin
      if (abort_expected) begin
        if (lk_index >= LK_OPS) begin
          fail("aborted run was complete");
        end
      end else begin
        runs_completed++;
        last_run_cycles = run_cycles;
        if (rf_index != RF_OPS || lk_index != LK_OPS || rf_pending.size() != 0 || lk_pending.size() != 0) begin
          fail($sformatf("run ended after %0d rf and %0d link operations", rf_index, lk_index));
        end
        for (int m = 0; m <= NUM_BANKS; m++) begin
          if (bist_res[m].fail !== ref_fail[m] || bist_res[m].sig !== ref_sig[m]
              || (ref_fail[m] && 32'(bist_res[m].addr) != ref_addr[m])) begin
            fail($sformatf("collar %0d: fail %b addr %0d sig %h, reference fail %b addr %0d sig %h", m,
                           bist_res[m].fail, bist_res[m].addr, bist_res[m].sig, ref_fail[m], ref_addr[m], ref_sig[m]));
          end
        end
      end
    end
    running_seen = running;
  end

  // functional traffic, ignored by the macros while BIST selects them
  always @(negedge clk) begin : traffic
    for (int b = 0; b < NUM_BANKS; b++) begin
      f_ren[b] = traffic32() % 2 == 0;
      f_raddr[b] = WORD_W'(traffic32());
      f_wen[b] = traffic32() % 2 == 0;
      f_waddr[b] = WORD_W'(traffic32());
      f_wdata[b] = {traffic32(), traffic32()};
      f_wmask[b] = {traffic32(), traffic32()};
    end
    f_ce = traffic32() % 2 == 0;
    f_we = traffic32() % 2 == 0;
    f_addr = UNIT_W'(traffic32());
    f_link_wdata = {7'(traffic32()), traffic32()};
  end

  // TAP driver: TMS and TDI change on the falling edge, TDO is sampled on the rising edge
  task automatic tap_step(input bit tms_v, input bit tdi_v, input bit shifting, output bit tdo_v);
    @(negedge tck);
    tms = tms_v;
    tdi = tdi_v;
    @(posedge tck);
    tdo_v = tdo;
    if ($isunknown(tdo)) begin
      fail("tdo unknown");
    end else if (!shifting && tdo) begin
      fail("tdo not 0 outside the shift states");
    end
  endtask

  task automatic tap_reset();
    bit o;
    for (int i = 0; i < 5; i++) begin
      tap_step(1'b1, 1'b0, 1'b0, o);
    end
    tap_step(1'b0, 1'b0, 1'b0, o);
  endtask

  task automatic ir_scan(input logic [3:0] code, output logic [3:0] captured);
    bit o;
    tap_step(1'b1, 1'b0, 1'b0, o);
    tap_step(1'b1, 1'b0, 1'b0, o);
    tap_step(1'b0, 1'b0, 1'b0, o);
    tap_step(1'b0, 1'b0, 1'b0, o);
    for (int k = 0; k < 4; k++) begin
      tap_step(k == 3, code[k], 1'b1, o);
      captured[k] = o;
    end
    tap_step(1'b1, 1'b0, 1'b0, o);
    tap_step(1'b0, 1'b0, 1'b0, o);
  endtask

  task automatic dr_scan(input int unsigned len, input logic [SCAN_MAX-1:0] din, output logic [SCAN_MAX-1:0] dout);
    bit o;
    dout = '0;
    tap_step(1'b1, 1'b0, 1'b0, o);
    tap_step(1'b0, 1'b0, 1'b0, o);
    tap_step(1'b0, 1'b0, 1'b0, o);
    for (int unsigned k = 0; k < len; k++) begin
      tap_step(k == len - 1, din[k], 1'b1, o);
      dout[k] = o;
    end
    tap_step(1'b1, 1'b0, 1'b0, o);
    tap_step(1'b0, 1'b0, 1'b0, o);
  endtask

  function automatic logic [SCAN_MAX-1:0] random_scan();
    logic [SCAN_MAX-1:0] v;
    for (int i = 0; i < SCAN_MAX; i += 32) begin
      v[i +: 32] = rand32();
    end
    return v;
  endfunction

  task automatic set_req(input bit value);
    logic [3:0] captured;
    logic [SCAN_MAX-1:0] din;
    logic [SCAN_MAX-1:0] dout;
    ir_scan(IR_CTRL, captured);
    din = '0;
    din[0] = value;
    dr_scan(1, din, dout);
    @(posedge tck);
    if (bist_req !== value) begin
      fail($sformatf("bist_req %b after writing %b", bist_req, value));
    end
  endtask

  task automatic read_status(output logic [STATUS_W-1:0] status);
    logic [3:0] captured;
    logic [SCAN_MAX-1:0] dout;
    ir_scan(IR_STATUS, captured);
    dr_scan(STATUS_W, random_scan(), dout);
    status = dout[STATUS_W-1:0];
    if ($isunknown(status)) begin
      fail("status has unknown bits");
    end
  endtask

  // status with no result: done, running and pass low, results zero
  task automatic check_status_empty(input string name, input bit aborted);
    logic [STATUS_W-1:0] status;
    logic [STATUS_W-1:0] expected;
    read_status(status);
    expected = '0;
    expected[2] = aborted;
    if (status !== expected) begin
      fail($sformatf("%s: status %h, expected %h", name, status, expected));
    end
  endtask

  // poll until done, then check the status against the reference
  task automatic wait_done(input string name);
    logic [STATUS_W-1:0] status;
    int polls;
    polls = 0;
    status = '0;
    while (!status[0] && polls < 12) begin
      read_status(status);
      polls++;
    end
    if (!status[0]) begin
      fail($sformatf("%s: no done after %0d status reads", name, polls));
      return;
    end
    if (status[1] || status[2]) begin
      fail($sformatf("%s: running %b aborted %b with done", name, status[1], status[2]));
    end
    if (32'(status[19:4]) != last_run_cycles || last_run_cycles >= MAX_CYCLES) begin
      fail($sformatf("%s: cycles %0d, measured %0d", name, status[19:4], last_run_cycles));
    end
    for (int m = 0; m <= NUM_BANKS; m++) begin
      if (status[20 + 28 * m] !== ref_fail[m] || status[20 + 28 * m + 12 +: 16] !== ref_sig[m]
          || 32'(status[20 + 28 * m + 1 +: 11]) != (ref_fail[m] ? ref_addr[m] : 0)) begin
        fail($sformatf("%s: macro %0d status fail %b addr %0d sig %h, reference fail %b addr %0d sig %h", name, m,
                       status[20 + 28 * m], status[20 + 28 * m + 1 +: 11], status[20 + 28 * m + 12 +: 16],
                       ref_fail[m], ref_addr[m], ref_sig[m]));
      end
    end
    if (status[3] !== !(ref_fail.or())) begin
      fail($sformatf("%s: pass %b", name, status[3]));
    end
    $display("%s: done in %0d cycles, pass %b, fails %b%b%b%b%b%b%b%b%b", name, status[19:4], status[3],
             ref_fail[8], ref_fail[7], ref_fail[6], ref_fail[5], ref_fail[4], ref_fail[3], ref_fail[2],
             ref_fail[1], ref_fail[0]);
  endtask

  task automatic run_bist(input string name);
    int unsigned count_before;
    count_before = runs_completed;
    set_req(1'b1);
    wait_done(name);
    if (runs_completed != count_before + 1) begin
      fail($sformatf("%s: %0d runs completed, expected one", name, runs_completed - count_before));
    end
  endtask

  // BIST must not start within the window
  task automatic idle_window(input string name);
    int unsigned count_before;
    count_before = starts;
    expect_idle = 1'b1;
    repeat (400) @(posedge clk);
    repeat (3) @(posedge tck);
    expect_idle = 1'b0;
    if (starts != count_before) begin
      fail($sformatf("%s: BIST started", name));
    end
  endtask

  task automatic pulse_rst(input int unsigned low_cycles);
    wait_ps(rand_range(1, 2 * CLK_HALF - 1));
    rst_pin_n = 1'b0;
    repeat (low_cycles) @(posedge clk);
    wait_ps(rand_range(1, 2 * CLK_HALF - 1));
    rst_pin_n = 1'b1;
  endtask

  // trst_n alone, then Run-Test/Idle again
  task automatic pulse_trst();
    bit o;
    @(negedge tck);
    wait_ps(rand_range(1, TCK_HALF - 1));
    trst_n = 1'b0;
    wait_ps(rand_range(1000, 3 * TCK_HALF));
    trst_n = 1'b1;
    tap_step(1'b0, 1'b0, 1'b0, o);
  endtask

  task automatic clear_faults();
    for (int m = 0; m <= NUM_BANKS; m++) begin
      rut_fault_pkg::stuck_en[m] = 1'b0;
    end
  endtask

  task automatic set_fault(input int unsigned m, input int unsigned addr, input int unsigned bit_index, input bit value);
    rut_fault_pkg::stuck_en[m] = 1'b1;
    rut_fault_pkg::stuck_addr[m] = addr;
    rut_fault_pkg::stuck_bit[m] = bit_index;
    rut_fault_pkg::stuck_val[m] = value;
    $display("fault: macro %0d word %0d bit %0d stuck at %0d", m, addr, bit_index, value);
  endtask

  task automatic finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
      $error("bench failed");
    end
    $finish;
  endtask

  initial begin : watchdog
    repeat (WATCHDOG_TCK) @(posedge tck);
    fail("watchdog");
    finish_bench();
  end

  initial begin : error_limit
    wait (errors >= 20);
    finish_bench();
  end

  // tests
  initial begin : tests
    logic [3:0] captured;
    logic [SCAN_MAX-1:0] din;
    logic [SCAN_MAX-1:0] dout;
    logic [3:0] code;
    int unsigned fault_bank;
    int unsigned fault_word;
    int unsigned fault_bit;
    bit fault_value;
    int unsigned rises_before;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = $urandom;
    end
    rng_state = (seed == 0) ? 32'h1 : seed;
    traffic_state = (rng_state ^ 32'h5A5A_A5A5) | 32'h1;
    $display("seed %0d", seed);
    tck_phase = rand_range(0, 2 * TCK_HALF - 1);
    tck_choice = rand_range(0, 7);
    clear_faults();

    // reference data
    rf_background[0] = RF_SEED;
    for (int b = 1; b < RF_BG; b++) begin
      rf_background[b] = lfsr_next(rf_background[b - 1], 64, RF_POLY);
    end
    rf_random[0] = RF_SEED;
    for (int a = 1; a < RF_N; a++) begin
      rf_random[a] = lfsr_next(rf_random[a - 1], 64, RF_POLY);
    end
    // the backgrounds set every bit pair of a word both equal and opposite
    for (int i = 0; i < 64; i++) begin
      for (int j = i + 1; j < 64; j++) begin
        bit equal_seen;
        bit opposite_seen;
        equal_seen = 1'b0;
        opposite_seen = 1'b0;
        for (int b = 0; b < RF_BG; b++) begin
          if (rf_background[b][i] == rf_background[b][j]) begin
            equal_seen = 1'b1;
          end else begin
            opposite_seen = 1'b1;
          end
        end
        if (!equal_seen || !opposite_seen) begin
          fail($sformatf("backgrounds never set bits %0d and %0d %s", i, j, equal_seen ? "opposite" : "equal"));
        end
      end
    end
    lk_random[0] = LK_SEED;
    for (int a = 1; a < LK_N; a++) begin
      lk_random[a] = lfsr_next(lk_random[a - 1], LINK_W, LK_POLY);
    end

    // both resets at power-up
    #1;
    rst_pin_n = 1'b0;
    trst_n = 1'b0;
    #(5 * TCK_HALF);
    trst_n = 1'b1;
    #(3 * TCK_HALF);
    rst_pin_n = 1'b1;
    repeat (10) @(posedge clk);
    if (running !== 1'b0 || done !== 1'b0 || hold !== 1'b0 || rf_bist.en !== 1'b0 || lk_bist.en !== 1'b0) begin
      fail("BIST control unknown or active after reset");
    end
    tap_reset();

    // IDCODE after Test-Logic-Reset, and the register length of 32
    din = random_scan();
    dr_scan(64, din, dout);
    if (dout[31:0] !== IDCODE || dout[63:32] !== din[31:0]) begin
      fail($sformatf("IDCODE scan %h", dout[63:0]));
    end

    // IR capture value and an explicit IDCODE
    ir_scan(IR_BYPASS, captured);
    if (captured !== 4'b0101) begin
      fail($sformatf("IR capture %b", captured));
    end
    ir_scan(IR_IDCODE, captured);
    dr_scan(32, random_scan(), dout);
    if (dout[31:0] !== IDCODE) begin
      fail($sformatf("IDCODE %h", dout[31:0]));
    end

    // BYPASS and an unused code: one bit, capturing 0
    for (int t = 0; t < 2; t++) begin
      code = IR_BYPASS;
      if (t == 1) begin
        code = 4'(rand_range(3, 14));
        if (code == IR_STATUS) begin
          code = 4'b0000;
        end
      end
      ir_scan(code, captured);
      din = random_scan();
      dr_scan(40, din, dout);
      if (dout[0] !== 1'b0 || dout[39:1] !== din[38:0]) begin
        fail($sformatf("bypass with IR %b: in %h out %h", code, din[39:0], dout[39:0]));
      end
    end

    // Test-Logic-Reset by TMS selects IDCODE again
    tap_reset();
    dr_scan(32, random_scan(), dout);
    if (dout[31:0] !== IDCODE) begin
      fail($sformatf("IDCODE after TMS reset %h", dout[31:0]));
    end

    // status before any run is zero, and 272 bits long
    ir_scan(IR_STATUS, captured);
    din = random_scan();
    dr_scan(STATUS_W + 16, din, dout);
    if (dout[STATUS_W-1:0] !== '0 || dout[STATUS_W +: 16] !== din[15:0]) begin
      fail("status before any run");
    end

    // lone resets while idle
    fork
      pulse_trst();
      idle_window("trst_n while idle");
    join
    fork
      pulse_rst(rand_range(1, 20));
      idle_window("rst_n while idle");
    join

    // fault-free run
    run_bist("run 1, fault-free");
    $display("FIGURE mbist_cycles %0d", last_run_cycles);
    for (int m = 0; m <= NUM_BANKS; m++) begin
      golden_sig[m] = ref_sig[m];
      if (m > 0 && m < NUM_BANKS && golden_sig[m] !== golden_sig[0]) begin
        fail("register-file signatures differ on a fault-free run");
      end
    end
    set_req(1'b0);
    repeat (10) @(posedge clk);
    if (done !== 1'b0) begin
      fail("done did not fall with the request");
    end
    check_status_empty("after the request fell", 1'b0);

    // stuck-at in bank 3 word 77 and link word 1500; then trst_n alone while done
    fault_bit = rand_range(0, 63);
    fault_value = rand32() % 2 == 1;
    set_fault(3, 77, fault_bit, fault_value);
    fault_bit = rand_range(0, LINK_W - 1);
    fault_value = rand32() % 2 == 1;
    set_fault(8, 1500, fault_bit, fault_value);
    run_bist("run 2, bank 3 word 77 and link word 1500");
    if (!ref_fail[3] || ref_addr[3] != 77 || !ref_fail[8] || ref_addr[8] != 1500) begin
      fail("run 2: reference does not fail at bank 3 word 77 and link word 1500");
    end
    for (int m = 0; m <= NUM_BANKS; m++) begin
      if (m != 3 && m != 8 && (ref_fail[m] || ref_sig[m] !== golden_sig[m])) begin
        fail($sformatf("run 2: macro %0d without fault differs", m));
      end
      if ((m == 3 || m == 8) && ref_sig[m] === golden_sig[m]) begin
        fail($sformatf("run 2: macro %0d signature equals the fault-free one", m));
      end
    end
    fork
      pulse_trst();
      idle_window("trst_n while done");
    join
    if (done !== 1'b0 || bist_req !== 1'b0) begin
      fail("trst_n while done left done or the request high");
    end
    check_status_empty("after trst_n while done", 1'b0);

    // random stuck-at in one bank and the link macro; then rst_n alone while done
    clear_faults();
    fault_bank = rand_range(0, NUM_BANKS - 1);
    fault_word = rand_range(0, RF_N - 1);
    fault_bit = rand_range(0, 63);
    fault_value = rand32() % 2 == 1;
    set_fault(fault_bank, fault_word, fault_bit, fault_value);
    fault_word = rand_range(0, LK_N - 1);
    fault_bit = rand_range(0, LINK_W - 1);
    fault_value = rand32() % 2 == 1;
    set_fault(8, fault_word, fault_bit, fault_value);
    run_bist("run 3, random faults");
    if (!ref_fail[fault_bank] || ref_addr[fault_bank] != rut_fault_pkg::stuck_addr[fault_bank]
        || !ref_fail[8] || ref_addr[8] != rut_fault_pkg::stuck_addr[8]) begin
      fail("run 3: reference misses a fault");
    end
    fork
      pulse_rst(rand_range(1, 20));
      idle_window("rst_n while done");
    join
    if (done !== 1'b0) begin
      fail("rst_n while done left done high");
    end
    check_status_empty("after rst_n while done", 1'b0);
    set_req(1'b0);
    clear_faults();

    // run 4: rst_n during BIST reports aborted, does not restart, clears with the request
    set_req(1'b1);
    wait (running);
    repeat (rand_range(400, 20000)) @(posedge clk);
    abort_expected = 1'b1;
    pulse_rst(rand_range(1, 20));
    wait (!running);
    repeat (5) @(posedge clk);
    abort_expected = 1'b0;
    idle_window("after rst_n during BIST");
    check_status_empty("after rst_n during BIST", 1'b1);
    set_req(1'b0);
    check_status_empty("aborted cleared with the request", 1'b0);

    // run 5: trst_n during BIST; the run completes without done and does not restart
    set_req(1'b1);
    wait (running);
    repeat (rand_range(400, 20000)) @(posedge clk);
    rises_before = done_rises;
    pulse_trst();
    wait (!running);
    repeat (5) @(posedge clk);
    if (done_rises != rises_before) begin
      fail("done after trst_n during BIST");
    end
    idle_window("after trst_n during BIST");
    check_status_empty("after trst_n during BIST", 1'b0);

    // rst_n over the request rise swallows the edge; a fresh edge starts a run
    fork
      begin
        rst_pin_n = 1'b0;
        set_req(1'b1);
        repeat (rand_range(3, 20)) @(posedge clk);
        rst_pin_n = 1'b1;
      end
      idle_window("rst_n over the request rise");
    join
    idle_window("after rst_n over the request rise");
    set_req(1'b0);
    run_bist("run 6, after the swallowed request");

    // rst_n while done falls with the request
    ir_scan(IR_CTRL, captured);
    din = '0;
    fork
      dr_scan(1, din, dout);
      begin
        wait (!bist_req);
        repeat (rand_range(0, 3)) @(posedge clk);
        pulse_rst(rand_range(1, 20));
      end
    join
    idle_window("rst_n while done falls");

    // request dropped by Test-Logic-Reset and raised again during BIST: the run goes on
    // and answers done
    set_req(1'b1);
    wait (running);
    repeat (rand_range(400, 12000)) @(posedge clk);
    tap_reset();
    if (bist_req !== 1'b0) begin
      fail("Test-Logic-Reset left the request high");
    end
    repeat (rand_range(3, 100)) @(posedge clk);
    set_req(1'b1);
    wait_done("run 7, request toggled while running");
    set_req(1'b0);

    // recovery
    run_bist("run 8, final");
    set_req(1'b0);
    if (starts != 8 || runs_completed != 7) begin
      fail($sformatf("%0d runs started and %0d completed, expected 8 and 7", starts, runs_completed));
    end
    finish_bench();
  end

endmodule
