// Bench environment of rut: reference-model engine on the clk ports, ring master, TAP
// master, checks and the runs (design.json's twelve and +test=wrapper); the bench module calls its
// clock hooks.
// Bench code: widths follow the checks' integer types, and clock periods are run options.
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off WIDTHTRUNC */
/* verilator lint_off ZERODLY */
package rut_tb_env_pkg;
  import rut_tb_model_pkg::*;

  // register map
  localparam logic [7:0] A_ID = 8'h00;
  localparam logic [7:0] A_CTRL = 8'h01;
  localparam logic [7:0] A_CAPACITY = 8'h02;
  localparam logic [7:0] A_EPOCH_SHIFT = 8'h03;
  localparam logic [7:0] A_EPOCH_NOW = 8'h04;
  localparam logic [7:0] A_STATUS = 8'h05;
  localparam logic [7:0] A_CNT_DEC = 8'h08;
  localparam logic [7:0] A_CNT_MERGE = 8'h09;
  localparam logic [7:0] A_CNT_MOVE = 8'h0A;
  localparam logic [7:0] A_CNT_VICTIM = 8'h0B;
  localparam logic [7:0] A_CNT_STALL = 8'h0C;
  localparam logic [7:0] A_CNT_ECC_CORR = 8'h0D;
  localparam logic [7:0] A_CNT_ECC_UNCORR = 8'h0E;
  localparam logic [7:0] A_CNT_UNDERFLOW = 8'h0F;
  localparam logic [7:0] A_PEEK_UNIT = 8'h10;
  localparam logic [7:0] A_PEEK_COUNT = 8'h11;
  localparam logic [7:0] A_PEEK_EPOCH = 8'h12;
  localparam logic [7:0] A_PEEK_LINK = 8'h13;
  localparam logic [7:0] A_BAND = 8'h20;

  localparam logic [31:0] ID_VALUE = 32'h5255_5401;
  localparam logic [31:0] IDCODE_VALUE = 32'h1525_4001;
  localparam logic [4:0] NODE = 5'd1;

  // STATUS bits
  localparam int ST_INIT = 0;
  localparam int ST_FATAL = 1;
  localparam int ST_CAP_REFUSED = 2;
  localparam int ST_REOPEN = 3;
  localparam int ST_UNDERFLOW = 4;
  localparam int ST_EV_DROPPED = 5;

  // TAP instructions
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b0010;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0011;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  // timing bounds (clk cycles)
  localparam int INIT_CYCLES = 2048;
  localparam int INIT_SLACK = 24;
  localparam int DRAIN_CYCLES = 1024;
  localparam int WARM_CYCLES = 2000;
  localparam int WINDOW_CYCLES = 6000;
  // list events still queued after a burst of inserts: at most the event queues' worth
  localparam int LIST_SETTLE = 512;
  localparam int VIC_LATENCY_IDLE = 60;
  localparam int VIC_LATENCY_MAX = 4000;
  localparam int BIST_LIMIT = 40000;
  // doc/interface.rst, "TAP and memory BIST": the run takes 24,579 cycles
  localparam int BIST_RUN_CYCLES = 24579;
  // ring_clk period while PEEK_UNIT writes race the list manager
  localparam real RACE_RING_NS = 0.7;

  class rut_tb_env;
    virtual rut_tb_if vif;

    string test_name = "burst";
    int unsigned seed = 1;
    real clk_period_ns = 1.25;
    real ring_period_ns = 10.0;
    real tck_period_ns = 40.0;
    longint watchdog_cycles = 200000;
    bit clocks_go = 0;

    longint cyc = 0;

    rut_tb_rng rng;
    rut_tb_model model;

    function new(virtual rut_tb_if bench_if);
      vif = bench_if;
    endfunction

    // ---------------------------------------------------------------------------------------
    // results

    int errors = 0;
    int max_errors = 40;
    int checks [string];
    string figures [$];

    function void fail(input string msg);
      errors++;
      if (errors <= max_errors) begin
        $display("ERROR cycle %0d: %s", cyc, msg);
      end
    endfunction

    function void passed(input string what);
      if (checks.exists(what)) begin
        checks[what] = checks[what] + 1;
      end else begin
        checks[what] = 1;
      end
    endfunction

    function void expect_eq(input string what, input longint got, input longint want);
      if (got != want) begin
        fail($sformatf("%s: got %0d (0x%0h), expected %0d (0x%0h)", what, got, got, want, want));
      end else begin
        passed(what);
      end
    endfunction

    function void expect_true(input string what, input bit cond, input string detail);
      if (!cond) begin
        fail($sformatf("%s: %s", what, detail));
      end else begin
        passed(what);
      end
    endfunction

    function void figure(input string name, input longint value);
      figures.push_back($sformatf("FIGURE %s %0d", name, value));
    endfunction

    function void note(input string msg);
      $display("NOTE cycle %0d: %s", cyc, msg);
    endfunction

    // summary: one line per kind of check (the text after the last colon)
    function void finish_run();
      string key;
      int kinds [string];
      int total;
      total = 0;
      if (checks.first(key)) begin
        do begin
          string kind;
          int cut;
          cut = 0;
          for (int i = 0; i + 1 < key.len(); i++) begin
            if (key[i] == ":" && key[i + 1] == " ") begin
              cut = i + 2;
            end
          end
          // numbers folded, so that one sweep is one kind
          kind = "";
          for (int i = cut; i < key.len(); i++) begin
            if (key[i] >= "0" && key[i] <= "9") begin
              if (kind.len() == 0 || kind[kind.len() - 1] != "N") begin
                kind = {kind, "N"};
              end
            end else begin
              kind = {kind, string'(key[i])};
            end
          end
          if (kinds.exists(kind)) begin
            kinds[kind] = kinds[kind] + checks[key];
          end else begin
            kinds[kind] = checks[key];
          end
          total += checks[key];
        end while (checks.next(key));
      end
      $display("SUMMARY test=%s seed=%0d cycles=%0d checks=%0d errors=%0d", test_name, seed, cyc, total, errors);
      if (kinds.first(key)) begin
        do begin
          $display("CHECKED %6d  %s", kinds[key], key);
        end while (kinds.next(key));
      end
      foreach (figures[i]) begin
        $display("%s", figures[i]);
      end
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL");
      end
      $finish;
    endfunction

    function void check_watchdog();
      if (cyc > watchdog_cycles) begin
        fail($sformatf("watchdog: run exceeded %0d clk cycles", watchdog_cycles));
        finish_run();
      end
    endfunction

    // ---------------------------------------------------------------------------------------
    // clk-domain engine: drives the valid/ready ports at falling edges and applies the
    // transfers of each rising edge to the model (answer, request, insert, decrements)

    typedef struct {
      logic [15:0] data;
      longint at;
      int after_id;
      int after_gap;
      int id;
    } dec_item_t;

    typedef struct {
      logic [47:0] data;
      longint at;
      int after_id;
      int after_gap;
      int id;
    } ins_item_t;

    typedef struct {
      bit none;
      bit error;
      int unsigned count;
      int unsigned unit;
      longint req_edge;
      longint rise_edge;
      longint xfer_edge;
    } answer_t;

    dec_item_t dec_fifo [4][$];
    ins_item_t ins_fifo [$];
    longint vic_req_at [$];
    int next_id = 1;
    int trace_unit = -1;
    longint trace_from = -1;
    longint trace_to = -1;
    bit trace_victim = 0;
    longint xfer_edge [int];

    // generators
    bit gen_dec_on [4];
    int gen_dec_bank [4];
    int unsigned gen_amt_lo = 1;
    int unsigned gen_amt_hi = 31;
    int unsigned gen_duty = 100;
    int unsigned pool [$];
    int unsigned pool_bank [8][$];
    bit gen_ins_on = 0;
    int unsigned gen_ins_duty = 100;
    int unsigned gen_open_lo = 0;
    int unsigned gen_open_hi = 0;
    int unsigned gen_close_pct = 0;
    int unsigned gen_use_epoch_pct = 50;
    bit vic_auto = 0;
    int unsigned vic_ready_duty = 100;

    // driven values
    bit drv_dec [4];
    logic [15:0] drv_dec_data [4];
    int drv_dec_id [4];
    bit drv_ins = 0;
    logic [47:0] drv_ins_data = '0;
    int drv_ins_id = 0;
    bit drv_vreq = 0;
    bit drv_vic_ready = 0;

    // outputs as they stand before the next rising edge
    logic [3:0] s_dec_ready = '0;
    logic s_ins_ready = 1'b0;
    logic s_vic_req_ready = 1'b0;
    logic s_vic_valid = 1'b0;
    logic [31:0] s_vic_data = '0;

    // victim port state
    bit vic_wait = 0;
    bit vic_present = 0;
    longint vic_req_edge = 0;
    answer_t cur_answer;
    answer_t answers [$];
    longint vic_lat_max = 0;
    longint vic_lat_sum = 0;
    longint vic_lat_n = 0;

    // answers under load against the selection the specification defines: the heads of the
    // 16 lowest non-empty bands as the band table stands at the request, scored with the
    // counts the banks hold; predicted where the model knows that snapshot exactly
    bit vic_exact_on = 0;
    bit pred_valid = 0;
    bit pred_none = 0;
    int unsigned pred_unit = 0;
    int unsigned pred_count = 0;
    int unsigned pred_cands [$];
    longint vic_exact_n = 0;
    longint vic_exact_skip = 0;
    longint cand_min = 99;
    longint cand_sum = 0;
    longint cand_n = 0;

    function void vic_predict();
      int unsigned k;
      pred_cands.delete();
      k = 0;
      for (int b = 0; b < 32 && k < CANDIDATES; b++) begin
        if (model.head[b] >= 0) begin
          pred_cands.push_back(model.head[b]);
          k++;
        end
      end
      if (k < cand_min) begin
        cand_min = k;
      end
      cand_sum += k;
      cand_n++;
      pred_valid = model.epoch_span == 0 && model.predict(pred_none, pred_unit, pred_count, model.epoch_lo);
    endfunction

    function void vic_compare(input answer_t a);
      bit touched;
      if (!vic_exact_on || a.error) begin
        return;
      end
      // an insert or decrement of a candidate while the selection ran leaves its outcome open
      touched = 0;
      foreach (model.changes[i]) begin
        foreach (pred_cands[j]) begin
          if (model.changes[i].unit == pred_cands[j]) begin
            touched = 1;
          end
        end
      end
      if (!pred_valid || touched) begin
        vic_exact_skip++;
        return;
      end
      vic_exact_n++;
      if (a.none != pred_none || (!pred_none && (a.unit != pred_unit || a.count != pred_count))) begin
        fail($sformatf("victim answer under load (req edge %0d): none %0d unit %0d count %0d, expected none %0d unit %0d count %0d",
                       a.req_edge, a.none, a.unit, a.count, pred_none, pred_unit, pred_count));
      end else begin
        passed("victim answer under load is the expected victim");
      end
    endfunction

    // statistics and reset tracking
    longint dec_xfers = 0;
    longint stall_cycles = 0;
    longint stall_tol = 0;
    // CNT_STALL counts from the cycle in which init_done rises, one cycle before dec_ready
    // does: a stall seen in that cycle is added when ready is first seen
    bit last_any_stall = 0;
    // CNT_MERGE bound under stalls: two decrements of one unit on two ports merge only while
    // both are in their ports' two-entry intake buffers; an entry has left by the cycle before
    // the second later transfer on its port, so each pair that may share a cycle is counted
    typedef struct {
      int unsigned unit;
      int later;
    } held_t;
    held_t held [4][$];
    longint merge_hi = 0;

    function void merge_window(input bit dec_x [4], input int unsigned units [4]);
      for (int i = 0; i < 4; i++) begin
        if (dec_x[i]) begin
          held_t keep [$];
          foreach (held[i][k]) begin
            if (held[i][k].later + 1 < 2) begin
              held_t h;
              h = held[i][k];
              h.later++;
              keep.push_back(h);
            end
          end
          held[i] = keep;
        end
      end
      for (int i = 0; i < 4; i++) begin
        if (!dec_x[i]) begin
          continue;
        end
        for (int k = 0; k < 4; k++) begin
          if (k == i) begin
            continue;
          end
          foreach (held[k][j]) begin
            if (held[k][j].unit == units[i]) begin
              merge_hi++;
            end
          end
          if (k > i && dec_x[k] && units[k] == units[i]) begin
            merge_hi++;
          end
        end
      end
      for (int i = 0; i < 4; i++) begin
        if (dec_x[i]) begin
          held_t h;
          h.unit = units[i];
          h.later = 0;
          held[i].push_back(h);
        end
      end
    endfunction

    function void merge_restart();
      merge_hi = 0;
      for (int i = 0; i < 4; i++) begin
        held[i].delete();
      end
    endfunction
    longint port_xfers [4];
    longint port_stall_edge [4] = '{-1, -1, -1, -1};
    longint port_xfers_at_stall [4];
    longint first_ready_edge = -1;
    bit in_reset = 1;
    int reset_edges = 0;
    bit outputs_known = 0;
    bit check_outputs_low = 0;
    bit ready_seen = 0;

    // rst_n as the design has it: rut_tb copies the class's input writes to the design every
    // 250 ps, so a write less than 250 ps before a clk rising edge reaches the design after it;
    // reset edges are counted from that copy
    logic rst_n_in = 1'b0;

    function void count_reset_edges();
      if (!rst_n_in) begin
        reset_edges = reset_edges + 1;
      end else begin
        reset_edges = 0;
      end
    endfunction

    function int unsigned pick_unit(input int port);
      int bank;
      bank = gen_dec_bank[port];
      if (bank >= 0) begin
        return pool_bank[bank][rng.below(pool_bank[bank].size())];
      end
      return pool[rng.below(pool.size())];
    endfunction

    function bit item_due(input longint at, input int after_id, input int after_gap);
      if (at > cyc + 1) begin
        return 0;
      end
      if (after_id != 0) begin
        if (!xfer_edge.exists(after_id)) begin
          return 0;
        end
        if (xfer_edge[after_id] + after_gap > cyc + 1) begin
          return 0;
        end
      end
      return 1;
    endfunction

    function void engine_reset();
      if (!in_reset) begin
        in_reset = 1;
        model.reset();
        merge_restart();
        vic_wait = 0;
        vic_present = 0;
        stall_cycles = 0;
        first_ready_edge = -1;
        ready_seen = 0;
        for (int i = 0; i < 4; i++) begin
          drv_dec[i] = 0;
          dec_fifo[i].delete();
        end
        drv_ins = 0;
        ins_fifo.delete();
        drv_vreq = 0;
        vic_req_at.delete();
      end
      if (reset_edges >= 1 && check_outputs_low) begin
        if (vif.dec_ready !== 4'b0 || vif.ins_ready !== 1'b0 || vif.vic_req_ready !== 1'b0 || vif.vic_valid !== 1'b0) begin
          fail($sformatf("ready/valid outputs not low in reset: dec_ready %b ins_ready %b vic_req_ready %b vic_valid %b",
                         vif.dec_ready, vif.ins_ready, vif.vic_req_ready, vif.vic_valid));
        end else begin
          passed("outputs low in reset");
        end
      end
      vif.dec_valid = '0;
      vif.ins_valid = 1'b0;
      vif.vic_req_valid = 1'b0;
      drv_vic_ready = 0;
      vif.vic_ready = 1'b0;
    endfunction

    function void engine_edge();
      bit pre_wait;
      bit pre_present;
      bit dec_x [4];
      int unsigned units [4];
      int unsigned amounts [4];
      bit any_stall;

      if (cyc >= trace_from && cyc <= trace_to) begin
        $display("PORTS after edge %0d: rst_n %b dec_valid %b dec_ready %b ins_valid %b ins_ready %b vreq_valid %b vreq_ready %b vic_valid %b vic_ready %b vic_data %08h",
                 cyc, vif.rst_n, vif.dec_valid, vif.dec_ready, vif.ins_valid, vif.ins_ready, vif.vic_req_valid,
                 vif.vic_req_ready, vif.vic_valid, vif.vic_ready, vif.vic_data);
      end
      pre_wait = vic_wait;
      pre_present = vic_present;

      // answer taken at this edge
      if (s_vic_valid && drv_vic_ready) begin
        cur_answer.xfer_edge = cyc;
        answers.push_back(cur_answer);
        vic_present = 0;
      end else if (s_vic_valid) begin
        if (vif.vic_valid !== 1'b1 || vif.vic_data !== s_vic_data) begin
          fail("vic_valid fell or vic_data changed before the answer was taken");
        end
      end

      // answer presented by this edge
      if (vif.vic_valid === 1'b1 && (!s_vic_valid || drv_vic_ready)) begin
        string msg;
        if (!vic_wait) begin
          fail("vic_valid without an outstanding request");
        end else begin
          vic_wait = 0;
          vic_present = 1;
          cur_answer.none = vif.vic_data[31];
          cur_answer.error = vif.vic_data[30];
          cur_answer.count = vif.vic_data[29:11];
          cur_answer.unit = vif.vic_data[10:0];
          cur_answer.req_edge = vic_req_edge;
          cur_answer.rise_edge = cyc;
          if (cyc - vic_req_edge > vic_lat_max) begin
            vic_lat_max = cyc - vic_req_edge;
          end
          vic_lat_sum += cyc - vic_req_edge;
          vic_lat_n++;
          if (trace_victim) begin
            $display("TRACE edge %0d: answer none %0d error %0d unit %0d count %0d (request edge %0d)", cyc,
                     cur_answer.none, cur_answer.error, cur_answer.unit, cur_answer.count, vic_req_edge);
          end
          vic_compare(cur_answer);
          msg = model.vic_answer(cyc, cur_answer.none, cur_answer.error, cur_answer.count, cur_answer.unit);
          if (msg != "") begin
            fail($sformatf("victim answer (req edge %0d): %s", vic_req_edge, msg));
          end else begin
            passed("victim answer legal");
          end
        end
      end

      // request taken at this edge
      if (drv_vreq && s_vic_req_ready) begin
        if (pre_wait || pre_present) begin
          fail("vic_req_ready high while a selection or its answer was outstanding");
        end
        vic_wait = 1;
        vic_req_edge = cyc;
        model.vic_request(cyc);
        if (vic_exact_on) begin
          vic_predict();
        end
        if (trace_victim) begin
          $display("TRACE edge %0d: request", cyc);
        end
        drv_vreq = 0;
      end

      // insert taken at this edge
      if (drv_ins && s_ins_ready) begin
        if (int'(drv_ins_data[45:35]) == trace_unit) begin
          $display("TRACE edge %0d: insert op %b unit %0d count %0d epoch %0d use_epoch %0d", cyc, drv_ins_data[47:46],
                   drv_ins_data[45:35], drv_ins_data[34:16], drv_ins_data[15:3], drv_ins_data[2]);
        end
        model.insert(cyc, drv_ins_data[47:46], drv_ins_data[45:35], drv_ins_data[34:16],
                     drv_ins_data[15:3], drv_ins_data[2]);
        if (drv_ins_id != 0) begin
          xfer_edge[drv_ins_id] = cyc;
        end
        drv_ins = 0;
      end

      // decrements taken at this edge
      any_stall = 0;
      for (int i = 0; i < 4; i++) begin
        dec_x[i] = drv_dec[i] && s_dec_ready[i];
        units[i] = drv_dec_data[i][10:0];
        amounts[i] = drv_dec_data[i][15:11];
        if (drv_dec[i] && !s_dec_ready[i]) begin
          any_stall = 1;
        end
      end
      // stalls while ready is low for init after reset are not counted
      if (any_stall && ready_seen) begin
        stall_cycles++;
      end
      last_any_stall = any_stall;

      // first stall of each port since the bench cleared its edge
      for (int i = 0; i < 4; i++) begin
        if (drv_dec[i] && !s_dec_ready[i] && ready_seen && port_stall_edge[i] < 0) begin
          port_stall_edge[i] = cyc;
          port_xfers_at_stall[i] = port_xfers[i];
        end
      end
      merge_window(dec_x, units);
      model.dec_edge(cyc, dec_x, units, amounts);
      for (int i = 0; i < 4; i++) begin
        if (dec_x[i] && int'(units[i]) == trace_unit) begin
          $display("TRACE edge %0d: port %0d decrements unit %0d by %0d, count now %0d", cyc, i, units[i], amounts[i],
                   model.count[units[i]]);
        end
      end
      for (int i = 0; i < 4; i++) begin
        if (dec_x[i]) begin
          if (drv_dec_id[i] != 0) begin
            xfer_edge[drv_dec_id[i]] = cyc;
          end
          dec_xfers++;
          port_xfers[i]++;
          drv_dec[i] = 0;
        end
      end
    endfunction

    function void engine_drive();
      for (int i = 0; i < 4; i++) begin
        if (!drv_dec[i]) begin
          if (dec_fifo[i].size() > 0 && item_due(dec_fifo[i][0].at, dec_fifo[i][0].after_id, dec_fifo[i][0].after_gap)) begin
            dec_item_t item;
            item = dec_fifo[i].pop_front();
            drv_dec[i] = 1;
            drv_dec_data[i] = item.data;
            drv_dec_id[i] = item.id;
          end else if (gen_dec_on[i] && rng.chance(gen_duty)) begin
            drv_dec[i] = 1;
            drv_dec_data[i] = {5'(rng.range(gen_amt_lo, gen_amt_hi)), 11'(pick_unit(i))};
            drv_dec_id[i] = 0;
          end
        end
      end
      if (!drv_ins) begin
        if (ins_fifo.size() > 0 && item_due(ins_fifo[0].at, ins_fifo[0].after_id, ins_fifo[0].after_gap)) begin
          ins_item_t item;
          item = ins_fifo.pop_front();
          drv_ins = 1;
          drv_ins_data = item.data;
          drv_ins_id = item.id;
        end else if (gen_ins_on && rng.chance(gen_ins_duty)) begin
          int unsigned u;
          u = pool[rng.below(pool.size())];
          drv_ins = 1;
          drv_ins_id = 0;
          if (rng.chance(gen_close_pct)) begin
            drv_ins_data = {2'b10, 11'(u), 19'(rng.next()), 13'(rng.next()), 1'(rng.next()), 2'b00};
          end else begin
            drv_ins_data = {2'b01, 11'(u), 19'(rng.range(gen_open_lo, gen_open_hi)), 13'(rng.next()),
                            1'(rng.chance(gen_use_epoch_pct)), 2'b00};
          end
        end
      end
      if (!drv_vreq) begin
        if (vic_auto) begin
          drv_vreq = 1;
        end else if (vic_req_at.size() > 0 && vic_req_at[0] <= cyc + 1) begin
          void'(vic_req_at.pop_front());
          drv_vreq = 1;
        end
      end
      drv_vic_ready = rng.chance(vic_ready_duty);

      // whole-vector writes: Verilator drops part-select writes through a virtual interface
      begin
        logic [3:0] valid;
        logic [63:0] data;
        for (int i = 0; i < 4; i++) begin
          valid[i] = drv_dec[i];
          data[16 * i +: 16] = drv_dec[i] ? drv_dec_data[i] : 16'(rng.next());
        end
        vif.dec_valid = valid;
        vif.dec_data = data;
      end
      vif.ins_valid = drv_ins;
      vif.ins_data = drv_ins ? drv_ins_data : 48'(rng.next());
      vif.vic_req_valid = drv_vreq;
      vif.vic_ready = drv_vic_ready;
    endfunction

    function void engine_step();
      if (!vif.rst_n) begin
        engine_reset();
      end else begin
        in_reset = 0;
        engine_edge();
        engine_drive();
        if (!ready_seen && vif.dec_ready === 4'hF) begin
          ready_seen = 1;
          first_ready_edge = cyc;
          stall_cycles += longint'(last_any_stall);
        end
        if (outputs_known && $isunknown({vif.dec_ready, vif.ins_ready, vif.vic_req_ready, vif.vic_valid})) begin
          fail("unknown value on a ready or valid output");
        end
      end
      for (int i = 0; i < 4; i++) begin
        s_dec_ready[i] = (vif.dec_ready[i] === 1'b1);
      end
      s_ins_ready = (vif.ins_ready === 1'b1);
      s_vic_req_ready = (vif.vic_req_ready === 1'b1);
      s_vic_valid = (vif.vic_valid === 1'b1);
      s_vic_data = vif.vic_data;
    endfunction

    // ---------------------------------------------------------------------------------------
    // ring master: sends bytes at falling ring_clk edges and collects the frames that the
    // node passes on; a frame ends at the first byte slot with ring_out_valid low

    typedef struct {
      bit valid;
      logic [7:0] data;
    } slot_t;

    typedef struct {
      int len;
      logic [63:0] raw;
    } rx_frame_t;

    slot_t ring_tx [$];
    rx_frame_t ring_rx [$];
    int ring_cur_len = 0;
    logic [63:0] ring_cur_raw = '0;
    int ring_hold = 0;
    int ring_reset_edges = 0;
    int ring_refused = 0;
    int ring_busy = 0;
    int ring_gap_extra = 0;

    function void count_ring_edges();
      if (!vif.ring_rst_n) begin
        ring_reset_edges = ring_reset_edges + 1;
      end else begin
        ring_reset_edges = 0;
      end
    endfunction

    function void ring_step();
      if (clocks_go) begin
        // byte registered by the node at the last rising edge
        if (vif.ring_out_valid === 1'b1) begin
          if (ring_cur_len < 8) begin
            ring_cur_raw = {ring_cur_raw[55:0], vif.ring_out_data};
          end
          ring_cur_len++;
        end else if (ring_cur_len > 0) begin
          rx_frame_t f;
          f.len = ring_cur_len;
          f.raw = ring_cur_raw;
          ring_rx.push_back(f);
          ring_cur_len = 0;
          ring_cur_raw = '0;
        end

        // one-cycle pass-through; nothing passes while ring_rst_n is low
        if (!vif.ring_rst_n) begin
          ring_hold = 4;
          if (ring_reset_edges >= 1 && vif.ring_out_valid !== 1'b0) begin
            fail("ring byte passed on while ring_rst_n is low");
          end
        end else if (ring_hold > 0) begin
          ring_hold--;
        end else begin
          if (vif.ring_out_valid !== vif.ring_in_valid) begin
            fail($sformatf("ring_out_valid %b is not ring_in_valid %b of one cycle earlier", vif.ring_out_valid, vif.ring_in_valid));
          end else begin
            passed("ring byte latency one cycle");
          end
        end

        // next byte
        if (ring_tx.size() > 0) begin
          slot_t s;
          s = ring_tx.pop_front();
          vif.ring_in_valid = s.valid;
          vif.ring_in_data = s.valid ? s.data : 8'(rng.next());
        end else begin
          vif.ring_in_valid = 1'b0;
          vif.ring_in_data = 8'(rng.next());
        end
      end
    endfunction

    function logic [7:0] cmd_byte(input logic [1:0] kind, input logic [4:0] node);
      return {kind, 1'b0, node};
    endfunction

    task ring_wait(input int n);
      repeat (n) @(negedge vif.ring_clk);
    endtask

    task ring_send(input logic [47:0] f, input int gap);
      slot_t s;
      for (int i = 0; i < 6; i++) begin
        s.valid = 1;
        s.data = f[47 - 8 * i -: 8];
        ring_tx.push_back(s);
      end
      for (int i = 0; i < gap; i++) begin
        s.valid = 0;
        s.data = '0;
        ring_tx.push_back(s);
      end
    endtask

    task ring_recv(output rx_frame_t f, output bit ok);
      int waited;
      waited = 0;
      ok = 0;
      f.len = 0;
      f.raw = '0;
      while (ring_rx.size() == 0) begin
        @(negedge vif.ring_clk);
        waited++;
        if (waited > 400) begin
          fail("ring: no frame came back within 400 ring_clk cycles");
          return;
        end
      end
      f = ring_rx.pop_front();
      ok = 1;
    endtask

    // one frame out and back; the returned 48 bits in r
    task ring_xfer(input logic [47:0] f, output logic [47:0] r, output bit ok);
      rx_frame_t back;
      ring_send(f, 1 + ((ring_gap_extra > 0) ? int'(rng.below(ring_gap_extra + 1)) : 0));
      ring_recv(back, ok);
      r = back.raw[47:0];
      if (ok && back.len != 6) begin
        fail($sformatf("ring: frame of %0d bytes came back for a 6-byte frame", back.len));
        ok = 0;
      end
    endtask

    // The ring and the TAP are served by one process each, so that every access sequence
    // exists once in the compiled bench; tests queue requests and wait for their results.
    typedef enum int {
      OP_WRITE,
      OP_READ,
      OP_PEEK,
      OP_PEEK_LINK,
      OP_PEEK_COUNT,
      OP_PEEK_RESTART
    } ring_op_e;

    typedef struct {
      ring_op_e op;
      logic [7:0] addr;
      logic [31:0] data;
      int id;
    } ring_req_t;

    ring_req_t ring_reqs [$];
    int ring_req_id = 0;
    logic [31:0] ring_res0 [int];
    logic [31:0] ring_res1 [int];
    logic [31:0] ring_res2 [int];
    bit ring_res_got [int];

    task ring_do(input ring_op_e op, input logic [7:0] addr, input logic [31:0] data, output int id);
      ring_req_t r;
      ring_req_id++;
      id = ring_req_id;
      r.op = op;
      r.addr = addr;
      r.data = data;
      r.id = id;
      ring_reqs.push_back(r);
      while (!ring_res_got.exists(id)) begin
        @(negedge vif.ring_clk);
      end
    endtask

    task reg_write(input logic [7:0] addr, input logic [31:0] data);
      int id;
      ring_do(OP_WRITE, addr, data, id);
    endtask

    task reg_read_ok(input logic [7:0] addr, output logic [31:0] data, output bit got);
      int id;
      ring_do(OP_READ, addr, '0, id);
      data = ring_res0[id];
      got = ring_res_got[id];
    endtask

    task reg_read(input logic [7:0] addr, output logic [31:0] data);
      int id;
      ring_do(OP_READ, addr, '0, id);
      data = ring_res0[id];
    endtask

    // unit peek: count, epoch and link words
    task peek(input int unsigned u, output logic [31:0] pc, output logic [31:0] pe,
              output logic [31:0] pl);
      int id;
      ring_do(OP_PEEK, '0, 32'(u), id);
      pc = ring_res0[id];
      pe = ring_res1[id];
      pl = ring_res2[id];
    endtask

    task peek_link(input int unsigned u, output logic [31:0] pl);
      int id;
      ring_do(OP_PEEK_LINK, '0, 32'(u), id);
      pl = ring_res2[id];
    endtask

    // peek of unit first, at once restarted on unit second; the answers are second's
    task peek_restart(input int unsigned first, input int unsigned second, output logic [31:0] pc,
                      output logic [31:0] pl);
      int id;
      ring_do(OP_PEEK_RESTART, '0, {5'd0, 11'(second), 5'd0, 11'(first)}, id);
      pc = ring_res0[id];
      pl = ring_res2[id];
    endtask

    task peek_count(input int unsigned u, output logic [31:0] pc);
      int id;
      ring_do(OP_PEEK_COUNT, '0, 32'(u), id);
      pc = ring_res0[id];
    endtask

    // write; returns after the node accepted it
    task srv_write(input logic [7:0] addr, input logic [31:0] data);
      logic [47:0] f;
      logic [47:0] r;
      bit ok;
      f = {cmd_byte(2'b01, NODE), addr, data};
      for (int attempt = 0; attempt < 3000; attempt++) begin
        ring_xfer(f, r, ok);
        if (!ok) begin
          return;
        end
        if (r[47:46] != 2'b01 || r[44:0] != f[44:0]) begin
          fail($sformatf("ring: write frame altered: sent %012h got %012h", f, r));
          return;
        end
        if (r[45]) begin
          passed("ring write accepted");
          return;
        end
        ring_refused++;
      end
      fail($sformatf("ring: write of 0x%02h never accepted", addr));
    endtask

    // read request then read returns; got is 0 when no data came back
    task srv_read(input logic [7:0] addr, output logic [31:0] data, output bit got);
      logic [47:0] f;
      logic [47:0] r;
      bit ok;
      bit accepted;
      got = 0;
      data = '0;
      accepted = 0;
      f = {cmd_byte(2'b10, NODE), addr, 32'(rng.next())};
      for (int attempt = 0; attempt < 3000 && !accepted; attempt++) begin
        ring_xfer(f, r, ok);
        if (!ok) begin
          return;
        end
        if (r[47:46] != 2'b10 || r[44:0] != f[44:0]) begin
          fail($sformatf("ring: read request altered: sent %012h got %012h", f, r));
          return;
        end
        accepted = r[45];
        if (!accepted) begin
          ring_refused++;
        end
      end
      if (!accepted) begin
        fail($sformatf("ring: read request of 0x%02h never accepted", addr));
        return;
      end
      for (int attempt = 0; attempt < 3000; attempt++) begin
        f = {cmd_byte(2'b11, NODE), 8'(rng.next()), 32'(rng.next())};
        ring_xfer(f, r, ok);
        if (!ok) begin
          return;
        end
        if (r[47:46] != 2'b11 || r[44:40] != NODE) begin
          fail($sformatf("ring: read return command altered: sent %012h got %012h", f, r));
          return;
        end
        if (r[45]) begin
          if (r[39:32] != addr) begin
            fail($sformatf("ring: read return names address 0x%02h, posted 0x%02h", r[39:32], addr));
          end
          data = r[31:0];
          got = 1;
          return;
        end
        if (r[39:0] != f[39:0]) begin
          fail($sformatf("ring: busy read return altered: sent %012h got %012h", f, r));
        end
        ring_busy++;
      end
      fail($sformatf("ring: read of 0x%02h never returned", addr));
    endtask

    // poll a peek register until its done bit
    task srv_peek_read(input logic [7:0] addr, input int unsigned u, output logic [31:0] data);
      bit got;
      data = '0;
      for (int i = 0; i < 200 && !data[31]; i++) begin
        srv_read(addr, data, got);
      end
      if (!data[31]) begin
        fail($sformatf("peek of unit %0d: register 0x%02h never done", u, addr));
      end
    endtask

    task ring_server();
      ring_req_t req;
      logic [31:0] d0;
      logic [31:0] d1;
      logic [31:0] d2;
      bit got;
      forever begin
        while (ring_reqs.size() == 0) begin
          @(negedge vif.ring_clk);
        end
        req = ring_reqs.pop_front();
        d0 = '0;
        d1 = '0;
        d2 = '0;
        got = 1;
        case (req.op)
          OP_WRITE: begin
            srv_write(req.addr, req.data);
          end
          OP_READ: begin
            srv_read(req.addr, d0, got);
          end
          OP_PEEK: begin
            srv_write(A_PEEK_UNIT, req.data);
            srv_peek_read(A_PEEK_COUNT, req.data, d0);
            srv_peek_read(A_PEEK_EPOCH, req.data, d1);
            srv_peek_read(A_PEEK_LINK, req.data, d2);
          end
          OP_PEEK_LINK: begin
            srv_write(A_PEEK_UNIT, req.data);
            srv_peek_read(A_PEEK_LINK, req.data, d2);
          end
          OP_PEEK_RESTART: begin
            srv_write(A_PEEK_UNIT, req.data[10:0]);
            srv_write(A_PEEK_UNIT, req.data[26:16]);
            srv_peek_read(A_PEEK_LINK, req.data[26:16], d2);
            srv_peek_read(A_PEEK_COUNT, req.data[26:16], d0);
          end
          default: begin
            srv_write(A_PEEK_UNIT, req.data);
            srv_peek_read(A_PEEK_COUNT, req.data, d0);
          end
        endcase
        ring_res0[req.id] = d0;
        ring_res1[req.id] = d1;
        ring_res2[req.id] = d2;
        ring_res_got[req.id] = got;
      end
    endtask

    // ---------------------------------------------------------------------------------------
    // TAP master: tms and tdi change at falling tck edges, tdo is taken at rising edges

    typedef enum int {
      TAP_RESET,
      TAP_IDLE,
      TAP_IR,
      TAP_DR
    } tap_op_e;

    typedef struct {
      tap_op_e op;
      int n;
      logic [271:0] din;
      int id;
    } tap_req_t;

    tap_req_t tap_reqs [$];
    int tap_req_id = 0;
    logic [271:0] tap_res [int];
    longint tap_update_cyc = 0;
    longint tap_capture_cyc = 0;
    // times of the last DR scan's rising tck edges into Select-DR, into Update-DR and out of it
    realtime tap_select_t = 0;
    realtime tap_update_in_t = 0;
    realtime tap_update_out_t = 0;
    event tap_update_ev;
    event tap_shifted_ev;

    task tap_do(input tap_op_e op, input int n, input logic [271:0] din, output logic [271:0] dout);
      tap_req_t r;
      tap_req_id++;
      r.op = op;
      r.n = n;
      r.din = din;
      r.id = tap_req_id;
      tap_reqs.push_back(r);
      while (!tap_res.exists(r.id)) begin
        @(negedge vif.tck);
      end
      dout = tap_res[r.id];
    endtask

    task tap_reset();
      logic [271:0] dout;
      tap_do(TAP_RESET, 0, '0, dout);
    endtask

    // one tck with tms low: Test-Logic-Reset to Run-Test/Idle
    task tap_idle();
      logic [271:0] dout;
      tap_do(TAP_IDLE, 0, '0, dout);
    endtask

    // Run-Test/Idle to Run-Test/Idle; captured holds the IR capture value
    task tap_ir(input logic [3:0] ir, output logic [3:0] captured);
      logic [271:0] dout;
      tap_do(TAP_IR, 4, 272'(ir), dout);
      captured = dout[3:0];
    endtask

    task tap_dr(input int n, input logic [271:0] din, output logic [271:0] dout);
      tap_do(TAP_DR, n, din, dout);
    endtask

    task tap_clock(input bit tms_v, input bit tdi_v, output bit tdo_v);
      @(negedge vif.tck);
      vif.tms = tms_v;
      vif.tdi = tdi_v;
      @(posedge vif.tck);
      tdo_v = vif.tdo;
    endtask

    task tap_server();
      tap_req_t req;
      logic [271:0] dout;
      bit b;
      forever begin
        while (tap_reqs.size() == 0) begin
          @(negedge vif.tck);
        end
        req = tap_reqs.pop_front();
        dout = '0;
        if (req.op == TAP_RESET) begin
          for (int i = 0; i < 6; i++) begin
            tap_clock(i < 5, 1'b0, b);
          end
        end else if (req.op == TAP_IDLE) begin
          tap_clock(1'b0, 1'b0, b);
        end else begin
          // Select-DR, (Select-IR,) Capture, Shift
          tap_clock(1'b1, 1'b0, b);
          if (req.op == TAP_DR) begin
            tap_select_t = $realtime;
          end
          if (req.op == TAP_IR) begin
            tap_clock(1'b1, 1'b0, b);
          end
          tap_clock(1'b0, 1'b0, b);
          tap_clock(1'b0, 1'b0, b);
          tap_capture_cyc = cyc;
          for (int i = 0; i < req.n; i++) begin
            tap_clock(i == req.n - 1, req.din[i], b);
            dout[i] = b;
          end
          if (req.op == TAP_DR) begin
            ->tap_shifted_ev;
          end
          // Update, then Run-Test/Idle; the update takes place at the falling edge
          tap_clock(1'b1, 1'b0, b);
          if (req.op == TAP_DR) begin
            tap_update_in_t = $realtime;
          end
          @(negedge vif.tck);
          if (req.op == TAP_DR) begin
            tap_update_cyc = cyc;
            ->tap_update_ev;
          end
          vif.tms = 1'b0;
          vif.tdi = 1'b0;
          @(posedge vif.tck);
          if (req.op == TAP_DR) begin
            tap_update_out_t = $realtime;
          end
        end
        tap_res[req.id] = dout;
      end
    endtask

    task tap_check_idcode(input string what);
      logic [271:0] dout;
      logic [3:0] cap;
      tap_ir(IR_IDCODE, cap);
      expect_eq({what, ": IR capture 0101"}, cap, 4'b0101);
      tap_dr(32, '0, dout);
      expect_eq({what, ": IDCODE"}, dout[31:0], IDCODE_VALUE);
    endtask

    task mbist_ctrl(input bit value);
      logic [271:0] dout;
      logic [3:0] cap;
      tap_ir(IR_MBIST_CTRL, cap);
      tap_dr(1, 272'(value), dout);
    endtask

    typedef struct {
      bit done;
      bit running;
      bit aborted;
      bit pass;
      int unsigned cycles;
      bit fail [9];
      int unsigned addr [9];
      int unsigned sig [9];
      logic [271:0] raw;
    } bist_status_t;

    // the whole 272-bit status
    task mbist_status(output bist_status_t st);
      logic [271:0] dout;
      logic [3:0] cap;
      tap_ir(IR_MBIST_STATUS, cap);
      tap_dr(272, '0, dout);
      st.raw = dout;
      st.done = dout[0];
      st.running = dout[1];
      st.aborted = dout[2];
      st.pass = dout[3];
      st.cycles = dout[19:4];
      for (int m = 0; m < 9; m++) begin
        st.fail[m] = dout[20 + 28 * m];
        st.addr[m] = dout[21 + 28 * m +: 11];
        st.sig[m] = dout[32 + 28 * m +: 16];
      end
    endtask

    // ---------------------------------------------------------------------------------------
    // clk-domain helpers

    task clk_wait(input int n);
      repeat (n) @(negedge vif.clk);
    endtask

    function logic [47:0] ins_word(input logic [1:0] op, input int unsigned u,
                                   input int unsigned count, input int unsigned epoch,
                                   input bit use_epoch);
      return {op, 11'(u), 19'(count), 13'(epoch), use_epoch, 2'b00};
    endfunction

    function int push_ins(input logic [1:0] op, input int unsigned u, input int unsigned count,
                          input int unsigned epoch, input bit use_epoch, input longint at = 0,
                          input int after_id = 0, input int after_gap = 0);
      ins_item_t item;
      next_id++;
      item.data = ins_word(op, u, count, epoch, use_epoch);
      item.at = at;
      item.after_id = after_id;
      item.after_gap = after_gap;
      item.id = next_id;
      ins_fifo.push_back(item);
      return next_id;
    endfunction

    function int push_open(input int unsigned u, input int unsigned count, input int unsigned epoch,
                           input longint at = 0);
      return push_ins(2'b01, u, count, epoch, 1'b1, at);
    endfunction

    function int push_close(input int unsigned u, input longint at = 0);
      return push_ins(2'b10, u, 0, 0, 1'b0, at);
    endfunction

    function int push_dec(input int port, input int unsigned u, input int unsigned amount,
                          input longint at = 0, input int after_id = 0, input int after_gap = 0);
      dec_item_t item;
      next_id++;
      item.data = {5'(amount), 11'(u)};
      item.at = at;
      item.after_id = after_id;
      item.after_gap = after_gap;
      item.id = next_id;
      dec_fifo[port].push_back(item);
      return next_id;
    endfunction

    function bit ports_idle();
      bit idle;
      idle = !drv_ins && ins_fifo.size() == 0 && !drv_vreq && vic_req_at.size() == 0 && !vic_wait && !vic_present;
      for (int i = 0; i < 4; i++) begin
        idle = idle && !drv_dec[i] && dec_fifo[i].size() == 0;
      end
      return idle;
    endfunction

    task wait_idle(input int limit = 100000);
      int waited;
      waited = 0;
      while (!ports_idle()) begin
        @(negedge vif.clk);
        waited++;
        if (waited > limit) begin
          fail($sformatf("ports did not go idle within %0d cycles", limit));
          return;
        end
      end
    endtask

    task wait_item(input int id, input int limit = 20000);
      int waited;
      waited = 0;
      while (!xfer_edge.exists(id)) begin
        @(negedge vif.clk);
        waited++;
        if (waited > limit) begin
          fail($sformatf("item %0d not transferred within %0d cycles", id, limit));
          return;
        end
      end
    endtask

    task traffic_off();
      for (int i = 0; i < 4; i++) begin
        gen_dec_on[i] = 0;
      end
      gen_ins_on = 0;
      vic_auto = 0;
    endtask

    task drain(input int n);
      traffic_off();
      wait_idle();
      clk_wait(n);
    endtask

    function void set_pool(ref int unsigned units [$]);
      pool = units;
      for (int b = 0; b < 8; b++) begin
        pool_bank[b].delete();
      end
      foreach (units[i]) begin
        pool_bank[units[i] % 8].push_back(units[i]);
      end
    endfunction

    task gens_random(input int unsigned lo, input int unsigned hi);
      gen_amt_lo = lo;
      gen_amt_hi = hi;
      for (int i = 0; i < 4; i++) begin
        gen_dec_bank[i] = -1;
        gen_dec_on[i] = 1;
      end
    endtask

    task gens_distinct(input int unsigned lo, input int unsigned hi);
      gen_amt_lo = lo;
      gen_amt_hi = hi;
      for (int i = 0; i < 4; i++) begin
        gen_dec_bank[i] = 2 * i;
        gen_dec_on[i] = 1;
      end
    endtask

    // decrements per 1,000 cycles over a window after a warm-up
    task measure_rate(input int warm, input int window, output longint rate);
      longint x0;
      longint c0;
      clk_wait(warm);
      x0 = dec_xfers;
      c0 = cyc;
      clk_wait(window);
      rate = ((dec_xfers - x0) * 1000) / (cyc - c0);
    endtask

    // request one victim at edge at (0: at once) and wait for its answer
    task victim_request(output answer_t a, input longint at = 0, input int limit = VIC_LATENCY_MAX);
      int n0;
      int waited;
      n0 = answers.size();
      vic_req_at.push_back((at == 0) ? cyc + 2 : at);
      waited = 0;
      a.none = 0;
      a.error = 0;
      a.count = 0;
      a.unit = 0;
      a.req_edge = 0;
      a.rise_edge = 0;
      a.xfer_edge = 0;
      while (answers.size() == n0) begin
        @(negedge vif.clk);
        waited++;
        if (waited > limit) begin
          fail($sformatf("victim request not answered within %0d cycles", limit));
          return;
        end
      end
      a = answers[$];
    endtask

    // ---------------------------------------------------------------------------------------
    // block-level helpers

    task wait_init(input string what, input longint rel);
      int waited;
      waited = 0;
      while (!ready_seen) begin
        @(negedge vif.clk);
        waited++;
        if (waited > INIT_CYCLES + 4 * INIT_SLACK + 200) begin
          fail($sformatf("%s: ready did not rise after reset", what));
          return;
        end
      end
      if (rel >= 0) begin
        expect_true({what, ": ready low for 2,048 cycles after rst_n"}, first_ready_edge - rel >= INIT_CYCLES,
                    $sformatf("ready rose %0d cycles after release", first_ready_edge - rel));
        expect_true({what, ": ready high by 2,050 + slack cycles"}, first_ready_edge - rel <= INIT_CYCLES + 2 + INIT_SLACK,
                    $sformatf("ready rose %0d cycles after release", first_ready_edge - rel));
      end
      clk_wait(2);
      expect_true({what, ": ins_ready and vic_req_ready with dec_ready"}, vif.ins_ready === 1'b1 && vif.vic_req_ready === 1'b1,
                  "ins_ready or vic_req_ready low after init");
    endtask

    // rst_n low for n clk cycles; returns the first rising edge with rst_n high
    task pulse_rst(input int n, output longint rel);
      @(negedge vif.clk);
      vif.rst_n = 1'b0;
      vif.dec_valid = '0;
      vif.ins_valid = 1'b0;
      vif.vic_req_valid = 1'b0;
      clk_wait(n);
      vif.rst_n = 1'b1;
      rel = cyc + 1;
    endtask

    task init_block();
      longint rel;
      vif.rst_n = 1'b0;
      vif.ring_rst_n = 1'b0;
      vif.trst_n = 1'b0;
      vif.tms = 1'b1;
      clk_wait(8);
      ring_wait(6);
      @(negedge vif.tck);
      @(negedge vif.tck);
      vif.trst_n = 1'b1;
      @(negedge vif.ring_clk);
      vif.ring_rst_n = 1'b1;
      @(negedge vif.clk);
      check_outputs_low = 1;
      vif.rst_n = 1'b1;
      rel = cyc + 1;
      wait_init("power-on", rel);
      outputs_known = 1;
      tap_reset();
    endtask

    task set_capacity(input int unsigned c);
      logic [31:0] v;
      reg_write(A_CAPACITY, c);
      reg_read(A_CAPACITY, v);
      expect_eq("CAPACITY written", v, c);
      model.cap = c;
    endtask

    // stop EPOCH_NOW and tell the model its value
    task freeze_epoch(output int unsigned e);
      logic [31:0] v;
      reg_write(A_CTRL, 32'd0);
      clk_wait(8);
      reg_read(A_EPOCH_NOW, v);
      e = v[12:0];
      model.set_epoch_now(e, 0);
    endtask

    // cycles for the list events of n inserts to drain after the last transfer
    function int list_settle(input int n);
      return (64 + 12 * n < LIST_SETTLE) ? 64 + 12 * n : LIST_SETTLE;
    endfunction

    task open_units(ref int unsigned units [$], input int unsigned lo, input int unsigned hi,
                    input int unsigned epoch_lo, input int unsigned epoch_hi);
      foreach (units[i]) begin
        void'(push_open(units[i], rng.range(lo, hi), rng.range(epoch_lo, epoch_hi)));
      end
      wait_idle();
      clk_wait(list_settle(units.size()));
    endtask

    task close_listed();
      int unsigned units [$];
      int n;
      n = 0;
      for (int b = 0; b < 32; b++) begin
        model.band_units(b, units);
        foreach (units[i]) begin
          void'(push_close(units[i]));
          n++;
        end
      end
      wait_idle();
      clk_wait(list_settle(n));
      list_sync(-1, "close");
    endtask

    // compare one peek with the model
    function void check_peek(input int unsigned u, input logic [31:0] pc, input logic [31:0] pe,
                             input logic [31:0] pl, input string what);
      int unsigned st;
      if (model.count_known[u]) begin
        expect_eq($sformatf("%s: peek count", what), pc[18:0], model.count[u]);
        if (model.epoch_range[u] == 0) begin
          expect_eq($sformatf("%s: peek epoch", what), pe[12:0], model.epoch[u]);
        end else if (model.epoch_range[u] < EPOCH_MOD - 1) begin
          expect_true($sformatf("%s: peek epoch in range", what), age_of(pe[12:0], model.epoch[u]) <= model.epoch_range[u],
                      $sformatf("unit %0d epoch %0d outside [%0d, +%0d]", u, pe[12:0], model.epoch[u], model.epoch_range[u]));
        end
      end
      expect_eq($sformatf("%s: peek ecc clean", what), pl[30:29], 0);
      st = pl[1:0];
      expect_true($sformatf("%s: peek state", what), st < 3 && (model.state[u] & (8'd1 << st)) != 0,
                  $sformatf("unit %0d state %0d, model state set %0b", u, st, model.state[u]));
      if (st == 1 && model.state[u] == S_LISTED && model.count_known[u] && !model.fatal) begin
        expect_eq($sformatf("%s: peek band", what), pl[6:2], band_of(model.count[u], model.cap));
      end
    endfunction

    task check_unit(input int unsigned u, input string what);
      logic [31:0] pc;
      logic [31:0] pe;
      logic [31:0] pl;
      peek(u, pc, pe, pl);
      check_peek(u, pc, pe, pl, what);
      // a peek sees every earlier decrement (doc/interface.rst, Registers)
      if (ports_idle() && model.count_known[u] && pc[18:0] == model.count[u]) begin
        model.cnt_sure[u] = 1;
      end
    endtask

    task check_sample(input int n, input string what);
      int unsigned u;
      int done;
      done = 0;
      for (int i = 0; i < 20 * n && done < n; i++) begin
        u = rng.below(UNITS);
        if (model.count_known[u]) begin
          check_unit(u, what);
          done++;
        end
      end
    endtask

    // walk band b from BAND_b head through PEEK_LINK next pointers to the tail, which names
    // itself (limit 0: whole list, else at most limit entries); compare with the model
    task walk_band(input int unsigned b, input bit check_order, input int limit, input string what,
                   ref bit seen [UNITS]);
      logic [31:0] v;
      logic [31:0] pl;
      int unsigned occ;
      int unsigned u;
      int unsigned prev_u;
      int unsigned got [$];
      int unsigned want [$];
      int unsigned must;
      bit broken;
      bit at_tail;
      reg_read(A_BAND + 8'(b), v);
      occ = v[11:0];
      model.band_units(b, want);
      must = 0;
      foreach (want[i]) begin
        if (model.state[want[i]] == S_LISTED) begin
          must++;
        end
      end
      expect_true($sformatf("%s: BAND non-empty bit", what), v[31] == (occ != 0),
                  $sformatf("band %0d occupancy %0d non-empty %b", b, occ, v[31]));
      expect_true($sformatf("%s: BAND occupancy", what), occ >= must && occ <= want.size(),
                  $sformatf("band %0d occupancy %0d, model %0d..%0d", b, occ, must, want.size()));
      if (!v[31]) begin
        // seen empty: removals not yet seen are now seen
        if (must == 0 && occ == 0) begin
          adopt_b.push_back(b);
          adopt_lists.push_back(got);
        end
        return;
      end
      u = v[22:12];
      prev_u = u;
      broken = 0;
      at_tail = 0;
      while (!broken && !at_tail && (limit == 0 || got.size() < limit)) begin
        peek_link(u, pl);
        if (seen[u]) begin
          fail($sformatf("%s: unit %0d reached twice (band %0d)", what, u, b));
          broken = 1;
        end
        seen[u] = 1;
        got.push_back(u);
        if (pl[30:29] != 2'b00 || pl[1:0] != 2'd1 || pl[6:2] != 5'(b) || pl[28:18] != 11'(prev_u)) begin
          fail($sformatf("%s: band %0d entry %0d unit %0d: ecc %0d state %0d band %0d prev %0d (expected prev %0d)",
                         what, b, got.size() - 1, u, pl[30:29], pl[1:0], pl[6:2], pl[28:18], prev_u));
          broken = 1;
        end else begin
          passed("list entry linked");
        end
        at_tail = (pl[17:7] == 11'(u));
        if (got.size() > UNITS) begin
          fail($sformatf("%s: band %0d does not end", what, b));
          broken = 1;
        end
        prev_u = u;
        u = pl[17:7];
      end
      if (!broken && at_tail) begin
        expect_eq($sformatf("%s: BAND occupancy is the list length", what), occ, got.size());
      end
      if (broken || !at_tail) begin
        if (!broken && check_order && model.band_exact[b]) begin
          order_note(b, got, want, what);
        end
        return;
      end
      // whole list read: compare with the model, report a few differences, then take the
      // block's list so that one fault is reported once
      begin
        bit in_want [UNITS];
        bit in_got [UNITS];
        int differences;
        differences = 0;
        foreach (want[i]) begin
          in_want[want[i]] = 1;
        end
        foreach (got[i]) begin
          in_got[got[i]] = 1;
          if (!in_want[got[i]]) begin
            differences++;
            if (differences <= 3) begin
              fail($sformatf("%s: unit %0d listed in band %0d, model has it elsewhere (state set %0b count %0d)",
                             what, got[i], b, model.state[got[i]], model.count[got[i]]));
            end
          end
        end
        foreach (want[i]) begin
          if (model.state[want[i]] == S_LISTED && !in_got[want[i]]) begin
            differences++;
            if (differences <= 3) begin
              fail($sformatf("%s: unit %0d missing from band %0d", what, want[i], b));
            end
          end
        end
        if (differences > 3) begin
          fail($sformatf("%s: %0d more list differences in band %0d", what, differences - 3, b));
        end
        broken = (differences > 0);
        if (check_order && model.band_exact[b] && !broken) begin
          order_note(b, got, want, what);
        end
        if (!broken) begin
          passed("list set matches model");
        end
        adopt_b.push_back(b);
        adopt_lists.push_back(got);
      end
    endtask

    // ---- list order against the rule of doc/interface.rst ("List order")
    // Each walked band gives its settled entries, which must lead in model order, and the
    // order of its pending entries; all walked bands together must admit one order of the
    // list events that keeps each bank's order (order_check).
    typedef int unsigned ulist_t [$];
    int unsigned ord_band [$];
    ulist_t ord_lists [$];
    string ord_what;
    int unsigned adopt_b [$];
    ulist_t adopt_lists [$];

    function void order_note(input int unsigned b, ref int unsigned got [$], ref int unsigned want [$],
                             input string what);
      int unsigned settled [$];
      int unsigned pending [$];
      bit ok;
      bit in_want [UNITS];
      foreach (want[i]) begin
        in_want[want[i]] = 1;
        if (!model.pend[want[i]]) begin
          settled.push_back(want[i]);
        end
      end
      ok = 1;
      for (int i = 0; i < got.size(); i++) begin
        if (i < settled.size()) begin
          if (got[i] != settled[i]) begin
            fail($sformatf("%s: list order: band %0d entry %0d is unit %0d, the entry seen before is unit %0d",
                           what, b, i, got[i], settled[i]));
            ok = 0;
            break;
          end
        end else if (!in_want[got[i]] || !model.pend[got[i]]) begin
          fail($sformatf("%s: list order: band %0d entry %0d unit %0d is not a pending entry of the band", what, b, i, got[i]));
          ok = 0;
          break;
        end else begin
          pending.push_back(got[i]);
        end
      end
      if (ok) begin
        passed($sformatf("%s: list order of settled entries", what));
        ord_band.push_back(b);
        ord_lists.push_back(pending);
        ord_what = what;
      end
    endfunction

    // one order of all pending list events must explain every band noted: a graph of the
    // noted entries with an edge for each pair of neighbours in a band, and chains per bank
    // through barrier nodes between key groups; a cycle is an order the rule forbids
    function void order_check();
      int node_of [UNITS];
      int unsigned unit_of [$];
      int unsigned n;
      int nb;
      int succ [$][$];
      int indeg [$];
      int q [$];
      int done;
      for (int u = 0; u < UNITS; u++) begin
        node_of[u] = -1;
      end
      foreach (ord_lists[l]) begin
        foreach (ord_lists[l][i]) begin
          if (node_of[ord_lists[l][i]] < 0) begin
            node_of[ord_lists[l][i]] = unit_of.size();
            unit_of.push_back(ord_lists[l][i]);
          end
        end
      end
      n = unit_of.size();
      if (n == 0) begin
        ord_band.delete();
        ord_lists.delete();
        return;
      end
      for (int i = 0; i < n; i++) begin
        int e [$];
        succ.push_back(e);
        indeg.push_back(0);
      end
      foreach (ord_lists[l]) begin
        for (int i = 0; i + 1 < ord_lists[l].size(); i++) begin
          succ[node_of[ord_lists[l][i]]].push_back(node_of[ord_lists[l][i + 1]]);
          indeg[node_of[ord_lists[l][i + 1]]]++;
        end
      end
      nb = n;
      for (int k = 0; k < 8; k++) begin
        int unsigned members [$];
        foreach (unit_of[i]) begin
          if (unit_of[i] % 8 == k) begin
            members.push_back(unit_of[i]);
          end
        end
        members.sort() with (model.okey[item]);
        for (int i = 0; i + 1 < members.size(); i++) begin
          if (model.okey[members[i]] != model.okey[members[i + 1]]) begin
            // barrier after the group of members[i]: every earlier key before every later one
            int e [$];
            int j;
            succ.push_back(e);
            indeg.push_back(0);
            j = i;
            while (j >= 0 && model.okey[members[j]] == model.okey[members[i]]) begin
              succ[node_of[members[j]]].push_back(nb);
              indeg[nb]++;
              j--;
            end
            j = i + 1;
            while (j < members.size() && model.okey[members[j]] == model.okey[members[i + 1]]) begin
              succ[nb].push_back(node_of[members[j]]);
              indeg[node_of[members[j]]]++;
              j++;
            end
            nb++;
          end
        end
      end
      for (int i = 0; i < nb; i++) begin
        if (indeg[i] == 0) begin
          q.push_back(i);
        end
      end
      done = 0;
      while (q.size() > 0) begin
        int x;
        x = q.pop_front();
        done++;
        foreach (succ[x][k]) begin
          indeg[succ[x][k]]--;
          if (indeg[succ[x][k]] == 0) begin
            q.push_back(succ[x][k]);
          end
        end
      end
      if (done != nb) begin
        string msg;
        int shown;
        msg = "";
        shown = 0;
        for (int i = 0; i < n && shown < 6; i++) begin
          if (indeg[i] > 0) begin
            msg = {msg, $sformatf(" unit %0d (bank %0d key %0d band %0d)", unit_of[i], unit_of[i] % 8,
                                  model.okey[unit_of[i]], model.list_of[unit_of[i]])};
            shown++;
          end
        end
        fail($sformatf("%s: list order: no order of the list events that keeps each bank's order gives these bands;%s",
                       ord_what, msg));
      end else begin
        passed($sformatf("%s: list order of pending entries (%0d entries, %0d bands)", ord_what, n, ord_band.size()));
      end
      ord_band.delete();
      ord_lists.delete();
    endfunction

    // take the block's lists of the bands walked whole
    function void adopt_walked();
      foreach (adopt_b[i]) begin
        int unsigned got [$];
        got = adopt_lists[i];
        model.adopt_band(adopt_b[i], got);
      end
      adopt_b.delete();
      adopt_lists.delete();
    endfunction

    // every band: occupancy always, whole lists where small enough
    task walk_lists(input bit check_order, input int max_walk, input string what, input int partial = 48);
      bit seen [UNITS];
      bit full [32];
      for (int b = 0; b < 32; b++) begin
        int limit;
        limit = (max_walk == 0 || model.occ[b] <= max_walk) ? 0 : partial;
        full[b] = (limit == 0);
        walk_band(b, check_order, limit, what, seen);
      end
      order_check();
      adopt_walked();
      for (int u = 0; u < UNITS; u++) begin
        if (!seen[u] && (model.list_of[u] < 0 || full[model.list_of[u]])) begin
          model.drop_listed(u);
        end
      end
    endtask

    // BAND_b of every band against the model, without walking
    task check_bands(input string what);
      logic [31:0] v;
      for (int b = 0; b < 32; b++) begin
        int unsigned must;
        int unsigned units [$];
        reg_read(A_BAND + 8'(b), v);
        model.band_units(b, units);
        must = 0;
        foreach (units[i]) begin
          if (model.state[units[i]] == S_LISTED) begin
            must++;
          end
        end
        expect_true($sformatf("%s: BAND occupancy", what), v[11:0] >= must && v[11:0] <= units.size() && v[31] == (v[11:0] != 0),
                    $sformatf("band %0d occupancy %0d non-empty %b, model %0d..%0d", b, v[11:0], v[31], must, units.size()));
        if (units.size() > 0 && model.head_sure(b) && must == units.size()) begin
          expect_eq($sformatf("%s: BAND head", what), v[22:12], units[0]);
        end
      end
    endtask

    // BAND_b read until its occupancy is the model's (band b, or every band for -1): the
    // entries have then taken effect, and settle where the order rule fixes their order
    task list_sync(input int band, input string what, input int polls = 64);
      logic [31:0] v;
      for (int b = 0; b < 32; b++) begin
        int unsigned units [$];
        bit certain;
        int k;
        if (band >= 0 && b != band) begin
          continue;
        end
        model.band_units(b, units);
        certain = model.band_exact[b];
        // nothing to settle: no entry pending, no removal unseen
        if (model.ghost_n[b] == 0) begin
          certain = 0;
          foreach (units[i]) begin
            certain = certain || model.pend[units[i]];
          end
          certain = certain && model.band_exact[b];
        end
        foreach (units[i]) begin
          certain = certain && model.state[units[i]] == S_LISTED;
        end
        if (!certain) begin
          continue;
        end
        k = 0;
        reg_read(A_BAND + 8'(b), v);
        while (v[11:0] != units.size() && k < polls) begin
          clk_wait(32);
          reg_read(A_BAND + 8'(b), v);
          k++;
        end
        expect_eq($sformatf("%s: list sync: BAND occupancy", what), v[11:0], units.size());
        if (v[11:0] == units.size()) begin
          void'(model.settle_band(b));
          if (units.size() > 0 && model.head_sure(b)) begin
            expect_eq($sformatf("%s: list sync: BAND head", what), v[22:12], units[0]);
          end
        end
      end
    endtask

    task check_status(input string what);
      logic [31:0] v;
      reg_read(A_STATUS, v);
      expect_eq({what, ": STATUS.init_done"}, v[ST_INIT], 1);
      expect_eq({what, ": STATUS.fatal"}, v[ST_FATAL], model.fatal);
      expect_eq({what, ": STATUS.cap_refused"}, v[ST_CAP_REFUSED], model.st_cap_refused);
      if (model.st_reopen_must) begin
        expect_eq({what, ": STATUS.reopen"}, v[ST_REOPEN], 1);
      end else if (!model.st_reopen_may) begin
        expect_eq({what, ": STATUS.reopen"}, v[ST_REOPEN], 0);
      end
      if (model.underflow_known) begin
        expect_eq({what, ": STATUS.underflow"}, v[ST_UNDERFLOW], model.st_underflow);
      end
      if (model.st_ev_dropped_must) begin
        expect_eq({what, ": STATUS.ev_dropped"}, v[ST_EV_DROPPED], 1);
      end else if (!model.st_ev_dropped_may) begin
        expect_eq({what, ": STATUS.ev_dropped"}, v[ST_EV_DROPPED], 0);
      end
      expect_eq({what, ": STATUS reserved bits"}, v[31:6], 0);
    endtask

    // counters against the model; exact: no stalls, so merges and moves follow transfer edges
    int unsigned ecc_corr_expect = 0;
    int unsigned ecc_uncorr_expect = 0;

    task check_counters(input bit exact, input string what);
      logic [31:0] v;
      reg_read(A_CNT_DEC, v);
      expect_eq({what, ": CNT_DEC"}, v, 32'(model.n_dec));
      // merging follows the transfer cycles only while no port stalls
      exact = exact && stall_cycles == 0;
      reg_read(A_CNT_MERGE, v);
      if (exact) begin
        expect_eq({what, ": CNT_MERGE"}, v, 32'(model.n_merge));
      end else begin
        expect_true({what, ": CNT_MERGE bound"}, longint'(v) <= merge_hi,
                    $sformatf("CNT_MERGE %0d above %0d, the same-unit pairs that shared the intake buffers", v, merge_hi));
        note($sformatf("%s: CNT_MERGE %0d, same-cycle merges %0d, bound %0d", what, v, model.n_merge, merge_hi));
      end
      reg_read(A_CNT_MOVE, v);
      if (exact) begin
        expect_eq({what, ": CNT_MOVE"}, v, 32'(model.n_move));
      end else begin
        expect_true({what, ": CNT_MOVE bounds"}, longint'(v) >= longint'(model.move_lo()) && longint'(v) <= longint'(model.move_hi()),
                    $sformatf("CNT_MOVE %0d outside %0d..%0d", v, model.move_lo(), model.move_hi()));
      end
      reg_read(A_CNT_VICTIM, v);
      expect_eq({what, ": CNT_VICTIM"}, v, 32'(model.n_victim));
      reg_read(A_CNT_STALL, v);
      expect_true({what, ": CNT_STALL"}, longint'(v) <= stall_cycles + stall_tol && longint'(v) + stall_tol >= stall_cycles,
                  $sformatf("CNT_STALL %0d, bench counted %0d (tolerance %0d)", v, stall_cycles, stall_tol));
      reg_read(A_CNT_ECC_CORR, v);
      expect_eq({what, ": CNT_ECC_CORR"}, v, ecc_corr_expect);
      reg_read(A_CNT_ECC_UNCORR, v);
      expect_eq({what, ": CNT_ECC_UNCORR"}, v, ecc_uncorr_expect);
      if (model.underflow_known) begin
        reg_read(A_CNT_UNDERFLOW, v);
        expect_eq({what, ": CNT_UNDERFLOW"}, v, 32'(model.n_underflow));
      end
      check_status(what);
    endtask

    // quiescent selection against the exact prediction of the model
    task victim_check(input string what, input int unsigned now, input int lat_limit);
      bit none;
      int unsigned unit;
      int unsigned cnt;
      bit exact;
      answer_t a;
      // candidates whose count the model cannot be sure the bank holds are peeked first
      for (int b = 0, k = 0; b < 32 && k < CANDIDATES; b++) begin
        if (model.head[b] >= 0) begin
          k++;
          if (!model.cnt_sure[model.head[b]]) begin
            check_unit(model.head[b], {what, ": candidate count"});
          end
        end
      end
      exact = model.predict(none, unit, cnt, now);
      victim_request(a);
      if (!exact) begin
        fail({what, ": model could not predict the victim"});
        return;
      end
      expect_eq({what, ": none"}, a.none, none);
      expect_eq({what, ": error"}, a.error, 0);
      if (!none) begin
        expect_eq({what, ": victim unit"}, a.unit, unit);
        expect_eq({what, ": victim count"}, a.count, cnt);
      end
      expect_true({what, ": latency"}, a.rise_edge - a.req_edge <= lat_limit,
                  $sformatf("answer %0d cycles after the request, limit %0d", a.rise_edge - a.req_edge, lat_limit));
    endtask

    // ---------------------------------------------------------------------------------------
    // runs

    task all_units(ref int unsigned units [$]);
      units.delete();
      for (int u = 0; u < UNITS; u++) begin
        units.push_back(u);
      end
    endtask

    task report_victims(input string what);
      note($sformatf("%s: %0d victim answers, latency mean %0d max %0d cycles", what, vic_lat_n,
                     (vic_lat_n > 0) ? vic_lat_sum / vic_lat_n : 0, vic_lat_max));
      vic_lat_n = 0;
      vic_lat_sum = 0;
      vic_lat_max = 0;
    endtask

    // Units opened with counts spread over all 32 bands (doc/design_review.rst, R3-3), so
    // that every selection scores 16 candidates and reads 16 counts. Bands 0 to 15 first take
    // `per_band` units each that no decrement or insert touches afterwards (kept), all of one
    // bank per band so that their order is fixed (doc/interface.rst, List order), with ages
    // that give the bands comparable scores (age about 4,000 * count / (C - count)); the rest
    // (load) are opened over bands lo_band to 31 and carry the decrements and inserts. The
    // heads of bands 0 to 15 are then known at every request, and each victim is predicted.
    task open_spread(input int unsigned cap, input int unsigned e, input int per_band, input int n_load,
                     input int unsigned lo_band, ref int unsigned kept [$], ref int unsigned load [$]);
      bit used [UNITS];
      int unsigned w;
      kept.delete();
      load.delete();
      w = cap / 32;
      for (int b = 0; b < 16; b++) begin
        int n;
        n = 0;
        for (int u = b % 8; u < UNITS && n < per_band; u += 8) begin
          if (!used[u]) begin
            int unsigned c;
            longint unsigned age;
            used[u] = 1;
            kept.push_back(u);
            n++;
            c = (b == 0) ? rng.range((w / 2 > 0) ? w / 2 : 1, (w > 1) ? w - 1 : 1) : rng.range(b * w + 1, (b + 1) * w - 1);
            while (band_of(c, cap) != b) begin
              c = rng.range(b * w, (b + 1) * w);
            end
            age = (64'd4000 * 64'(c) * 64'(rng.range(50, 150))) / (64'(cap - c) * 64'd100);
            age = (age < 1) ? 1 : ((age > 8191) ? 8191 : age);
            void'(push_open(u, c, (e - int'(age)) & 8191));
          end
        end
      end
      wait_idle();
      clk_wait(list_settle(kept.size()));
      list_sync(-1, "kept units");
      for (int i = 0; i < 20 * UNITS && load.size() < n_load; i++) begin
        int unsigned u;
        u = rng.below(UNITS);
        if (!used[u]) begin
          used[u] = 1;
          load.push_back(u);
        end
      end
      for (int u = 0; u < UNITS && load.size() < n_load; u++) begin
        if (!used[u]) begin
          used[u] = 1;
          load.push_back(u);
        end
      end
      foreach (load[i]) begin
        void'(push_open(load[i], rng.range(lo_band * w, cap), rng.below(8192)));
      end
      wait_idle();
      clk_wait(list_settle(load.size()));
    endtask

    // candidates per selection (model) and the exact victim checks, per run
    task report_selection(input string what, input bit all_exact, input int min_checked = 20);
      figure({what, "_candidates_per_selection_min"}, (cand_n > 0) ? cand_min : 0);
      figure({what, "_candidates_per_selection_x100"}, (cand_n > 0) ? (100 * cand_sum) / cand_n : 0);
      note($sformatf("%s: %0d selections, candidates min %0d mean %0d.%02d; %0d answers checked against the expected victim, %0d not predictable",
                     what, cand_n, cand_min, (cand_n > 0) ? cand_sum / cand_n : 0, (cand_n > 0) ? (100 * cand_sum / cand_n) % 100 : 0,
                     vic_exact_n, vic_exact_skip));
      expect_true({what, ": 16 candidates at every selection"}, cand_n > 0 && cand_min == CANDIDATES,
                  $sformatf("%0d selections, fewest candidates %0d", cand_n, cand_min));
      expect_true({what, ": answers under load checked against the expected victim"}, vic_exact_n >= min_checked &&
                  (!all_exact || vic_exact_skip == 0),
                  $sformatf("%0d checked, %0d not predictable", vic_exact_n, vic_exact_skip));
      cand_min = 99;
      cand_sum = 0;
      cand_n = 0;
      vic_exact_n = 0;
      vic_exact_skip = 0;
    endtask

    // 1: power workload, random units on all ports, victims back to back
    task test_burst();
      int unsigned units [$];
      int unsigned kept [$];
      int unsigned e;
      longint rate;
      longint answers0;
      init_block();
      freeze_epoch(e);
      open_spread(CAP_RESET, e, 40, UNITS - 640, 16, kept, units);
      set_pool(units);
      gens_random(1, 31);
      vic_exact_on = 1;
      vic_auto = 1;
      vic_ready_duty = 100;
      answers0 = answers.size();
      measure_rate(WARM_CYCLES, WINDOW_CYCLES, rate);
      figure("random_dec_per_kcycle", rate);
      expect_true("burst: victims answered under load", answers.size() - answers0 >= 20,
                  $sformatf("%0d answers", answers.size() - answers0));
      report_victims("burst");
      drain(DRAIN_CYCLES);
      report_selection("burst", 1);
      vic_exact_on = 0;
      // the checks after the measured window read the lists on the sign-off ring period (10 ns),
      // since this run is the power workload and sign-off's power check reads its clock periods
      check_counters(0, "burst");
      walk_lists(1, 16, "burst", 8);
      check_sample(24, "burst");
    endtask

    // 2: one bank per port, without and with victim requests
    task test_distinct();
      int unsigned units [$];
      int unsigned kept [$];
      int unsigned e;
      longint rate;
      init_block();
      freeze_epoch(e);
      open_spread(CAP_RESET, e, 40, UNITS - 640, 16, kept, units);
      set_pool(units);
      gens_distinct(1, 31);
      measure_rate(WARM_CYCLES, WINDOW_CYCLES, rate);
      figure("distinct_dec_per_kcycle", rate);
      vic_exact_on = 1;
      vic_auto = 1;
      measure_rate(WARM_CYCLES, WINDOW_CYCLES, rate);
      figure("distinct_vic_dec_per_kcycle", rate);
      report_victims("distinct");
      drain(DRAIN_CYCLES);
      report_selection("distinct", 1);
      vic_exact_on = 0;
      check_counters(0, "distinct");
      walk_lists(1, 16, "distinct", 8);
      check_sample(16, "distinct");
    endtask

    // 3: the same streams at the capacity floors that the interface's Throughput section
    // states (8,192 random with victims, 20,480 distinct), every unit opened at C;
    // +floor_random_cap and +floor_distinct_cap override them.
    int unsigned floor_random_cap = 8192;
    int unsigned floor_distinct_cap = 20480;

    task test_floor();
      int unsigned units [$];
      longint rate;
      logic [31:0] v;
      init_block();
      all_units(units);
      set_pool(units);

      set_capacity(floor_random_cap);
      open_units(units, floor_random_cap, floor_random_cap, 0, 8191);
      gens_random(1, 31);
      vic_auto = 1;
      measure_rate(WARM_CYCLES, WINDOW_CYCLES, rate);
      figure("floor_random_dec_per_kcycle", rate);
      report_victims("floor random");
      drain(2 * DRAIN_CYCLES);
      check_counters(0, "floor random");
      reg_read(A_CNT_MOVE, v);
      note($sformatf("floor random: C %0d, %0d band moves, %0d stall cycles", floor_random_cap, v, stall_cycles));
      walk_lists(0, 256, "floor random", 8);
      check_sample(12, "floor random");

      close_listed();
      check_bands("floor all closed");
      set_capacity(floor_distinct_cap);
      open_units(units, floor_distinct_cap, floor_distinct_cap, 0, 8191);
      gens_distinct(1, 31);
      measure_rate(WARM_CYCLES, WINDOW_CYCLES, rate);
      figure("floor_distinct_dec_per_kcycle", rate);
      drain(2 * DRAIN_CYCLES);
      check_counters(0, "floor distinct");
      reg_read(A_CNT_MOVE, v);
      note($sformatf("floor distinct: C %0d, %0d band moves in total, %0d stall cycles", floor_distinct_cap, v, stall_cycles));
      walk_lists(0, 256, "floor distinct", 8);
      check_sample(12, "floor distinct");
    endtask

    // 4, 5: memory BIST through the TAP
    longint ready_rose_at = -1;
    bist_fault_t no_fault = '{en: 0, addr: 0, bit_index: 0, value: 0};
    bit all_ready = 0;

    function void watch_outputs();
      if (vif.dec_ready === 4'hF && !all_ready) begin
        ready_rose_at = cyc;
      end
      all_ready = (vif.dec_ready === 4'hF);
    endfunction

    task check_bypass(input logic [3:0] ir);
      logic [271:0] din;
      logic [271:0] dout;
      logic [3:0] cap;
      din = 272'({rng.next(), rng.next()});
      tap_ir(ir, cap);
      tap_dr(24, din, dout);
      expect_eq($sformatf("BYPASS IR %b: first bit", ir), dout[0], 0);
      expect_eq($sformatf("BYPASS IR %b: one-bit delay", ir), dout[23:1], din[22:0]);
    endtask

    // run_bist: time of the first clk falling edge with every ready low after MBIST_CTRL = 1,
    // and of the rising tck edges into and out of that write's Update-DR
    realtime bist_low_t = 0;
    realtime bist_update_in_t = 0;
    realtime bist_update_out_t = 0;

    // start BIST, poll it to the end; low_at is the first cycle with every output low, watched
    // from the start of the MBIST_CTRL scans on
    task run_bist(output bist_status_t st, output longint low_at, output longint high_at);
      int polls;
      int waited;
      bit ctrl_done;
      bit low_seen;
      ctrl_done = 0;
      low_seen = 0;
      fork
        begin
          mbist_ctrl(1'b1);
          ctrl_done = 1;
        end
        begin
          waited = 0;
          while (vif.dec_ready !== 4'b0 || vif.ins_ready !== 1'b0 || vif.vic_req_ready !== 1'b0) begin
            @(negedge vif.clk);
            if (ctrl_done) begin
              waited++;
            end
            if (waited > 64) begin
              break;
            end
          end
          low_seen = waited <= 64;
          bist_low_t = $realtime;
          low_at = cyc;
        end
      join
      bist_update_in_t = tap_update_in_t;
      bist_update_out_t = tap_update_out_t;
      if (!low_seen) begin
        fail("BIST: ready outputs still high 64 cycles after MBIST_CTRL = 1");
      end
      model.reset();
      merge_restart();
      stall_cycles = 0;
      watch_from = low_at;
      first_high_after = -1;
      note($sformatf("BIST: outputs low %0d cycles after Update-DR", low_at - tap_update_cyc));
      polls = 0;
      st.done = 0;
      while (!st.done && polls < 200) begin
        mbist_status(st);
        polls++;
        if (!st.done) begin
          // the status crossed from clk to tck: it may be a few tck cycles old at its capture
          expect_eq("BIST: running while not done", st.running, 1);
          expect_true("BIST: no handshake while running",
                      first_high_after < 0 || first_high_after > tap_capture_cyc - longint'(4.0 * tck_period_ns / clk_period_ns),
                      $sformatf("an output was high at cycle %0d, status captured at %0d", first_high_after, tap_capture_cyc));
          expect_true("BIST: fields read 0 until done", st.raw[271:4] == '0, "fields non-zero before done");
        end
      end
      expect_eq("BIST: done", st.done, 1);
      expect_eq("BIST: running cleared at done", st.running, 0);
      expect_eq("BIST: not aborted", st.aborted, 0);
      waited = 0;
      while (vif.dec_ready !== 4'hF) begin
        @(negedge vif.clk);
        waited++;
        if (waited > 50000) begin
          fail("BIST: ready did not return");
          break;
        end
      end
      high_at = (ready_rose_at > low_at) ? ready_rose_at : cyc;
      watch_from = -1;
    endtask

    task check_after_bist(input string what);
      logic [31:0] pl;
      logic [31:0] v;
      walk_lists(0, 0, what);
      for (int i = 0; i < 24; i++) begin
        int unsigned u;
        u = rng.below(UNITS);
        peek_link(u, pl);
        expect_eq({what, ": entry free"}, pl[1:0], 0);
        expect_eq({what, ": entry ECC clean"}, pl[30:29], 0);
      end
      reg_read(A_CAPACITY, v);
      expect_eq({what, ": CAPACITY at reset value"}, v, CAP_RESET);
      check_counters(1, what);
    endtask

    // IEEE 1149.1, Update-DR: MBIST_CTRL changes at the falling tck edge in Update-DR, half a tck
    // period after the rising edge into it. The start follows at the third clk rising edge after
    // that fall (rtl/rut_mbist.sv: two synchroniser flops, then start; the ready flops of
    // rtl/rut_intake.sv and rtl/rut_victim.sv take stop at that third edge), so more than 2 and at
    // most 3 clk periods after the fall; run_bist sees the readies low at the next clk falling
    // edge, half a clk period later. The start comes before the rising edge leaving Update-DR.
    function void check_start_timing(input string what);
      real since;
      real lo;
      real hi;
      since = bist_low_t - bist_update_in_t;
      lo = 0.5 * tck_period_ns + 2.0 * clk_period_ns;
      hi = 0.5 * tck_period_ns + 3.5 * clk_period_ns;
      note($sformatf("%s: readies low %.3f ns after the rising tck edge into Update-DR", what, since));
      expect_true({what, ": start within the synchroniser's 3 clk cycles of the falling tck edge in Update-DR"},
                  since > lo && since <= hi,
                  $sformatf("readies low %.3f ns after the rising tck edge into Update-DR, expected more than %.3f and at most %.3f ns (tck %.1f ns, clk %.3f ns)",
                            since, lo, hi, tck_period_ns, clk_period_ns));
      expect_true({what, ": start before the rising tck edge leaving Update-DR"}, bist_low_t < bist_update_out_t,
                  $sformatf("readies low %.3f ns after the rising tck edge leaving Update-DR",
                            bist_low_t - bist_update_out_t));
    endfunction

    // a whole run's status against the algorithm of doc/interface.rst with the given stuck cells
    function void check_bist_run(input bist_status_t st, ref bist_fault_t fault [9], input string what);
      bit any_fault;
      any_fault = 0;
      expect_eq({what, ": done"}, st.done, 1);
      expect_eq({what, ": running"}, st.running, 0);
      expect_eq({what, ": aborted"}, st.aborted, 0);
      expect_eq({what, ": cycles"}, st.cycles, BIST_RUN_CYCLES);
      for (int m = 0; m < 9; m++) begin
        any_fault = any_fault || fault[m].en;
        expect_eq($sformatf("%s: memory %0d fail", what, m), st.fail[m], fault[m].en);
        expect_eq($sformatf("%s: memory %0d first failing address", what, m), st.addr[m],
                  fault[m].en ? fault[m].addr : 0);
        expect_eq($sformatf("%s: memory %0d signature", what, m), st.sig[m], bist_expected(m, fault[m]));
      end
      expect_eq({what, ": pass"}, st.pass, !any_fault);
    endfunction

    // rst_n alone while the TAP shows done (doc/interface.rst, "TAP and memory BIST": the
    // per-memory fields and cycles read 0 unless done is 1; pass is done and no memory failed).
    // A run ends, MBIST_CTRL stays 1, IR = MBIST_STATUS; rst_n falls at the first clk falling
    // edge at or after offset_ns before the Capture-DR edge of a status DR scan (so up to one clk
    // period less; at a clk falling edge the bench's reset bookkeeping and the design see it at
    // the same clk rising edge) and stays low for 4 clk rising edges. The TAP's done synchroniser
    // may still show done at that capture: the read must be done 1 with the run's status word,
    // or done 0 with every bit 0; the read after it done 0 with every bit 0.
    task status_across_rst(input real offset_ns, ref bist_fault_t fault [9], input string label);
      realtime fork_t;
      realtime capture_t;
      string what;
      bist_status_t run_st;
      longint low_at;
      longint high_at;
      longint rel;
      logic [271:0] dout;
      logic [3:0] cap;
      foreach (fault[m]) begin
        rut_fault_pkg::stuck_en[m] = fault[m].en;
        rut_fault_pkg::stuck_addr[m] = fault[m].addr;
        rut_fault_pkg::stuck_bit[m] = fault[m].bit_index;
        rut_fault_pkg::stuck_val[m] = fault[m].value;
      end
      run_bist(run_st, low_at, high_at);
      check_bist_run(run_st, fault, {label, ": the run"});
      tap_ir(IR_MBIST_STATUS, cap);
      rel = -1;
      fork
        tap_dr(272, '0, dout);
        begin
          // Capture-DR's edge is two tck periods after the edge into Select-DR, which the tck
          // falling edge after it has stamped
          fork_t = $realtime;
          while (tap_select_t <= fork_t) begin
            @(negedge vif.tck);
          end
          capture_t = tap_select_t + 2.0 * tck_period_ns;
          #((capture_t - offset_ns - $realtime) * 1ns);
          @(negedge vif.clk);
          what = $sformatf("%s, rst_n %.2f ns before Capture-DR", label, capture_t - $realtime);
          vif.rst_n = 1'b0;
          vif.dec_valid = '0;
          vif.ins_valid = 1'b0;
          vif.vic_req_valid = 1'b0;
          repeat (4) @(posedge vif.clk);
          @(negedge vif.clk);
          vif.rst_n = 1'b1;
          rel = cyc + 1;
        end
      join
      if (dout[0]) begin
        expect_true({what, ": read with done 1 gives the run's status word"}, dout == run_st.raw,
                    $sformatf("done %b pass %b cycles %0d, signatures %04h..%04h fails %b, expected pass %b cycles %0d signatures %04h..%04h fails %b",
                              dout[0], dout[3], dout[19:4], dout[32 +: 16], dout[256 +: 16],
                              {dout[244], dout[216], dout[188], dout[160], dout[132], dout[104], dout[76], dout[48], dout[20]},
                              run_st.pass, run_st.cycles, run_st.sig[0], run_st.sig[8],
                              {run_st.fail[8], run_st.fail[7], run_st.fail[6], run_st.fail[5], run_st.fail[4],
                               run_st.fail[3], run_st.fail[2], run_st.fail[1], run_st.fail[0]}));
      end else begin
        expect_true({what, ": read with done 0 gives every field 0"}, dout == '0,
                    $sformatf("status %068h", dout));
      end
      tap_dr(272, '0, dout);
      expect_true({what, ": the read after it gives done 0 and every field 0"}, dout == '0,
                  $sformatf("status %068h", dout));
      wait_init({what, ": after rst_n"}, rel);
      mbist_ctrl(1'b0);
      foreach (fault[m]) begin
        rut_fault_pkg::stuck_en[m] = 0;
      end
    endtask

    // rst_n offsets before the status Capture-DR edge at tck 40 ns, less up to one clk period
    // (status_across_rst): 9 to 50 ns, each within the two tck periods in which the TAP's done
    // synchroniser still shows done
    localparam real RST_OFFSETS_NS [6] = '{10.25, 18.0, 26.0, 34.0, 42.0, 50.0};

    task test_mbist();
      bist_status_t st;
      longint low_at;
      longint high_at;
      int unsigned units [$];
      logic [3:0] cap;
      bist_fault_t fault [9];
      init_block();
      tap_check_idcode("after trst_n");
      check_bypass(IR_BYPASS);
      check_bypass(4'b0000);
      check_bypass(4'b1000);
      mbist_status(st);
      expect_eq("BIST status before any run", st.raw[3:0], 0);

      // lists and counts in use before the test
      for (int i = 0; i < 64; i++) begin
        units.push_back(rng.below(UNITS));
      end
      open_units(units, 1, CAP_RESET, 0, 8191);
      set_pool(units);
      gens_random(1, 31);
      clk_wait(300);
      drain(64);

      run_bist(st, low_at, high_at);
      check_start_timing("BIST start at tck 40 ns");
      figure("mbist_cycles", st.cycles);
      expect_true("BIST: under 40,000 cycles", st.cycles < BIST_LIMIT, $sformatf("%0d cycles", st.cycles));
      expect_eq("BIST: pass", st.pass, 1);
      for (int m = 0; m < 9; m++) begin
        expect_eq($sformatf("BIST: memory %0d fail", m), st.fail[m], 0);
        expect_eq($sformatf("BIST: memory %0d first failing address", m), st.addr[m], 0);
        expect_eq($sformatf("BIST: memory %0d signature", m), st.sig[m], bist_expected(m, no_fault));
      end
      note($sformatf("BIST: signatures %04h %04h %04h %04h %04h %04h %04h %04h, list memory %04h",
                     st.sig[0], st.sig[1], st.sig[2], st.sig[3], st.sig[4], st.sig[5], st.sig[6], st.sig[7], st.sig[8]));
      note($sformatf("BIST: outputs low for %0d cycles, status cycles %0d", high_at - low_at, st.cycles));
      expect_true("BIST: lists initialised after the run", high_at - low_at >= longint'(st.cycles) + INIT_CYCLES - 16 &&
                  high_at - low_at <= longint'(st.cycles) + INIT_CYCLES + 200,
                  $sformatf("outputs low %0d cycles for a %0d-cycle run", high_at - low_at, st.cycles));
      check_after_bist("after BIST");

      // done holds until MBIST_CTRL returns to 0
      mbist_status(st);
      expect_eq("BIST: done holds while MBIST_CTRL = 1", st.done, 1);
      mbist_ctrl(1'b0);
      tap_ir(IR_BYPASS, cap);
      tap_ir(IR_BYPASS, cap);
      mbist_status(st);
      expect_eq("BIST: done cleared by MBIST_CTRL = 0", st.done, 0);

      // the start at a tck period that is no multiple of the clk period
      foreach (fault[m]) begin
        fault[m] = no_fault;
      end
      tck_period_ns = 50.7;
      run_bist(st, low_at, high_at);
      check_start_timing("BIST start at tck 50.7 ns");
      check_bist_run(st, fault, "BIST at tck 50.7 ns");
      mbist_ctrl(1'b0);
      tck_period_ns = 40.0;

      // a lone rst_n while the TAP shows done, over the offsets, then with a failing run, whose
      // pass must not read 1
      foreach (RST_OFFSETS_NS[i]) begin
        status_across_rst(RST_OFFSETS_NS[i], fault, "BIST results");
      end
      fault[5] = '{en: 1, addr: 77, bit_index: 9, value: 1'b1};
      fault[8] = '{en: 1, addr: 1500, bit_index: 30, value: 1'b0};
      status_across_rst(20.0, fault, "BIST results of a failing run");

      // traffic works again
      units.delete();
      for (int i = 0; i < 32; i++) begin
        units.push_back(rng.below(UNITS));
      end
      open_units(units, 1, CAP_RESET, 0, 8191);
      set_pool(units);
      gens_random(1, 31);
      clk_wait(300);
      drain(64);
      check_counters(0, "traffic after BIST");
      foreach (units[i]) begin
        if (i < 8) begin
          check_unit(units[i], "traffic after BIST");
        end
      end
    endtask

    // a stuck cell in one memory of each kind
    task set_stuck(input int unsigned m, input int unsigned addr, input int unsigned bit_index, input bit value,
                   ref bist_fault_t fault [9]);
      rut_fault_pkg::stuck_en[m] = 1;
      rut_fault_pkg::stuck_addr[m] = addr;
      rut_fault_pkg::stuck_bit[m] = bit_index;
      rut_fault_pkg::stuck_val[m] = value;
      fault[m].en = 1;
      fault[m].addr = addr;
      fault[m].bit_index = bit_index;
      fault[m].value = value;
    endtask

    task test_mbist_fault();
      bist_status_t st;
      longint low_at;
      longint high_at;
      bist_fault_t fault [9];
      init_block();
      foreach (fault[m]) begin
        fault[m] = no_fault;
      end
      set_stuck(5, 77, 9, 1'b1, fault);
      set_stuck(8, 1500, 30, 1'b0, fault);
      run_bist(st, low_at, high_at);
      figure("mbist_fault_cycles", st.cycles);
      expect_eq("BIST fault: pass", st.pass, 0);
      for (int m = 0; m < 9; m++) begin
        if (m == 5) begin
          expect_eq("BIST fault: bank 5 fails", st.fail[m], 1);
          expect_eq("BIST fault: bank 5 first failing word", st.addr[m], 77);
        end else if (m == 8) begin
          expect_eq("BIST fault: list memory fails", st.fail[m], 1);
          expect_eq("BIST fault: list memory first failing word", st.addr[m], 1500);
        end else begin
          expect_eq($sformatf("BIST fault: memory %0d passes", m), st.fail[m], 0);
          expect_eq($sformatf("BIST fault: memory %0d address 0", m), st.addr[m], 0);
        end
      end
      // the faulted memories' signatures follow their faulty read data
      for (int m = 0; m < 9; m++) begin
        expect_eq($sformatf("BIST fault: memory %0d signature", m), st.sig[m], bist_expected(m, fault[m]));
        if (fault[m].en) begin
          expect_true($sformatf("BIST fault: memory %0d signature differs from a good memory's", m),
                      st.sig[m] != bist_expected(m, no_fault), $sformatf("signature %04h", st.sig[m]));
        end
      end
      note($sformatf("BIST fault: bank 5 signature %04h, bank 4 signature %04h, list memory %04h", st.sig[5], st.sig[4],
                     st.sig[8]));
      rut_fault_pkg::stuck_en[5] = 0;
      rut_fault_pkg::stuck_en[8] = 0;
    endtask

    // 6: order rules, merging, saturation, epochs and decrement visibility
    // one open, transferred and seen to take effect (BAND occupancy), so that its place in
    // its band is known to the model
    task open_now(input int unsigned u, input int unsigned count, input int unsigned epoch);
      void'(push_open(u, count, epoch));
      wait_idle();
      clk_wait(16);
      list_sync(band_of(count, model.cap), "open");
    endtask

    // read EPOCH_NOW; first and last cycle at which the value can have been sampled
    task read_epoch(output int unsigned e, output longint c_lo, output longint c_hi);
      logic [31:0] v;
      c_lo = cyc;
      reg_read(A_EPOCH_NOW, v);
      c_hi = cyc;
      e = v[12:0];
    endtask

    task check_epoch_rate(input int unsigned k, input int gap, input string what);
      int unsigned e1;
      int unsigned e2;
      longint lo1;
      longint hi1;
      longint lo2;
      longint hi2;
      longint delta;
      longint dmin;
      longint dmax;
      reg_write(A_EPOCH_SHIFT, k);
      reg_write(A_CTRL, 1);
      clk_wait(16);
      read_epoch(e1, lo1, hi1);
      clk_wait(gap);
      read_epoch(e2, lo2, hi2);
      delta = age_of(e2, e1);
      dmin = ((lo2 - hi1) >> k) - 1;
      dmax = ((hi2 - lo1) >> k) + 1;
      expect_true(what, delta >= dmin && delta <= dmax,
                  $sformatf("EPOCH_NOW advanced %0d with k = %0d over %0d..%0d cycles", delta, k, lo2 - hi1, hi2 - lo1));
    endtask

    task congested_open(input bit dec_first, input int gap, input int unsigned e);
      int id_first;
      int id_second;
      longint got_gap;
      longint stalls0;
      stalls0 = stall_cycles;
      gens_random(1, 31);
      for (int i = 0; i < 4; i++) begin
        gen_dec_bank[i] = 3;
      end
      clk_wait(40);
      expect_true("order: bank 3 congested", stall_cycles > stalls0, "no stall seen with four ports on one bank");
      if (dec_first) begin
        id_first = push_dec(0, 3, 5);
        id_second = push_ins(2'b01, 3, CAP_RESET, e, 1'b1, 0, id_first, gap);
      end else begin
        id_first = push_ins(2'b01, 3, CAP_RESET, e, 1'b1);
        id_second = push_dec(1, 3, 5, 0, id_first, gap);
      end
      wait_item(id_second);
      got_gap = xfer_edge[id_second] - xfer_edge[id_first];
      drain(64);
      if (dec_first && got_gap > 0) begin
        logic [31:0] pc;
        peek_count(3, pc);
        expect_eq($sformatf("order: open %0d cycles after a decrement in a congested bank", got_gap), pc[18:0], CAP_RESET);
      end
      check_unit(3, $sformatf("order: congested %s gap %0d", dec_first ? "dec-open" : "open-dec", got_gap));
      open_now(3, 50000, e);
    endtask

    // Open one cycle after a decrement of the same unit that waits in its port's skid buffer
    // (doc/interface.rst, Insert port, Order). Ports p, p+1 and p+2 each transfer a decrement of
    // another unit of bank 5 at t, so three merge slots ask bank 5 for its two places at t+2;
    // port p then transfers a decrement of unit SKID_UNIT at t+1 and the insert port an open of
    // it at t+2. The crossbar's decrement priority rotates every cycle, so over off = 0..3 one
    // phase has slot p lose at t+2: the decrement of SKID_UNIT is still in port p's buffer when
    // every merge slot is free or granted at t+3, and the open must still follow it (count =
    // the open's count, not that less the amount).
    localparam int unsigned SKID_UNIT = 8 * 200 + 5;

    function automatic int unsigned skid_other(input int q);
      return 8 * (201 + q) + 5;
    endfunction

    task skid_open(input int p, input int off, input int unsigned e);
      int id_x [3];
      int id_u;
      int id_i;
      longint t;
      int unsigned amt;
      int unsigned cnt;
      logic [31:0] pc;
      string what;
      what = $sformatf("order: open 1 cycle after a decrement held in port %0d's buffer, phase %0d", p, off);
      amt = rng.range(1, 31);
      cnt = rng.range(1000, 200000);
      t = cyc + 8;
      t = t - (t % 4) + longint'(off);
      for (int j = 0; j < 3; j++) begin
        id_x[j] = push_dec((p + j) % 4, skid_other((p + j) % 4), rng.range(1, 31), t);
      end
      id_u = push_dec(p, SKID_UNIT, amt, t + 1);
      id_i = push_ins(2'b01, SKID_UNIT, cnt, e, 1'b1, t + 2);
      wait_idle();
      expect_eq({what, " (decrement 1 cycle after the port's first)"}, xfer_edge[id_u] - xfer_edge[id_x[0]], 1);
      expect_eq({what, " (open 1 cycle after the decrement)"}, xfer_edge[id_i] - xfer_edge[id_u], 1);
      clk_wait(16);
      peek_count(SKID_UNIT, pc);
      expect_eq({what, " (PEEK_COUNT)"}, pc[18:0], cnt);
      check_unit(SKID_UNIT, what);
    endtask

    task test_order();
      int unsigned e;
      int unsigned units [$];
      longint t;
      int id_a;
      int id_b;
      logic [31:0] v;
      logic [31:0] merges0;
      longint model_merges0;
      longint stalls0;
      answer_t a;
      init_block();
      freeze_epoch(e);

      // forwarding: one port back to back, across ports, both halves of one word
      open_now(17, 100000, e);
      open_now(18, 100000, e);
      open_now(20, 100000, e);
      open_now(28, 100000, e);
      t = cyc + 4;
      for (int i = 0; i < 12; i++) begin
        void'(push_dec(0, 17, rng.range(0, 31), t + i));
        void'(push_dec(1 + (i % 3), 18, rng.range(0, 31), t + i));
      end
      wait_idle();
      clk_wait(16);
      reg_read(A_CNT_MERGE, v);
      expect_eq("order: no merge of decrements in consecutive cycles", v, model.n_merge);
      t = cyc + 4;
      for (int i = 0; i < 8; i++) begin
        void'(push_dec(0, 20, rng.range(1, 31), t + i));
        void'(push_dec(1, 28, rng.range(1, 31), t + i));
        void'(push_dec(2, (i % 2 == 0) ? 20 : 28, rng.range(1, 31), t + 8 + i));
      end
      wait_idle();
      clk_wait(16);
      check_unit(17, "order: back to back on one port");
      check_unit(18, "order: back to back across ports");
      check_unit(20, "order: same word, lower half");
      check_unit(28, "order: same word, upper half");

      // same-unit decrements in one cycle merge
      open_now(33, 100000, e);
      open_now(34, 100000, e);
      open_now(35, 100000, e);
      open_now(43, 100000, e);
      reg_read(A_CNT_MERGE, merges0);
      model_merges0 = model.n_merge;
      stalls0 = stall_cycles;
      t = cyc + 4;
      for (int i = 0; i < 4; i++) begin
        void'(push_dec(i, 33, rng.range(1, 31), t));
      end
      void'(push_dec(1, 34, 9, t + 3));
      void'(push_dec(3, 34, 11, t + 3));
      for (int i = 0; i < 3; i++) begin
        void'(push_dec(i, 35, rng.range(1, 31), t + 6));
      end
      void'(push_dec(3, 43, 4, t + 6));
      wait_idle();
      clk_wait(16);
      reg_read(A_CNT_MERGE, v);
      expect_true("order: CNT_MERGE counts the same-cycle merges", stall_cycles != stalls0 || v - merges0 == model.n_merge - model_merges0,
                  $sformatf("%0d operations saved, %0d expected", v - merges0, model.n_merge - model_merges0));
      check_unit(33, "order: four-way merge");
      check_unit(34, "order: two-way merge");
      check_unit(35, "order: three-way merge");
      check_unit(43, "order: same bank beside a merge");

      // saturation
      open_now(60, 10, e);
      void'(push_dec(0, 60, 31));
      wait_idle();
      void'(push_dec(2, 60, 5));
      wait_idle();
      clk_wait(16);
      check_unit(60, "order: saturation at 0");
      check_counters(1, "order directed");
      reg_write(A_STATUS, 32'h10);
      model.st_underflow = 0;
      check_status("order: STATUS.underflow cleared by W1C");

      // insert and decrement of one unit in one cycle: the insert first
      open_now(41, 3000, e);
      t = cyc + 6;
      id_a = push_ins(2'b01, 40, 5000, e, 1'b1, t);
      id_b = push_dec(1, 40, 7, t);
      void'(push_ins(2'b10, 41, 0, 0, 1'b0, t + 4));
      void'(push_dec(2, 41, 9, t + 4));
      wait_idle();
      expect_eq("order: open and decrement transferred in one cycle", xfer_edge[id_b] - xfer_edge[id_a], 0);
      clk_wait(16);
      check_unit(40, "order: open with a decrement in its cycle");
      check_unit(41, "order: close with a decrement in its cycle");

      // open with and without use_epoch
      void'(push_ins(2'b01, 50, 7000, 4321, 1'b0));
      void'(push_ins(2'b01, 51, 7000, 1234, 1'b1));
      wait_idle();
      clk_wait(16);
      check_unit(50, "order: open with use_epoch 0, EPOCH_NOW stopped");
      check_unit(51, "order: open with use_epoch 1");
      check_epoch_rate(5, 3000, "order: EPOCH_NOW advances every 2^5 cycles");
      check_epoch_rate(0, 600, "order: EPOCH_NOW advances every cycle");
      begin
        int unsigned e1;
        int unsigned e2;
        longint lo;
        longint hi;
        reg_write(A_EPOCH_SHIFT, 2);
        read_epoch(e1, lo, hi);
        void'(push_ins(2'b01, 52, 7000, 99, 1'b0));
        wait_idle();
        read_epoch(e2, lo, hi);
        model.epoch[52] = e1;
        model.epoch_range[52] = age_of(e2, e1);
        check_unit(52, "order: open with use_epoch 0, EPOCH_NOW running");
      end
      reg_write(A_CTRL, 0);
      clk_wait(8);
      begin
        int unsigned e2;
        longint lo;
        longint hi;
        read_epoch(e, lo, hi);
        clk_wait(500);
        read_epoch(e2, lo, hi);
        expect_eq("order: EPOCH_NOW holds with epoch_en 0", e2, e);
      end
      reg_write(A_EPOCH_SHIFT, 16);
      model.set_epoch_now(e, 0);

      // open behind a congested bank with an older decrement of the same unit
      open_now(3, 50000, e);
      units.delete();
      for (int k = 1; k <= 40; k++) begin
        units.push_back(3 + 8 * k);
      end
      open_units(units, CAP_RESET, CAP_RESET, e, e);
      set_pool(units);
      for (int gap = 1; gap <= 4; gap++) begin
        congested_open(1, gap, e);
      end
      congested_open(0, 2, e);
      congested_open(0, 1, e);

      // open behind an older decrement of the same unit held in its port's buffer by a lost
      // bank place, every port and every phase of the crossbar's rotation
      open_now(SKID_UNIT, 50000, e);
      for (int q = 0; q < 4; q++) begin
        open_now(skid_other(q), 100000, e);
      end
      for (int p = 0; p < 4; p++) begin
        for (int off = 0; off < 4; off++) begin
          skid_open(p, off, e);
        end
      end
      for (int q = 0; q < 4; q++) begin
        check_unit(skid_other(q), "order: decrements beside an open held in a port's buffer");
      end

      // random opens and closes mixed with decrements on three banks
      close_listed();
      set_capacity(4096);
      units.delete();
      for (int i = 0; i < 48; i++) begin
        int unsigned u;
        u = 8 * rng.below(256) + rng.below(3);
        units.push_back(u);
      end
      open_units(units, 0, 4500, e, e);
      set_pool(units);
      gen_open_lo = 0;
      gen_open_hi = 4500;
      gen_close_pct = 25;
      gen_ins_duty = 30;
      gen_use_epoch_pct = 50;
      gens_random(1, 31);
      gen_ins_on = 1;
      clk_wait(3000);
      drain(DRAIN_CYCLES);
      foreach (units[i]) begin
        check_unit(units[i], "order: random mix");
      end
      walk_lists(0, 64, "order: random mix");
      check_counters(0, "order: random mix");

      // a selection sees a decrement transferred d cycles before its request
      close_listed();
      set_capacity(CAP_RESET);
      open_now(100, 9000, (e - 100) & 8191);
      open_now(101, 25, e);
      for (int d = 0; d <= 8; d++) begin
        t = cyc + 6;
        id_a = push_dec(2, 101, 25, t);
        victim_request(a, t + d);
        expect_eq($sformatf("order: request %0d cycles after the decrement", d), a.req_edge - xfer_edge[id_a], d);
        expect_eq($sformatf("order: selection %0d cycles after a decrement sees it (unit)", d), a.unit, 101);
        expect_eq($sformatf("order: selection %0d cycles after a decrement sees it (count)", d), a.count, 0);
        wait_idle();
        open_now(101, 25, e);
      end
      note("order: every selection requested 0 to 8 cycles after a decrement scored the decremented count");
      for (int d = 1; d <= 3; d++) begin
        t = cyc + 6;
        void'(push_dec(2, 101, 25, t + d));
        victim_request(a, t);
        wait_idle();
        clk_wait(16);
        open_now(a.unit, (a.unit == 100) ? 9000 : 25, (a.unit == 100) ? ((e - 100) & 8191) : e);
        if (a.unit != 101) begin
          open_now(101, 25, e);
        end
      end
      void'(push_dec(0, 100, 3));
      wait_idle();
      check_unit(100, "order: peek right after a decrement");
      drain(32);
      check_counters(0, "order end");
      test_peek_order();
    endtask

    // 7: band moves at small capacity with every port saturated, directed list events, one bank
    // under back-pressure, and peeks restarted while the list manager is busy
    task walk_one(input int unsigned b, input string what);
      bit seen [UNITS];
      walk_band(b, 1, 0, what, seen);
      order_check();
      adopt_walked();
    endtask

    // a listed unit of band b at position pos (-1: tail), or -1
    function int listed_at(input int unsigned b, input int pos);
      int unsigned units [$];
      model.band_units(b, units);
      if (units.size() == 0) begin
        return -1;
      end
      if (pos < 0 || pos >= units.size()) begin
        return units[units.size() - 1];
      end
      return units[pos];
    endfunction

    // a band with at least n units, or -1
    function int band_with(input int unsigned n, input int unsigned not_band = 99);
      for (int b = 0; b < 32; b++) begin
        if (model.occ[b] >= n && b != not_band) begin
          return b;
        end
      end
      return -1;
    endfunction

    task test_lists();
      int unsigned e;
      int unsigned units [$];
      bit used [UNITS];
      longint stalls0;
      logic [31:0] v;
      logic [31:0] moves0;
      int b;
      int b2;
      int x;
      int y;
      answer_t a;
      init_block();
      freeze_epoch(e);
      set_capacity(64);
      while (units.size() < 160) begin
        int unsigned u;
        u = rng.below(UNITS);
        if (!used[u]) begin
          used[u] = 1;
          units.push_back(u);
        end
      end
      open_units(units, 0, 80, e, e);
      walk_lists(1, 300, "lists: after opens");
      set_pool(units);
      gen_open_lo = 0;
      gen_open_hi = 80;
      gen_close_pct = 10;
      gen_ins_duty = 60;
      gen_use_epoch_pct = 50;
      gens_random(1, 8);
      gen_ins_on = 1;
      stalls0 = stall_cycles;
      clk_wait(3000);
      drain(DRAIN_CYCLES);
      reg_read(A_CNT_MOVE, v);
      note($sformatf("lists: %0d band moves, %0d stall cycles under saturation", v, stall_cycles - stalls0));
      expect_true("lists: event queues filled (ports stalled)", stall_cycles > stalls0, "no stall cycle seen");
      walk_lists(1, 300, "lists: after saturation");
      check_counters(0, "lists: after saturation");
      for (int i = 0; i < 16; i++) begin
        check_unit(units[rng.below(units.size())], "lists: sample");
      end

      // directed events, one at a time; the model's order is the block's after the walk
      reg_read(A_CNT_MOVE, moves0);
      model.n_move = moves0;
      reg_write(A_STATUS, 32'h3C);
      model.st_reopen_must = 0;
      model.st_reopen_may = 0;
      model.st_underflow = 0;
      model.st_cap_refused = 0;
      model.st_ev_dropped_must = 0;
      model.st_ev_dropped_may = 0;

      // close of a listed unit in the middle of its band
      b = band_with(3);
      if (b < 0) begin
        fail("lists: no band with three units");
        return;
      end
      x = listed_at(b, 1);
      void'(push_close(x));
      wait_idle();
      clk_wait(16);
      walk_one(b, "lists: close of a listed unit");
      check_unit(x, "lists: closed unit");

      // close of a reclaiming unit
      victim_check("lists: victim before close", e, VIC_LATENCY_MAX);
      a = answers[$];
      check_bands("lists: after victim");
      void'(push_close(a.unit));
      wait_idle();
      clk_wait(16);
      check_unit(a.unit, "lists: close of a reclaiming unit");
      check_bands("lists: close of a reclaiming unit");

      // close of a free unit
      for (int u = 0; u < UNITS; u++) begin
        if (!used[u]) begin
          x = u;
          break;
        end
      end
      void'(push_close(x));
      wait_idle();
      clk_wait(16);
      check_unit(x, "lists: close of a free unit");
      check_bands("lists: close of a free unit");

      // reopen in the same band keeps the position and sets STATUS.reopen
      b = band_with(3);
      y = listed_at(b, 0);
      reg_write(A_STATUS, 32'h08);
      model.st_reopen_must = 0;
      void'(push_open(y, model.count[y] ^ 1, e));
      wait_idle();
      clk_wait(16);
      if (band_of(model.count[y], 64) == b) begin
        walk_one(b, "lists: reopen in the same band");
      end
      check_status("lists: reopen in the same band");
      check_unit(y, "lists: reopen in the same band");

      // reopen in another band moves to its tail
      b2 = (b + 7) % 30;
      reg_write(A_STATUS, 32'h08);
      model.st_reopen_must = 0;
      void'(push_open(y, 2 * b2 + 1, e));
      wait_idle();
      clk_wait(16);
      walk_one(b, "lists: reopen in another band (old band)");
      walk_one(b2, "lists: reopen in another band (new band)");
      check_status("lists: reopen in another band");

      // one decrement across a boundary moves to the tail of the lower band
      b = -1;
      for (int k = 1; k < 31 && b < 0; k++) begin
        if (model.occ[k] >= 2) begin
          b = k;
        end
      end
      if (b < 0) begin
        fail("lists: no band between 1 and 30 with two units");
        return;
      end
      y = listed_at(b, 0);
      void'(push_dec(1, y, 2));
      wait_idle();
      clk_wait(16);
      walk_one(b, "lists: move (old band)");
      walk_one(band_of(model.count[y], 64), "lists: move (new band)");

      // decrement of a reclaiming unit across a boundary: count changes, lists do not
      victim_check("lists: second victim", e, VIC_LATENCY_MAX);
      a = answers[$];
      if (!a.none && a.count >= 2) begin
        void'(push_dec(2, a.unit, 2));
        wait_idle();
        clk_wait(16);
        check_unit(a.unit, "lists: decrement of a reclaiming unit");
      end
      walk_lists(1, 300, "lists: end");
      reg_read(A_CNT_MOVE, v);
      expect_eq("lists: CNT_MOVE over the directed events", v, model.n_move);
      bank_backpressure(e);
    endtask

    // Back-pressure of one bank: at C = 32 every decrement of a listed unit below C moves it,
    // and three other banks keep the list manager busy. Port 0 then sends bank 1 one
    // decrement a cycle; before its first stall the bank must have taken its queue and its
    // event slots (the band divider stages and the event FIFO), and the port's intake slot one
    // more. Afterwards nothing may be lost.
    task bank_backpressure(input int unsigned e);
      int unsigned units [$];
      longint xfers0;
      longint t;
      int unsigned bound;
      close_listed();
      set_capacity(32);
      for (int k = 0; k < 32; k++) begin
        for (int b = 1; b <= 4; b++) begin
          units.push_back(8 * k + b);
        end
      end
      open_units(units, 31, 31, e, e);
      set_pool(units);
      gen_amt_lo = 1;
      gen_amt_hi = 1;
      gen_duty = 100;
      for (int p = 1; p < 4; p++) begin
        gen_dec_bank[p] = p + 1;
        gen_dec_on[p] = 1;
      end
      clk_wait(300);
      port_stall_edge[0] = -1;
      xfers0 = port_xfers[0];
      t = cyc + 4;
      for (int i = 0; i < 60; i++) begin
        void'(push_dec(0, 8 * (i % 32) + 1, 1, t + i));
      end
      clk_wait(200);
      bound = rut_pkg::QUEUE_DEPTH + rut_pkg::EVQ_DEPTH + rut_pkg::BAND_W + 1;
      expect_true("lists: port 0 stalled on a bank held up by list moves", port_stall_edge[0] >= t,
                  "no stall of port 0");
      expect_true("lists: a congested bank fills its queue and event slots before it stalls a port",
                  port_xfers_at_stall[0] - xfers0 >= bound,
                  $sformatf("%0d decrements accepted before the first stall, at least %0d expected",
                            port_xfers_at_stall[0] - xfers0, bound));
      note($sformatf("lists: back-pressure after %0d decrements to one bank", port_xfers_at_stall[0] - xfers0));
      drain(2000);
      walk_lists(1, 300, "lists: after back-pressure");
      foreach (units[i]) begin
        if (i % 4 == 0) begin
          check_unit(units[i], "lists: bank under back-pressure");
        end
      end
      check_counters(0, "lists: after back-pressure");
      peek_race(e);
    endtask

    // A write of PEEK_UNIT while a peek waits on the busy list manager drops the earlier
    // answers: with moves queued in three banks, unit X (listed) and unit Y (free) are peeked
    // back to back in both orders, and PEEK_LINK and PEEK_COUNT must show the second unit.
    task peek_race(input int unsigned e);
      int unsigned listed [$];
      int unsigned free_units [$];
      int unsigned units [$];
      logic [31:0] pc;
      logic [31:0] pl;
      real ring_saved;
      close_listed();
      for (int k = 0; k < 16; k++) begin
        listed.push_back(8 * (100 + k) + 5 + (k % 3));
        free_units.push_back(8 * (120 + k) + 7);
      end
      open_units(listed, 20, 20, e, e);
      foreach (free_units[i]) begin
        void'(push_close(free_units[i]));
      end
      wait_idle();
      for (int k = 0; k < 32; k++) begin
        for (int b = 1; b <= 3; b++) begin
          units.push_back(8 * k + b);
        end
      end
      open_units(units, 31, 31, e, e);
      set_pool(units);
      for (int p = 1; p < 4; p++) begin
        gen_dec_bank[p] = p;
        gen_dec_on[p] = 1;
      end
      clk_wait(300);
      // a ring clock faster than clk brings the second write within the list manager's answer time
      ring_saved = ring_period_ns;
      ring_period_ns = RACE_RING_NS;
      for (int i = 0; i < 32; i++) begin
        int unsigned x;
        int unsigned y;
        x = listed[i % 16];
        y = free_units[(i * 5) % 16];
        if (i % 2 == 0) begin
          peek_restart(x, y, pc, pl);
          expect_eq("lists: restarted peek answers the second unit (state)", pl[1:0], 0);
          expect_eq("lists: restarted peek answers the second unit (count)", pc[18:0], 0);
        end else begin
          peek_restart(y, x, pc, pl);
          expect_eq("lists: restarted peek answers the second unit (state)", pl[1:0], 1);
          expect_eq("lists: restarted peek answers the second unit (band)", pl[6:2], band_of(20, model.cap));
          expect_eq("lists: restarted peek answers the second unit (count)", pc[18:0], 20);
        end
      end
      ring_period_ns = ring_saved;
      traffic_off();
      drain(1000);
      check_counters(0, "lists: after the peek race");
    endtask

    // 8: victim selection on a quiescent block against the exact model
    function longint unsigned gcd(input longint unsigned a, input longint unsigned b);
      while (b != 0) begin
        longint unsigned r;
        r = a % b;
        a = b;
        b = r;
      end
      return a;
    endfunction

    task fresh_lists(input int unsigned cap);
      close_listed();
      if (model.cap != cap) begin
        set_capacity(cap);
      end
    endtask

    // two candidates of exactly equal score, then one step either side
    task tie_case(input int unsigned cap, input int unsigned e, input string what);
      int unsigned c1;
      int unsigned c2;
      longint unsigned g;
      longint unsigned a1;
      longint unsigned a2;
      bit found;
      found = 0;
      for (int tries = 0; tries < 2000 && !found; tries++) begin
        if (cap % 64 == 0) begin
          c1 = rng.range(1, 63) * (cap / 64);
          c2 = rng.range(1, 63) * (cap / 64);
        end else begin
          c1 = rng.range(1, cap - 1);
          c2 = rng.range(1, cap - 1);
        end
        if (band_of(c1, cap) >= band_of(c2, cap)) begin
          continue;
        end
        a1 = 64'(cap - c2) * 64'(c1);
        a2 = 64'(cap - c1) * 64'(c2);
        g = gcd(a1, a2);
        a1 = a1 / g;
        a2 = a2 / g;
        if (a1 > 0 && a2 > 1 && a1 < 8190 && a2 < 8190) begin
          found = 1;
        end
      end
      if (!found) begin
        note($sformatf("%s: no exact tie found at C = %0d", what, cap));
        return;
      end
      for (int step = -1; step <= 1; step++) begin
        fresh_lists(cap);
        open_now(1000 + 2 * step + 2, c1, (e - int'(a1)) & 8191);
        open_now(1001 + 2 * step + 2, c2, (e - int'(a2) - step) & 8191);
        victim_check($sformatf("%s: C %0d counts %0d/%0d ages %0d/%0d", what, cap, c1, c2, a1, a2 + step), e, VIC_LATENCY_MAX);
      end
    endtask

    // two candidates, the later one (band order) ahead by the smallest score step that its
    // partner's age allows: an exact comparison picks the later one
    task near_tie_case(input int unsigned cap, input int unsigned e, input string what);
      int unsigned c0;
      int unsigned c1;
      int unsigned a0;
      int unsigned a1;
      longint unsigned cross1;
      longint unsigned step0;
      bit found;
      found = 0;
      for (int tries = 0; tries < 2000 && !found; tries++) begin
        c0 = rng.range(1, cap - 1);
        c1 = rng.range(1, cap - 1);
        if (band_of(c0, cap) >= band_of(c1, cap)) begin
          continue;
        end
        a1 = rng.range(1, 8191);
        cross1 = 64'(a1) * 64'(cap - c1) * 64'(c0);
        step0 = 64'(cap - c0) * 64'(c1);
        a0 = (cross1 - 1) / step0;
        found = (a0 >= 1 && a0 <= 8191);
      end
      if (!found) begin
        fail($sformatf("%s: no near tie found at C = %0d", what, cap));
        return;
      end
      fresh_lists(cap);
      open_now(1100, c0, (e - a0) & 8191);
      open_now(1101, c1, (e - a1) & 8191);
      victim_check($sformatf("%s: C %0d counts %0d/%0d ages %0d/%0d", what, cap, c0, c1, a0, a1), e, VIC_LATENCY_IDLE);
      expect_eq($sformatf("%s: the later candidate wins", what), answers[$].unit, 1101);
    endtask

    task random_round(input int unsigned cap, input int unsigned e, input int n, input string what);
      bit used [UNITS];
      fresh_lists(cap);
      for (int i = 0; i < n; i++) begin
        int unsigned u;
        int unsigned c;
        u = rng.below(UNITS);
        if (used[u]) begin
          continue;
        end
        used[u] = 1;
        case (rng.below(6))
          0: c = 0;
          1: c = rng.range(cap, (cap + cap / 4 > 524287) ? 524287 : cap + cap / 4);
          default: c = rng.range(1, cap - 1);
        endcase
        void'(push_open(u, c, rng.chance(20) ? e : rng.below(8192)));
      end
      wait_idle();
      clk_wait(list_settle(n));
      walk_lists(0, 64, what);
      for (int r = 0; r < n + 1; r++) begin
        victim_check(what, e, VIC_LATENCY_MAX);
        if (answers[$].none) begin
          break;
        end
      end
    endtask

    task test_victim();
      int unsigned e;
      answer_t a;
      int first_a;
      int unit_a;
      int unit_b;
      init_block();
      freeze_epoch(e);

      victim_check("victim: nothing listed", e, VIC_LATENCY_IDLE);
      open_now(5, 1000, (e - 10) & 8191);
      victim_check("victim: one unit", e, VIC_LATENCY_IDLE);
      victim_check("victim: none after the only unit", e, VIC_LATENCY_IDLE);

      // one band: its head is the only candidate whatever the scores
      open_now(6, 9000, e);
      open_now(7, 9001, (e - 4000) & 8191);
      open_now(8, 9002, (e - 8000) & 8191);
      victim_check("victim: one band, head first", e, VIC_LATENCY_IDLE);
      victim_check("victim: one band, next head", e, VIC_LATENCY_IDLE);

      // exact tie at C = 262,144: ages 13 and 45 for counts 16,384 and 49,152
      fresh_lists(CAP_RESET);
      open_now(10, 16384, (e - 13) & 8191);
      open_now(11, 49152, (e - 45) & 8191);
      victim_check("victim: exact tie goes to the lower band", e, VIC_LATENCY_IDLE);
      fresh_lists(CAP_RESET);
      open_now(10, 16384, (e - 13) & 8191);
      open_now(11, 49152, (e - 46) & 8191);
      victim_check("victim: one age step above the tie", e, VIC_LATENCY_IDLE);
      fresh_lists(CAP_RESET);
      open_now(10, 16384, (e - 13) & 8191);
      open_now(11, 49153, (e - 45) & 8191);
      victim_check("victim: one count above the tie", e, VIC_LATENCY_IDLE);

      // count 0 beats everything, also at age 0; count at or above C scores 0
      fresh_lists(CAP_RESET);
      open_now(12, 0, e);
      open_now(13, 8200, (e - 8000) & 8191);
      victim_check("victim: count 0 at age 0", e, VIC_LATENCY_IDLE);
      fresh_lists(CAP_RESET);
      open_now(14, 400000, (e - 8000) & 8191);
      open_now(15, 250000, e);
      victim_check("victim: count above C ties with age 0", e, VIC_LATENCY_IDLE);
      fresh_lists(CAP_RESET);
      open_now(14, 400000, (e - 8000) & 8191);
      open_now(15, 250000, (e - 1) & 8191);
      victim_check("victim: count above C below any positive score", e, VIC_LATENCY_IDLE);
      fresh_lists(CAP_RESET);
      open_now(16, 262144, (e - 8000) & 8191);
      open_now(17, 250000, e);
      victim_check("victim: count equal to C ties with age 0", e, VIC_LATENCY_IDLE);

      // age wraps modulo 8,192
      fresh_lists(CAP_RESET);
      open_now(18, 100000, (e + 5) & 8191);
      open_now(19, 20000, (e - 1000) & 8191);
      victim_check("victim: epoch ahead of EPOCH_NOW is old", e, VIC_LATENCY_IDLE);

      // only the 16 lowest non-empty bands are candidates
      fresh_lists(CAP_RESET);
      for (int b = 0; b < 20; b++) begin
        open_now(64 + b, 8192 * b + 100, (b == 17) ? ((e - 8000) & 8191) : e);
      end
      victim_check("victim: band 17 is no candidate", e, VIC_LATENCY_MAX);
      fresh_lists(CAP_RESET);
      for (int b = 0; b < 20; b++) begin
        open_now(64 + b, 8192 * b + 100, (b == 15) ? ((e - 8000) & 8191) : e);
      end
      victim_check("victim: band 15 is the 16th candidate", e, VIC_LATENCY_MAX);

      // exact ties and random rounds, also at small capacity
      tie_case(CAP_RESET, e, "victim: random tie");
      tie_case(600, e, "victim: random tie");
      tie_case(97, e, "victim: random tie");
      for (int r = 0; r < 40; r++) begin
        near_tie_case(600 + 100 * (r / 8), e, "victim: near tie");
      end
      for (int r = 0; r < 6; r++) begin
        random_round(CAP_RESET, e, 24, "victim: random round");
      end
      for (int r = 0; r < 4; r++) begin
        random_round(200 + rng.below(3000), e, 40, "victim: random round, small C");
      end

      // victim X, victim Y, close X, request
      fresh_lists(CAP_RESET);
      for (int i = 0; i < 6; i++) begin
        open_now(300 + i, rng.range(1, 40000), rng.below(8192));
      end
      victim_check("victim: X", e, VIC_LATENCY_IDLE);
      unit_a = answers[$].unit;
      victim_check("victim: Y", e, VIC_LATENCY_IDLE);
      void'(push_close(unit_a));
      wait_idle();
      clk_wait(16);
      victim_check("victim: after close of X", e, VIC_LATENCY_IDLE);
      walk_lists(1, 64, "victim: X, Y, close X");
      check_unit(unit_a, "victim: closed reclaiming unit");

      // later decrements to a reclaiming unit count
      unit_b = answers[$].unit;
      void'(push_dec(3, unit_b, 17));
      wait_idle();
      clk_wait(16);
      check_unit(unit_b, "victim: decrement of a reclaiming unit");

      // a close during the selection: the unit is never returned unless the close follows the unlink
      unit_a = 200;
      unit_b = 301;
      first_a = -1;
      for (int d = 0; d <= 39; d += 3) begin
        longint t;
        fresh_lists(CAP_RESET);
        open_now(unit_a, 1000, (e - 500) & 8191);
        open_now(unit_b, 20000, (e - 10) & 8191);
        t = cyc + 6;
        void'(push_close(unit_a, t + d));
        victim_request(a, t);
        wait_idle();
        clk_wait(16);
        expect_true("victim: close during selection answers A or B", !a.none && (a.unit == unit_a || a.unit == unit_b),
                    $sformatf("d %0d: none %0d unit %0d", d, a.none, a.unit));
        if (d == 0) begin
          expect_true("victim: close in the request cycle", a.unit != unit_a, "closed unit returned");
        end
        if (a.unit == unit_a && first_a < 0) begin
          first_a = d;
        end
        if (a.unit == unit_b && first_a >= 0) begin
          fail($sformatf("victim: close %0d cycles after the request is stale although %0d cycles was not", d, first_a));
        end
        check_unit(unit_a, "victim: unit closed during selection");
      end
      note($sformatf("victim: a close at least %0d cycles after the request follows the unlink", first_a));

      // closed and reopened during the selection: returned with its old count if both come
      // after the unlink, with its new count if both come before its count is read, never
      // with the old count after the close (the unlink is then stale)
      first_a = -1;
      for (int d = 0; d <= 39; d += 3) begin
        longint t;
        fresh_lists(CAP_RESET);
        open_now(unit_a, 1000, (e - 500) & 8191);
        open_now(unit_b, 20000, (e - 10) & 8191);
        t = cyc + 6;
        void'(push_close(unit_a, t + d));
        void'(push_ins(2'b01, unit_a, 2000, (e - 500) & 8191, 1'b1, t + d + 1));
        victim_request(a, t);
        wait_idle();
        clk_wait(16);
        if (a.unit == unit_a) begin
          logic [31:0] link;
          expect_true("victim: closed-and-reopened unit returned with the count of one life",
                      a.count == 1000 || a.count == 2000, $sformatf("count %0d", a.count));
          // old count: the close and reopen came after the unlink, so the unit is listed again;
          // new count: the unit stays reclaiming
          peek_link(unit_a, link);
          expect_eq("victim: state after a close and reopen around the selection", link[1:0],
                    a.count == 1000 ? 1 : 2);
          if (a.count == 1000 && first_a < 0) begin
            first_a = d;
          end
        end else begin
          expect_eq("victim: closed-and-reopened unit not returned", a.unit, unit_b);
        end
        check_unit(unit_a, "victim: unit reopened during selection");
      end
      note($sformatf("victim: close-and-reopen at least %0d cycles after the request follows the unlink", first_a));
      report_victims("victim");
      check_counters(1, "victim");
      review_unlink_inserts();
      victim_reopen(e);
    endtask

    // 9: list memory errors
    task apply_flip(input int unsigned addr, input logic [38:0] mask);
      wait_idle();
      clk_wait(32);
      rut_fault_pkg::flip_addr = addr;
      rut_fault_pkg::flip_mask = mask;
      rut_fault_pkg::flip_seq = rut_fault_pkg::flip_seq + 1;
      clk_wait(8);
    endtask

    function logic [38:0] one_bit();
      return 39'd1 << rng.below(39);
    endfunction

    function logic [38:0] two_bits();
      int unsigned i;
      int unsigned j;
      i = rng.below(39);
      j = (i + 1 + rng.below(38)) % 39;
      return (39'd1 << i) | (39'd1 << j);
    endfunction

    // link word of a listed unit against the model's list
    task check_link_entry(input int unsigned u, input logic [31:0] pl, input logic [1:0] ecc, input string what);
      int b;
      int p;
      int n;
      b = model.list_of[u];
      p = (model.prev[u] >= 0) ? model.prev[u] : u;
      n = (model.next[u] >= 0) ? model.next[u] : u;
      expect_eq({what, ": ecc"}, pl[30:29], ecc);
      expect_eq({what, ": state"}, pl[1:0], 1);
      expect_eq({what, ": band"}, pl[6:2], b);
      expect_eq({what, ": prev"}, pl[28:18], p);
      expect_eq({what, ": next"}, pl[17:7], n);
    endtask

    task test_ecc();
      int unsigned e;
      int unsigned units [$];
      logic [31:0] pl;
      logic [31:0] v;
      longint rel;
      answer_t a;
      int b;
      int b2;
      int x;
      int y;
      int z;
      int t1;
      int t2;
      int t3;
      int m1;
      int m2;
      int m3;
      init_block();
      freeze_epoch(e);
      for (int i = 0; i < 48; i++) begin
        units.push_back(rng.below(UNITS));
      end
      open_units(units, 1, 60000, e, e);
      walk_lists(1, 64, "ecc: lists before faults");

      // single-bit errors: a data bit and a check bit read by peeks, a bit of a neighbour read
      // by an unlink; each corrected, written back and counted
      b = band_with(3);
      b2 = band_with(3, b);
      if (b < 0 || b2 < 0) begin
        fail("ecc: need two bands with three units");
        return;
      end
      x = listed_at(b, 1);
      y = listed_at(b, 2);
      z = listed_at(b2, 0);
      apply_flip(x, 39'd1 << rng.below(32));
      peek_link(x, pl);
      check_link_entry(x, pl, 2'b01, "ecc: data-bit error corrected");
      ecc_corr_expect++;
      reg_read(A_CNT_ECC_CORR, v);
      expect_eq("ecc: corrected error counted", v, ecc_corr_expect);
      peek_link(x, pl);
      check_link_entry(x, pl, 2'b00, "ecc: corrected entry written back");
      apply_flip(y, 39'd1 << (32 + rng.below(7)));
      peek_link(y, pl);
      check_link_entry(y, pl, 2'b01, "ecc: check-bit error corrected");
      ecc_corr_expect++;
      apply_flip(z, one_bit());
      void'(push_close(model.next[z]));
      wait_idle();
      clk_wait(64);
      ecc_corr_expect++;
      peek_link(z, pl);
      check_link_entry(z, pl, 2'b00, "ecc: neighbour corrected and rewritten by an unlink");
      walk_one(b, "ecc: band after corrected peeks");
      walk_one(b2, "ecc: band after the corrected unlink");
      check_counters(1, "ecc: single-bit errors");

      // double-bit error in the head that wins: error answers, fatal
      fresh_lists(CAP_RESET);
      open_now(700, 0, e);
      open_now(701, 50000, (e - 100) & 8191);
      apply_flip(700, two_bits());
      model.fatal = 1;
      victim_request(a);
      expect_eq("ecc: answer to a selection on an uncorrectable head: error", a.error, 1);
      expect_true("ecc: error answer latency", a.rise_edge - a.req_edge <= 200,
                  $sformatf("%0d cycles", a.rise_edge - a.req_edge));
      ecc_uncorr_expect++;
      victim_request(a);
      expect_eq("ecc: every later request answers error", a.error, 1);
      void'(push_open(702, 30000, e));
      void'(push_dec(0, 701, 9));
      wait_idle();
      clk_wait(16);
      check_counters(1, "ecc: after an uncorrectable error");
      peek_count(701, v);
      expect_eq("ecc: counts still change after fatal", v[18:0], model.count[701]);
      reg_read(A_BAND + 8'(band_of(30000, CAP_RESET)), v);
      expect_eq("ecc: list events dropped after fatal", v[11:0], model.occ[band_of(30000, CAP_RESET)]);

      // after rst_n: a bad tail, then a move into its band
      pulse_rst(4, rel);
      wait_init("ecc: rst_n", rel);
      ecc_corr_expect = 0;
      ecc_uncorr_expect = 0;
      check_status("ecc: fatal cleared by rst_n");
      freeze_epoch(e);
      t1 = 800;
      t2 = 809;
      t3 = 818;
      m1 = 827;
      m2 = 836;
      m3 = 845;
      open_now(t1, 8192 * 4 + 10, e);
      open_now(t2, 8192 * 4 + 20, e);
      open_now(t3, 8192 * 4 + 30, e);
      open_now(m1, 8192 * 5 + 10, e);
      open_now(m2, 8192 * 5 + 5, e);
      open_now(m3, 8192 * 5 + 20, e);
      walk_lists(1, 64, "ecc: lists before the bad tail");
      apply_flip(t3, two_bits());
      model.fatal = 1;
      void'(push_dec(1, m2, 20));
      wait_idle();
      clk_wait(64);
      ecc_uncorr_expect = 1;
      check_counters(1, "ecc: move into a band with a bad tail");
      walk_one(5, "ecc: source band intact after the aborted move");
      begin
        bit seen [UNITS];
        walk_band(4, 1, 2, "ecc: band walks up to the bad entry", seen);
        order_check();
        adopt_walked();
      end
      peek_link(t3, pl);
      expect_eq("ecc: bad tail reads uncorrectable", pl[30:29], 2'b10);
    endtask

    // 10: register ring
    task ring_burst(ref logic [47:0] frames [$], input int gap, ref rx_frame_t back [$]);
      rx_frame_t r;
      bit ok;
      back.delete();
      foreach (frames[i]) begin
        ring_send(frames[i], gap);
      end
      foreach (frames[i]) begin
        ring_recv(r, ok);
        if (!ok) begin
          return;
        end
        back.push_back(r);
      end
    endtask

    task check_rw(input logic [7:0] addr, input logic [31:0] mask, input string name);
      logic [31:0] w;
      logic [31:0] v;
      for (int i = 0; i < 6; i++) begin
        w = rng.next();
        if (addr == A_CAPACITY && (w & mask) == 0) begin
          w = w | 32'h1;
        end
        reg_write(addr, w);
        reg_read(addr, v);
        expect_eq($sformatf("ring: %s read back", name), v, w & mask);
      end
    endtask

    task check_ro(input logic [7:0] addr, input string name);
      logic [31:0] first;
      logic [31:0] second;
      reg_read(addr, first);
      reg_write(addr, ~first);
      clk_wait(16);
      reg_read(addr, second);
      expect_eq($sformatf("ring: %s ignores writes", name), second, first);
    endtask

    task ring_rw_checks(input string what);
      logic [31:0] v;
      for (int i = 0; i < 3; i++) begin
        reg_read(A_ID, v);
        expect_eq({what, ": ID"}, v, ID_VALUE);
      end
      check_rw(A_CTRL, 32'h1, "CTRL");
      check_rw(A_EPOCH_SHIFT, 32'h1F, "EPOCH_SHIFT");
      check_rw(A_PEEK_UNIT, 32'h7FF, "PEEK_UNIT");
      check_rw(A_CAPACITY, 32'h7FFFF, "CAPACITY");
      reg_write(A_CTRL, 1);
      reg_write(A_EPOCH_SHIFT, 16);
      set_capacity(CAP_RESET);
    endtask

    task test_ring();
      logic [7:0] unmapped [8] = '{8'h06, 8'h07, 8'h14, 8'h1F, 8'h40, 8'h5A, 8'h80, 8'hFF};
      logic [31:0] v;
      logic [47:0] frames [$];
      rx_frame_t back [$];
      int busy_first;
      int refused_second;
      longint rel;
      ring_period_ns = 10.0;
      init_block();
      ring_gap_extra = 7;
      ring_rw_checks("ring 10 ns");

      // CAPACITY 0 refused
      reg_read(A_CAPACITY, v);
      reg_write(A_CAPACITY, 0);
      reg_read(A_CAPACITY, v);
      expect_eq("ring: CAPACITY 0 refused", v, CAP_RESET);
      model.st_cap_refused = 1;
      check_status("ring: cap_refused after CAPACITY 0");
      reg_write(A_STATUS, 32'h04);
      model.st_cap_refused = 0;
      check_status("ring: cap_refused cleared");

      // RO registers and unmapped addresses
      reg_write(A_CTRL, 0);
      check_ro(A_ID, "ID");
      check_ro(A_EPOCH_NOW, "EPOCH_NOW");
      check_ro(A_CNT_DEC, "CNT_DEC");
      check_ro(A_CNT_STALL, "CNT_STALL");
      check_ro(A_CNT_UNDERFLOW, "CNT_UNDERFLOW");
      check_ro(A_PEEK_LINK, "PEEK_LINK");
      check_ro(A_BAND, "BAND_0");
      check_ro(A_BAND + 8'd31, "BAND_31");
      foreach (unmapped[i]) begin
        logic [7:0] addr;
        addr = unmapped[i];
        reg_write(addr, rng.next());
        reg_read(addr, v);
        expect_true("ring: unmapped address reads 0 and ignores writes", v == 0,
                    $sformatf("address 0x%02h reads 0x%08h", addr, v));
      end
      reg_write(A_CTRL, 1);

      // sticky bits, cleared one by one by writing 1
      void'(push_open(9, 1, 0));
      wait_idle();
      void'(push_dec(0, 9, 5));
      wait_idle();
      void'(push_open(9, 1, 0));
      wait_idle();
      clk_wait(16);
      reg_write(A_CAPACITY, 1000);
      reg_read(A_CAPACITY, v);
      expect_eq("ring: CAPACITY refused while a unit is listed", v, CAP_RESET);
      model.st_cap_refused = 1;
      check_status("ring: sticky bits set");
      reg_write(A_STATUS, 32'h08);
      model.st_reopen_must = 0;
      check_status("ring: W1C reopen only");
      reg_write(A_STATUS, 32'h10);
      model.st_underflow = 0;
      check_status("ring: W1C underflow only");
      reg_write(A_STATUS, 32'h07);
      model.st_cap_refused = 0;
      check_status("ring: W1C cap_refused, RO bits unchanged");
      check_counters(1, "ring");

      // a read's data are returned once; later read returns answer busy
      reg_read(A_ID, v);
      frames.delete();
      frames.push_back({cmd_byte(2'b11, NODE), 8'h5C, 32'hA5A5_5A5A});
      ring_burst(frames, 1, back);
      expect_true("ring: read return after the data were returned is busy",
                  back.size() == 1 && back[0].len == 6 && back[0].raw[47:0] == frames[0],
                  "read return not passed unchanged");

      // a write posts no data: a read return after it, once its handshake is over, stays busy
      reg_write(A_EPOCH_SHIFT, 16);
      clk_wait(100);
      frames.delete();
      frames.push_back({cmd_byte(2'b11, NODE), 8'hC3, 32'h3C3C_C3C3});
      ring_burst(frames, 1, back);
      expect_true("ring: read return after a write is busy",
                  back.size() == 1 && back[0].len == 6 && back[0].raw[47:0] == frames[0],
                  "read return filled after a write");

      // a write right after an accepted write is refused, a retry succeeds
      refused_second = 0;
      for (int i = 0; i < 4; i++) begin
        frames.delete();
        frames.push_back({cmd_byte(2'b01, NODE), A_EPOCH_SHIFT, 32'd7});
        frames.push_back({cmd_byte(2'b01, NODE), A_EPOCH_SHIFT, 32'd9});
        clk_wait(200);
        ring_burst(frames, 1, back);
        expect_true("ring: first write accepted", back.size() == 2 && back[0].raw[45] == 1'b1, "first write refused");
        expect_true("ring: second write one cycle later refused", back.size() == 2 && back[1].raw[45] == 1'b0,
                    "write right after an accepted write was accepted");
        reg_write(A_EPOCH_SHIFT, 9);
        reg_read(A_EPOCH_SHIFT, v);
        expect_eq("ring: retried write took effect", v, 9);
      end
      reg_write(A_EPOCH_SHIFT, 16);

      // frames for other nodes and type 00 pass unchanged; node 1 frames back to back
      frames.delete();
      for (int i = 0; i < 40; i++) begin
        logic [47:0] f;
        f = {16'(rng.next()), 32'(rng.next())};
        case (rng.below(4))
          0: f[47:40] = {2'b00, 1'(rng.next()), NODE};
          1: f[47:40] = cmd_byte(2'b10, NODE);
          2: f[47:40] = cmd_byte(2'b11, NODE);
          default: begin
            // any other node: 0 or 2 to 31
            f[44:40] = 5'(rng.range(2, 32));
          end
        endcase
        if (f[47:46] == 2'b10 && f[44:40] == NODE) begin
          f[39:32] = A_ID;
        end
        frames.push_back(f);
      end
      ring_burst(frames, 1, back);
      expect_eq("ring: frames back", back.size(), frames.size());
      foreach (back[i]) begin
        logic [47:0] f;
        logic [47:0] r;
        f = frames[i];
        r = back[i].raw[47:0];
        if (back[i].len != 6) begin
          fail($sformatf("ring: back-to-back frame %0d came back with %0d bytes", i, back[i].len));
        end else if (f[44:40] != NODE || f[47:46] == 2'b00) begin
          expect_eq("ring: frame for another node or type 00 unchanged", r, f);
        end else if (f[47:46] == 2'b10) begin
          expect_eq("ring: read request bytes kept", {r[47:46], r[44:0]}, {f[47:46], f[44:0]});
        end else if (r[45]) begin
          expect_eq("ring: read return data of ID", r[39:0], {A_ID, ID_VALUE});
        end else begin
          expect_eq("ring: busy read return unchanged", r, f);
        end
      end

      // the core in reset refuses accesses; a read first takes any data still posted
      reg_read(A_ID, v);
      @(negedge vif.clk);
      vif.rst_n = 1'b0;
      vif.dec_valid = '0;
      vif.ins_valid = 1'b0;
      vif.vic_req_valid = 1'b0;
      clk_wait(16);
      frames.delete();
      frames.push_back({cmd_byte(2'b10, NODE), A_ID, 32'h0});
      frames.push_back({cmd_byte(2'b11, NODE), 8'h00, 32'h0});
      frames.push_back({cmd_byte(2'b01, NODE), A_EPOCH_SHIFT, 32'd3});
      ring_burst(frames, 2, back);
      expect_true("ring: read request refused while rst_n is low", back.size() == 3 && back[0].raw[45] == 1'b0, "accepted");
      expect_true("ring: read return busy while rst_n is low", back.size() == 3 && back[1].raw[47:0] == frames[1], "altered");
      expect_true("ring: write refused while rst_n is low", back.size() == 3 && back[2].raw[45] == 1'b0, "accepted");
      @(negedge vif.clk);
      vif.rst_n = 1'b1;
      rel = cyc + 1;
      wait_init("ring: rst_n", rel);
      reg_read(A_EPOCH_SHIFT, v);
      expect_eq("ring: write refused in reset took no effect", v, 16);

      // fast ring clock: split reads and the register set again
      ring_period_ns = 2.7;
      ring_wait(8);
      ring_rw_checks("ring 2.7 ns");
      busy_first = 0;
      for (int i = 0; i < 8; i++) begin
        bit got;
        frames.delete();
        frames.push_back({cmd_byte(2'b10, NODE), A_CAPACITY, 32'h0});
        frames.push_back({cmd_byte(2'b11, NODE), 8'h00, 32'h0});
        clk_wait(50);
        ring_burst(frames, 1, back);
        if (back.size() == 2 && back[0].raw[45]) begin
          if (!back[1].raw[45]) begin
            busy_first++;
            expect_eq("ring: busy split read return unchanged", back[1].raw[47:0], frames[1]);
            reg_read_ok(A_CAPACITY, v, got);
          end else begin
            expect_eq("ring: split read data", back[1].raw[39:0], {A_CAPACITY, CAP_RESET});
          end
        end
      end
      note($sformatf("ring: %0d of 8 read returns one cycle after the request answered busy", busy_first));
      note($sformatf("ring: %0d refusals and %0d busy returns in total", ring_refused, ring_busy));
      review_capacity_inflight();
    endtask

    // 11: resets
    longint watch_from = -1;
    longint first_high_after = -1;
    int low_run = 0;
    int low_run_max = 0;

    function void watch_low_runs();
      if (vif.dec_ready === 4'b0 && vif.ins_ready === 1'b0 && vif.vic_req_ready === 1'b0 && vif.rst_n === 1'b1) begin
        low_run = low_run + 1;
        if (low_run > low_run_max) begin
          low_run_max = low_run;
        end
      end else begin
        low_run = 0;
      end
      if (watch_from >= 0 && cyc > watch_from && first_high_after < 0 &&
          (vif.dec_ready !== 4'b0 || vif.ins_ready !== 1'b0 || vif.vic_req_ready !== 1'b0 || vif.vic_valid !== 1'b0)) begin
        first_high_after = cyc;
      end
    endfunction

    task no_bist_start(input int n, input string what);
      low_run_max = 0;
      clk_wait(n);
      expect_true(what, low_run_max < 200, $sformatf("outputs low for %0d cycles in a row", low_run_max));
    endtask

    task reset_phase(input int delta, input string what);
      bist_status_t st;
      longint rel;
      rel = -1;
      fork
        mbist_ctrl(1'b1);
        begin
          @(tap_update_ev);
          if (delta > 0) begin
            clk_wait(delta);
          end
          vif.rst_n = 1'b0;
          vif.dec_valid = '0;
          vif.ins_valid = 1'b0;
          vif.vic_req_valid = 1'b0;
          // at Update-DR the reset must span the TAP's update edge and the two-flop crossing
          // (three TCK periods, 96 clk cycles), so that the request rises while rst_n is low
          clk_wait(delta == 0 ? 96 : 4);
          vif.rst_n = 1'b1;
          rel = cyc + 1;
        end
      join
      // The request and the reset meet, so the outcome is free (doc/interface.rst): a request
      // that rises while rst_n is low is swallowed, one that rises after it starts a BIST that
      // runs to its end. Either way the block comes back, and a BIST that ran passes.
      begin
        int polls;
        polls = 0;
        mbist_status(st);
        while (st.running && polls < 40) begin
          clk_wait(2000);
          mbist_status(st);
          polls++;
        end
      end
      expect_eq({what, ": BIST not running"}, st.running, 0);
      clk_wait(INIT_CYCLES + 2 * INIT_SLACK + 100);
      expect_true({what, ": ready after the reset or the BIST"}, vif.dec_ready === 4'hf && vif.ins_ready === 1'b1,
                  $sformatf("dec_ready %b ins_ready %b", vif.dec_ready, vif.ins_ready));
      if (st.done) begin
        expect_eq({what, ": BIST started by the request passed"}, st.pass, 1);
        note($sformatf("%s: the request started a BIST after the reset", what));
      end else if (st.aborted) begin
        note($sformatf("%s: BIST started and aborted", what));
      end else begin
        note($sformatf("%s: the request was swallowed by the reset", what));
      end
      mbist_ctrl(1'b0);
      clk_wait(INIT_CYCLES + 2 * INIT_SLACK + 100);
    endtask

    // First request after rst_n (doc/interface.rst, Clocks and resets: 2 cycles to release the
    // reset; Registers: no request served for the first 32 clk cycles, core state seen by the
    // node through a two-flop synchroniser). The register file's core_up rises at the 34th clk
    // edge after rst_n rises (2 release, 31 counts, 1 compare); the node's synchroniser takes it
    // at the first ring_clk edge after that (R) and shows it from the next, so a read request
    // whose byte 0 reaches the node at R + 1 ring_clk cycle is refused and one at R + 2 cycles
    // is accepted. Releases at seeded clk phases until 16 probes are judged, the two probes
    // alternating. A count that ends 2 clk cycles early (the mutant survivor rtl/rut_regs.sv:214,
    // up_count_q[1] inverted) moves R one ring_clk cycle earlier whenever a ring_clk edge falls in
    // those 2.5 ns (2.5 of every 2.9 ns in this run), and the request at R + 1 is then accepted.
    task first_request_after_rst();
      longint rel;
      realtime t_up;
      realtime t_probe;
      rx_frame_t back;
      bit ok;
      int judged;
      judged = 0;
      // releases go on until 16 probes are judged (at most 48): a release whose ring_clk edge
      // falls within 0.1 ns of the clk edge is not judged, and a seed can draw such phases often
      // (seed 15: 5 of its first 16); the probe kind alternates over the judged ones
      for (int k = 0; k < 48 && judged < 16; k++) begin
        int unsigned phase;
        int unsigned late;
        phase = rng.below(8);
        late = judged % 2;
        while (ring_tx.size() != 0) begin
          @(posedge vif.ring_clk);
        end
        clk_wait(int'(phase));
        pulse_rst(4, rel);
        repeat (34) @(posedge vif.clk);
        t_up = $realtime;
        @(posedge vif.ring_clk);
        if (ring_tx.size() != 0) begin
          fail("reset: first-request probe found the ring busy");
          return;
        end
        // a ring_clk edge within 0.1 ns of the clk edge cannot tell the two counts apart
        if ($realtime - t_up > 0.1ns && $realtime - t_up < (ring_period_ns - 0.1) * 1ns) begin
          if (late != 0) begin
            @(posedge vif.ring_clk);
          end
          // byte 0 goes out at the next falling ring_clk edge and is taken at the rising one
          t_probe = $realtime + ring_period_ns * 1ns;
          ring_rx.delete();
          ring_send({cmd_byte(2'b10, NODE), A_ID, 32'(rng.next())}, 1);
          ring_recv(back, ok);
          if (ok) begin
            string want;
            want = (late != 0) ? "accepted" : "refused";
            expect_true($sformatf("reset: read request %0d ring_clk cycles after core_up is %s", late + 1, want),
                        back.len == 6 && back.raw[45] == late[0],
                        $sformatf("byte 0 at %0.3f ns, %0.3f ns after the 34th clk edge from the release: flag %b (%0d bytes)",
                                  t_probe / 1ns, (t_probe - t_up) / 1ns, back.raw[45], back.len));
            judged++;
          end
          ring_rx.delete();
        end
        wait_init($sformatf("reset: first-request probe %0d", k), rel);
      end
      expect_true("reset: first-request probes judged", judged >= 12, $sformatf("%0d of 16", judged));
    endtask

    task test_reset();
      int unsigned units [$];
      int unsigned e;
      longint rel;
      longint low_at;
      longint high_at;
      logic [31:0] v;
      logic [47:0] frames [$];
      rx_frame_t back [$];
      bist_status_t st;
      int id_ins;
      int id_dec;
      bit seen [UNITS];
      init_block();
      for (int i = 0; i < 256; i++) begin
        units.push_back(rng.below(UNITS));
      end
      open_units(units, 1000, CAP_RESET, 0, 8191);
      set_pool(units);
      gen_open_lo = 1000;
      gen_open_hi = CAP_RESET;
      gen_close_pct = 10;
      gen_ins_duty = 20;

      // rst_n alone in mid-burst; an access waits for the first ready cycle
      gens_random(1, 31);
      gen_ins_on = 1;
      vic_auto = 1;
      clk_wait(500);
      traffic_off();
      pulse_rst(4, rel);
      id_ins = push_open(5, 70000, 123);
      id_dec = push_dec(2, 5, 11);
      wait_init("rst_n in mid-burst", rel);
      wait_item(id_dec);
      note($sformatf("reset: insert and decrement held from the release transferred %0d and %0d cycles after dec_ready rose",
                     xfer_edge[id_ins] - first_ready_edge, xfer_edge[id_dec] - first_ready_edge));
      clk_wait(16);
      check_unit(5, "reset: first transfers after rst_n");
      walk_lists(1, 64, "reset: lists empty after rst_n but the first open");
      reg_read(A_CAPACITY, v);
      expect_eq("reset: CAPACITY at reset value", v, CAP_RESET);
      reg_read(A_CTRL, v);
      expect_eq("reset: CTRL at reset value", v, 1);
      reg_read(A_EPOCH_SHIFT, v);
      expect_eq("reset: EPOCH_SHIFT at reset value", v, 16);
      check_counters(0, "reset: after rst_n");
      open_units(units, 1000, CAP_RESET, 0, 8191);
      gens_random(1, 31);
      vic_auto = 1;
      clk_wait(400);
      drain(200);
      check_counters(0, "reset: traffic after rst_n");
      for (int i = 0; i < 8; i++) begin
        check_unit(units[i], "reset: traffic after rst_n");
      end

      // ring_rst_n alone in the middle of a frame among back-to-back frames, core traffic on
      gens_random(1, 31);
      vic_auto = 1;
      reg_write(A_EPOCH_SHIFT, 16);
      frames.delete();
      for (int i = 0; i < 10; i++) begin
        if (i == 3) begin
          frames.push_back({cmd_byte(2'b11, NODE), 8'h41, 8'h41, 8'h03, 8'h41, 8'h03});
        end else begin
          frames.push_back({cmd_byte(2'b10, NODE), A_ID, 32'(rng.next())});
        end
      end
      foreach (frames[i]) begin
        ring_send(frames[i], 1);
      end
      while (ring_tx.size() > 70 - 3 * 7 - 1) begin
        @(negedge vif.ring_clk);
      end
      vif.ring_rst_n = 1'b0;
      ring_wait(4);
      vif.ring_rst_n = 1'b1;
      ring_wait(80);
      foreach (ring_rx[i]) begin
        logic [47:0] r;
        bit matched;
        r = ring_rx[i].raw[47:0];
        matched = 0;
        foreach (frames[k]) begin
          if (ring_rx[i].len == 6 && {r[47:46], r[44:0]} == {frames[k][47:46], frames[k][44:0]}) begin
            matched = 1;
          end else if (ring_rx[i].len < 6) begin
            logic [47:0] mask;
            logic [47:0] head;
            mask = (48'h1 << (8 * ring_rx[i].len)) - 48'h1;
            head = (frames[k] >> (48 - 8 * ring_rx[i].len)) & mask;
            if ((r & mask) == (frames[k] & mask) || ((r ^ head) & mask & ~(48'h1 << (8 * ring_rx[i].len - 3))) == 0) begin
              matched = 1;
            end
          end
        end
        expect_true("reset: ring frames around ring_rst_n are whole frames or unchanged tails", matched,
                    $sformatf("%0d bytes %012h", ring_rx[i].len, r));
      end
      ring_rx.delete();
      reg_read(A_ID, v);
      expect_eq("reset: ring works after ring_rst_n", v, ID_VALUE);
      reg_read(A_EPOCH_SHIFT, v);
      expect_eq("reset: no data byte taken for a command", v, 16);

      // a frame in the first ring cycle after ring_rst_n is not acted on
      @(negedge vif.ring_clk);
      vif.ring_rst_n = 1'b0;
      ring_wait(4);
      @(posedge vif.ring_clk);
      #(ring_period_ns * 0.25 * 1ns);
      vif.ring_rst_n = 1'b1;
      ring_send({cmd_byte(2'b01, NODE), A_EPOCH_SHIFT, 32'd5}, 1);
      ring_send({cmd_byte(2'b10, NODE), A_ID, 32'd0}, 2);
      ring_wait(40);
      foreach (ring_rx[i]) begin
        logic [47:0] r;
        r = ring_rx[i].raw[47:0];
        if (ring_rx[i].len == 6 && r[47:40] == {2'b01, 1'b1, NODE}) begin
          fail("reset: write in the first cycle after ring_rst_n accepted");
        end
      end
      ring_rx.delete();
      reg_read(A_EPOCH_SHIFT, v);
      expect_eq("reset: frame in the first cycle after ring_rst_n ignored", v, 16);
      drain(200);
      check_counters(0, "reset: core undisturbed by ring_rst_n");
      for (int i = 0; i < 8; i++) begin
        check_unit(units[i], "reset: core undisturbed by ring_rst_n");
      end

      // trst_n alone: IR back to IDCODE, no BIST, core traffic on
      gens_random(1, 31);
      begin
        logic [3:0] cap;
        logic [271:0] dout;
        tap_ir(IR_BYPASS, cap);
        #(tck_period_ns * 0.3 * 1ns);
        vif.trst_n = 1'b0;
        #(tck_period_ns * 1ns);
        vif.trst_n = 1'b1;
        tap_idle();
        tap_dr(32, '0, dout);
        expect_eq("reset: IDCODE selected by trst_n", dout[31:0], IDCODE_VALUE);
      end
      tap_check_idcode("reset: trst_n");
      no_bist_start(1500, "reset: no BIST after trst_n");
      drain(200);

      // trst_n between the last shifted bit and Update-DR: MBIST_CTRL never written
      fork
        mbist_ctrl(1'b1);
        begin
          @(tap_shifted_ev);
          #(tck_period_ns * 0.2 * 1ns);
          vif.trst_n = 1'b0;
          #(tck_period_ns * 1ns);
          vif.trst_n = 1'b1;
        end
      join
      tap_idle();
      no_bist_start(1500, "reset: trst_n before Update-DR starts no BIST");
      tap_check_idcode("reset: trst_n before Update-DR");

      // rst_n at each phase of the BIST start handshake
      reset_phase(0, "reset: rst_n at Update-DR");
      reset_phase(2, "reset: rst_n 2 cycles after Update-DR");
      reset_phase(5, "reset: rst_n 5 cycles after Update-DR");
      reset_phase(40, "reset: rst_n 40 cycles after Update-DR");

      // BIST in mid-burst: no handshake completes; trst_n while it runs does not stop it
      units.delete();
      for (int i = 0; i < 128; i++) begin
        units.push_back(rng.below(UNITS));
      end
      open_units(units, 1000, CAP_RESET, 0, 8191);
      set_pool(units);
      gens_random(1, 31);
      clk_wait(300);
      mbist_ctrl(1'b1);
      // readies judged at a clk falling edge, where the engine samples them: mbist_ctrl returns at
      // a tck falling edge, which can fall after the start but before the clk falling edge at
      // which the engine applies the transfers of the edge that ends the start cycle
      do begin
        @(negedge vif.clk);
      end while (vif.dec_ready !== 4'b0 || vif.ins_ready !== 1'b0 || vif.vic_req_ready !== 1'b0);
      low_at = cyc;
      // one more edge, with every ready low, so that the engine has applied the transfers of
      // the last edge with ready high before the model restarts with the block
      clk_wait(1);
      model.reset();
      merge_restart();
      // BIST holds the clk domain in reset: its counters restart, and CNT_STALL counts again
      // from the end of the initialisation after it
      stall_cycles = 0;
      ready_seen = 0;
      first_ready_edge = -1;
      watch_from = cyc;
      first_high_after = -1;
      vic_req_at.push_back(cyc + 2);
      clk_wait(100);
      begin
        logic [47:0] r;
        bit ok;
        ring_xfer({cmd_byte(2'b10, NODE), A_ID, 32'h0}, r, ok);
        expect_true("reset: ring refuses a read while BIST runs", ok && r[45] == 1'b0, "accepted");
      end
      clk_wait(4000);
      vif.trst_n = 1'b0;
      #(tck_period_ns * 1.3 * 1ns);
      vif.trst_n = 1'b1;
      while (vif.dec_ready !== 4'hF && cyc - low_at < BIST_LIMIT + INIT_CYCLES + 2000) begin
        @(negedge vif.clk);
      end
      high_at = cyc;
      clk_wait(2);
      watch_from = -1;
      expect_true("reset: no handshake while BIST runs", first_high_after >= high_at - 2,
                  $sformatf("an output was high at cycle %0d, BIST from %0d to %0d", first_high_after, low_at, high_at));
      expect_true("reset: BIST ran to its end after trst_n", high_at - low_at > INIT_CYCLES + 1000 &&
                  high_at - low_at < BIST_LIMIT + INIT_CYCLES + 200,
                  $sformatf("outputs low for %0d cycles", high_at - low_at));
      note($sformatf("reset: BIST in mid-burst held the ports for %0d cycles", high_at - low_at));
      tap_reset();
      tap_check_idcode("reset: after BIST and trst_n");
      no_bist_start(2000, "reset: no second BIST");
      drain(200);
      check_counters(0, "reset: after BIST in mid-burst");
      walk_lists(0, 0, "reset: after BIST");
      for (int i = 0; i < 32; i++) begin
        logic [31:0] pl;
        peek_link(rng.below(UNITS), pl);
        expect_eq("reset: entry free after BIST", pl[1:0], 0);
        expect_eq("reset: entry ECC clean after BIST", pl[30:29], 0);
      end

      // rst_n during BIST: aborted, no restart
      mbist_ctrl(1'b0);
      mbist_ctrl(1'b1);
      clk_wait(3000);
      pulse_rst(4, rel);
      wait_init("reset: rst_n during BIST", rel);
      mbist_status(st);
      expect_eq("reset: BIST aborted by rst_n", st.aborted, 1);
      expect_eq("reset: BIST not running after rst_n", st.running, 0);
      no_bist_start(1500, "reset: no BIST restart after the abort");
      mbist_ctrl(1'b0);
      walk_lists(0, 0, "reset: after aborted BIST");
      first_request_after_rst();
      review_bist_start();
      epoch_after_reset();
    endtask

    // EPOCH_NOW after a reset with k = 19 (EPOCH_SHIFT written before the first advance at the
    // reset value 16): the prescaler counts from the reset release (rtl/rut_epoch.sv, a
    // free-running prescaler cleared by the reset; doc/interface.rst leaves the phase open), so
    // the first advance comes 2^19 cycles after the release, and EPOCH_NOW still reads 0 at
    // 2^18 + 2,048. A prescaler bit 18 left out of the period (the mutant survivor
    // rtl/rut_epoch.sv:22, period_mask[18]) advances it at 2^18. About 265,000 cycles.
    localparam longint EPOCH_K19_READ = (longint'(1) << 18) + 2048;

    task epoch_after_reset();
      int unsigned e;
      longint rel;
      longint lo;
      longint hi;
      watchdog_cycles = watchdog_cycles + EPOCH_K19_READ + 20000;
      pulse_rst(8, rel);
      wait_init("reset: before the epoch prescaler check", rel);
      reg_write(A_EPOCH_SHIFT, 19);
      expect_true("reset: EPOCH_SHIFT = 19 written before the first advance at k = 16", cyc - rel < 65536,
                  $sformatf("written %0d cycles after the release", cyc - rel));
      read_epoch(e, lo, hi);
      expect_eq("reset: EPOCH_NOW 0 after the release", e, 0);
      while (cyc < rel + EPOCH_K19_READ) begin
        clk_wait(1024);
      end
      read_epoch(e, lo, hi);
      expect_eq("reset: EPOCH_NOW still 0 at 2^18 + 2,048 cycles after the release with k = 19", e, 0);
      reg_write(A_EPOCH_SHIFT, 16);
    endtask

    // 12: everything mixed, checked against the model with invariants where timing decides
    longint ndec_hist [1024];
    longint nvic_hist [1024];

    function void record_counts();
      if (model != null) begin
        ndec_hist[10'(cyc)] = model.n_dec;
        nvic_hist[10'(cyc)] = model.n_victim;
      end
    endfunction

    bit reader_on = 0;

    task background_reads(input int unsigned cap, input int unsigned e);
      logic [31:0] v;
      longint c0;
      while (reader_on) begin
        int k;
        c0 = cyc;
        k = rng.below(7);
        case (k)
          0: begin
            reg_read(A_CNT_DEC, v);
            expect_true("random: CNT_DEC during traffic", longint'(v) <= model.n_dec && longint'(v) >= ndec_hist[10'(c0 - 24)],
                        $sformatf("CNT_DEC %0d outside %0d..%0d", v, ndec_hist[10'(c0 - 24)], model.n_dec));
          end
          1: begin
            reg_read(A_CNT_VICTIM, v);
            expect_true("random: CNT_VICTIM during traffic", longint'(v) <= model.n_victim + 1 && longint'(v) >= nvic_hist[10'(c0 - 200)],
                        $sformatf("CNT_VICTIM %0d outside %0d..%0d", v, nvic_hist[10'(c0 - 200)], model.n_victim + 1));
          end
          2: begin
            reg_read(A_STATUS, v);
            expect_eq("random: STATUS init_done, not fatal", v[1:0], 2'b01);
          end
          3: begin
            reg_read(A_CAPACITY, v);
            expect_eq("random: CAPACITY", v, cap);
          end
          4: begin
            reg_read(A_EPOCH_NOW, v);
            expect_eq("random: EPOCH_NOW stopped", v, e);
          end
          5: begin
            reg_read(A_BAND + 8'(rng.below(32)), v);
            expect_eq("random: BAND non-empty bit", v[31], v[11:0] != 0);
          end
          default: begin
            reg_read(A_ID, v);
            expect_eq("random: ID", v, ID_VALUE);
          end
        endcase
      end
    endtask

    task test_random();
      int unsigned e;
      int unsigned cap;
      int unsigned units [$];
      int unsigned kept [$];
      init_block();
      freeze_epoch(e);
      cap = rng.range(2000, 20000);
      set_capacity(cap);
      open_spread(cap, e, 24, 400, 0, kept, units);
      set_pool(units);
      vic_exact_on = 1;
      gen_open_lo = 0;
      gen_open_hi = cap + cap / 8;
      gen_close_pct = 20;
      gen_use_epoch_pct = 50;
      reader_on = 1;
      fork
        background_reads(cap, e);
      join_none
      for (int phase = 0; phase < 3; phase++) begin
        gen_duty = (phase == 0) ? 70 : 100;
        gen_ins_duty = (phase == 1) ? 40 : 15;
        vic_ready_duty = (phase == 2) ? 30 : 80;
        if (phase == 1) begin
          gens_distinct(1, 31);
        end else begin
          gens_random(1, 31);
        end
        gen_ins_on = 1;
        vic_auto = (phase != 1) || rng.chance(50);
        clk_wait(2500);
      end
      reader_on = 0;
      drain(DRAIN_CYCLES);
      ring_wait(400);
      report_victims("random");
      report_selection("random", 0, 10);
      vic_exact_on = 0;
      walk_lists(1, 400, "random");
      for (int i = 0; i < 48; i++) begin
        check_unit(units[rng.below(units.size())], "random: sample");
      end
      check_counters(0, "random");
    endtask

    // directed tests of design-review findings R3-1, R3-7 and R3-9
    `include "tb/rut_tb_review.svh"

    // victim port while its winner is opened or closed again and again (+test=victim)
    `include "tb/rut_tb_victim_reopen.svh"

    // +test=wrapper: macro test wrapper (DR-12)
    `include "tb/rut_tb_wrapper.svh"

    // peek order under congestion and a flood, called from +test=order
    `include "tb/rut_tb_peek_order.svh"

    // ---------------------------------------------------------------------------------------
    // run selection

    task run();
      real period;
      int unsigned value;
      string parts[$];
      void'($value$plusargs("test=%s", test_name));
      if ($value$plusargs("seed=%d", value)) begin
        seed = value;
      end
      if ($value$plusargs("period_ns=%f", period)) begin
        clk_period_ns = period;
      end
      if ($value$plusargs("floor_random_cap=%d", value)) begin
        floor_random_cap = value;
      end
      if ($value$plusargs("floor_distinct_cap=%d", value)) begin
        floor_distinct_cap = value;
      end
      if ($value$plusargs("trace_unit=%d", value)) begin
        trace_unit = value;
      end
      trace_victim = $test$plusargs("trace_victim");
      if ($value$plusargs("max_errors=%d", value)) begin
        max_errors = value;
      end
      if ($value$plusargs("trace_from=%d", value)) begin
        trace_from = value;
      end
      if ($value$plusargs("trace_to=%d", value)) begin
        trace_to = value;
      end
      rng = new(64'(seed) * 64'd1000003 + 64'(test_name.len()) * 64'd7919 + 64'(test_name[0]));
      model = new();
      for (int i = 0; i < 4; i++) begin
        gen_dec_on[i] = 0;
        gen_dec_bank[i] = -1;
        drv_dec[i] = 0;
        drv_dec_data[i] = '0;
        drv_dec_id[i] = 0;
      end
      case (test_name)
        "burst": begin
          watchdog_cycles = 150000;
        end
        "mbist": begin
          watchdog_cycles = 700000;
        end
        "ring": begin
          ring_period_ns = 10.0;
          tck_period_ns = 3.3;
          watchdog_cycles = 200000;
        end
        "reset": begin
          ring_period_ns = 2.9;
          tck_period_ns = 3.7;
          watchdog_cycles = 250000;
        end
        "random": begin
          ring_period_ns = 2.3;
          tck_period_ns = 3.1;
          watchdog_cycles = 200000;
        end
        "wrapper": begin
          ring_period_ns = 2.7;
          tck_period_ns = 3.3;
          watchdog_cycles = 80000;
        end
        default: begin
          ring_period_ns = 2.7;
          tck_period_ns = 3.3;
          watchdog_cycles = 250000;
        end
      endcase
      $display("RUN test=%s seed=%0d clk %.3f ns ring_clk %.3f ns tck %.3f ns", test_name, seed, clk_period_ns,
               ring_period_ns, tck_period_ns);
      clocks_go = 1;
      fork
        ring_server();
        tap_server();
      join_none
      // A run may name several tests joined by '+' (design.json: "+test=order+ecc"), each from its own
      // reset and a fresh model, so that the bench keeps within the sign-off's twelve runs.
      split_tests(test_name, parts);
      foreach (parts[i]) begin
        if (i > 0) begin
          restart_model();
        end
        run_one(parts[i]);
      end
      finish_run();
    endtask

    // split "a+b+c" into its tests
    function automatic void split_tests(input string name, ref string parts[$]);
      int start;
      parts.delete();
      start = 0;
      for (int i = 0; i <= name.len(); i++) begin
        if (i == name.len() || name[i] == "+") begin
          parts.push_back(name.substr(start, i - 1));
          start = i + 1;
        end
      end
    endfunction

    // a fresh reference model and idle port drivers for the next test of a joined run
    function void restart_model();
      model = new();
      for (int i = 0; i < 4; i++) begin
        gen_dec_on[i] = 0;
        gen_dec_bank[i] = -1;
        drv_dec[i] = 0;
        drv_dec_data[i] = '0;
        drv_dec_id[i] = 0;
      end
    endfunction

    task run_one(input string name);
      case (name)
        "burst": test_burst();
        "distinct": test_distinct();
        "floor": test_floor();
        "mbist": test_mbist();
        "mbist_fault": test_mbist_fault();
        "order": test_order();
        "lists": test_lists();
        "victim": test_victim();
        "ecc": test_ecc();
        "ring": test_ring();
        "reset": test_reset();
        "random": test_random();
        "wrapper": test_wrapper();
        default: fail($sformatf("unknown test %s", name));
      endcase
    endtask

    // clock hooks, called by the bench module
    function void on_clk_rise();
      check_watchdog();
      count_reset_edges();
      cyc = cyc + 1;
    endfunction

    function void on_clk_fall();
      engine_step();
      watch_outputs();
      watch_low_runs();
      record_counts();
    endfunction

    function void on_ring_clk_rise();
      count_ring_edges();
    endfunction

    function void on_ring_clk_fall();
      ring_step();
    endfunction

  endclass

endpackage
