// Victim port while its winner is opened or closed again and again (doc/interface.rst, "Victim
// port": every request is answered by one transfer; a stale unlink holds the insert port, waits
// for the opens and closes in flight and selects once more). Included into the environment class
// of tb/rut_tb_env_pkg.sv and called from the run +test=victim; ports only.
//
// C = 262,144, EPOCH_NOW frozen. Units W (a count in band 3, epoch EPOCH_NOW - 5,000) and B (a
// count in band 9, epoch EPOCH_NOW - 100) of one bank, both drawn from the seed, are the only
// units listed, so W scores far above B. From VR_LEAD cycles before a victim request on, the
// insert port offers an op of W every N cycles (N = 1, 4, 8, 16, 24, 32, 40, 48, 64, 96; an offer
// due while the previous one still waits is skipped), in three variants: an open with W's count
// and epoch, an open with a new count in band 3 each time, and a close and an open in turn. The ops
// go on until the answer. The answer must rise within VR_BOUND cycles of the request, and be W
// with the count of an open of W that was W's count at the request or transferred later, or,
// only where W is closed in turn, B with its count.
//
// VR_BOUND: an answer takes at most two selections and the drain between them (doc/interface.rst,
// "Victim port"). Each selection with its unlink takes at most the R3-9 bound (R39_BOUND,
// tb/rut_tb_review.svh: inserts in every cycle, the list manager the bottleneck); the drain at
// most the list events that can follow a stale unlink in W's bank (intake 1, bank queue 8,
// pipeline, band stages and event FIFO 13, link stage 1, link op 1: 24) of 8 cycles each and 3
// cycles of hold and drain flags: 2 x 300 + 195 = 795 cycles.

    localparam int VR_LEAD = 50;
    localparam int VR_DRAIN = 24 * 8 + 3;
    localparam int VR_BOUND = 2 * R39_BOUND + VR_DRAIN;
    localparam int VR_PERIODS = 10;
    localparam int VR_VARIANTS = 3;

    function int vr_period(input int i);
      case (i)
        0: return 1;
        1: return 4;
        2: return 8;
        3: return 16;
        4: return 24;
        5: return 32;
        6: return 40;
        7: return 48;
        8: return 64;
        default: return 96;
      endcase
    endfunction

    function string vr_variant_name(input int v);
      case (v)
        0: return "same count";
        1: return "new count in band 3";
        default: return "close and open in turn";
      endcase
    endfunction

    // one request with W's ops every n cycles from VR_LEAD cycles before it; returns the
    // request-to-answer cycles, or -1 when no answer rose within VR_BOUND cycles
    task vr_case(input int unsigned e, input int variant, input int n, input int unsigned w, input int unsigned b,
                 output longint lat);
      int unsigned band_w;
      int unsigned cw;
      int unsigned cb;
      int unsigned ew;
      int unsigned eb;
      int ids [$];
      int unsigned counts [$];
      bit is_open [$];
      int n_ops;
      int n0;
      longint t0;
      longint req_at;
      longint next_at;
      bit close_next;
      bit answered;
      bit in_bound;
      answer_t a;
      string what;
      what = $sformatf("victim reopen: W %0d opened every %0d cycles (%s)", w, n, vr_variant_name(variant));
      fresh_lists(CAP_RESET);
      band_w = 3;
      cw = band_w * (CAP_RESET / 32) + rng.below(CAP_RESET / 32);
      cb = 9 * (CAP_RESET / 32) + rng.below(CAP_RESET / 32);
      ew = (e - 5000) & 8191;
      eb = (e - 100) & 8191;
      open_now(w, cw, ew);
      open_now(b, cb, eb);
      ids.delete();
      counts.delete();
      is_open.delete();
      // the open before the request: W's count at the request unless a later op is transferred first
      ids.push_back(0);
      counts.push_back(cw);
      is_open.push_back(1);
      t0 = cyc + 4;
      req_at = t0 + VR_LEAD;
      next_at = t0;
      close_next = (variant == 2);
      n0 = answers.size();
      vic_req_at.push_back(req_at);
      answered = 0;
      in_bound = 0;
      n_ops = 0;
      // ops until the answer, or until VR_BOUND cycles after the request
      while (!answered && cyc <= req_at + VR_BOUND) begin
        @(negedge vif.clk);
        if (cyc >= next_at) begin
          if (!drv_ins && ins_fifo.size() == 0) begin
            int unsigned c;
            c = cw;
            if (variant == 1) begin
              c = band_w * (CAP_RESET / 32) + rng.below(CAP_RESET / 32);
            end
            if (variant == 2 && close_next) begin
              ids.push_back(push_close(w));
              counts.push_back(0);
              is_open.push_back(0);
            end else begin
              ids.push_back(push_open(w, c, ew));
              counts.push_back(c);
              is_open.push_back(1);
            end
            close_next = (variant == 2) && !close_next;
            n_ops++;
          end
          next_at += n;
        end
        answered = answers.size() > n0;
      end
      in_bound = answered;
      if (!answered) begin
        fail($sformatf("%s: no answer within %0d cycles of the request while the ops go on (%0d offered)", what, VR_BOUND,
                       n_ops));
        // the ops stop; the answer must still come
        while (answers.size() == n0 && cyc <= req_at + VIC_LATENCY_MAX) begin
          @(negedge vif.clk);
        end
        if (answers.size() == n0) begin
          fail($sformatf("%s: no answer within %0d cycles of the request", what, VIC_LATENCY_MAX));
          lat = -1;
          return;
        end
      end
      a = answers[$];
      lat = -1;
      if (in_bound) begin
        lat = a.rise_edge - a.req_edge;
        expect_true({what, ": answer within the bound"}, lat <= VR_BOUND,
                    $sformatf("answer %0d cycles after the request, bound %0d", lat, VR_BOUND));
      end
      expect_true({what, ": answer names a victim"}, !a.none && !a.error, $sformatf("none %0d error %0d", a.none, a.error));
      if (a.unit == w) begin
        // W's count at the request: the last op transferred before it; or an open transferred after
        int last_before;
        bit count_ok;
        last_before = 0;
        foreach (ids[i]) begin
          if (i > 0 && xfer_edge.exists(ids[i]) && xfer_edge[ids[i]] < a.req_edge) begin
            last_before = i;
          end
        end
        count_ok = 0;
        foreach (ids[i]) begin
          if (!is_open[i]) begin
            continue;
          end
          if (i == last_before && counts[i] == a.count) begin
            count_ok = 1;
          end else if (i > 0 && xfer_edge.exists(ids[i]) && xfer_edge[ids[i]] >= a.req_edge
                       && xfer_edge[ids[i]] < a.rise_edge && counts[i] == a.count) begin
            count_ok = 1;
          end
        end
        expect_true({what, ": W answered with a count it had from the request on"}, count_ok,
                    $sformatf("count %0d", a.count));
      end else begin
        expect_true({what, ": B answered only where W is closed in turn"}, variant == 2 && a.unit == b,
                    $sformatf("unit %0d, W %0d, B %0d", a.unit, w, b));
        expect_eq({what, ": B answered with its count"}, a.count, cb);
      end
      // ops stop; W and B against the model, then both closed
      wait_idle();
      clk_wait(list_settle(4));
      check_unit(w, {what, ": W after the answer"});
      check_unit(b, {what, ": B after the answer"});
      void'(push_close(w));
      void'(push_close(b));
      wait_idle();
      clk_wait(list_settle(2));
    endtask

    task victim_reopen(input int unsigned e);
      int unsigned bank;
      int unsigned w;
      int unsigned b;
      longint lat;
      longint lat_max [VR_VARIANTS];
      int late;
      bank = rng.below(8);
      w = 8 * (1 + rng.below(UNITS / 8 - 1)) + bank;
      b = w;
      while (b == w) begin
        b = 8 * rng.below(UNITS / 8) + bank;
      end
      late = 0;
      for (int v = 0; v < VR_VARIANTS; v++) begin
        lat_max[v] = 0;
        for (int i = 0; i < VR_PERIODS; i++) begin
          vr_case(e, v, vr_period(i), w, b, lat);
          if (lat < 0) begin
            late++;
          end else if (lat > lat_max[v]) begin
            lat_max[v] = lat;
          end
        end
      end
      note($sformatf("victim reopen: W %0d, B %0d (bank %0d), N 1 to 96: %0d of %0d requests not answered within %0d cycles; longest answer %0d (same count), %0d (new count), %0d (close and open) cycles",
                     w, b, bank, late, VR_VARIANTS * VR_PERIODS, VR_BOUND, lat_max[0], lat_max[1], lat_max[2]));
    endtask
