// Macro test wrapper probe of run +test=wrapper (tb/rut_tb_wrapper.svh; doc/test.rst, "Macro
// test wrapper"; design review DR-12). Bound into rut_tb by the last line of this file; not in
// design.json's bench, since sign-off's design check refuses a bench that reaches inside the
// design (item bench/inside). `make wrapper-bench` builds the top bench with it and runs
// +test=wrapper +wrapper_probe (scripts/bench.py --add-run ... --extra this file).
// Function: for each of the 9 macros (count banks 0 to 7, link memory), once a clk cycle, 50 ps
// before the rising edge (at +period_ns=1.25 the port copies of rut_tb fall 112 ps before each
// edge, so none falls in the window; ring_clk and tck reach the macro pins only through clk
// flops; at another period a copy in the window shows as a failure, not as a pass):
//   bank, test mode  wrapper rdata = fold of u_macro's wdata_in, wmask_in, wen_in, waddr_in
//   bank, func       wrapper rdata = u_macro's rdata_out
//   link, test mode  wrapper rdata = t_rdata_q
//   link, func       wrapper rdata = u_macro's rd_out
//   both             collar rdata = wrapper rdata (one mux toward the logic and the collar)
//   test registers   t_read_q = {ren_in, raddr_in} of the previous edge, t_rdata_q = link fold
//                    of the previous edge's pins, where test_mode or scan_en was 1 there;
//                    unchanged otherwise (ICG enabled by test_mode, test enable scan_en)
// Sweep (while the environment sets wrap_sweep_go, test_mode = 1, scan_en = 0): one macro input
// at a time, every bit of every input port of the 9 macros (8 x 144 + 52), is forced to its
// complement on the wrapper's net to the macro pin from 50 ps before an edge to 1 ps after it;
// the forced vector holds every other bit at its value at the force, and the window holds no
// other input change. Exactly one observed bit must flip (read data, t_read_q, t_rdata_q
// together), at the position of the typed table below, and the macro pin must show the force.
// Fold positions: the table typed from the specification in tb/rut_tb_wrapper.svh (not read
// from the RTL), used through the environment class's static functions and constants:
//   bank read data: wdata[j] -> j, wmask[j] -> j, wen -> 4, waddr[k] -> 12 + 8k
//   bank t_read_q:  raddr[k] -> k, ren -> 7
//   link register:  wd[j] -> j, addr[k] -> 3k + 1, we -> 34, ce -> 37
// Latency: read data checked in the cycle, test registers one cycle after the capture.
// Interfaces: rut_tb.env (passed_n, fail, wrap_* members), rut_tb.bif.clk, rut_tb.dut.
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off WIDTHTRUNC */
/* verilator lint_off ZERODLY */
module rut_tb_wrapper_probe;

  // the fold table as the environment types it (tb/rut_tb_wrapper.svh)
  localparam int unsigned BANK_WEN_POS = rut_tb_env_pkg::rut_tb_env::WRAP_WEN_POS;
  localparam int unsigned BANK_WADDR_POS0 = rut_tb_env_pkg::rut_tb_env::WRAP_WADDR_POS0;
  localparam int unsigned BANK_WADDR_STEP = rut_tb_env_pkg::rut_tb_env::WRAP_WADDR_STEP;
  localparam int unsigned BANK_REN_POS = rut_tb_env_pkg::rut_tb_env::WRAP_REN_POS;
  localparam int unsigned LINK_ADDR_POS0 = rut_tb_env_pkg::rut_tb_env::WRAP_ADDR_POS0;
  localparam int unsigned LINK_ADDR_STEP = rut_tb_env_pkg::rut_tb_env::WRAP_ADDR_STEP;
  localparam int unsigned LINK_WE_POS = rut_tb_env_pkg::rut_tb_env::WRAP_WE_POS;
  localparam int unsigned LINK_CE_POS = rut_tb_env_pkg::rut_tb_env::WRAP_CE_POS;
  localparam int unsigned BANK_INPUTS = 144;
  localparam int unsigned LINK_INPUTS = 52;
  localparam int unsigned MACROS = 9;
  // slot before the rising edge, ns
  localparam real SLOT_NS = 0.050;
  // failures shown one by one; later ones are counted and shown as one line at the hand-over,
  // so that the environment's own error lines (max_errors) still show
  localparam int SHOWN_MAX = 16;

  // macro pins, one vector; the sweep index of an input is its bit here
  typedef struct packed {
    logic       ren;     // 143
    logic [6:0] raddr;   // 142:136
    logic       wen;     // 135
    logic [6:0] waddr;   // 134:128
    logic [63:0] wdata;  // 127:64
    logic [63:0] wmask;  // 63:0
  } bank_pins_t;

  typedef struct packed {
    logic        ce;     // 51
    logic        we;     // 50
    logic [10:0] addr;   // 49:39
    logic [38:0] wd;     // 38:0
  } link_pins_t;

  function automatic logic [63:0] bank_fold(input bank_pins_t p);
    return rut_tb_env_pkg::rut_tb_env::wrap_bank_fold(p.wdata, p.wmask, p.wen, p.waddr);
  endfunction

  function automatic logic [7:0] bank_cap(input bank_pins_t p);
    return rut_tb_env_pkg::rut_tb_env::wrap_bank_cap(p.ren, p.raddr);
  endfunction

  function automatic logic [38:0] link_load(input link_pins_t p);
    return rut_tb_env_pkg::rut_tb_env::wrap_link_load(p.wd, p.addr, p.we, p.ce);
  endfunction

  // bank input idx: position in the read data (on_reg = 0) or in t_read_q (on_reg = 1)
  function automatic void bank_target(input int unsigned idx, output bit on_reg, output int unsigned pos);
    on_reg = 0;
    if (idx < 64) begin
      pos = idx;                                          // wmask[j]
    end else if (idx < 128) begin
      pos = idx - 64;                                     // wdata[j]
    end else if (idx < 135) begin
      pos = BANK_WADDR_POS0 + BANK_WADDR_STEP * (idx - 128);  // waddr[k]
    end else if (idx == 135) begin
      pos = BANK_WEN_POS;                                 // wen
    end else if (idx < 143) begin
      on_reg = 1;
      pos = idx - 136;                                    // raddr[k]
    end else begin
      on_reg = 1;
      pos = BANK_REN_POS;                                 // ren
    end
  endfunction

  function automatic int unsigned link_target(input int unsigned idx);
    if (idx < 39) begin
      return idx;                                         // wd[j]
    end else if (idx < 50) begin
      return LINK_ADDR_POS0 + LINK_ADDR_STEP * (idx - 39);  // addr[k]
    end else if (idx == 50) begin
      return LINK_WE_POS;                                 // we
    end
    return LINK_CE_POS;                                   // ce
  endfunction

  function automatic string bank_input_name(input int unsigned idx);
    if (idx < 64) return $sformatf("wmask_in[%0d]", idx);
    if (idx < 128) return $sformatf("wdata_in[%0d]", idx - 64);
    if (idx < 135) return $sformatf("waddr_in[%0d]", idx - 128);
    if (idx == 135) return "wen_in";
    if (idx < 143) return $sformatf("raddr_in[%0d]", idx - 136);
    return "ren_in";
  endfunction

  function automatic string link_input_name(input int unsigned idx);
    if (idx < 39) return $sformatf("wd_in[%0d]", idx);
    if (idx < 50) return $sformatf("addr_in[%0d]", idx - 39);
    if (idx == 50) return "we_in";
    return "ce_in";
  endfunction

  // sweep order: banks 0 to 7, then the link memory; MACROS when done
  int unsigned turn = 0;
  int shown = 0;
  int hidden = 0;

  // check counts per macro, handed to the environment at its request
  int n_mux_test [MACROS];
  int n_mux_func [MACROS];
  int n_collar [MACROS];
  int n_cap [MACROS];
  int n_idle [MACROS];
  int n_sweep [MACROS];

  function automatic void report(input string msg);
    if (shown < SHOWN_MAX) begin
      shown++;
      rut_tb.env.fail(msg);
    end else begin
      hidden++;
    end
  endfunction

  function automatic int ones(input logic [63:0] v);
    int n;
    n = 0;
    for (int b = 0; b < 64; b++) begin
      n += int'(v[b]);
    end
    return n;
  endfunction

  initial begin
    foreach (n_mux_test[m]) begin
      n_mux_test[m] = 0;
      n_mux_func[m] = 0;
      n_collar[m] = 0;
      n_cap[m] = 0;
      n_idle[m] = 0;
      n_sweep[m] = 0;
    end
    while (rut_tb.env == null) begin
      #1ps;
    end
    rut_tb.env.wrap_probe_bound = 1;
    rut_tb.env.wrap_sweep_inputs = 8 * BANK_INPUTS + LINK_INPUTS;
  end

  // hand-over of the counts; a macro with no check of a kind fails the run
  always @(negedge rut_tb.bif.clk) begin
    if (rut_tb.env != null && rut_tb.env.wrap_flush && !rut_tb.env.wrap_flushed) begin
      for (int m = 0; m < MACROS; m++) begin
        string name;
        name = (m < 8) ? $sformatf("bank %0d", m) : "link memory";
        if (n_mux_test[m] == 0 || n_mux_func[m] == 0 || n_collar[m] == 0 || n_cap[m] == 0 || n_idle[m] == 0 ||
            n_sweep[m] == 0) begin
          report($sformatf("wrapper probe: %s: a kind of check never ran (test %0d, func %0d, collar %0d, capture %0d, idle %0d, sweep %0d)",
                           name, n_mux_test[m], n_mux_func[m], n_collar[m], n_cap[m], n_idle[m], n_sweep[m]));
        end
      end
      for (int m = 0; m < MACROS; m++) begin
        if (m < 8) begin
          rut_tb.env.passed_n("wrapper probe: bank read data equal the typed fold of the macro's write-side pins, test mode", n_mux_test[m]);
          rut_tb.env.passed_n("wrapper probe: bank read data equal the macro's read data, func", n_mux_func[m]);
          rut_tb.env.passed_n("wrapper probe: bank collar reads the wrapper's read data", n_collar[m]);
          rut_tb.env.passed_n("wrapper probe: t_read_q holds the previous edge's ren and raddr pins", n_cap[m]);
          rut_tb.env.passed_n("wrapper probe: t_read_q unchanged outside test mode", n_idle[m]);
          rut_tb.env.passed_n("wrapper probe: bank input forced alone flips one observed bit at its table position", n_sweep[m]);
        end else begin
          rut_tb.env.passed_n("wrapper probe: link read data equal the test register, test mode", n_mux_test[m]);
          rut_tb.env.passed_n("wrapper probe: link read data equal the macro's read data, func", n_mux_func[m]);
          rut_tb.env.passed_n("wrapper probe: link collar reads the wrapper's read data", n_collar[m]);
          rut_tb.env.passed_n("wrapper probe: t_rdata_q holds the typed fold of the previous edge's pins", n_cap[m]);
          rut_tb.env.passed_n("wrapper probe: t_rdata_q unchanged outside test mode", n_idle[m]);
          rut_tb.env.passed_n("wrapper probe: link input forced alone flips one observed bit at its table position", n_sweep[m]);
        end
        n_mux_test[m] = 0;
        n_mux_func[m] = 0;
        n_collar[m] = 0;
        n_cap[m] = 0;
        n_idle[m] = 0;
        n_sweep[m] = 0;
      end
      if (hidden > 0) begin
        rut_tb.env.fail($sformatf("wrapper probe: %0d further failures not shown", hidden));
        hidden = 0;
      end
      rut_tb.env.wrap_flushed = 1;
      rut_tb.env.wrap_flush = 0;
    end
  end

  // ---------------------------------------------------------------------------------------
  // count banks

  for (genvar i = 0; i < 8; i++) begin : g_bank
    bank_pins_t p0;
    bank_pins_t p1;
    bank_pins_t fv;
    logic [63:0] r0;
    logic [63:0] r1;
    logic [63:0] c0;
    logic [63:0] c1;
    logic [63:0] q0;
    logic [7:0] t_now;
    logic [7:0] t_prev;
    logic [7:0] cap_prev;
    bit have_prev = 0;
    bit tm;
    bit se;
    bit tm_prev;
    bit se_prev;
    bit forced = 0;
    int unsigned next_in = 0;
    int unsigned f_idx;

    function automatic bank_pins_t pins();
      bank_pins_t p;
      p.ren = rut_tb.dut.g_bank[i].u_bank.u_ram.u_macro.ren_in;
      p.raddr = rut_tb.dut.g_bank[i].u_bank.u_ram.u_macro.raddr_in;
      p.wen = rut_tb.dut.g_bank[i].u_bank.u_ram.u_macro.wen_in;
      p.waddr = rut_tb.dut.g_bank[i].u_bank.u_ram.u_macro.waddr_in;
      p.wdata = rut_tb.dut.g_bank[i].u_bank.u_ram.u_macro.wdata_in;
      p.wmask = rut_tb.dut.g_bank[i].u_bank.u_ram.u_macro.wmask_in;
      return p;
    endfunction

    // the wrapper's net to the macro pin of input idx, forced to fv
    task automatic force_input(input int unsigned idx);
      if (idx < 64) begin
        force rut_tb.dut.g_bank[i].u_bank.u_ram.m_wmask = fv.wmask;
      end else if (idx < 128) begin
        force rut_tb.dut.g_bank[i].u_bank.u_ram.m_wdata = fv.wdata;
      end else if (idx < 135) begin
        force rut_tb.dut.g_bank[i].u_bank.u_ram.m_waddr = fv.waddr;
      end else if (idx == 135) begin
        force rut_tb.dut.g_bank[i].u_bank.u_ram.m_wen = fv.wen;
      end else if (idx < 143) begin
        force rut_tb.dut.g_bank[i].u_bank.u_ram.m_raddr = fv.raddr;
      end else begin
        force rut_tb.dut.g_bank[i].u_bank.u_ram.m_ren = fv.ren;
      end
    endtask

    task automatic release_input(input int unsigned idx);
      if (idx < 64) begin
        release rut_tb.dut.g_bank[i].u_bank.u_ram.m_wmask;
      end else if (idx < 128) begin
        release rut_tb.dut.g_bank[i].u_bank.u_ram.m_wdata;
      end else if (idx < 135) begin
        release rut_tb.dut.g_bank[i].u_bank.u_ram.m_waddr;
      end else if (idx == 135) begin
        release rut_tb.dut.g_bank[i].u_bank.u_ram.m_wen;
      end else if (idx < 143) begin
        release rut_tb.dut.g_bank[i].u_bank.u_ram.m_raddr;
      end else begin
        release rut_tb.dut.g_bank[i].u_bank.u_ram.m_ren;
      end
    endtask

    // after the edge that ended a forced cycle
    task automatic sweep_check();
      bit on_reg;
      int unsigned pos;
      logic [63:0] want_rd;
      logic [7:0] want_reg;
      logic [63:0] got_rd;
      logic [7:0] got_reg;
      bank_pins_t want_pins;
      bank_target(f_idx, on_reg, pos);
      want_rd = on_reg ? 64'd0 : (64'd1 << pos);
      want_reg = on_reg ? (8'd1 << pos) : 8'd0;
      got_rd = r1 ^ r0;
      got_reg = rut_tb.dut.g_bank[i].u_bank.u_ram.t_read_q ^ bank_cap(p0);
      want_pins = p0;
      want_pins[f_idx] = ~want_pins[f_idx];
      if (p1 != want_pins) begin
        report($sformatf("wrapper probe: bank %0d: force of %s: macro pins changed by %h", i, bank_input_name(f_idx),
                         p1 ^ p0));
      end else if (got_rd != want_rd || got_reg != want_reg || c1 != r1) begin
        report($sformatf("wrapper probe: bank %0d: %s forced alone: read data flipped %h (%0d bits), t_read_q flipped %b, collar %s; table: %s bit %0d",
                         i, bank_input_name(f_idx), got_rd, ones(got_rd), got_reg, (c1 == r1) ? "equal" : "differs",
                         on_reg ? "t_read_q" : "read data", pos));
      end else begin
        n_sweep[i]++;
      end
      rut_tb.env.wrap_swept++;
    endtask

    task automatic slot();
      p0 = pins();
      r0 = rut_tb.dut.g_bank[i].u_bank.u_ram.rdata;
      c0 = rut_tb.dut.g_bank[i].u_bank.u_ram.u_collar.rdata;
      q0 = rut_tb.dut.g_bank[i].u_bank.u_ram.u_macro.rdata_out;
      t_now = rut_tb.dut.g_bank[i].u_bank.u_ram.t_read_q;
      tm = rut_tb.dut.test_mode;
      se = rut_tb.dut.scan_en;
      if (tm) begin
        if (r0 != bank_fold(p0)) begin
          report($sformatf("wrapper probe: bank %0d test-mode read data %h, fold of the macro's pins %h (differ %h)", i, r0,
                           bank_fold(p0), r0 ^ bank_fold(p0)));
        end else begin
          n_mux_test[i]++;
        end
      end else begin
        if (r0 != q0) begin
          report($sformatf("wrapper probe: bank %0d func read data %h, macro's %h", i, r0, q0));
        end else begin
          n_mux_func[i]++;
        end
      end
      if (c0 != r0) begin
        report($sformatf("wrapper probe: bank %0d collar reads %h, wrapper read data %h", i, c0, r0));
      end else begin
        n_collar[i]++;
      end
      if (have_prev) begin
        if (tm_prev || se_prev) begin
          if (t_now != cap_prev) begin
            report($sformatf("wrapper probe: bank %0d t_read_q %h, previous edge's {ren, raddr} %h", i, t_now, cap_prev));
          end else begin
            n_cap[i]++;
          end
        end else begin
          if (t_now != t_prev) begin
            report($sformatf("wrapper probe: bank %0d t_read_q changed outside test mode: %h to %h", i, t_prev, t_now));
          end else begin
            n_idle[i]++;
          end
        end
      end
      have_prev = 1;
      tm_prev = tm;
      se_prev = se;
      t_prev = t_now;
      cap_prev = bank_cap(p0);
      if (rut_tb.env.wrap_sweep_go && turn == i && tm && !se && next_in < BANK_INPUTS) begin
        f_idx = next_in;
        fv = p0;
        fv[f_idx] = ~fv[f_idx];
        force_input(f_idx);
        forced = 1;
        #1ps;
        p1 = pins();
        r1 = rut_tb.dut.g_bank[i].u_bank.u_ram.rdata;
        c1 = rut_tb.dut.g_bank[i].u_bank.u_ram.u_collar.rdata;
        cap_prev = bank_cap(p1);
        next_in++;
      end
    endtask

    initial begin
      while (rut_tb.env == null || !rut_tb.env.clocks_go) begin
        #1ns;
      end
      forever begin
        @(posedge rut_tb.bif.clk);
        #1ps;
        if (forced) begin
          sweep_check();
          release_input(f_idx);
          forced = 0;
          if (next_in == BANK_INPUTS && turn == i) begin
            turn = i + 1;
          end
        end
        #((rut_tb.env.clk_period_ns - SLOT_NS - 0.001) * 1ns);
        slot();
      end
    end
  end

  // ---------------------------------------------------------------------------------------
  // link memory

  begin : g_link
    link_pins_t p0;
    link_pins_t p1;
    link_pins_t fv;
    logic [38:0] r0;
    logic [38:0] r1;
    logic [38:0] c0;
    logic [38:0] q0;
    logic [38:0] t_now;
    logic [38:0] t_prev;
    logic [38:0] load_prev;
    bit have_prev = 0;
    bit tm;
    bit se;
    bit tm_prev;
    bit se_prev;
    bit forced = 0;
    int unsigned next_in = 0;
    int unsigned f_idx;

    function automatic link_pins_t pins();
      link_pins_t p;
      p.ce = rut_tb.dut.u_links.u_ram.u_macro.ce_in;
      p.we = rut_tb.dut.u_links.u_ram.u_macro.we_in;
      p.addr = rut_tb.dut.u_links.u_ram.u_macro.addr_in;
      p.wd = rut_tb.dut.u_links.u_ram.u_macro.wd_in;
      return p;
    endfunction

    task automatic force_input(input int unsigned idx);
      if (idx < 39) begin
        force rut_tb.dut.u_links.u_ram.m_wdata = fv.wd;
      end else if (idx < 50) begin
        force rut_tb.dut.u_links.u_ram.m_addr = fv.addr;
      end else if (idx == 50) begin
        force rut_tb.dut.u_links.u_ram.m_we = fv.we;
      end else begin
        force rut_tb.dut.u_links.u_ram.m_ce = fv.ce;
      end
    endtask

    task automatic release_input(input int unsigned idx);
      if (idx < 39) begin
        release rut_tb.dut.u_links.u_ram.m_wdata;
      end else if (idx < 50) begin
        release rut_tb.dut.u_links.u_ram.m_addr;
      end else if (idx == 50) begin
        release rut_tb.dut.u_links.u_ram.m_we;
      end else begin
        release rut_tb.dut.u_links.u_ram.m_ce;
      end
    endtask

    task automatic sweep_check();
      int unsigned pos;
      logic [38:0] got_reg;
      logic [38:0] want_reg;
      link_pins_t want_pins;
      pos = link_target(f_idx);
      want_reg = 39'd1 << pos;
      got_reg = rut_tb.dut.u_links.u_ram.t_rdata_q ^ link_load(p0);
      want_pins = p0;
      want_pins[f_idx] = ~want_pins[f_idx];
      if (p1 != want_pins) begin
        report($sformatf("wrapper probe: link memory: force of %s: macro pins changed by %h", link_input_name(f_idx),
                         p1 ^ p0));
      end else if (got_reg != want_reg || r1 != r0) begin
        report($sformatf("wrapper probe: link memory: %s forced alone: t_rdata_q flipped %h (%0d bits), read data before the edge flipped %h; table: bit %0d",
                         link_input_name(f_idx), got_reg, ones(64'(got_reg)), r1 ^ r0, pos));
      end else begin
        n_sweep[8]++;
      end
      rut_tb.env.wrap_swept++;
    endtask

    task automatic slot();
      p0 = pins();
      r0 = rut_tb.dut.u_links.u_ram.rdata;
      c0 = rut_tb.dut.u_links.u_ram.u_collar.rdata;
      q0 = rut_tb.dut.u_links.u_ram.u_macro.rd_out;
      t_now = rut_tb.dut.u_links.u_ram.t_rdata_q;
      tm = rut_tb.dut.test_mode;
      se = rut_tb.dut.scan_en;
      if (tm) begin
        if (r0 != t_now) begin
          report($sformatf("wrapper probe: link test-mode read data %h, test register %h", r0, t_now));
        end else begin
          n_mux_test[8]++;
        end
      end else begin
        if (r0 != q0) begin
          report($sformatf("wrapper probe: link func read data %h, macro's %h", r0, q0));
        end else begin
          n_mux_func[8]++;
        end
      end
      if (c0 != r0) begin
        report($sformatf("wrapper probe: link collar reads %h, wrapper read data %h", c0, r0));
      end else begin
        n_collar[8]++;
      end
      if (have_prev) begin
        if (tm_prev || se_prev) begin
          if (t_now != load_prev) begin
            report($sformatf("wrapper probe: link t_rdata_q %h, fold of the previous edge's pins %h (differ %h)", t_now,
                             load_prev, t_now ^ load_prev));
          end else begin
            n_cap[8]++;
          end
        end else begin
          if (t_now != t_prev) begin
            report($sformatf("wrapper probe: link t_rdata_q changed outside test mode: %h to %h", t_prev, t_now));
          end else begin
            n_idle[8]++;
          end
        end
      end
      have_prev = 1;
      tm_prev = tm;
      se_prev = se;
      t_prev = t_now;
      load_prev = link_load(p0);
      if (rut_tb.env.wrap_sweep_go && turn == 8 && tm && !se && next_in < LINK_INPUTS) begin
        f_idx = next_in;
        fv = p0;
        fv[f_idx] = ~fv[f_idx];
        force_input(f_idx);
        forced = 1;
        #1ps;
        p1 = pins();
        r1 = rut_tb.dut.u_links.u_ram.rdata;
        load_prev = link_load(p1);
        next_in++;
      end
    endtask

    initial begin
      while (rut_tb.env == null || !rut_tb.env.clocks_go) begin
        #1ns;
      end
      forever begin
        @(posedge rut_tb.bif.clk);
        #1ps;
        if (forced) begin
          sweep_check();
          release_input(f_idx);
          forced = 0;
          if (next_in == LINK_INPUTS && turn == 8) begin
            turn = MACROS;
            rut_tb.env.wrap_sweep_done = 1;
          end
        end
        #((rut_tb.env.clk_period_ns - SLOT_NS - 0.001) * 1ns);
        slot();
      end
    end
  end

endmodule

bind rut_tb rut_tb_wrapper_probe u_wrapper_probe ();
