// Unit bench of rut_bank against a reference model of counts, epochs, underflow, bands and events.
// Peek barrier: the bench plays the crossbar's side (rut_xbar). In a peek's first cycle every op
// in the queue or entering it is older, and up to 4 later enqueues are older ops still upstream.
// In a cycle R at least two after the first with no older op unissued or upstream the bench
// raises pk_release, registered, and holds it until the grant (at random it waits longer); while
// the bank has no peek, pk_release carries other banks' releases at random. A peek may be granted
// only while pk_valid and pk_release are high, with no older op unissued, and at most PK_WAIT_MAX
// cycles after R.
// tb/rut_tb_collision.sv, bound to the macro, checks that a read at a write of its word
// returns the old word (doc/integration.rst, "Count-bank memory: read/write collision").
module rut_bank_tb;
  import rut_pkg::*;

  localparam int unsigned SET = 6;
  localparam int unsigned MAX_CYCLES = 400000;
  localparam int unsigned RD_WAIT_MAX = 9;
  localparam int unsigned PK_WAIT_MAX = 10;
  localparam int unsigned ISSUE_TO_WRITE = 3;

  typedef struct {
    op_t op;
    int enq_cyc;
    bit older;
  } pend_t;

  typedef struct {
    int cyc;
    int enq_cyc;
    logic [UNIT_W-1:0] unit;
    cnt_entry_t entry;
  } write_t;

  typedef struct {
    ev_t ev;
    int stale_cyc;
  } event_t;

  typedef struct {
    bit valid;
    bit known;
    logic [CAND_W-1:0] tag;
    cnt_entry_t entry;
  } rsp_t;

  logic clk;
  logic rst_n;
  logic [CNT_W-1:0] cap;
  logic [EPOCH_W-1:0] epoch_now;
  logic [ENQ_PER_CYCLE-1:0] enq_valid;
  op_t [ENQ_PER_CYCLE-1:0] enq_op;
  logic deq;
  logic rd_valid;
  logic [UNIT_W-1:0] rd_unit;
  logic [CAND_W-1:0] rd_tag;
  logic rd_ready;
  logic rd_rsp_valid;
  logic [CAND_W-1:0] rd_rsp_tag;
  cnt_entry_t rd_rsp_entry;
  logic pk_valid;
  logic [UNIT_W-1:0] pk_unit;
  logic pk_ready;
  logic pk_rsp_valid;
  cnt_entry_t pk_rsp_entry;
  logic pk_release;
  logic oc_valid;
  logic [UNIT_W-1:0] oc_unit;
  logic unlink_stale;
  logic ev_valid;
  ev_t ev;
  logic ev_pop;
  logic [MAMT_W-1:0] stat_underflow_units;
  rf_bist_t bist;
  bist_res_t bist_res;

  rut_bank dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .cap                  (cap),
    .epoch_now            (epoch_now),
    .enq_valid            (enq_valid),
    .enq_op               (enq_op),
    .deq                  (deq),
    .rd_valid             (rd_valid),
    .rd_unit              (rd_unit),
    .rd_tag               (rd_tag),
    .rd_ready             (rd_ready),
    .rd_rsp_valid         (rd_rsp_valid),
    .rd_rsp_tag           (rd_rsp_tag),
    .rd_rsp_entry         (rd_rsp_entry),
    .pk_valid             (pk_valid),
    .pk_unit              (pk_unit),
    .pk_ready             (pk_ready),
    .pk_rsp_valid         (pk_rsp_valid),
    .pk_rsp_entry         (pk_rsp_entry),
    .pk_release           (pk_release),
    .oc_valid             (oc_valid),
    .oc_unit              (oc_unit),
    .unlink_stale         (unlink_stale),
    .ev_valid             (ev_valid),
    .ev                   (ev),
    .ev_pop               (ev_pop),
    .stat_underflow_units (stat_underflow_units),
    .bist                 (bist),
    .bist_res             (bist_res)
  );

  // collision checker on the bank's macro
  bind fakeregfile_128x64 rut_tb_collision u_collision (
    .rclk      (rclk),
    .wclk      (wclk),
    .ren_in    (ren_in),
    .raddr_in  (raddr_in),
    .rdata_out (rdata_out),
    .wen_in    (wen_in),
    .waddr_in  (waddr_in),
    .wdata_in  (wdata_in),
    .wmask_in  (wmask_in),
    .index     (index)
  );

  // random numbers: xorshift64*, the same sequence in every simulator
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

  // reference model
  function automatic int unsigned band_of(input int unsigned count, input int unsigned divisor);
    longint unsigned quot;
    if (count >= divisor) begin
      return 31;
    end
    quot = (longint'(count) * 32) / divisor;
    return quot > 31 ? 31 : int'(quot);
  endfunction

  int unsigned model_count [int];
  int unsigned model_epoch [int];
  bit model_known [int];
  bit gen_known [int];
  logic [UNIT_W-1:0] units [SET];

  // bench state
  int cyc;
  int errors;
  int credits;
  pend_t pend_q [$];
  write_t write_q [$];
  event_t event_q [$];
  int unsigned stat_expect [int];
  bit stale_hist [int];
  rsp_t rd_expect;
  rsp_t pk_expect;
  int rd_wait;
  int pk_wait;
  int pk_first_cyc;
  int pk_release_cyc;
  int pk_up_left;
  int last_write_issue [int];
  int issue_cyc;
  int idle_cycles;
  int reset_until;
  op_t direct_q [$];
  bit direct_pair;
  bit last_unlink_stale;
  bit hold_check;
  bit prev_reset;
  ev_t hold_ev;

  // phase controls, set by the sequencer
  int enq_pct;
  int pair_pct;
  int rd_pct;
  int pk_pct;
  int pop_pct;
  int dec_pct;
  int open_pct;
  int close_pct;
  bit traffic;
  bit latency_mode;
  bit selector_mode;
  bit dirty_q;
  logic [UNIT_W-1:0] focus_unit;
  bit one_unit_mode;
  bit pop_en;

  // coverage
  int cov_fwd [4];
  int cov_half [3];
  int cov_read_fwd [3];
  int cov_underflow;
  int cov_move;
  int cov_sat;
  int cov_fifo_full;
  int cov_slot_stall;
  int cov_rd_urgent;
  int cov_pk_urgent;
  int cov_pk_marked;
  int cov_pk_held;
  int cov_single_hi;
  int cov_stale;
  int max_latency;
  int writes_seen;
  int events_seen;
  int reads_seen;

  task automatic fail(input string msg);
    errors++;
    $display("ERROR cycle %0d: %s", cyc, msg);
    if (errors >= 20) begin
      $display("BENCH FAIL (%0d errors)", errors);
      $fatal(1, "too many errors");
    end
  endtask

  function automatic logic [UNIT_W-1:0] pick_unit();
    int unsigned r;
    r = rnd(100);
    if (one_unit_mode) begin
      return r < 70 ? focus_unit : focus_unit ^ UNIT_W'(8);
    end
    if (r < 40) begin
      return focus_unit;
    end
    if (r < 60) begin
      return focus_unit ^ UNIT_W'(8);
    end
    return units[rnd(SET)];
  endfunction

  function automatic logic [CNT_W-1:0] pick_count();
    int unsigned r;
    longint unsigned value;
    longint unsigned k;
    r = rnd(100);
    if (r < 35) begin
      k = rnd(33);
      value = (k * cap + 31) / 32 + rnd(150);
      value = value > 4 ? value - 4 : 0;
    end else if (r < 55) begin
      value = rnd(cap + 1);
    end else if (r < 75) begin
      value = rnd(160);
    end else if (r < 85) begin
      value = cap + rnd(1 << CNT_W);
    end else begin
      value = rnd(1 << CNT_W);
    end
    return value >= (1 << CNT_W) ? CNT_W'((1 << CNT_W) - 1) : CNT_W'(value);
  endfunction

  function automatic op_t make_op();
    op_t op;
    logic [UNIT_W-1:0] unit;
    int unsigned r;
    unit = pick_unit();
    op.unit = unit;
    op.arg = CNT_W'(rnd(1 << CNT_W));
    op.epoch = EPOCH_W'(rnd(1 << EPOCH_W));
    op.use_epoch = chance(50);
    r = rnd(100);
    if (!gen_known.exists(unit)) begin
      op.kind = r < 85 ? OP_OPEN : OP_UNLINK;
    end else if (r < dec_pct) begin
      op.kind = OP_DEC;
    end else if (r < dec_pct + open_pct) begin
      op.kind = OP_OPEN;
    end else if (r < dec_pct + open_pct + close_pct) begin
      op.kind = OP_CLOSE;
    end else begin
      op.kind = OP_UNLINK;
    end
    case (op.kind)
      OP_DEC: op.arg = chance(3) ? '0 : CNT_W'(1 + rnd(124));
      OP_OPEN: op.arg = pick_count();
      default: op.arg = op.arg;
    endcase
    note_op(op);
    focus_unit = chance(70) ? unit : units[rnd(SET)];
    return op;
  endfunction

  function automatic void note_op(input op_t op);
    if (op.kind == OP_OPEN) begin
      gen_known[op.unit] = 1'b1;
    end
  endfunction

  function automatic op_t open_op(input logic [UNIT_W-1:0] unit);
    op_t op;
    op.kind = OP_OPEN;
    op.unit = unit;
    op.arg = pick_count();
    op.epoch = EPOCH_W'(rnd(1 << EPOCH_W));
    op.use_epoch = chance(50);
    return op;
  endfunction

  function automatic op_t unlink_op(input logic [UNIT_W-1:0] unit);
    op_t op;
    op.kind = OP_UNLINK;
    op.unit = unit;
    op.arg = '0;
    op.epoch = '0;
    op.use_epoch = 1'b0;
    return op;
  endfunction

  function automatic cnt_entry_t model_entry(input logic [UNIT_W-1:0] unit);
    cnt_entry_t entry;
    entry.count = CNT_W'(model_count[unit]);
    entry.epoch = EPOCH_W'(model_epoch[unit]);
    return entry;
  endfunction

  // apply the op that left S0 in the previous cycle; this cycle is its S1
  task automatic apply_op();
    pend_t pend;
    op_t op;
    int unsigned old_count;
    int unsigned new_count;
    int unsigned amount;
    int unsigned band_old;
    int unsigned band_new;
    event_t expect_event;
    write_t expect_write;
    logic [UNIT_W-1:0] unit;
    if (pend_q.size() == 0) begin
      fail("deq with no op in the queue");
      return;
    end
    pend = pend_q.pop_front();
    op = pend.op;
    unit = op.unit;
    issue_cyc = cyc - 1;
    if (issue_cyc < pend.enq_cyc + 1) begin
      fail($sformatf("op issued in cycle %0d, enqueued in cycle %0d", issue_cyc, pend.enq_cyc));
    end

    // forwarding coverage by issue distance
    if (op.kind != OP_UNLINK) begin
      if (last_write_issue.exists(unit) && issue_cyc - last_write_issue[unit] <= 3) begin
        cov_fwd[issue_cyc - last_write_issue[unit]]++;
      end
      if (last_write_issue.exists(unit ^ UNIT_W'(8)) && issue_cyc - last_write_issue[unit ^ UNIT_W'(8)] <= 2) begin
        cov_half[issue_cyc - last_write_issue[unit ^ UNIT_W'(8)]]++;
      end
      last_write_issue[unit] = issue_cyc;
    end

    // oc broadcast at S1
    if (oc_valid !== (op.kind == OP_OPEN || op.kind == OP_CLOSE)) begin
      fail($sformatf("oc_valid %b for op kind %0d", oc_valid, op.kind));
    end else if (oc_valid && oc_unit !== unit) begin
      fail($sformatf("oc_unit %0d, expected %0d", oc_unit, unit));
    end

    expect_event.ev.kind = ev_kind_e'(op.kind);
    expect_event.ev.unit = unit;
    expect_event.ev.band = '0;
    expect_event.ev.stale = 1'b0;
    expect_event.stale_cyc = -1;
    if (op.kind == OP_UNLINK) begin
      expect_event.stale_cyc = cyc + 1;
      event_q.push_back(expect_event);
      return;
    end

    if (!model_known.exists(unit) && op.kind != OP_OPEN) begin
      fail($sformatf("bench generated op %0d on unit %0d before its open", op.kind, unit));
      return;
    end
    old_count = model_known.exists(unit) ? model_count[unit] : 0;
    case (op.kind)
      OP_DEC: begin
        amount = int'(op.arg[MAMT_W-1:0]);
        new_count = old_count > amount ? old_count - amount : 0;
        if (amount > old_count - new_count) begin
          stat_expect[cyc + 2] = amount - (old_count - new_count);
          cov_underflow++;
        end
        model_count[unit] = new_count;
        band_old = band_of(old_count, cap);
        band_new = band_of(new_count, cap);
        if (band_old != band_new) begin
          expect_event.ev.band = BAND_W'(band_new);
          event_q.push_back(expect_event);
          cov_move++;
        end
      end
      OP_OPEN: begin
        new_count = op.arg;
        model_count[unit] = new_count;
        model_epoch[unit] = op.use_epoch ? op.epoch : epoch_now;
        model_known[unit] = 1'b1;
        expect_event.ev.band = BAND_W'(band_of(new_count, cap));
        event_q.push_back(expect_event);
        if (new_count >= cap) begin
          cov_sat++;
        end
      end
      default: begin
        model_count[unit] = 0;
        event_q.push_back(expect_event);
      end
    endcase

    expect_write.cyc = cyc + 1;
    expect_write.enq_cyc = pend.enq_cyc;
    expect_write.unit = unit;
    expect_write.entry = model_entry(unit);
    write_q.push_back(expect_write);
  endtask

  // one read's expected answer, after every op issued before it
  function automatic rsp_t snapshot(input logic [UNIT_W-1:0] unit, input logic [CAND_W-1:0] tag);
    rsp_t rsp;
    rsp.valid = 1'b1;
    rsp.known = model_known.exists(unit);
    rsp.tag = tag;
    rsp.entry = rsp.known ? model_entry(unit) : '0;
    if (last_write_issue.exists(unit) && cyc - last_write_issue[unit] <= 2) begin
      cov_read_fwd[cyc - last_write_issue[unit]]++;
    end
    return rsp;
  endfunction

  task automatic check_response(input string name, input rsp_t expect_rsp, input logic valid,
                                input logic [CAND_W-1:0] tag, input cnt_entry_t entry,
                                input bit check_tag);
    if (valid !== expect_rsp.valid) begin
      fail($sformatf("%s response valid %b, expected %b", name, valid, expect_rsp.valid));
    end else if (valid) begin
      reads_seen++;
      if (check_tag && tag !== expect_rsp.tag) begin
        fail($sformatf("%s tag %0d, expected %0d", name, tag, expect_rsp.tag));
      end
      if (expect_rsp.known && entry !== expect_rsp.entry) begin
        fail($sformatf("%s entry count %0d epoch %0d, expected %0d %0d", name, entry.count, entry.epoch,
                       expect_rsp.entry.count, expect_rsp.entry.epoch));
      end
    end
  endtask

  task automatic check_write();
    write_t expect_write;
    logic [63:0] mask;
    logic [ENTRY_W-1:0] data;
    if (write_q.size() != 0 && write_q[0].cyc < cyc) begin
      fail($sformatf("write for unit %0d due in cycle %0d missing", write_q[0].unit, write_q[0].cyc));
      void'(write_q.pop_front());
    end
    if (dut.u_ram.wen !== 1'b1) begin
      if (dut.u_ram.wen !== 1'b0) begin
        fail("macro write enable unknown");
      end
      if (write_q.size() != 0 && write_q[0].cyc == cyc) begin
        fail($sformatf("write for unit %0d missing", write_q[0].unit));
        void'(write_q.pop_front());
      end
      return;
    end
    if (write_q.size() == 0 || write_q[0].cyc != cyc) begin
      fail("unexpected macro write");
      return;
    end
    expect_write = write_q.pop_front();
    writes_seen++;
    mask = expect_write.unit[3] ? {{32{1'b1}}, 32'h0} : {32'h0, {32{1'b1}}};
    data = expect_write.unit[3] ? dut.u_ram.wdata[63:32] : dut.u_ram.wdata[31:0];
    if (dut.u_ram.waddr !== expect_write.unit[10:4] || dut.u_ram.wmask !== mask) begin
      fail($sformatf("write address %0d mask %h for unit %0d", dut.u_ram.waddr, dut.u_ram.wmask, expect_write.unit));
    end
    if (data !== expect_write.entry) begin
      fail($sformatf("write data %h for unit %0d, expected %h", data, expect_write.unit, expect_write.entry));
    end
    if (cyc - expect_write.enq_cyc > max_latency) begin
      max_latency = cyc - expect_write.enq_cyc;
    end
    if (latency_mode && cyc - expect_write.enq_cyc != ISSUE_TO_WRITE) begin
      fail($sformatf("enqueue to write %0d cycles, expected %0d", cyc - expect_write.enq_cyc, ISSUE_TO_WRITE));
    end
  endtask

  task automatic check_event();
    event_t expect_event;
    if (ev_valid !== 1'b1) begin
      if (ev_valid !== 1'b0) begin
        fail("ev_valid unknown");
      end
      return;
    end
    if (event_q.size() == 0) begin
      fail($sformatf("unexpected event kind %0d unit %0d", ev.kind, ev.unit));
      return;
    end
    if (!ev_pop) begin
      return;
    end
    expect_event = event_q.pop_front();
    events_seen++;
    if (expect_event.stale_cyc >= 0) begin
      expect_event.ev.stale = stale_hist[expect_event.stale_cyc];
      cov_stale += int'(expect_event.ev.stale);
      last_unlink_stale = ev.stale;
    end
    if (ev.kind != expect_event.ev.kind || ev.unit !== expect_event.ev.unit || ev.stale !== expect_event.ev.stale
        || ((ev.kind == EV_MOVE || ev.kind == EV_OPEN) && ev.band !== expect_event.ev.band)) begin
      fail($sformatf("event kind %0d unit %0d band %0d stale %b, expected %0d %0d %0d %b", ev.kind, ev.unit, ev.band,
                     ev.stale, expect_event.ev.kind, expect_event.ev.unit, expect_event.ev.band,
                     expect_event.ev.stale));
    end
  endtask

  task automatic clear_model();
    pend_q.delete();
    write_q.delete();
    event_q.delete();
    stat_expect.delete();
    model_count.delete();
    model_epoch.delete();
    model_known.delete();
    gen_known.delete();
    last_write_issue.delete();
    rd_expect = '{default: 0};
    pk_expect = '{default: 0};
    credits = QUEUE_DEPTH;
    rd_wait = 0;
    pk_wait = 0;
    pk_first_cyc = -1;
    pk_release_cyc = -1;
    pk_up_left = 0;
  endtask

  // clock
  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // watchdog
  initial begin
    #(longint'(MAX_CYCLES) * 10);
    $display("BENCH FAIL (watchdog at cycle %0d)", cyc);
    $fatal(1, "watchdog");
  end

  // cycle process: check this cycle's outputs against the model, then drive the next cycle
  always @(posedge clk) begin
    int unsigned n;
    op_t new_op [2];
    bit new_mark [2];
    bit pk_next;
    bit resetting;
    bit next_reset;

    resetting = rst_n !== 1'b1;
    next_reset = cyc + 1 < reset_until;
    stale_hist[cyc] = unlink_stale;

    if (resetting) begin
      clear_model();
      hold_check = 1'b0;
    end else begin
      // first cycle after a reset: every registered output idle
      if (prev_reset) begin
        if (deq !== 1'b0 || ev_valid !== 1'b0 || rd_rsp_valid !== 1'b0 || pk_rsp_valid !== 1'b0
            || oc_valid !== 1'b0 || stat_underflow_units !== '0 || dut.u_ram.wen !== 1'b0) begin
          fail("outputs active in the first cycle after reset");
        end
      end

      // responses of the reads granted in the previous cycle
      check_response("selector", rd_expect, rd_rsp_valid, rd_rsp_tag, rd_rsp_entry, 1'b1);
      check_response("peek", pk_expect, pk_rsp_valid, '0, pk_rsp_entry, 1'b0);
      rd_expect = '{default: 0};
      pk_expect = '{default: 0};

      // ops and writes
      if (deq === 1'b1) begin
        apply_op();
        idle_cycles = 0;
      end else begin
        if (deq !== 1'b0) begin
          fail("deq unknown");
        end
        if (oc_valid !== 1'b0) begin
          fail("oc_valid without an op at S1");
        end
        if (pend_q.size() != 0) begin
          idle_cycles++;
          if (idle_cycles > 2000) begin
            fail("no op issued for 2000 cycles");
            idle_cycles = 0;
          end
        end
      end
      check_write();
      if (stat_underflow_units !== MAMT_W'(stat_expect.exists(cyc) ? stat_expect[cyc] : 0)) begin
        fail($sformatf("underflow %0d, expected %0d", stat_underflow_units,
                       stat_expect.exists(cyc) ? stat_expect[cyc] : 0));
      end
      stat_expect.delete(cyc);

      // events: the head holds until popped
      if (hold_check && (ev_valid !== 1'b1 || ev !== hold_ev)) begin
        fail("event head changed without a pop");
      end
      check_event();
      hold_check = ev_valid === 1'b1 && !ev_pop;
      hold_ev = ev;

      // read grants
      if (rd_valid && rd_ready === 1'b1) begin
        rd_expect = snapshot(rd_unit, rd_tag);
        if (rd_wait + 1 > RD_WAIT_MAX) begin
          fail($sformatf("selector read waited %0d cycles", rd_wait + 1));
        end
        if (dut.rd_urgent) begin
          cov_rd_urgent++;
        end
        rd_wait = 0;
      end else if (rd_valid) begin
        rd_wait++;
      end
      if (pk_valid && pk_ready === 1'b1) begin
        pk_expect = snapshot(pk_unit, '0);
        if (pk_release_cyc < 0 || pk_release !== 1'b1) begin
          fail($sformatf("peek granted before its release (first cycle %0d)", pk_first_cyc));
        end else if (cyc - pk_release_cyc > PK_WAIT_MAX) begin
          fail($sformatf("peek granted %0d cycles after its release", cyc - pk_release_cyc));
        end
        foreach (pend_q[i]) begin
          if (pend_q[i].older) begin
            fail($sformatf("peek granted ahead of an older op of unit %0d enqueued in cycle %0d", pend_q[i].op.unit,
                           pend_q[i].enq_cyc));
            break;
          end
        end
        if (pk_release_cyc > pk_first_cyc + 2) begin
          cov_pk_held++;
        end
        if (dut.pk_urgent) begin
          cov_pk_urgent++;
        end
        pk_wait = 0;
        pk_release_cyc = -1;
      end else if (pk_valid) begin
        pk_wait++;
        if (pk_release_cyc < 0 && cyc >= pk_first_cyc + 2 && pk_up_left == 0 && chance(70)) begin
          pk_release_cyc = cyc;
          foreach (pend_q[i]) begin
            if (pend_q[i].older) begin
              pk_release_cyc = -1;
              break;
            end
          end
        end
      end else if (pk_ready === 1'b1) begin
        fail("peek granted without pk_valid");
      end
      if (rd_ready === 1'b1 && pk_ready === 1'b1) begin
        fail("two reads granted in one cycle");
      end
      if (dut.grant_op === 1'b1 && (rd_ready === 1'b1 || pk_ready === 1'b1)) begin
        fail("read and op granted in one cycle");
      end

      // coverage of stalls
      if (dut.ev_count_q == EVQ_DEPTH) begin
        cov_fifo_full++;
      end
      if (dut.head_valid && !dut.op_ok) begin
        cov_slot_stall++;
      end
    end
    prev_reset = resetting;

    // next cycle: reset, selector dirty bit or a random stale flag, epoch, pop
    rst_n <= !next_reset;
    if (selector_mode) begin
      if (oc_valid === 1'b1 && oc_unit == focus_unit) begin
        dirty_q = 1'b1;
      end
      unlink_stale <= dirty_q;
    end else begin
      unlink_stale <= chance(50);
    end
    if (chance(20)) begin
      epoch_now <= epoch_now + EPOCH_W'(1);
    end
    pop_en <= chance(pop_pct);

    // next cycle: directed or random enqueues within the credits
    if (deq === 1'b1 && !resetting) begin
      credits++;
    end
    n = 0;
    if (!next_reset && direct_q.size() != 0 && credits > 0) begin
      n = (direct_pair && direct_q.size() > 1 && credits > 1) ? 2 : 1;
      for (int i = 0; i < int'(n); i++) begin
        new_op[i] = direct_q.pop_front();
        note_op(new_op[i]);
      end
    end else if (!next_reset && direct_q.size() == 0 && traffic && credits > 0 && chance(enq_pct)) begin
      n = (credits > 1 && chance(pair_pct)) ? 2 : 1;
      for (int i = 0; i < int'(n); i++) begin
        new_op[i] = make_op();
      end
    end
    // older ops still upstream of a waiting peek arrive while pk_up_left is above 0
    if (!traffic || next_reset) begin
      pk_up_left = 0;
    end
    new_mark = '{default: 1'b0};
    for (int i = 0; i < int'(n); i++) begin
      if (pk_valid && pk_ready !== 1'b1 && pk_up_left > 0 && chance(60)) begin
        new_mark[i] = 1'b1;
        pk_up_left--;
        cov_pk_marked++;
      end
      pend_q.push_back('{op: new_op[i], enq_cyc: cyc + 1, older: new_mark[i]});
      credits--;
    end
    enq_valid <= '0;
    if (n == 2) begin
      enq_valid <= 2'b11;
      enq_op <= {new_op[1], new_op[0]};
    end else if (n == 1 && chance(10)) begin
      enq_valid <= 2'b10;
      enq_op[1] <= new_op[0];
      cov_single_hi++;
    end else if (n == 1) begin
      enq_valid <= 2'b01;
      enq_op[0] <= new_op[0];
    end

    // next cycle: read requests held until granted
    pk_next = pk_valid && pk_ready !== 1'b1;
    if (next_reset) begin
      rd_valid <= 1'b0;
      pk_valid <= 1'b0;
      pk_next = 1'b0;
    end else begin
      if (!rd_valid || rd_ready === 1'b1) begin
        rd_valid <= 1'b0;
        if (traffic && chance(rd_pct)) begin
          rd_valid <= 1'b1;
          rd_unit <= pick_unit();
          rd_tag <= CAND_W'(rnd(1 << CAND_W));
        end
      end
      if (!pk_valid || pk_ready === 1'b1) begin
        pk_valid <= 1'b0;
        if (traffic && chance(pk_pct)) begin
          // a new peek: every op in the queue or entering it in its first cycle is older
          pk_valid <= 1'b1;
          pk_unit <= pick_unit();
          pk_first_cyc = cyc + 1;
          pk_release_cyc = -1;
          pk_up_left = rnd(5);
          pk_next = 1'b1;
          foreach (pend_q[i]) begin
            pend_q[i].older = 1'b1;
          end
        end
      end
    end
    // release: registered, held from R to the grant; without a peek, other banks' releases
    if (pk_next && pk_valid) begin
      pk_release <= pk_release_cyc >= 0;
    end else if (pk_next) begin
      pk_release <= 1'b0;
    end else begin
      pk_release <= !next_reset && chance(20);
    end

    cyc++;
  end

  assign ev_pop = ev_valid && pop_en;

  // sequencer
  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic drain();
    traffic = 1'b0;
    pop_pct = 100;
    wait_cycles(2);
    while (direct_q.size() != 0 || pend_q.size() != 0 || write_q.size() != 0 || event_q.size() != 0 || rd_valid
           || pk_valid || rst_n !== 1'b1) begin
      wait_cycles(1);
    end
    wait_cycles(2 * BAND_W + 4);
  endtask

  task automatic set_mix(input int dec, input int open, input int close);
    dec_pct = dec;
    open_pct = open;
    close_pct = close;
  endtask

  task automatic run_phase(input string name, input int cycles);
    $display("phase %s: cap %0d, %0d cycles", name, cap, cycles);
    traffic = 1'b1;
    wait_cycles(cycles);
    drain();
  endtask

  task automatic apply_reset(input int cycles);
    reset_until = cyc + cycles;
    wait_cycles(cycles + 2);
  endtask

  task automatic open_all();
    traffic = 1'b0;
    direct_pair = chance(50);
    for (int i = 0; i < int'(SET); i++) begin
      direct_q.push_back(open_op(units[i]));
    end
    drain();
  endtask

  initial begin
    int unsigned seed;
    int unsigned bank;
    int unsigned throughput_ops;
    int caps [14];

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    rng_state = 64'h9E3779B97F4A7C15 ^ longint'(seed) * 64'hD1B54A32D192ED03;
    if (rng_state == 0) begin
      rng_state = 1;
    end
    $display("rut_bank_tb seed %0d", seed);

    // working set: two full words, one word of which only half is used, and one more unit
    bank = rnd(NUM_BANKS);
    units[0] = {WORD_W'(rnd(128)), 1'b0, 3'(bank)};
    units[1] = units[0] ^ UNIT_W'(8);
    units[2] = {units[0][10:4] ^ WORD_W'(1 + rnd(127)), 1'b1, 3'(bank)};
    units[3] = units[2] ^ UNIT_W'(8);
    units[4] = {units[0][10:4] ^ units[2][10:4] ^ WORD_W'(85), 1'b0, 3'(bank)};
    units[5] = {units[4][10:4] ^ WORD_W'(1 + rnd(127)), 1'b1, 3'(bank)};
    if (units[5][10:4] == units[0][10:4] || units[5][10:4] == units[2][10:4]) begin
      units[5][10:4] = units[5][10:4] ^ WORD_W'(64);
    end

    cyc = 0;
    errors = 0;
    rst_n = 1'b0;
    reset_until = 4;
    prev_reset = 1'b1;
    direct_pair = 1'b0;
    cap = CAP_RESET;
    epoch_now = EPOCH_W'(rnd(1 << EPOCH_W));
    enq_valid = '0;
    enq_op = '0;
    rd_valid = 1'b0;
    rd_unit = '0;
    rd_tag = '0;
    pk_valid = 1'b0;
    pk_unit = '0;
    pk_release = 1'b0;
    unlink_stale = 1'b0;
    bist = '0;
    pop_en = 1'b0;
    traffic = 1'b0;
    latency_mode = 1'b0;
    selector_mode = 1'b0;
    dirty_q = 1'b0;
    one_unit_mode = 1'b0;
    focus_unit = units[0];
    enq_pct = 50;
    pair_pct = 30;
    rd_pct = 20;
    pk_pct = 10;
    pop_pct = 100;
    set_mix(60, 15, 10);
    max_latency = 0;
    idle_cycles = 0;
    clear_model();
    wait_cycles(6);

    // open the working set
    open_all();

    // isolated ops: enqueue to write is exactly 3 cycles (6 from port acceptance)
    $display("phase latency");
    latency_mode = 1'b1;
    set_mix(70, 10, 10);
    direct_pair = 1'b0;
    for (int i = 0; i < 60; i++) begin
      direct_q.push_back(make_op());
      wait_cycles(12);
    end
    drain();
    latency_mode = 1'b0;

    // open then unlink of one unit: the selector's dirty bit must be seen by the unlink
    $display("phase stale");
    selector_mode = 1'b1;
    direct_pair = 1'b1;
    for (int i = 0; i < 20; i++) begin
      dirty_q = 1'b0;
      focus_unit = units[rnd(SET)];
      direct_q.push_back(unlink_op(focus_unit));
      direct_q.push_back(open_op(focus_unit));
      drain();
      if (last_unlink_stale) begin
        fail("unlink ahead of an open saw the open");
      end
      dirty_q = 1'b0;
      direct_q.push_back(open_op(focus_unit));
      direct_q.push_back(unlink_op(focus_unit));
      drain();
      if (!last_unlink_stale) begin
        fail("unlink right behind an open missed the open");
      end
    end
    selector_mode = 1'b0;

    // random traffic over several capacities
    caps[0] = CAP_RESET;
    caps[1] = 1;
    caps[2] = 2;
    caps[3] = 31;
    caps[4] = 32;
    caps[5] = 33;
    caps[6] = 100;
    caps[7] = 4064;
    caps[8] = 4065;
    caps[9] = 5000;
    caps[10] = (1 << CNT_W) - 1;
    caps[11] = 1 + rnd((1 << CNT_W) - 1);
    caps[12] = 1 + rnd(20000);
    caps[13] = 300;
    for (int i = 0; i < 14; i++) begin
      cap = CNT_W'(caps[i]);
      open_all();
      enq_pct = 20 + rnd(81);
      pair_pct = rnd(60);
      rd_pct = rnd(50);
      pk_pct = rnd(30);
      pop_pct = 10 + rnd(91);
      set_mix(55 + rnd(20), 10, 8);
      run_phase("random", 1500);
    end

    // event FIFO pressure: the bank stalls, reads go on
    cap = CAP_RESET;
    open_all();
    enq_pct = 90;
    pair_pct = 50;
    rd_pct = 40;
    pk_pct = 20;
    pop_pct = 4;
    set_mix(30, 25, 20);
    run_phase("event back-pressure", 3000);

    // reads against a full queue: urgency
    cap = 5000;
    open_all();
    enq_pct = 100;
    pair_pct = 80;
    rd_pct = 100;
    pk_pct = 100;
    pop_pct = 100;
    set_mix(90, 5, 2);
    run_phase("read urgency", 2000);

    // throughput: one op a cycle, also on one unit back to back
    cap = CAP_RESET;
    open_all();
    set_mix(100, 0, 0);
    focus_unit = units[0];
    one_unit_mode = 1'b1;
    enq_pct = 100;
    pair_pct = 100;
    rd_pct = 0;
    pk_pct = 0;
    traffic = 1'b1;
    wait_cycles(40);
    throughput_ops = 0;
    repeat (1000) begin
      @(posedge clk);
      throughput_ops += int'(deq === 1'b1);
    end
    $display("phase throughput: %0d ops in 1000 cycles", throughput_ops);
    if (throughput_ops != 1000) begin
      fail($sformatf("throughput %0d ops in 1000 cycles, expected 1000", throughput_ops));
    end
    one_unit_mode = 1'b0;
    drain();

    // resets in mid-traffic, then traffic from the first cycle after
    for (int i = 0; i < 6; i++) begin
      cap = CNT_W'(caps[rnd(14)]);
      open_all();
      enq_pct = 80;
      pair_pct = 40;
      rd_pct = 40;
      pk_pct = 20;
      pop_pct = 30 + rnd(70);
      set_mix(60, 15, 10);
      traffic = 1'b1;
      wait_cycles(50 + rnd(200));
      apply_reset(1 + rnd(3));
      wait_cycles(300);
      drain();
    end

    // reads only
    enq_pct = 0;
    rd_pct = 100;
    pk_pct = 100;
    run_phase("reads only", 200);

    // results
    $display("writes %0d, events %0d, read responses %0d, max enqueue-to-write %0d cycles", writes_seen,
             events_seen, reads_seen, max_latency);
    $display("forward distance 1/2/3: %0d %0d %0d, other half 1/2: %0d %0d, read after write 1/2: %0d %0d",
             cov_fwd[1], cov_fwd[2], cov_fwd[3], cov_half[1], cov_half[2], cov_read_fwd[1], cov_read_fwd[2]);
    $display("underflows %0d, moves %0d, saturated opens %0d, stale unlinks %0d, FIFO-full cycles %0d, slot stalls %0d",
             cov_underflow, cov_move, cov_sat, cov_stale, cov_fifo_full, cov_slot_stall);
    $display("urgent reads %0d selector, %0d peek; single enqueues on index 1: %0d", cov_rd_urgent, cov_pk_urgent,
             cov_single_hi);
    $display("peek barrier: %0d older ops enqueued behind a peek's first cycle, %0d peeks held past their third cycle",
             cov_pk_marked, cov_pk_held);
    $display("read/write collisions %0d, %0d with both half-words known; old word returned: %0d whole, %0d partly known; errors %0d",
             dut.u_ram.u_macro.u_collision.coll, dut.u_ram.u_macro.u_collision.coll_full,
             dut.u_ram.u_macro.u_collision.full, dut.u_ram.u_macro.u_collision.part,
             dut.u_ram.u_macro.u_collision.errors);
    if (dut.u_ram.u_macro.u_collision.errors != 0) begin
      fail($sformatf("%0d collisions returned other than the old word", dut.u_ram.u_macro.u_collision.errors));
    end
    if (dut.u_ram.u_macro.u_collision.coll_full == 0) begin
      fail("coverage hole: no read/write collision with both half-words known");
    end
    if (cov_fwd[1] == 0 || cov_fwd[2] == 0 || cov_fwd[3] == 0 || cov_half[1] == 0 || cov_half[2] == 0
        || cov_read_fwd[1] == 0 || cov_read_fwd[2] == 0 || cov_underflow == 0 || cov_move == 0 || cov_sat == 0
        || cov_stale == 0 || cov_fifo_full == 0 || cov_slot_stall == 0 || cov_rd_urgent == 0
        || cov_pk_urgent == 0 || cov_single_hi == 0 || cov_pk_marked == 0 || cov_pk_held == 0) begin
      fail("coverage hole");
    end
    if (pend_q.size() != 0 || write_q.size() != 0 || event_q.size() != 0 || ev_valid !== 1'b0) begin
      fail("bench ended with work outstanding");
    end
    if (errors != 0) begin
      $display("BENCH FAIL (%0d errors)", errors);
      $fatal(1, "errors");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
