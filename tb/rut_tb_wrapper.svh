// Run +test=wrapper: the macro test wrapper (rtl/rut_rf_wrap.sv, rtl/rut_link_ram.sv; doc/test.rst,
// "Macro test wrapper"; design review DR-12). Included into the environment class of
// tb/rut_tb_env_pkg.sv.
// Sequence: power-on in func with traffic; test_mode = 1, scan_en = 0 with decrements,
// inserts and peeks on the ports; the input sweep of the wrapper probe; memory BIST through the
// TAP in test mode; test_mode = 0, reset, traffic checked against the model again.
// Port checks (every build): in test mode BIST ends done, not aborted and not passing, and
// each memory's fail flag, first failing address and signature equal wrap_bist_expected: the
// specification's March C- and pseudo-random read order, with each compared word the typed
// fold of the bus the wrapper sees (below). After test mode the block works as in func.
// Cycle checks (tb/rut_tb_wrapper_probe.sv, bound in by `make wrapper-bench` with
// +wrapper_probe): every clk cycle, all 9 macros, the read-data mux and the test registers
// against the typed fold of the macros' own pins, and the single-input force sweep. The probe
// reports into this class (passed_n, fail) and through the wrap_* members below. With
// +wrapper_probe and no probe bound, the run fails.
// Fold table (doc/test.rst, "Macro test wrapper"), typed here once for the bench and the probe:
//   bank read data:    wdata[j] -> j, wmask[j] -> j, wen -> 4, waddr[k] -> 12 + 8k
//   bank t_read_q:     {ren, raddr}: raddr[k] -> k, ren -> 7
//   link test register: wdata[j] -> j, addr[k] -> 3k + 1, we -> 34, ce -> 37

    bit wrap_probe_bound = 0;      // set by the probe at time 0
    bit wrap_sweep_go = 0;         // the probe sweeps the macro inputs while set
    bit wrap_sweep_done = 0;       // set by the probe after the last input
    int wrap_swept = 0;            // inputs forced and checked by the probe
    int wrap_sweep_inputs = 0;     // inputs the probe enumerates (8 x 144 + 52)
    bit wrap_flush = 0;            // asks the probe to hand over its check counts
    bit wrap_flushed = 0;
    localparam int WRAP_INPUTS = 8 * 144 + 52;
    localparam int WRAP_SWEEP_LIMIT = 4 * WRAP_INPUTS + 200;
    localparam int unsigned WRAP_WEN_POS = 4;
    localparam int unsigned WRAP_WADDR_POS0 = 12;
    localparam int unsigned WRAP_WADDR_STEP = 8;
    localparam int unsigned WRAP_REN_POS = 7;
    localparam int unsigned WRAP_ADDR_POS0 = 1;
    localparam int unsigned WRAP_ADDR_STEP = 3;
    localparam int unsigned WRAP_WE_POS = 34;
    localparam int unsigned WRAP_CE_POS = 37;

    // bank test-mode read data from the macro's write-side pins
    static function logic [63:0] wrap_bank_fold(input logic [63:0] wdata, input logic [63:0] wmask, input logic wen,
                                                 input logic [6:0] waddr);
      logic [63:0] f;
      f = wdata ^ wmask;
      f[WRAP_WEN_POS] = f[WRAP_WEN_POS] ^ wen;
      for (int k = 0; k < 7; k++) begin
        f[WRAP_WADDR_POS0 + WRAP_WADDR_STEP * k] = f[WRAP_WADDR_POS0 + WRAP_WADDR_STEP * k] ^ waddr[k];
      end
      return f;
    endfunction

    // bank t_read_q from the macro's read-side pins
    static function logic [7:0] wrap_bank_cap(input logic ren, input logic [6:0] raddr);
      logic [7:0] t;
      t = 8'(raddr);
      t[WRAP_REN_POS] = ren;
      return t;
    endfunction

    // link test register load from the macro's pins
    static function logic [38:0] wrap_link_load(input logic [38:0] wdata, input logic [10:0] addr, input logic we,
                                                input logic ce);
      logic [38:0] f;
      f = wdata;
      for (int k = 0; k < 11; k++) begin
        f[WRAP_ADDR_POS0 + WRAP_ADDR_STEP * k] = f[WRAP_ADDR_POS0 + WRAP_ADDR_STEP * k] ^ addr[k];
      end
      f[WRAP_WE_POS] = f[WRAP_WE_POS] ^ we;
      f[WRAP_CE_POS] = f[WRAP_CE_POS] ^ ce;
      return f;
    endfunction

    // Test-mode BIST of memory m (0 to 7 count banks, 8 list memory): signature, fail flag and
    // first failing address when each collar compares the wrapper's read data. Reads and their
    // order are the specification's ("TAP and memory BIST": per background D, up (r D, w ~D),
    // up (r ~D, w D), down (r D, w ~D), down (r ~D, w D), up (r D); then the pseudo-random
    // pass R0 = S, Ra+1 = step(Ra)); one operation a cycle, read data the cycle after the
    // read, BIST writes whole words (wmask all ones). The words compared follow from the fold:
    //   bank: the write-side bus of the cycle after the read. After a pair's read it is the
    //     pair's write (wen 1, same word, its data). After a single read (r D and the random
    //     pass) it is the next operation (wen 0, the next word, wrapping to 0 after the last,
    //     since both ports take the one operation address) with the write data bus on the
    //     element's current LFSR word: D in March elements, Ra in the random pass.
    //   list memory: its own read cycle (the register loads then; ce 1, we 0, the read word),
    //     with the write data bus on D in March elements and, in the random pass, on the word
    //     written or read the cycle before: R(a-1), and R(N) (the LFSR one step past the last
    //     write) for word 0.
    // The bus values of reads and idle cycles are the sequencer's (rtl/rut_mbist_seq.sv: the
    // write data register loads the LFSR word every cycle, inverted only for the write of
    // (r D, w ~D)); the specification does not fix them, so a change there changes these
    // expectations.
    function void wrap_bist_expected(input int unsigned m, output logic [15:0] sig, output bit failed,
                                     output int unsigned first);
      bit bank;
      int unsigned words;
      int unsigned bits;
      int unsigned backgrounds;
      logic [63:0] poly;
      logic [63:0] seed;
      logic [63:0] mask;
      logic [63:0] d;
      logic [63:0] r_prev;
      logic [63:0] r;
      logic [63:0] word;
      logic [63:0] want;
      logic [63:0] wd;
      int unsigned addr;
      bank = m < 8;
      words = bank ? RF_WORDS : LINK_WORDS;
      bits = bank ? RF_BITS : LINK_BITS;
      backgrounds = bank ? RF_BACKGROUNDS : LINK_BACKGROUNDS;
      poly = bank ? RF_LFSR_POLY : LINK_LFSR_POLY;
      seed = bank ? RF_LFSR_SEED : LINK_LFSR_SEED;
      mask = width_mask(bits);
      sig = '0;
      failed = 0;
      first = 0;
      d = seed;
      for (int unsigned b = 0; b < backgrounds; b++) begin
        for (int unsigned element = 1; element <= 5; element++) begin
          for (int unsigned i = 0; i < words; i++) begin
            addr = (element == 3 || element == 4) ? words - 1 - i : i;
            want = (element == 2 || element == 4) ? (~d & mask) : d;
            if (bank) begin
              if (element < 5) begin
                wd = (element == 1 || element == 3) ? ~d : d;
                word = wrap_bank_fold(wd, '1, 1'b1, 7'(addr));
              end else begin
                word = wrap_bank_fold(d, '1, 1'b0, 7'((addr + 1) % words));
              end
            end else begin
              word = 64'(wrap_link_load(39'(d), 11'(addr), 1'b0, 1'b1));
            end
            word = word & mask;
            sig = misr_next(sig, word);
            if (!failed && word != want) begin
              failed = 1;
              first = addr;
            end
          end
        end
        d = lfsr_next(d, bits, poly);
      end
      // R(N): the LFSR one step past the last random write
      r = seed;
      for (int unsigned i = 0; i < words; i++) begin
        r = lfsr_next(r, bits, poly);
      end
      r_prev = r;
      r = seed;
      for (int unsigned a = 0; a < words; a++) begin
        if (bank) begin
          word = wrap_bank_fold(r, '1, 1'b0, 7'((a + 1) % words));
        end else begin
          word = 64'(wrap_link_load(39'(r_prev), 11'(a), 1'b0, 1'b1));
        end
        word = word & mask;
        sig = misr_next(sig, word);
        if (!failed && word != r) begin
          failed = 1;
          first = a;
        end
        r_prev = r;
        r = lfsr_next(r, bits, poly);
      end
    endfunction

    // counts given by the probe in bulk (one call per kind instead of one per check)
    function void passed_n(input string what, input int n);
      if (n <= 0) begin
        return;
      end
      if (checks.exists(what)) begin
        checks[what] = checks[what] + n;
      end else begin
        checks[what] = n;
      end
    endfunction

    function int checks_total();
      string key;
      int total;
      total = 0;
      if (checks.first(key)) begin
        do begin
          total += checks[key];
        end while (checks.next(key));
      end
      return total;
    endfunction

    task wrapper_traffic(input int n);
      int unsigned units [$];
      logic [31:0] pc;
      for (int i = 0; i < 96; i++) begin
        units.push_back(rng.below(UNITS));
      end
      set_pool(units);
      gen_open_lo = 1;
      gen_open_hi = CAP_RESET;
      gen_close_pct = 20;
      gen_ins_on = 1;
      gen_ins_duty = 30;
      gens_random(1, 31);
      gen_duty = 60;
      // peeks load the banks' read side from the ring as well as the decrements' issue
      for (int i = 0; i < n; i++) begin
        peek_count(units[rng.below(units.size())], pc);
      end
      traffic_off();
      clk_wait(64);
    endtask

    task test_wrapper();
      bit need_probe;
      bist_status_t st;
      longint low_at;
      longint high_at;
      longint rel;
      int waited;
      int unsigned units [$];
      logic [3:0] cap;
      need_probe = $test$plusargs("wrapper_probe");
      vif.test_mode = 1'b0;
      vif.scan_en = 1'b0;
      init_block();

      // func: the probe checks the mux's functional side and the idle test registers
      for (int i = 0; i < 16; i++) begin
        units.push_back(rng.below(UNITS));
      end
      open_units(units, 1, CAP_RESET, 0, 8191);
      set_pool(units);
      gens_random(1, 31);
      clk_wait(400);
      drain(32);
      check_counters(0, "wrapper: func before test mode");

      // test mode with functional traffic; read data are the wrapper's, so the model is not
      // consulted until the reset after test mode (no victim requests: their answers follow
      // the test-mode read data)
      @(negedge vif.clk);
      vif.test_mode = 1'b1;
      clk_wait(4);
      expect_eq("wrapper: ready outputs high in test mode", vif.dec_ready, 4'hF);
      wrapper_traffic(24);

      // input sweep, one macro input at a time, with traffic on the ports
      if (wrap_probe_bound) begin
        wrap_sweep_done = 0;
        wrap_swept = 0;
        wrap_sweep_go = 1;
        gens_random(1, 31);
        gen_duty = 40;
        gen_ins_on = 1;
        gen_ins_duty = 20;
        waited = 0;
        while (!wrap_sweep_done && waited < WRAP_SWEEP_LIMIT) begin
          @(negedge vif.clk);
          waited++;
        end
        wrap_sweep_go = 0;
        traffic_off();
        clk_wait(16);
        expect_true("wrapper: input sweep finished", wrap_sweep_done,
                    $sformatf("%0d of %0d inputs swept after %0d cycles", wrap_swept, WRAP_INPUTS, waited));
        expect_eq("wrapper: inputs swept", wrap_swept, WRAP_INPUTS);
        expect_eq("wrapper: inputs the probe enumerates", wrap_sweep_inputs, WRAP_INPUTS);
      end

      // BIST through the TAP in test mode: the collars compare the wrapper's read data
      run_bist(st, low_at, high_at);
      figure("wrapper_mbist_cycles", st.cycles);
      expect_eq("wrapper: test-mode BIST done", st.done, 1);
      expect_eq("wrapper: test-mode BIST not aborted", st.aborted, 0);
      expect_eq("wrapper: test-mode BIST does not pass", st.pass, 0);
      for (int m = 0; m < 9; m++) begin
        logic [15:0] sig;
        bit failed;
        int unsigned first;
        wrap_bist_expected(m, sig, failed, first);
        expect_eq($sformatf("wrapper: test-mode BIST memory %0d fail", m), st.fail[m], failed);
        expect_eq($sformatf("wrapper: test-mode BIST memory %0d first failing address", m), st.addr[m], first);
        expect_eq($sformatf("wrapper: test-mode BIST memory %0d signature", m), st.sig[m], sig);
        expect_true($sformatf("wrapper: test-mode BIST memory %0d signature is not the macro's", m),
                    st.sig[m] != bist_expected(m, no_fault), $sformatf("signature %04h", st.sig[m]));
      end
      note($sformatf("wrapper: test-mode BIST fail %b, signatures %04h %04h %04h %04h %04h %04h %04h %04h, list memory %04h",
                     {st.fail[8], st.fail[7], st.fail[6], st.fail[5], st.fail[4], st.fail[3], st.fail[2], st.fail[1],
                      st.fail[0]}, st.sig[0], st.sig[1], st.sig[2], st.sig[3], st.sig[4], st.sig[5], st.sig[6], st.sig[7],
                     st.sig[8]));
      mbist_ctrl(1'b0);
      tap_ir(IR_BYPASS, cap);
      wrapper_traffic(8);

      // back to func: reset, then the model judges the block again
      @(negedge vif.clk);
      vif.test_mode = 1'b0;
      clk_wait(4);
      pulse_rst(8, rel);
      wait_init("wrapper: after test mode", rel);
      units.delete();
      for (int i = 0; i < 16; i++) begin
        units.push_back(rng.below(UNITS));
      end
      open_units(units, 1, CAP_RESET, 0, 8191);
      set_pool(units);
      gens_random(1, 31);
      clk_wait(400);
      drain(32);
      check_counters(0, "wrapper: func after test mode");
      foreach (units[i]) begin
        if (i < 8) begin
          check_unit(units[i], "wrapper: func after test mode");
        end
      end

      // the probe's counts, then the run's own bar: no check, no pass
      if (wrap_probe_bound) begin
        wrap_flushed = 0;
        wrap_flush = 1;
        waited = 0;
        while (!wrap_flushed && waited < 16) begin
          @(negedge vif.clk);
          waited++;
        end
        expect_true("wrapper: probe counts handed over", wrap_flushed, "no answer from the probe");
      end
      if (need_probe && !wrap_probe_bound) begin
        fail("wrapper: +wrapper_probe given, but tb/rut_tb_wrapper_probe.sv is not bound into the bench");
      end
      if (!wrap_probe_bound) begin
        note("wrapper: probe not bound: port checks only (make wrapper-bench binds it)");
      end
      if (checks_total() == 0) begin
        fail("wrapper: no check ran");
      end
    endtask
