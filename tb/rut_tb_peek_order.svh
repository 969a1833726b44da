// Peek order (doc/interface.rst, Registers: "A peek reads the count entry with every earlier
// decrement applied"), included into the environment class of tb/rut_tb_env_pkg.sv and called
// from +test=order. Port checks only; the register file's write cycle is internal, so a bound
// that needs it is taken from the ring frames around it.
//   1. C = 512 (bands 16 units wide): 24 units of bank B and 24 of two other banks opened at 511,
//      all four ports decrement them by 1 to 31 for 200 to 500 cycles (ports 0 and 1 bank B,
//      ports 2 and 3 one other bank each), so nearly every decrement moves its unit and the
//      event FIFOs and the three bank queues fill. The ports then go
//      idle; about 90 cycles after the last decrement of the bank-B unit decremented last,
//      PEEK_UNIT is written. Its count must be the open count less every decrement transferred
//      (all were transferred before the write). A second bank-B unit is peeked after it.
//   2. C = 262,144, units opened at 524,287 (band 31 throughout: no list moves): four ports
//      decrement 16 units of bank B in every cycle, and PEEK_UNIT is written during the flood,
//      each time for the unit decremented last.
//      The count must lie between the open count less the decrements transferred before the
//      write was queued to the ring master (before its frame started) and the open count less
//      the decrements transferred before the peek's done was seen; the peek must be done within
//      PEEK_FLOOD_LIMIT cycles of that queueing while the ports keep transferring (no starvation).
//      The ring runs at RACE_RING_NS, so the frame lasts fewer cycles than the block holds ops.

    localparam int PEEK_ROUNDS = 3;
    localparam int PEEK_FLOOD_PEEKS = 8;
    // write queued to done seen under the flood; ring at RACE_RING_NS (two frames of polling
    // take about 14 clk cycles) plus the barrier behind at most 23 older ops of the bank
    localparam int PEEK_FLOOD_LIMIT = 160;
    localparam int unsigned PEEK_FLOOD_OPEN = 524287;

    longint po_last_xfer [UNITS];
    int unsigned po_seen [UNITS];
    bit po_watch_on = 0;

    // last transfer edge of each watched unit, from the model's count after each edge
    task peek_order_watch(ref int unsigned units [$]);
      foreach (units[i]) begin
        po_seen[units[i]] = model.count[units[i]];
        po_last_xfer[units[i]] = -1;
      end
      po_watch_on = 1;
      fork
        begin
          while (po_watch_on) begin
            @(negedge vif.clk);
            #0;
            foreach (units[i]) begin
              if (model.count[units[i]] != po_seen[units[i]]) begin
                po_seen[units[i]] = model.count[units[i]];
                po_last_xfer[units[i]] = cyc;
              end
            end
          end
        end
      join_none
    endtask

    function bit po_has(ref int unsigned units [$], input int unsigned u);
      foreach (units[i]) begin
        if (units[i] == u) begin
          return 1;
        end
      end
      return 0;
    endfunction

    task peek_order_congested(input int unsigned bank, input int round, input int unsigned e);
      int unsigned mine [$];
      int unsigned units [$];
      int unsigned x;
      int unsigned y;
      longint last;
      longint stalls0;
      int flood;
      int unsigned other [2];
      logic [31:0] pc;
      for (int k = 0; k < 24; k++) begin
        int unsigned u;
        do begin
          u = 8 * rng.below(256) + bank;
        end while (po_has(mine, u));
        mine.push_back(u);
      end
      units = mine;
      // two other banks keep the list manager busy, so bank B gets a third of its moves
      other[0] = (bank + 1 + rng.below(7)) % 8;
      other[1] = (other[0] + 1 + rng.below(6)) % 8;
      if (other[1] == bank) begin
        other[1] = (other[1] + 1) % 8;
      end
      for (int k = 0; k < 24; k++) begin
        int unsigned u;
        do begin
          u = 8 * rng.below(256) + other[k % 2];
        end while (po_has(units, u));
        units.push_back(u);
      end
      open_units(units, 511, 511, e, e);
      set_pool(units);
      peek_order_watch(mine);
      stalls0 = stall_cycles;
      flood = rng.range(200, 500);
      // ports 0 and 1 on bank B, 2 and 3 on one other bank each: no port waits behind another
      // bank's full queue, so all three queues are full when the ports stop
      gens_random(1, 31);
      gen_duty = 100;
      gen_dec_bank[0] = bank;
      gen_dec_bank[1] = bank;
      gen_dec_bank[2] = other[0];
      gen_dec_bank[3] = other[1];
      clk_wait(flood);
      traffic_off();
      wait_idle();
      po_watch_on = 0;
      expect_true("peek order: C = 512 flood stalls the ports", stall_cycles > stalls0,
                  "no stall seen with all ports on 48 units at C = 512");
      // the bank-B unit decremented last, peeked about 90 cycles after its last transfer
      x = mine[0];
      foreach (mine[i]) begin
        if (po_last_xfer[mine[i]] > po_last_xfer[x]) begin
          x = mine[i];
        end
      end
      last = po_last_xfer[x];
      expect_true("peek order: the peeked unit was decremented", last >= 0, "no decrement of a bank-B unit");
      if (cyc < last + 75) begin
        clk_wait(int'(last + 75 - cyc));
      end
      note($sformatf("peek order: round %0d, %0d cycles of flood, unit %0d (bank %0d) last decremented at edge %0d, peek queued at %0d",
                     round, flood, x, bank, last, cyc));
      peek_count(x, pc);
      expect_eq($sformatf("peek order: C = 512, unit %0d peeked about 90 cycles after its last decrement", x),
                pc[18:0], model.count[x]);
      y = mine[rng.below(mine.size())];
      peek_count(y, pc);
      expect_eq($sformatf("peek order: C = 512, unit %0d peeked after unit %0d", y, x), pc[18:0], model.count[y]);
      drain(LIST_SETTLE);
    endtask

    task peek_order_flood(input int unsigned bank, input int unsigned e);
      int unsigned mine [$];
      longint xfers0;
      longint stalls0;
      longint worst;
      real ring_saved;
      for (int k = 0; k < 16; k++) begin
        int unsigned u;
        do begin
          u = 8 * rng.below(256) + bank;
        end while (po_has(mine, u));
        mine.push_back(u);
      end
      open_units(mine, PEEK_FLOOD_OPEN, PEEK_FLOOD_OPEN, e, e);
      set_pool(mine);
      gen_duty = 100;
      gen_amt_lo = 1;
      gen_amt_hi = 31;
      for (int i = 0; i < 4; i++) begin
        gen_dec_bank[i] = bank;
        gen_dec_on[i] = 1;
      end
      peek_order_watch(mine);
      clk_wait(200);
      ring_saved = ring_period_ns;
      ring_period_ns = RACE_RING_NS;
      worst = 0;
      for (int i = 0; i < PEEK_FLOOD_PEEKS; i++) begin
        int unsigned x;
        int unsigned hi;
        int unsigned lo;
        longint t0;
        logic [31:0] pc;
        clk_wait(rng.range(1, 40));
        // the unit decremented last: its newest decrement is the deepest in the block
        x = mine[0];
        foreach (mine[k]) begin
          if (po_last_xfer[mine[k]] > po_last_xfer[x]) begin
            x = mine[k];
          end
        end
        xfers0 = dec_xfers;
        stalls0 = stall_cycles;
        hi = model.count[x];
        t0 = cyc;
        peek_count(x, pc);
        lo = model.count[x];
        if (cyc - t0 > worst) begin
          worst = cyc - t0;
        end
        expect_true($sformatf("peek order: C = 262,144 flood, peek %0d count within its window", i),
                    pc[18:0] >= lo && pc[18:0] <= hi,
                    $sformatf("unit %0d count %0d, expected %0d (decrements before done) to %0d (decrements before the write)",
                              x, pc[18:0], lo, hi));
        expect_true($sformatf("peek order: C = 262,144 flood, peek %0d done within %0d cycles", i, PEEK_FLOOD_LIMIT),
                    cyc - t0 <= PEEK_FLOOD_LIMIT, $sformatf("done seen %0d cycles after the write was queued", cyc - t0));
        expect_true($sformatf("peek order: C = 262,144 flood, peek %0d under a continuous flood", i),
                    2 * (dec_xfers - xfers0) >= cyc - t0 && stall_cycles - stalls0 >= (cyc - t0) / 2,
                    $sformatf("%0d decrements and %0d stall cycles in %0d cycles", dec_xfers - xfers0,
                              stall_cycles - stalls0, cyc - t0));
      end
      ring_period_ns = ring_saved;
      po_watch_on = 0;
      note($sformatf("peek order: C = 262,144 flood on bank %0d, worst peek %0d cycles from queueing the write to done seen",
                     bank, worst));
      traffic_off();
      drain(64);
      foreach (mine[i]) begin
        check_unit(mine[i], "peek order: after the flood");
      end
    endtask

    task test_peek_order();
      int unsigned bank;
      int unsigned e;
      freeze_epoch(e);
      close_listed();
      set_capacity(512);
      for (int r = 0; r < PEEK_ROUNDS; r++) begin
        bank = rng.below(8);
        peek_order_congested(bank, r, e);
        walk_lists(0, 64, "peek order: after the C = 512 flood");
        close_listed();
      end
      set_capacity(CAP_RESET);
      peek_order_flood(rng.below(8), e);
      close_listed();
      check_counters(0, "peek order end");
      // end on a falling clk edge: the next test's init_block drives rst_n low at once, and a
      // fall on a rising clk edge (ring and clk edges coincide at common multiples) races
      // the reset synchroniser against the bench's reset check
      clk_wait(1);
    endtask
