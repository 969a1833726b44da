// Directed tests of design-review findings R3-1, R3-7 and R3-9 (doc/design_review.rst), included
// into the environment class of tb/rut_tb_env_pkg.sv and called from the runs +test=reset,
// +test=ring and +test=victim. Each checks a rule of doc/interface.rst at the ports; the RTL
// assertions of rut (BIST hold) state the internal side of R3-1.

    // ---------------------------------------------------------------------------------------
    // R3-1: transfers offered at a BIST start (doc/interface.rst, "TAP and memory BIST").
    // Every valid is held high across the start, the Update-DR swept over the clk phase in
    // steps of one tck-to-clk slip. After the start no ready is high; every victim request
    // taken before it is answered exactly once (an answer offered stays offered until taken;
    // a selection in progress is answered none = 1). The lists stay empty, so every answer is
    // none and the model judges it; the BIST is ended by rst_n after each start.

    localparam int R31_TRIALS = 12;
    localparam int R31_WATCH = 200;

    task review_bist_start();
      int unsigned units [$];
      bist_status_t st;
      logic [271:0] dout;
      logic [3:0] cap;
      longint rel;
      longint upd_cyc;
      realtime upd_t;
      int phase_bins [8];
      int waited;
      int low_for;
      longint note_low;
      longint low_max;
      int lost;
      int bins_hit;
      longint xfers0;
      real step_ns;
      watchdog_cycles = watchdog_cycles + R31_TRIALS * 5000;
      for (int i = 0; i < 64; i++) begin
        units.push_back(rng.below(UNITS));
      end
      set_pool(units);
      foreach (phase_bins[i]) begin
        phase_bins[i] = 0;
      end
      lost = 0;
      low_max = 0;
      // each tck period moves the tck edges against the clk edges by this slip
      step_ns = tck_period_ns - clk_period_ns * $floor(tck_period_ns / clk_period_ns);
      if (step_ns > clk_period_ns / 2.0) begin
        step_ns = clk_period_ns - step_ns;
      end
      for (int k = 0; k < R31_TRIALS; k++) begin
        real phase_want;
        real phase_now;
        // closes of free units and decrements keep every list empty; all valids held high
        gens_random(1, 31);
        gen_duty = 100;
        gen_ins_on = 1;
        gen_ins_duty = 100;
        gen_close_pct = 100;
        vic_auto = 1;
        vic_ready_duty = (k % 3 == 2) ? 30 : 100;
        clk_wait(40);
        tap_ir(IR_MBIST_CTRL, cap);
        // align the DR scan on a tck falling edge at the k-th clk phase
        phase_want = clk_period_ns * real'(k) / real'(R31_TRIALS);
        for (int n = 0; n < 64; n++) begin
          @(negedge vif.tck);
          phase_now = $realtime / 1ns - clk_period_ns * $floor(($realtime / 1ns) / clk_period_ns);
          if (phase_now >= phase_want && phase_now < phase_want + step_ns + 0.001) begin
            break;
          end
        end
        fork
          tap_dr(1, 272'(1), dout);
          begin
            @(tap_update_ev);
            upd_cyc = cyc;
            upd_t = $realtime;
          end
        join
        begin
          real ph;
          ph = upd_t / 1ns - clk_period_ns * $floor((upd_t / 1ns) / clk_period_ns);
          phase_bins[int'($floor(ph * 8.0 / clk_period_ns)) % 8]++;
        end
        // the start: every ready low, and still low 16 cycles on (an insert's hold can take
        // all readies low for a cycle in mission mode, never for 16)
        waited = 0;
        low_for = 0;
        while (low_for < 16) begin
          @(negedge vif.clk);
          waited++;
          if (vif.dec_ready === 4'b0 && vif.ins_ready === 1'b0 && vif.vic_req_ready === 1'b0) begin
            low_for++;
          end else begin
            low_for = 0;
          end
          if (waited > 96) begin
            fail("R3-1: ready outputs not low 96 cycles after MBIST_CTRL = 1");
            break;
          end
        end
        note_low = cyc - 16 - upd_cyc;
        if (note_low > low_max) begin
          low_max = note_low;
        end
        // no ready rises again while BIST runs; every request taken is answered and taken
        xfers0 = dec_xfers;
        for (int c = 0; c < R31_WATCH - 16; c++) begin
          @(negedge vif.clk);
          if (vif.dec_ready !== 4'b0 || vif.ins_ready !== 1'b0 || vif.vic_req_ready !== 1'b0) begin
            fail($sformatf("R3-1 trial %0d: a ready high %0d cycles into the BIST", k, c + 1));
            break;
          end
        end
        expect_eq($sformatf("R3-1 trial %0d: no decrement taken after the readies fell", k), dec_xfers, xfers0);
        if (vic_wait || vic_present) begin
          lost++;
          fail($sformatf("R3-1 trial %0d: victim request taken before the BIST start not answered (%0s), Update-DR at cycle %0d",
                         k, vic_wait ? "no answer" : "answer not taken", upd_cyc));
        end else begin
          passed("R3-1: every victim request taken before the start answered once");
        end
        traffic_off();
        // end the BIST by rst_n: aborted, block back from reset
        pulse_rst(4, rel);
        wait_init($sformatf("R3-1 trial %0d: rst_n after the start", k), rel);
        mbist_status(st);
        expect_eq($sformatf("R3-1 trial %0d: BIST had started (aborted by rst_n)", k), st.aborted, 1);
        mbist_ctrl(1'b0);
      end
      vic_ready_duty = 100;
      gen_close_pct = 0;
      bins_hit = 0;
      foreach (phase_bins[i]) begin
        if (phase_bins[i] > 0) begin
          bins_hit++;
        end
      end
      expect_true("R3-1: Update-DR swept over the clk phase", bins_hit == 8,
                  $sformatf("%0d of 8 eighths of the clk period hit", bins_hit));
      note($sformatf("R3-1: %0d BIST starts with every valid high, %0d of 8 clk-phase eighths, %0d requests lost, readies low at most %0d cycles after Update-DR",
                     R31_TRIALS, bins_hit, lost, low_max));
      walk_lists(0, 0, "R3-1: after the BIST starts");
    endtask

    // ---------------------------------------------------------------------------------------
    // R3-7: CAPACITY write with an open in flight (doc/interface.rst, "Registers"). A write of a
    // new C is sent while an open of unit U, whose band differs under the two capacities, is
    // transferred at a swept offset around it, from before the write frame to after the write
    // took effect. Either the write is accepted, and then U is listed in its band under the new
    // C, or it is refused with STATUS.cap_refused, and U is in its band under the old C.

    localparam int unsigned R37_UNIT = 1234;
    localparam int unsigned R37_COUNT = 100000;
    localparam int unsigned R37_CAP_NEW = 131072;

    task review_capacity_inflight();
      logic [31:0] v;
      logic [31:0] pl;
      logic [47:0] f;
      rx_frame_t back;
      bit ok;
      int id;
      int n_acc;
      int n_ref;
      int first_acc;
      int last_ref;
      int unsigned b_old;
      int unsigned b_new;
      traffic_off();
      wait_idle();
      close_listed();
      if (model.cap != CAP_RESET) begin
        set_capacity(CAP_RESET);
      end
      reg_write(A_STATUS, 32'h04);
      model.st_cap_refused = 0;
      b_old = band_of(R37_COUNT, CAP_RESET);
      b_new = band_of(R37_COUNT, R37_CAP_NEW);
      n_acc = 0;
      n_ref = 0;
      first_acc = -1;
      last_ref = -1;
      for (int d = 0; d <= 60; d += 2) begin
        while (ring_tx.size() > 0 || ring_reqs.size() > 0) begin
          @(negedge vif.ring_clk);
        end
        // the last access's acknowledge returns to low on both sides first
        ring_wait(24);
        @(negedge vif.clk);
        f = {cmd_byte(2'b01, NODE), A_CAPACITY, 32'(R37_CAP_NEW)};
        ring_send(f, 1);
        id = push_open(R37_UNIT, R37_COUNT, 100, cyc + 1 + d);
        ring_recv(back, ok);
        if (!ok || back.len != 6 || !back.raw[45]) begin
          fail($sformatf("R3-7 offset %0d: write frame not accepted by the node", d));
          continue;
        end
        wait_item(id);
        clk_wait(list_settle(1));
        reg_read(A_CAPACITY, v);
        peek_link(R37_UNIT, pl);
        expect_eq($sformatf("R3-7 offset %0d: U listed", d), pl[1:0], 1);
        if (v == R37_CAP_NEW) begin
          n_acc++;
          if (first_acc < 0) begin
            first_acc = d;
          end
          expect_eq($sformatf("R3-7 offset %0d: write accepted, U in its band under the new C", d), pl[6:2], b_new);
        end else begin
          n_ref++;
          last_ref = d;
          expect_eq($sformatf("R3-7 offset %0d: write refused, C kept", d), v, CAP_RESET);
          expect_eq($sformatf("R3-7 offset %0d: write refused, U in its band under the old C", d), pl[6:2], b_old);
          reg_read(A_STATUS, v);
          expect_eq($sformatf("R3-7 offset %0d: write refused, STATUS.cap_refused", d), v[ST_CAP_REFUSED], 1);
          reg_write(A_STATUS, 32'h04);
        end
        // back to the old C with the lists empty and nothing in flight
        id = push_close(R37_UNIT);
        wait_item(id);
        clk_wait(list_settle(1));
        if (v == R37_CAP_NEW) begin
          set_capacity(CAP_RESET);
        end
      end
      expect_true("R3-7: the sweep straddles the write (some offsets refused, some accepted)", n_acc > 0 && n_ref > 0,
                  $sformatf("%0d accepted, %0d refused", n_acc, n_ref));
      note($sformatf("R3-7: open offsets 0 to 60 cycles after the write frame: %0d refused (last at %0d), %0d accepted (first at %0d)",
                     n_ref, last_ref, n_acc, first_acc));
      check_status("R3-7: after the sweep");
    endtask

    // ---------------------------------------------------------------------------------------
    // R3-9: victim latency under a continuous insert stream (doc/interface.rst, "Victim port").
    // 256 candidates, 32 a bank, are listed in bands 0 to 15 and no insert touches them. The
    // insert valid is high in every cycle: opens move 128 other units of bank 0 between bands
    // 20 and 31, so every insert is a list move and the list manager sets the pace of bank 0.
    // Victim requests run back to back. The unlink waits for at most the one insert transferred
    // before it was issued, then goes ahead of every later request to its bank, so an answer
    // takes the selection, one older insert's wait for a credit (one move) and the events ahead
    // of the unlink in its bank (queue 8, band stages 5, FIFO 8: 21 moves). Only bank 0 moves
    // lists here, so a move takes 8 cycles. doc/interface.rst ("Victim port") bounds that case at
    // 370 cycles, with all 16 count reads in one bank and each waiting 8 cycles for a slot; here
    // the heads lie in any of the eight banks and only bank 0 takes ops, and R39_BOUND holds this
    // load below that bound. With every bank's FIFO full each move can wait a turn of the eight
    // banks (1,602 cycles); this load does not reach that.

    localparam int R39_BOUND = 300;
    localparam int R39_WINDOW = 6000;

    task r39_case(input string what, input bit decs_on, ref int unsigned movers [$]);
      int n0;
      longint lat_max;
      longint lat_sum;
      int n;
      n0 = answers.size();
      set_pool(movers);
      for (int i = 0; i < 4; i++) begin
        gen_dec_bank[i] = 0;
        gen_dec_on[i] = decs_on;
      end
      gen_amt_lo = 1;
      gen_amt_hi = 31;
      gen_duty = 100;
      gen_ins_on = 1;
      gen_ins_duty = 100;
      gen_close_pct = 0;
      gen_open_lo = (CAP_RESET / 32) * 20;
      gen_open_hi = CAP_RESET;
      vic_auto = 1;
      vic_ready_duty = 100;
      clk_wait(R39_WINDOW);
      drain(200);
      lat_max = 0;
      lat_sum = 0;
      n = 0;
      for (int i = n0; i < answers.size(); i++) begin
        longint lat;
        lat = answers[i].rise_edge - answers[i].req_edge;
        lat_sum += lat;
        n++;
        if (lat > lat_max) begin
          lat_max = lat;
        end
      end
      expect_true({"R3-9: ", what, ": victims answered"}, n >= 10, $sformatf("%0d answers in %0d cycles", n, R39_WINDOW));
      expect_true({"R3-9: ", what, ": victim latency bound"}, lat_max <= R39_BOUND,
                  $sformatf("longest answer %0d cycles after its request, bound %0d", lat_max, R39_BOUND));
      note($sformatf("R3-9: %s: %0d answers, latency mean %0d max %0d cycles", what, n, (n > 0) ? lat_sum / n : 0, lat_max));
    endtask

    task review_unlink_inserts();
      int unsigned cands [$];
      int unsigned movers [$];
      fresh_lists(CAP_RESET);
      for (int i = 0; i < 256; i++) begin
        cands.push_back(i);
      end
      for (int i = 0; i < 128; i++) begin
        movers.push_back(256 + 8 * i);
      end
      open_units(cands, 1000, CAP_RESET / 2 - 1, 0, 8191);
      open_units(movers, (CAP_RESET / 32) * 20, CAP_RESET, 0, 8191);
      r39_case("inserts alone, list moves in the candidates' bank 0", 0, movers);
      r39_case("inserts and decrements on bank 0", 1, movers);
      traffic_off();
      drain(200);
      report_victims("R3-9");
      check_counters(0, "R3-9");
    endtask
