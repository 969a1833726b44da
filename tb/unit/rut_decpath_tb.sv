// Unit bench of the decrement path: rut_intake, rut_xbar and the eight rut_bank with their
// fakeregfile_128x64 models, wired as rut.sv wires them (the intake's stop held low: no
// BIST here). For every decrement it measures the cycles from its transfer (dec_valid &
// dec_ready at a clk edge) to the count-bank macro write of its unit's updated count, and
// for each decrement that met no contention checks that figure against the specification's
// bound of 7 (doc/interface.rst, Decrement ports) and the implementation's 6
// (doc/plan.rst, Decrement pipeline). Every macro write is checked
// against a count model (value, epoch, half-word mask); at the end every macro word is
// compared with the model. Contention sources run in the random phases: same-bank traffic,
// inserts, unlinks, selector and peek reads, held list events.
// A decrement D (port p, unit u, bank b, transfer edge t) is uncontended when
//   - no other op of bank b and no insert transfers at edge t (same-unit decrements on other
//     ports at t are D's merge partners, one op);
//   - every op of bank b transferred before t is written by edge t+5, so it issued before D;
//   - every earlier decrement of port p is written by edge t+5, so none held D's merge slot;
//   - every insert transferred up to t is written by edge t+4, so none held D in its skid;
//   - bank b has no selector or peek read request in cycles t-8..t+4, no unlink granted at
//     edges t-16..t+2 and no list event left unpopped at edges t-32..t+4.
// The bench classifies at edge t+5 from the ports and macro pins only.
// Peek order (doc/interface.rst, Registers): every decrement or insert of the peek's bank that
// transferred at an edge before the end of the peek's first cycle (pk_mark) is issued before the
// peek, so it is written by the edge after the peek's grant edge (issue, S1, write).
// Peek behind younger ops (directed phase "peek behind"): per case a seeded
// bank B, with its list events held, takes 21 unlinks (13 event slots, 8 credits), so nothing
// issues but on a pop; a decrement M of B then waits in the intake for a credit while a peek of
// M's unit starts (M marked, counter 8). Per pop one op issues and one credit returns: the first
// 1..3 credits go to younger unlinks (they outrank M), the next to M, and 8 - (younger + 1) more
// pops issue the rest of the ops counted at pk_mark. The bank then holds the younger unlinks and
// M with its event slots full: a counter set only at pk_mark is 0 with pk_older low, and its
// release would let the peek take a free issue slot ahead of M; the crossbar's counter, set
// again at M's grant, holds the peek until M issues. The peek-order check above judges it.
// Coverage from a bench copy of the counter that only pk_mark sets (pk_shadow_left): each case
// must see a marked grant with younger ops of the bank ahead of it (behind) and a cycle where
// that copy would release while the crossbar's counter is not 0, an older op is unwritten and
// the bank's event slots are full (exposed); else the run fails.
// Build (Verilator, as scripts/bench.py builds the top bench), from the repository root:
//   $ verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
//     -j 4 --top-module rut_decpath_tb --Mdir build/unit-h3/obj -o decpath \
//     models/rut_fault_pkg.sv models/fakeregfile_128x64.sv rtl/rut_pkg.sv rtl/rut_intake.sv \
//     rtl/rut_xbar.sv rtl/rut_bist_collar.sv rtl/rut_rf_wrap.sv rtl/rut_bank.sv \
//     tb/unit/rut_decpath_tb.sv
//   $ build/unit-h3/obj/decpath +seed=N
// Ends with BENCH PASS or BENCH FAIL; a watchdog ends a hung run. Fault runs (patch -p1 in a
// copy of the tree): tests/faults/decpath_extra_stage.patch must fail the implementation
// check (7 cycles), tests/faults/decpath_two_stages.patch the bound (8 cycles).
module rut_decpath_tb;
  import rut_pkg::*;

  // doc/interface.rst, Decrement ports: at most 7 clk cycles after the transfer without contention
  localparam int unsigned DEC_BOUND = 7;
  // doc/plan.rst, Decrement pipeline: written six cycles after the transfer
  localparam int unsigned DEC_IMPL = 6;
  localparam int unsigned MAX_CYCLES = 400000;
  localparam int unsigned STUCK_LIMIT = 3000;
  localparam int unsigned LAT_BINS = 64;
  localparam int unsigned MIN_UNCONTENDED = 4000;
  localparam int unsigned DEC_FLOOR = 4000;

  localparam int unsigned K_DEC = 0;
  localparam int unsigned K_OPEN = 1;
  localparam int unsigned K_CLOSE = 2;

  // one transfer on a decrement port or the insert port
  typedef struct {
    int grp;
    int port;
    int unit;
    int kind;
    int amount;
    int t_xfer;
    int t_write;
    bit classified;
    bit contended;
    bit hol_only;
    bit merged;
    bit b2b;
    bit checked;
  } item_t;

  // the ops of one unit presented together; the unit takes no other op until all are written
  typedef struct {
    int unit;
    int kind;
    int n;
    int item_id [NUM_PORTS];
    int count;
    int epoch;
    bit use_epoch;
  } group_t;

  // DUT signals
  logic clk;
  logic rst_n;
  logic init_done;
  logic [3:0] dec_valid;
  logic [3:0] dec_ready;
  logic [63:0] dec_data;
  logic ins_valid;
  logic ins_ready;
  logic [47:0] ins_data;
  logic [4:0] ix_valid;
  op_t [4:0] ix_op;
  logic [4:0] ix_mark;
  logic pk_mark;
  logic pk_older;
  logic pk_release;
  logic [4:0] ix_grant;
  logic ins_busy;
  logic ins_taken;
  logic [2:0] stat_dec_accepted;
  logic [1:0] stat_merges;
  logic stat_stall;
  logic unl_valid;
  logic [UNIT_W-1:0] unl_unit;
  logic unl_grant;
  logic [NUM_BANKS-1:0] bank_deq;
  logic [NUM_BANKS-1:0][ENQ_PER_CYCLE-1:0] enq_valid;
  op_t [NUM_BANKS-1:0][ENQ_PER_CYCLE-1:0] enq_op;
  logic [CNT_W-1:0] cap;
  logic [EPOCH_W-1:0] epoch_now;
  logic [NUM_BANKS-1:0] rd_valid;
  logic [NUM_BANKS-1:0][UNIT_W-1:0] rd_unit;
  logic [NUM_BANKS-1:0] rd_ready;
  logic [NUM_BANKS-1:0] rd_rsp_valid;
  logic [NUM_BANKS-1:0][CAND_W-1:0] rd_rsp_tag;
  cnt_entry_t [NUM_BANKS-1:0] rd_rsp_entry;
  logic [NUM_BANKS-1:0] pk_valid;
  logic [UNIT_W-1:0] pk_unit;
  logic [NUM_BANKS-1:0] pk_ready;
  logic [NUM_BANKS-1:0] pk_rsp_valid;
  cnt_entry_t [NUM_BANKS-1:0] pk_rsp_entry;
  logic [NUM_BANKS-1:0] oc_valid;
  logic [NUM_BANKS-1:0][UNIT_W-1:0] oc_unit;
  logic [NUM_BANKS-1:0] ev_valid;
  ev_t [NUM_BANKS-1:0] ev;
  logic [NUM_BANKS-1:0] ev_pop;
  logic [NUM_BANKS-1:0] pop_en;
  logic [NUM_BANKS-1:0][MAMT_W-1:0] stat_underflow_units;
  bist_res_t [NUM_BANKS-1:0] bist_res;
  rf_bist_t bist;

  // count-bank macro pins and contents
  logic [63:0] mem_copy [NUM_BANKS][128];
  bit dump_mem;
  logic [NUM_BANKS-1:0] m_wen;
  logic [NUM_BANKS-1:0][WORD_W-1:0] m_waddr;
  logic [NUM_BANKS-1:0][63:0] m_wdata;
  logic [NUM_BANKS-1:0][63:0] m_wmask;

  rut_intake u_intake (
    .clk               (clk),
    .rst_n             (rst_n),
    .init_done         (init_done),
    .stop              (1'b0),
    .unl_valid         (unl_valid),
    .ins_hold          (1'b0),
    .dec_valid         (dec_valid),
    .dec_ready         (dec_ready),
    .dec_data          (dec_data),
    .ins_valid         (ins_valid),
    .ins_ready         (ins_ready),
    .ins_data          (ins_data),
    .op_valid          (ix_valid),
    .op                (ix_op),
    .op_grant          (ix_grant),
    .ins_busy          (ins_busy),
    .ins_taken         (ins_taken),
    .pk_mark           (pk_mark),
    .pk_bank           (pk_unit[2:0]),
    .op_mark           (ix_mark),
    .pk_older          (pk_older),
    .stat_dec_accepted (stat_dec_accepted),
    .stat_merges       (stat_merges),
    .stat_stall        (stat_stall)
  );

  rut_xbar u_xbar (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (ix_valid),
    .in_op     (ix_op),
    .in_mark   (ix_mark),
    .in_grant  (ix_grant),
    .ins_busy  (ins_busy),
    .unl_valid (unl_valid),
    .unl_unit  (unl_unit),
    .unl_grant (unl_grant),
    .bank_deq  (bank_deq),
    .enq_valid (enq_valid),
    .enq_op    (enq_op),
    .pk_mark   (pk_mark),
    .pk_bank   (pk_unit[2:0]),
    .pk_active (|pk_valid),
    .pk_taken  (|pk_ready),
    .pk_older  (pk_older),
    .pk_release (pk_release)
  );

  // named g_bank[b] as in rut.sv, so each macro model takes its bank's fault hooks
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    rut_bank u_bank (
      .clk                  (clk),
      .rst_n                (rst_n),
      .cap                  (cap),
      .epoch_now            (epoch_now),
      .enq_valid            (enq_valid[b]),
      .enq_op               (enq_op[b]),
      .deq                  (bank_deq[b]),
      .rd_valid             (rd_valid[b]),
      .rd_unit              (rd_unit[b]),
      .rd_tag               (CAND_W'(b)),
      .rd_ready             (rd_ready[b]),
      .rd_rsp_valid         (rd_rsp_valid[b]),
      .rd_rsp_tag           (rd_rsp_tag[b]),
      .rd_rsp_entry         (rd_rsp_entry[b]),
      .pk_valid             (pk_valid[b]),
      .pk_unit              (pk_unit),
      .pk_ready             (pk_ready[b]),
      .pk_rsp_valid         (pk_rsp_valid[b]),
      .pk_rsp_entry         (pk_rsp_entry[b]),
      .pk_release           (pk_release),
      .oc_valid             (oc_valid[b]),
      .oc_unit              (oc_unit[b]),
      .unlink_stale         (1'b0),
      .ev_valid             (ev_valid[b]),
      .ev                   (ev[b]),
      .ev_pop               (ev_pop[b]),
      .stat_underflow_units (stat_underflow_units[b]),
      .bist                 (bist),
      .bist_res             (bist_res[b])
    );

    assign m_wen[b] = u_bank.u_ram.u_macro.wen_in;
    assign m_waddr[b] = u_bank.u_ram.u_macro.waddr_in;
    assign m_wdata[b] = u_bank.u_ram.u_macro.wdata_in;
    assign m_wmask[b] = u_bank.u_ram.u_macro.wmask_in;
    assign slots_full[b] = int'(u_bank.slots_used_q) == int'(EV_SLOTS);

    // macro contents for the final compare
    always @(posedge clk) begin
      if (dump_mem) begin
        for (int w = 0; w < 128; w++) begin
          mem_copy[b][w] = u_bank.u_ram.u_macro.mem[w];
        end
      end
    end
  end

  assign ev_pop = ev_valid & pop_en;

  // random numbers: xorshift64*, the same sequence for a seed in every simulator
  longint unsigned rng_state;

  function automatic int unsigned rnd(input int unsigned range);
    rng_state = rng_state ^ (rng_state >> 12);
    rng_state = rng_state ^ (rng_state << 25);
    rng_state = rng_state ^ (rng_state >> 27);
    return int'((rng_state * 64'h2545F4914F6CDD1D) >> 33) % range;
  endfunction

  function automatic bit chance(input int unsigned percent);
    return rnd(100) < percent;
  endfunction

  // run state
  int cyc;
  int errors;
  item_t items [$];
  group_t groups [$];
  int pending [$];
  int to_classify [$];
  int recent [$];

  // per unit: group in flight (-1 none), count after every transferred op, open, written entry
  int unit_grp [NUM_UNITS];
  int model_cnt [NUM_UNITS];
  bit unit_open [NUM_UNITS];
  bit sh_known [NUM_UNITS];
  int sh_count [NUM_UNITS];
  int sh_epoch [NUM_UNITS];

  // per cycle and bank: read request, unlink grant, held event
  bit read_hist [NUM_BANKS][MAX_CYCLES];
  bit unl_hist [NUM_BANKS][MAX_CYCLES];
  bit held_hist [NUM_BANKS][MAX_CYCLES];
  int epoch_hist [MAX_CYCLES];
  int xfer_bank_edge [NUM_BANKS];
  logic [NUM_BANKS-1:0] xfer_banks;

  // presented, not yet transferred
  int pres_item [NUM_PORTS];
  int ins_item;
  bit ins_none_pres;

  // stimulus settings
  bit traffic;
  int dec_pct;
  int merge_pct;
  int ins_pct;
  int none_pct;
  int close_pct;
  int unl_pct;
  int rd_pct;
  int pk_pct;
  int pop_pct;
  int hot_pct;
  int hot_bank;
  bit distinct_mode;
  int distinct_base;
  int open_next;

  // results
  int lat_unc [LAT_BINS];
  int lat_con [LAT_BINS];
  int lat_hol [LAT_BINS];
  int n_unc;
  int n_con;
  int pk_older_ids [$];
  int pk_deadline;
  int n_pk_checked;
  int n_pk_older;
  int max_pk_older;
  int n_hol;
  int n_dec;
  int n_writes;
  int n_ins_none;
  int unc_port [NUM_PORTS];
  int unc_bank [NUM_BANKS];
  int unc_half [2];
  int unc_merged;
  int unc_b2b;
  int max_unc;
  int max_con;

  // directed peek case: bank, unlinks still to present, pops still to make, peek to start
  localparam int unsigned EV_SLOTS = EVQ_DEPTH + BAND_W;
  localparam int unsigned PK_CASES = 4;
  localparam int STEP_LIMIT = 200;
  bit dir_on;
  int dir_bank;
  int dir_unl;
  int dir_pops;
  bit dir_pk;
  int dir_pk_unit;
  logic [NUM_BANKS-1:0] slots_full;
  // the barrier counter as if only pk_mark set it, and the coverage it gives
  int pk_shadow_left;
  int n_pk_behind;
  int n_pk_exposed;
  int n_pk_cases;

  task automatic fail(input string msg);
    errors++;
    $display("ERROR cycle %0d: %s", cyc, msg);
    if (errors >= 20) begin
      $display("BENCH FAIL (%0d errors)", errors);
      $fatal(1, "rut_decpath_tb: too many errors");
    end
  endtask

  function automatic int bank_of_unit(input int unit);
    return unit & 7;
  endfunction

  function automatic string item_text(input int id);
    return $sformatf("item %0d (port %0d unit %0d kind %0d amount %0d transfer %0d)", id, items[id].port,
                     items[id].unit, items[id].kind, items[id].amount, items[id].t_xfer);
  endfunction

  // ---------------------------------------------------------------------------------------
  // transfers

  task automatic take_transfer(input int id);
    int unit;
    items[id].t_xfer = cyc;
    pending.push_back(id);
    to_classify.push_back(id);
    recent.push_back(id);
    unit = items[id].unit;
    case (items[id].kind)
      K_DEC: begin
        model_cnt[unit] = model_cnt[unit] > items[id].amount ? model_cnt[unit] - items[id].amount : 0;
        n_dec++;
      end
      K_OPEN: begin
        model_cnt[unit] = groups[items[id].grp].count;
        unit_open[unit] = 1'b1;
      end
      default: begin
        model_cnt[unit] = 0;
        unit_open[unit] = 1'b0;
      end
    endcase
  endtask

  // ---------------------------------------------------------------------------------------
  // macro writes: each is one op of the unit's group in flight

  task automatic mark_written(input int id);
    items[id].t_write = cyc;
    for (int i = 0; i < pending.size(); i++) begin
      if (pending[i] == id) begin
        pending.delete(i);
        break;
      end
    end
  endtask

  task automatic take_write(input int b);
    int unit;
    int g;
    bit half;
    cnt_entry_t entry;
    int cand [NUM_PORTS];
    int n_cand;
    int found;
    int found_mask;
    int expect_count;
    int expect_epoch;
    int sum;
    bit all_done;

    if (m_wmask[b] == {{32{1'b1}}, 32'h0}) begin
      half = 1'b1;
    end else if (m_wmask[b] == {32'h0, {32{1'b1}}}) begin
      half = 1'b0;
    end else begin
      fail($sformatf("bank %0d write mask %h is not one half-word", b, m_wmask[b]));
      return;
    end
    entry = half ? m_wdata[b][63:32] : m_wdata[b][31:0];
    unit = (int'(m_waddr[b]) << 4) | (int'(half) << 3) | b;
    g = unit_grp[unit];
    n_writes++;
    if (g < 0) begin
      fail($sformatf("bank %0d write of unit %0d, which has no op in flight", b, unit));
      return;
    end

    if (groups[g].kind != K_DEC) begin
      int id;
      id = groups[g].item_id[0];
      if (items[id].t_xfer < 0 || items[id].t_write >= 0) begin
        fail($sformatf("write of unit %0d before its insert transferred", unit));
        return;
      end
      if (groups[g].kind == K_OPEN) begin
        expect_count = groups[g].count;
        expect_epoch = groups[g].use_epoch ? groups[g].epoch : epoch_hist[cyc - 1];
      end else begin
        expect_count = 0;
        expect_epoch = sh_epoch[unit];
        if (!sh_known[unit]) begin
          fail($sformatf("close of unit %0d that was never written", unit));
        end
      end
      if (int'(entry.count) != expect_count || int'(entry.epoch) != expect_epoch) begin
        fail($sformatf("%s written count %0d epoch %0d, expected %0d %0d", item_text(id), entry.count,
                       entry.epoch, expect_count, expect_epoch));
      end
      mark_written(id);
    end else begin
      // the decrements of the group that transferred and are not written: the one subset
      // whose sum gives the written count (subset sums are distinct by construction)
      n_cand = 0;
      for (int i = 0; i < groups[g].n; i++) begin
        int id;
        id = groups[g].item_id[i];
        if (items[id].t_xfer >= 0 && items[id].t_write < 0) begin
          cand[n_cand] = id;
          n_cand++;
        end
      end
      if (!sh_known[unit]) begin
        fail($sformatf("decrement written to unit %0d that was never opened", unit));
        return;
      end
      found = 0;
      found_mask = 0;
      for (int m = 1; m < (1 << n_cand); m++) begin
        sum = 0;
        for (int i = 0; i < n_cand; i++) begin
          if (m[i]) begin
            sum += items[cand[i]].amount;
          end
        end
        expect_count = sh_count[unit] > sum ? sh_count[unit] - sum : 0;
        if (int'(entry.count) == expect_count) begin
          found++;
          found_mask = m;
        end
      end
      if (found != 1 || int'(entry.epoch) != sh_epoch[unit]) begin
        fail($sformatf("unit %0d written count %0d epoch %0d from %0d epoch %0d: %0d of %0d in-flight decrement sets match",
                       unit, entry.count, entry.epoch, sh_count[unit], sh_epoch[unit], found, n_cand));
        return;
      end
      for (int i = 0; i < n_cand; i++) begin
        if (found_mask[i]) begin
          items[cand[i]].merged = $countones(found_mask) > 1;
          mark_written(cand[i]);
          check_latency(cand[i]);
        end
      end
    end
    sh_known[unit] = 1'b1;
    sh_count[unit] = int'(entry.count);
    sh_epoch[unit] = int'(entry.epoch);

    all_done = 1'b1;
    for (int i = 0; i < groups[g].n; i++) begin
      if (items[groups[g].item_id[i]].t_write < 0) begin
        all_done = 1'b0;
      end
    end
    if (all_done) begin
      unit_grp[unit] = -1;
    end
  endtask

  // ---------------------------------------------------------------------------------------
  // contention, from ports and macro pins only (see the header)

  task automatic classify_r4(input int id);
    // at edge t+4: an insert transferred up to t and not yet written held D in its skid
    foreach (pending[i]) begin
      if (items[pending[i]].kind != K_DEC && items[pending[i]].t_xfer <= items[id].t_xfer) begin
        items[id].contended = 1'b1;
      end
    end
  endtask

  task automatic classify(input int id);
    int t;
    int b;
    int p;
    bit other;
    bit port_busy;
    t = items[id].t_xfer;
    b = bank_of_unit(items[id].unit);
    p = items[id].port;
    other = items[id].contended;
    port_busy = 1'b0;
    // at edge t+5: older ops of the bank or the port still unwritten
    foreach (pending[i]) begin
      int q;
      q = pending[i];
      if (items[q].t_xfer < t && bank_of_unit(items[q].unit) == b) begin
        other = 1'b1;
      end
      if (items[q].t_xfer < t && items[q].kind == K_DEC && items[q].port == p) begin
        port_busy = 1'b1;
      end
    end
    // same-edge ops of the bank other than D's merge partners, inserts of edge t
    foreach (recent[i]) begin
      int q;
      q = recent[i];
      if (q != id && items[q].t_xfer == t) begin
        if (items[q].kind != K_DEC) begin
          other = 1'b1;
        end else if (bank_of_unit(items[q].unit) == b && items[q].unit != items[id].unit) begin
          other = 1'b1;
        end
      end
    end
    // reads, unlinks and held events of the bank
    for (int c = t - 8; c <= t + 4; c++) begin
      if (c >= 0 && read_hist[b][c]) begin
        other = 1'b1;
      end
    end
    for (int c = t - 16; c <= t + 2; c++) begin
      if (c >= 0 && unl_hist[b][c]) begin
        other = 1'b1;
      end
    end
    for (int c = t - 32; c <= t + 4; c++) begin
      if (c >= 0 && held_hist[b][c]) begin
        other = 1'b1;
      end
    end
    items[id].contended = other || port_busy;
    items[id].hol_only = port_busy && !other;
    items[id].classified = 1'b1;
    if (!items[id].contended && items[id].b2b) begin
      unc_b2b++;
    end
    check_latency(id);
  endtask

  // latency, once the item is both written and classified
  task automatic check_latency(input int id);
    int lat;
    int bin;
    if (!items[id].classified || items[id].t_write < 0 || items[id].checked || items[id].kind != K_DEC) begin
      return;
    end
    items[id].checked = 1'b1;
    lat = items[id].t_write - items[id].t_xfer;
    bin = lat < int'(LAT_BINS) ? lat : int'(LAT_BINS) - 1;
    if (!items[id].contended) begin
      n_unc++;
      lat_unc[bin]++;
      unc_port[items[id].port]++;
      unc_bank[bank_of_unit(items[id].unit)]++;
      unc_half[(items[id].unit >> 3) & 1]++;
      unc_merged += int'(items[id].merged);
      if (lat > max_unc) begin
        max_unc = lat;
      end
      if (lat > int'(DEC_BOUND)) begin
        fail($sformatf("uncontended %s written after %0d cycles, bound %0d (doc/interface.rst)", item_text(id), lat,
                       DEC_BOUND));
      end else if (lat != int'(DEC_IMPL)) begin
        fail($sformatf("uncontended %s written after %0d cycles, implementation %0d (doc/plan.rst)", item_text(id),
                       lat, DEC_IMPL));
      end
    end else begin
      n_con++;
      lat_con[bin]++;
      if (lat > max_con) begin
        max_con = lat;
      end
      if (items[id].hol_only) begin
        n_hol++;
        lat_hol[bin]++;
      end
    end
  endtask

  // ---------------------------------------------------------------------------------------
  // stimulus

  function automatic int pick_bank();
    if (chance(hot_pct)) begin
      return hot_bank;
    end
    return int'(rnd(NUM_BANKS));
  endfunction

  // an open unit of the bank with no op in flight and its count far from 0
  function automatic int pick_dec_unit(input int b);
    for (int i = 0; i < 16; i++) begin
      int unit;
      unit = int'(rnd(NUM_UNITS / NUM_BANKS)) * NUM_BANKS + b;
      if (unit_grp[unit] < 0 && unit_open[unit] && model_cnt[unit] >= int'(DEC_FLOOR)) begin
        return unit;
      end
    end
    return -1;
  endfunction

  function automatic int new_item(input int grp, input int port, input int unit, input int kind, input int amount);
    item_t it;
    it.grp = grp;
    it.port = port;
    it.unit = unit;
    it.kind = kind;
    it.amount = amount;
    it.t_xfer = -1;
    it.t_write = -1;
    it.classified = 1'b0;
    it.contended = 1'b0;
    it.hol_only = 1'b0;
    it.merged = 1'b0;
    it.b2b = 1'b0;
    it.checked = 1'b0;
    items.push_back(it);
    return items.size() - 1;
  endfunction

  // amounts 1..31 whose subset sums are all distinct, so a write names its ops
  function automatic bit sums_distinct(input int amt [NUM_PORTS], input int n);
    bit seen [128];
    for (int i = 0; i < 128; i++) begin
      seen[i] = 1'b0;
    end
    for (int m = 1; m < (1 << n); m++) begin
      int s;
      s = 0;
      for (int i = 0; i < n; i++) begin
        if (m[i]) begin
          s += amt[i];
        end
      end
      if (seen[s]) begin
        return 1'b0;
      end
      seen[s] = 1'b1;
    end
    return 1'b1;
  endfunction

  // a group of decrements of one unit on the given free ports
  function automatic void present_group(input int unit, input int ports [NUM_PORTS], input int n);
    group_t grp;
    int amt [NUM_PORTS];
    int g;
    int tries;
    tries = 0;
    do begin
      for (int i = 0; i < n; i++) begin
        amt[i] = 1 + int'(rnd(31));
      end
      tries++;
    end while (!sums_distinct(amt, n) && tries < 50);
    if (!sums_distinct(amt, n)) begin
      n = 1;
    end
    g = groups.size();
    grp.unit = unit;
    grp.kind = K_DEC;
    grp.n = n;
    grp.count = 0;
    grp.epoch = 0;
    grp.use_epoch = 1'b0;
    for (int i = 0; i < n; i++) begin
      grp.item_id[i] = new_item(g, ports[i], unit, K_DEC, amt[i]);
      pres_item[ports[i]] = grp.item_id[i];
    end
    groups.push_back(grp);
    unit_grp[unit] = g;
  endfunction

  function automatic void present_insert(input int unit, input int kind);
    group_t grp;
    int g;
    g = groups.size();
    grp.unit = unit;
    grp.kind = kind;
    grp.n = 1;
    grp.count = kind == K_OPEN ? (chance(90) ? 100000 + int'(rnd(162145)) : int'(rnd(1 << CNT_W))) : 0;
    if (kind == K_OPEN && grp.count < int'(DEC_FLOOR)) begin
      grp.count = int'(DEC_FLOOR) + grp.count;
    end
    grp.epoch = int'(rnd(1 << EPOCH_W));
    grp.use_epoch = chance(50);
    grp.item_id[0] = new_item(g, NUM_PORTS, unit, kind, 0);
    groups.push_back(grp);
    unit_grp[unit] = g;
    ins_item = grp.item_id[0];
  endfunction

  // drive the next cycle: held requests stay, free ones may take new work
  task automatic drive();
    int free_ports [NUM_PORTS];
    int n_free;
    int g_ports [NUM_PORTS];
    logic [63:0] data;
    logic [3:0] valid;

    // decrement ports
    n_free = 0;
    for (int p = 0; p < int'(NUM_PORTS); p++) begin
      if (pres_item[p] < 0) begin
        free_ports[n_free] = p;
        n_free++;
      end
    end
    // shuffle the free ports
    for (int i = n_free - 1; i > 0; i--) begin
      int j;
      int tmp;
      j = int'(rnd(i + 1));
      tmp = free_ports[i];
      free_ports[i] = free_ports[j];
      free_ports[j] = tmp;
    end
    if (traffic) begin
      int k;
      k = 0;
      while (k < n_free) begin
        int n;
        int unit;
        int b;
        if (!chance(dec_pct)) begin
          k++;
          continue;
        end
        n = 1;
        if (n_free - k > 1 && chance(merge_pct)) begin
          n = 2 + int'(rnd(n_free - k - 1));
        end
        if (distinct_mode) begin
          b = (distinct_base + k) % NUM_BANKS;
        end else begin
          b = pick_bank();
        end
        unit = pick_dec_unit(b);
        if (unit >= 0) begin
          for (int i = 0; i < n; i++) begin
            g_ports[i] = free_ports[k + i];
          end
          present_group(unit, g_ports, n);
        end
        k += n;
      end
      if (distinct_mode) begin
        distinct_base = (distinct_base + NUM_PORTS) % NUM_BANKS;
      end
    end
    valid = '0;
    data = dec_data;
    for (int p = 0; p < int'(NUM_PORTS); p++) begin
      if (pres_item[p] >= 0) begin
        valid[p] = 1'b1;
        data[p*16 +: 16] = {AMT_W'(items[pres_item[p]].amount), UNIT_W'(items[pres_item[p]].unit)};
      end else if (chance(50)) begin
        data[p*16 +: 16] = 16'(rnd(1 << 16));
      end
    end
    dec_valid <= valid;
    dec_data <= data;

    // insert port: opens of every unit first, then random opens and closes, now and then an
    // op 00 or 11 (accepted and ignored); each held until it transfers
    if (ins_item < 0 && !ins_none_pres) begin
      if (open_next < int'(NUM_UNITS)) begin
        if (unit_grp[open_next] < 0) begin
          present_insert(open_next, K_OPEN);
          open_next++;
        end
      end else if (traffic && chance(ins_pct)) begin
        int unit;
        unit = int'(rnd(NUM_UNITS));
        if (unit_grp[unit] < 0) begin
          present_insert(unit, (unit_open[unit] && chance(close_pct)) ? K_CLOSE : K_OPEN);
        end
      end else if (traffic && chance(none_pct)) begin
        ins_none_pres = 1'b1;
        ins_data <= {chance(50) ? 2'b00 : 2'b11, 46'(rnd(1 << 30))};
      end
    end
    if (ins_item >= 0) begin
      group_t grp;
      grp = groups[items[ins_item].grp];
      ins_data <= {grp.kind == K_OPEN ? INS_OPEN : INS_CLOSE, UNIT_W'(grp.unit), CNT_W'(grp.count),
                   EPOCH_W'(grp.epoch), grp.use_epoch, 2'(grp.epoch)};
    end
    ins_valid <= ins_item >= 0 || ins_none_pres;

    // unlink, held until granted
    if (!unl_valid || unl_grant) begin
      unl_valid <= 1'b0;
      if (traffic && chance(unl_pct)) begin
        unl_valid <= 1'b1;
        unl_unit <= UNIT_W'(int'(rnd(NUM_UNITS / NUM_BANKS)) * NUM_BANKS + pick_bank());
      end else if (dir_unl > 0) begin
        unl_valid <= 1'b1;
        unl_unit <= UNIT_W'(int'(rnd(NUM_UNITS / NUM_BANKS)) * NUM_BANKS + dir_bank);
        dir_unl--;
      end
    end

    // selector and peek reads, held until granted; one peek unit for all banks as in rut
    for (int b = 0; b < int'(NUM_BANKS); b++) begin
      if (!rd_valid[b] || rd_ready[b]) begin
        rd_valid[b] <= 1'b0;
        if (traffic && chance(rd_pct)) begin
          rd_valid[b] <= 1'b1;
          rd_unit[b] <= UNIT_W'(int'(rnd(NUM_UNITS / NUM_BANKS)) * NUM_BANKS + b);
        end
      end
    end
    // pk_mark in a peek's first cycle, as rut_regs drives it
    pk_mark <= 1'b0;
    if (pk_valid == '0 || (pk_valid & pk_ready) != '0) begin
      pk_valid <= '0;
      if (traffic && chance(pk_pct)) begin
        int unit;
        unit = int'(rnd(NUM_UNITS));
        pk_unit <= UNIT_W'(unit);
        pk_valid <= NUM_BANKS'(1) << bank_of_unit(unit);
        pk_mark <= 1'b1;
      end else if (dir_pk) begin
        pk_unit <= UNIT_W'(dir_pk_unit);
        pk_valid <= NUM_BANKS'(1) << bank_of_unit(dir_pk_unit);
        pk_mark <= 1'b1;
        dir_pk = 1'b0;
      end
    end

    // list events: popped with pop_pct per bank and cycle
    // (the directed case's bank pops only on request)
    for (int b = 0; b < int'(NUM_BANKS); b++) begin
      if (dir_on && b == dir_bank) begin
        pop_en[b] <= dir_pops > 0;
      end else begin
        pop_en[b] <= chance(pop_pct);
      end
    end
    if (chance(5)) begin
      epoch_now <= epoch_now + EPOCH_W'(1);
    end
  endtask

  // ---------------------------------------------------------------------------------------
  // clock, watchdog, cycle process

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  initial begin
    #(longint'(MAX_CYCLES) * 10);
    $display("BENCH FAIL (watchdog at cycle %0d)", cyc);
    $fatal(1, "rut_decpath_tb watchdog");
  end

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      epoch_hist[cyc] = int'(epoch_now);
      for (int b = 0; b < int'(NUM_BANKS); b++) begin
        read_hist[b][cyc] = rd_valid[b] || pk_valid[b];
        unl_hist[b][cyc] = unl_grant && bank_of_unit(int'(unl_unit)) == b;
        held_hist[b][cyc] = ev_valid[b] && !ev_pop[b];
      end

      // transfers of this edge
      xfer_banks = '0;
      for (int p = 0; p < int'(NUM_PORTS); p++) begin
        if (dec_valid[p] && dec_ready[p] === 1'b1) begin
          if (pres_item[p] < 0) begin
            fail($sformatf("port %0d transfer with nothing presented", p));
          end else begin
            take_transfer(pres_item[p]);
            items[pres_item[p]].b2b = xfer_bank_edge[bank_of_unit(items[pres_item[p]].unit)] == cyc - 1;
            xfer_banks[bank_of_unit(items[pres_item[p]].unit)] = 1'b1;
            pres_item[p] = -1;
          end
        end else if (dec_ready[p] !== 1'b1 && dec_ready[p] !== 1'b0) begin
          fail($sformatf("dec_ready[%0d] unknown", p));
        end
      end
      for (int b = 0; b < int'(NUM_BANKS); b++) begin
        if (xfer_banks[b]) begin
          xfer_bank_edge[b] = cyc;
        end
      end
      if (ins_valid && ins_ready === 1'b1) begin
        if (ins_data[47:46] inside {INS_OPEN, INS_CLOSE}) begin
          if (ins_item < 0) begin
            fail("insert transfer with nothing presented");
          end else begin
            take_transfer(ins_item);
            ins_item = -1;
          end
        end else begin
          if (!ins_none_pres) begin
            fail("ignored insert transfer with nothing presented");
          end
          ins_none_pres = 1'b0;
          n_ins_none++;
        end
      end

      // macro writes of this edge
      for (int b = 0; b < int'(NUM_BANKS); b++) begin
        if (m_wen[b] === 1'b1) begin
          take_write(b);
        end else if (m_wen[b] !== 1'b0) begin
          fail($sformatf("bank %0d write enable unknown", b));
        end
      end

      // peek order: the older ops of the peek's bank at its first cycle, written by the edge
      // after its grant
      if (pk_mark === 1'b1) begin
        pk_older_ids.delete();
        foreach (pending[i]) begin
          if (bank_of_unit(items[pending[i]].unit) == bank_of_unit(int'(pk_unit)) && items[pending[i]].t_xfer < cyc) begin
            pk_older_ids.push_back(pending[i]);
          end
        end
        pk_deadline = -1;
      end
      if ((pk_valid & pk_ready) != '0) begin
        pk_deadline = cyc + 1;
      end
      if (pk_deadline == cyc) begin
        foreach (pk_older_ids[i]) begin
          if (items[pk_older_ids[i]].t_write < 0) begin
            fail($sformatf("peek of unit %0d granted at edge %0d ahead of the older %s", pk_unit, cyc - 1,
                           item_text(pk_older_ids[i])));
            break;
          end
        end
        n_pk_checked++;
        n_pk_older += pk_older_ids.size();
        max_pk_older = pk_older_ids.size() > max_pk_older ? pk_older_ids.size() : max_pk_older;
        pk_older_ids.delete();
        pk_deadline = -1;
      end

      // peek barrier coverage against the counter that only pk_mark sets
      begin
        int pb;
        int ahead;
        int older_ahead;
        bit older_unwritten;
        pb = bank_of_unit(int'(pk_unit));
        older_unwritten = 1'b0;
        foreach (pk_older_ids[i]) begin
          if (items[pk_older_ids[i]].t_write < 0) begin
            older_unwritten = 1'b1;
          end
        end
        if (u_xbar.mark_grant === 1'b1) begin
          ahead = int'(QUEUE_DEPTH) - int'(u_xbar.credit_q[pb]) - int'(bank_deq[pb]);
          older_ahead = pk_shadow_left > int'(bank_deq[pb]) ? pk_shadow_left - int'(bank_deq[pb]) : 0;
          if (ahead > older_ahead) begin
            n_pk_behind++;
          end
        end
        if (pk_valid != '0 && pk_ready == '0 && u_xbar.pk_age_q[1] === 1'b1 && pk_shadow_left == 0
            && pk_older === 1'b0 && u_xbar.older_left_q != '0 && older_unwritten && slots_full[pb]) begin
          n_pk_exposed++;
        end
        if (pk_mark === 1'b1) begin
          pk_shadow_left = int'(u_xbar.pk_occupancy);
        end else if (bank_deq[pb] && pk_shadow_left != 0) begin
          pk_shadow_left--;
        end
      end
      if (dir_on && ev_pop[dir_bank] && dir_pops > 0) begin
        dir_pops--;
      end

      // contention verdicts at t+4 and t+5
      for (int i = 0; i < to_classify.size(); i++) begin
        int id;
        id = to_classify[i];
        if (items[id].kind == K_DEC && items[id].t_xfer == cyc - 4) begin
          classify_r4(id);
        end
      end
      while (to_classify.size() != 0 && items[to_classify[0]].t_xfer <= cyc - 5) begin
        int id;
        id = to_classify.pop_front();
        if (items[id].kind == K_DEC) begin
          classify(id);
        end
      end

      while (recent.size() != 0 && items[recent[0]].t_xfer < cyc - 8) begin
        void'(recent.pop_front());
      end

      // nothing waits for ever
      if (pending.size() != 0 && cyc - items[pending[0]].t_xfer > int'(STUCK_LIMIT)) begin
        fail($sformatf("%s not written after %0d cycles", item_text(pending[0]), STUCK_LIMIT));
        mark_written(pending[0]);
      end

      drive();
    end
    cyc++;
  end

  // ---------------------------------------------------------------------------------------
  // sequencer

  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic set_mix(input int dec, input int merge, input int ins, input int unl, input int rd, input int pk,
                         input int pop, input int hot);
    dec_pct = dec;
    merge_pct = merge;
    ins_pct = ins;
    unl_pct = unl;
    rd_pct = rd;
    pk_pct = pk;
    pop_pct = pop;
    hot_pct = hot;
    hot_bank = int'(rnd(NUM_BANKS));
  endtask

  task automatic drain();
    int limit;
    traffic = 1'b0;
    pop_pct = 100;
    limit = cyc + 20000;
    wait_cycles(2);
    while ((pending.size() != 0 || pres_item[0] >= 0 || pres_item[1] >= 0 || pres_item[2] >= 0 || pres_item[3] >= 0
            || ins_item >= 0 || ins_none_pres || open_next < int'(NUM_UNITS) || unl_valid || rd_valid != '0 || pk_valid != '0
            || ev_valid != '0) && cyc < limit) begin
      wait_cycles(1);
    end
    if (cyc >= limit) begin
      fail("drain did not finish");
    end
    wait_cycles(8);
  endtask

  task automatic run_phase(input string name, input int cycles);
    int unc0;
    int con0;
    unc0 = n_unc;
    con0 = n_con;
    traffic = 1'b1;
    wait_cycles(cycles);
    drain();
    $display("phase %-14s %6d cycles: %5d uncontended, %5d contended decrements", name, cycles, n_unc - unc0,
             n_con - con0);
  endtask

  // one directed peek case (see the header); steps wait at most STEP_LIMIT cycles
  task automatic peek_behind_case(input int n);
    int younger;
    int unit;
    int ports [NUM_PORTS];
    int id;
    int limit;
    int behind0;
    int exposed0;
    string tag;
    dir_bank = int'(rnd(NUM_BANKS));
    younger = 1 + int'(rnd(3));
    tag = $sformatf("peek case %0d (bank %0d, %0d younger)", n, dir_bank, younger);
    dir_on = 1'b1;

    // fill: 13 event slots and 8 credits with unlinks of the bank, its events held
    @(negedge clk);
    dir_unl = int'(EV_SLOTS + QUEUE_DEPTH);
    limit = cyc + STEP_LIMIT;
    while ((dir_unl != 0 || unl_valid) && cyc < limit) @(negedge clk);
    repeat (4) @(negedge clk);
    if (!slots_full[dir_bank] || u_xbar.credit_q[dir_bank] != '0) begin
      fail($sformatf("%s: fill left %0d credits, event slots full %0b", tag, u_xbar.credit_q[dir_bank],
                     slots_full[dir_bank]));
    end

    // M: one decrement of the bank, held in the intake for want of a credit
    unit = -1;
    for (int i = 0; i < 20 && unit < 0; i++) begin
      unit = pick_dec_unit(dir_bank);
    end
    if (unit < 0) begin
      fail($sformatf("%s: no unit to decrement", tag));
      unit = dir_bank;
    end
    ports[0] = int'(rnd(NUM_PORTS));
    present_group(unit, ports, 1);
    id = pres_item[ports[0]];
    limit = cyc + STEP_LIMIT;
    while (items[id].t_xfer < 0 && cyc < limit) @(negedge clk);
    repeat (3) @(negedge clk);

    // the peek of M's unit: pk_mark marks M, counter 8
    dir_pk_unit = unit;
    dir_pk = 1'b1;
    limit = cyc + STEP_LIMIT;
    while (pk_valid == '0 && cyc < limit) @(negedge clk);
    repeat (3) @(negedge clk);
    behind0 = n_pk_behind;
    exposed0 = n_pk_exposed;

    // per pop one credit: younger unlinks first (they outrank M), then M
    for (int i = 0; i < younger; i++) begin
      dir_unl = 1;
      limit = cyc + STEP_LIMIT;
      while (!unl_valid && cyc < limit) @(negedge clk);
      dir_pops = 1;
      while (unl_valid && cyc < limit) @(negedge clk);
      repeat (2) @(negedge clk);
    end
    dir_pops = 1;
    limit = cyc + STEP_LIMIT;
    while (pk_older !== 1'b0 && cyc < limit) @(negedge clk);

    // issue the rest of the ops counted at pk_mark, one pop each
    for (int i = 0; i < int'(QUEUE_DEPTH) - younger - 1; i++) begin
      dir_pops = 1;
      limit = cyc + STEP_LIMIT;
      while (dir_pops != 0 && cyc < limit) @(negedge clk);
      repeat (3) @(negedge clk);
    end

    // younger unlinks and M queued, event slots full: the peek must wait for M
    repeat (24) @(negedge clk);
    if (n_pk_behind == behind0 || n_pk_exposed == exposed0) begin
      fail($sformatf("coverage hole: %s reached %0d marked grants behind younger ops, %0d exposed cycles", tag,
                     n_pk_behind - behind0, n_pk_exposed - exposed0));
    end
    n_pk_cases++;
    dir_on = 1'b0;
    drain();
  endtask

  task automatic print_hist(input string name, input int hist [LAT_BINS]);
    string s;
    s = "";
    for (int i = 0; i < int'(LAT_BINS); i++) begin
      if (hist[i] != 0) begin
        s = {s, $sformatf(" %0d:%0d", i, hist[i])};
      end
    end
    $display("latency %s (cycles:count)%s", name, s);
  endtask

  initial begin
    int unsigned seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    rng_state = 64'h9E3779B97F4A7C15 ^ (longint'(seed) * 64'hD1B54A32D192ED03);
    if (rng_state == 0) begin
      rng_state = 1;
    end
    $display("rut_decpath_tb seed %0d", seed);

    cyc = 0;
    errors = 0;
    for (int u = 0; u < int'(NUM_UNITS); u++) begin
      unit_grp[u] = -1;
      model_cnt[u] = 0;
      unit_open[u] = 1'b0;
      sh_known[u] = 1'b0;
      sh_count[u] = 0;
      sh_epoch[u] = 0;
    end
    for (int b = 0; b < int'(NUM_BANKS); b++) begin
      xfer_bank_edge[b] = -10;
    end
    for (int p = 0; p < int'(NUM_PORTS); p++) begin
      pres_item[p] = -1;
    end
    ins_item = -1;
    ins_none_pres = 1'b0;
    open_next = int'(NUM_UNITS);
    traffic = 1'b0;
    distinct_mode = 1'b0;
    distinct_base = 0;
    set_mix(0, 0, 0, 0, 0, 0, 100, 0);
    none_pct = 0;
    close_pct = 0;
    max_unc = 0;
    max_con = 0;

    rst_n = 1'b0;
    init_done = 1'b0;
    cap = CAP_RESET;
    epoch_now = EPOCH_W'(rnd(1 << EPOCH_W));
    dec_valid = '0;
    dec_data = '0;
    ins_valid = 1'b0;
    ins_data = '0;
    unl_valid = 1'b0;
    unl_unit = '0;
    rd_valid = '0;
    rd_unit = '0;
    pk_valid = '0;
    pk_unit = '0;
    pk_mark = 1'b0;
    pk_deadline = -1;
    dir_on = 1'b0;
    dir_bank = 0;
    dir_unl = 0;
    dir_pops = 0;
    dir_pk = 1'b0;
    dir_pk_unit = 0;
    pk_shadow_left = 0;
    n_pk_behind = 0;
    n_pk_exposed = 0;
    n_pk_cases = 0;
    pop_en = '1;
    bist = '0;
    dump_mem = 1'b0;
    wait_cycles(4);
    @(negedge clk);
    rst_n = 1'b1;
    wait_cycles(3);
    @(negedge clk);
    init_done = 1'b1;

    // open every unit through the insert port
    open_next = 0;
    drain();
    $display("phase open: %0d units opened by cycle %0d", NUM_UNITS, cyc);

    // isolated decrements, now and then merged
    set_mix(6, 25, 0, 0, 0, 0, 100, 0);
    run_phase("isolated", 20000);

    // four ports a cycle to four distinct banks, rotating: back-to-back ops of one bank
    set_mix(100, 0, 0, 0, 0, 0, 100, 0);
    distinct_mode = 1'b1;
    run_phase("distinct", 8000);
    distinct_mode = 1'b0;

    // random mixes with every contention source
    for (int i = 0; i < 10; i++) begin
      set_mix(20 + int'(rnd(81)), int'(rnd(40)), int'(rnd(40)), int'(rnd(20)), int'(rnd(15)), int'(rnd(10)),
              40 + int'(rnd(61)), int'(rnd(60)));
      none_pct = int'(rnd(10));
      close_pct = int'(rnd(20));
      run_phase("random", 8000);
    end

    // one hot bank with list back-pressure
    set_mix(80, 10, 10, 5, 5, 5, 20, 70);
    run_phase("hot bank", 8000);

    // light traffic with reads and inserts: many uncontended among contended
    set_mix(15, 20, 5, 2, 3, 2, 95, 0);
    none_pct = 5;
    close_pct = 10;
    run_phase("light mixed", 20000);

    // peek behind younger ops of its bank, event slots full (directed)
    begin
      int behind0;
      int exposed0;
      traffic = 1'b0;
      set_mix(0, 0, 0, 0, 0, 0, 100, 0);
      behind0 = n_pk_behind;
      exposed0 = n_pk_exposed;
      for (int i = 0; i < int'(PK_CASES); i++) begin
        peek_behind_case(i);
      end
      $display("phase %-14s %0d cases: %0d marked grants behind younger ops, %0d exposed cycles", "peek behind",
               n_pk_cases, n_pk_behind - behind0, n_pk_exposed - exposed0);
    end

    // every macro word against the model
    dump_mem = 1'b1;
    wait_cycles(1);
    dump_mem = 1'b0;
    for (int u = 0; u < int'(NUM_UNITS); u++) begin
      logic [63:0] word;
      cnt_entry_t entry;
      word = mem_copy[u & 7][u >> 4];
      entry = ((u >> 3) & 1) != 0 ? word[63:32] : word[31:0];
      if (!sh_known[u] || int'(entry.count) != model_cnt[u] || int'(entry.count) != sh_count[u]
          || int'(entry.epoch) != sh_epoch[u]) begin
        fail($sformatf("unit %0d holds count %0d epoch %0d, model %0d, last write %0d %0d", u, entry.count,
                       entry.epoch, model_cnt[u], sh_count[u], sh_epoch[u]));
      end
    end

    // results
    $display("decrements %0d, macro writes %0d, ignored inserts %0d, cycles %0d", n_dec, n_writes, n_ins_none, cyc);
    $display("uncontended %0d: max %0d cycles (bound %0d, implementation %0d); per port %0d %0d %0d %0d",
             n_unc, max_unc, DEC_BOUND, DEC_IMPL, unc_port[0], unc_port[1], unc_port[2], unc_port[3]);
    $display("uncontended per bank %0d %0d %0d %0d %0d %0d %0d %0d; low/high half %0d %0d; merged %0d; bank back-to-back %0d",
             unc_bank[0], unc_bank[1], unc_bank[2], unc_bank[3], unc_bank[4], unc_bank[5], unc_bank[6], unc_bank[7],
             unc_half[0], unc_half[1], unc_merged, unc_b2b);
    $display("contended %0d: max %0d cycles; held only behind an older decrement of its port: %0d", n_con, max_con,
             n_hol);
    $display("peeks %0d checked for order, %0d older ops in all, at most %0d", n_pk_checked, n_pk_older,
             max_pk_older);
    print_hist("uncontended", lat_unc);
    print_hist("contended", lat_con);
    print_hist("port-held", lat_hol);
    $display("FIGURE decpath_uncontended_max_cycles %0d", max_unc);
    $display("FIGURE decpath_uncontended_count %0d", n_unc);

    // coverage: a check that did not run fails
    if (n_unc < int'(MIN_UNCONTENDED) || unc_merged < 50 || unc_b2b < 200 || unc_half[0] < 100 || unc_half[1] < 100
        || n_con < 1000 || max_con <= int'(DEC_BOUND) || n_pk_checked < 20 || max_pk_older < 4
        || n_pk_cases != int'(PK_CASES) || n_pk_behind < int'(PK_CASES) || n_pk_exposed < int'(PK_CASES)) begin
      fail("coverage hole");
    end
    for (int p = 0; p < int'(NUM_PORTS); p++) begin
      if (unc_port[p] < 200) begin
        fail($sformatf("coverage hole: %0d uncontended decrements on port %0d", unc_port[p], p));
      end
    end
    for (int b = 0; b < int'(NUM_BANKS); b++) begin
      if (unc_bank[b] < 100) begin
        fail($sformatf("coverage hole: %0d uncontended decrements on bank %0d", unc_bank[b], b));
      end
    end
    if (pending.size() != 0 || to_classify.size() != 0) begin
      fail("bench ended with work outstanding");
    end
    if (errors != 0) begin
      $display("BENCH FAIL (%0d errors)", errors);
      $fatal(1, "rut_decpath_tb: errors");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
