// Unit bench of rut_links: eight event FIFOs and a list reference model, lists checked through the peek port.
module rut_links_tb;
  import rut_pkg::*;

  localparam int unsigned WATCHDOG_CYCLES = 600000;
  localparam int unsigned PEEK_LIMIT = 24;
  localparam int unsigned DRAIN_CYCLES = 40;
  localparam int unsigned POOL = 40;

  logic clk = 1'b0;
  logic rst_n;

  always #5 clk = ~clk;

  // DUT ports
  logic [NUM_BANKS-1:0] ev_valid;
  ev_t [NUM_BANKS-1:0] ev;
  logic [NUM_BANKS-1:0] ev_pop;
  logic unl_rsp_valid;
  unl_status_e unl_rsp_status;
  logic [NUM_BANDS-1:0] band_nonempty;
  logic [NUM_BANDS-1:0][UNIT_W-1:0] band_head;
  logic [NUM_BANDS-1:0][OCC_W-1:0] band_occ;
  logic init_done;
  logic fatal;
  logic pk_valid;
  logic [UNIT_W-1:0] pk_unit;
  logic pk_ready;
  logic pk_rsp_valid;
  link_entry_t pk_rsp_entry;
  logic [1:0] pk_rsp_ecc;
  logic stat_move;
  logic stat_ecc_corr;
  logic stat_ecc_uncorr;
  logic stat_reopen;
  logic stat_ev_dropped;
  lk_bist_t bist;
  bist_res_t bist_res;

  rut_links dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .ev_valid        (ev_valid),
    .ev              (ev),
    .ev_pop          (ev_pop),
    .unl_rsp_valid   (unl_rsp_valid),
    .unl_rsp_status  (unl_rsp_status),
    .band_nonempty   (band_nonempty),
    .band_head       (band_head),
    .band_occ        (band_occ),
    .init_done       (init_done),
    .fatal           (fatal),
    .pk_valid        (pk_valid),
    .pk_unit         (pk_unit),
    .pk_ready        (pk_ready),
    .pk_rsp_valid    (pk_rsp_valid),
    .pk_rsp_entry    (pk_rsp_entry),
    .pk_rsp_ecc      (pk_rsp_ecc),
    .stat_move       (stat_move),
    .stat_ecc_corr   (stat_ecc_corr),
    .stat_ecc_uncorr (stat_ecc_uncorr),
    .stat_reopen     (stat_reopen),
    .stat_ev_dropped (stat_ev_dropped),
    .bist            (bist),
    .bist_res        (bist_res)
  );

  // failure and watchdog
  int unsigned cycle;

  task automatic fail(input string msg);
    $display("BENCH FAIL: %s (cycle %0d)", msg, cycle);
    $error("%s", msg);
    $finish;
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle >= WATCHDOG_CYCLES) begin
      fail("watchdog");
    end
  end

  // seeded generator
  int unsigned rng_state;

  function automatic int unsigned rnd();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int unsigned below(input int unsigned n);
    return rnd() % n;
  endfunction

  // reference model
  logic [UNIT_W-1:0] m_prev [NUM_UNITS];
  logic [UNIT_W-1:0] m_next [NUM_UNITS];
  logic [BAND_W-1:0] m_band [NUM_UNITS];
  unit_state_e m_state [NUM_UNITS];
  int m_flip [NUM_UNITS];
  logic [UNIT_W-1:0] m_head [NUM_BANDS];
  logic [UNIT_W-1:0] m_tail [NUM_BANDS];
  int m_occ [NUM_BANDS];
  bit m_fatal;
  int m_moves;
  int m_reopens;
  int m_dropped;
  int m_corr;
  int m_uncorr;
  unl_status_e m_answers [$];

  function automatic void model_reset();
    for (int u = 0; u < NUM_UNITS; u++) begin
      m_prev[u] = UNIT_W'(u);
      m_next[u] = UNIT_W'(u);
      m_band[u] = '0;
      m_state[u] = ST_FREE;
      m_flip[u] = 0;
    end
    for (int b = 0; b < NUM_BANDS; b++) begin
      m_head[b] = '0;
      m_tail[b] = '0;
      m_occ[b] = 0;
    end
    m_fatal = 1'b0;
    m_moves = 0;
    m_reopens = 0;
    m_dropped = 0;
    m_corr = 0;
    m_uncorr = 0;
    m_answers.delete();
  endfunction

  // one read of the op: 1 when the entry is uncorrectable
  function automatic bit model_read(input int u);
    if (m_flip[u] == 2) begin
      m_uncorr++;
      return 1'b1;
    end
    if (m_flip[u] == 1) begin
      m_corr++;
    end
    return 1'b0;
  endfunction

  function automatic void model_apply(input ev_t e);
    int u;
    int b;
    int a;
    int p;
    int n;
    int t;
    bit listed;
    bit same;
    bit head;
    bit tail;
    bit do_unlink;
    bit do_append;
    bit bad;
    int reads [$];

    if (m_fatal) begin
      m_dropped++;
      if (e.kind == EV_UNLINK) begin
        m_answers.push_back(UNL_ERROR);
      end
      return;
    end
    if (e.kind == EV_UNLINK && e.stale) begin
      m_answers.push_back(UNL_STALE);
      return;
    end

    u = int'(e.unit);
    b = int'(e.band);
    bad = model_read(u);
    reads.push_back(u);
    listed = (m_state[u] == ST_LISTED);
    a = int'(m_band[u]);
    same = (a == b);
    head = (int'(m_prev[u]) == u);
    tail = (int'(m_next[u]) == u);
    p = int'(m_prev[u]);
    n = int'(m_next[u]);
    t = int'(m_tail[b]);
    case (e.kind)
      EV_OPEN: begin
        do_unlink = listed && !same;
        do_append = !(listed && same);
      end
      EV_MOVE: begin
        do_unlink = listed && !same;
        do_append = listed && !same;
      end
      default: begin
        do_unlink = listed;
        do_append = 1'b0;
      end
    endcase
    if (!bad && do_unlink && !head) begin
      bad = model_read(p);
      reads.push_back(p);
    end
    if (!bad && do_unlink && !tail) begin
      bad = model_read(n);
      reads.push_back(n);
    end
    if (!bad && do_append && m_occ[b] > 0) begin
      bad = model_read(t);
      reads.push_back(t);
    end
    if (bad) begin
      m_fatal = 1'b1;
      m_dropped++;
      if (e.kind == EV_UNLINK) begin
        m_answers.push_back(UNL_ERROR);
      end
      return;
    end

    // list changes
    if (do_unlink) begin
      if (!head) begin
        m_next[p] = tail ? UNIT_W'(p) : UNIT_W'(n);
      end
      if (!tail) begin
        m_prev[n] = head ? UNIT_W'(n) : UNIT_W'(p);
      end
      if (head && !tail) begin
        m_head[a] = UNIT_W'(n);
      end
      if (tail && !head) begin
        m_tail[a] = UNIT_W'(p);
      end
      m_occ[a]--;
      m_prev[u] = UNIT_W'(u);
      m_next[u] = UNIT_W'(u);
    end
    if (do_append) begin
      if (m_occ[b] > 0) begin
        m_next[t] = UNIT_W'(u);
        m_prev[u] = UNIT_W'(t);
      end else begin
        m_head[b] = UNIT_W'(u);
        m_prev[u] = UNIT_W'(u);
      end
      m_next[u] = UNIT_W'(u);
      m_tail[b] = UNIT_W'(u);
      m_band[u] = BAND_W'(b);
      m_occ[b]++;
      m_state[u] = ST_LISTED;
    end else if (e.kind == EV_CLOSE) begin
      m_state[u] = ST_FREE;
    end else if (do_unlink) begin
      m_state[u] = ST_RECLAIMING;
    end

    if (e.kind == EV_OPEN && listed) begin
      m_reopens++;
    end
    if (e.kind == EV_MOVE && do_unlink) begin
      m_moves++;
    end
    if (e.kind == EV_UNLINK) begin
      m_answers.push_back(listed ? UNL_OK : UNL_STALE);
    end
    foreach (reads[i]) begin
      if (m_flip[reads[i]] == 1) begin
        m_flip[reads[i]] = 0;
      end
    end
  endfunction

  // event FIFOs, popped in the DUT's order, which is the order the model applies
  ev_t fifo [NUM_BANKS][$];
  int passed_over [NUM_BANKS];

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      // round robin: a waiting bank sees at most seven pops of other banks
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (ev_pop[b]) begin
          passed_over[b] = 0;
        end else if (ev_valid[b] && ev_pop != '0) begin
          passed_over[b]++;
          if (passed_over[b] > NUM_BANKS - 1) begin
            fail($sformatf("FIFO %0d passed over %0d times", b, passed_over[b]));
          end
        end
      end
      if (ev_pop != '0 && !init_done) begin
        fail("pop before init_done");
      end
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (ev_pop[b]) begin
          if (!ev_valid[b] || fifo[b].size() == 0) begin
            fail($sformatf("pop of empty FIFO %0d", b));
          end
          if ((ev_pop & (ev_pop - 1'b1)) != '0) begin
            fail("two pops in one cycle");
          end
          model_apply(fifo[b].pop_front());
        end
      end
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      ev_valid[b] <= (fifo[b].size() != 0);
      ev[b] <= (fifo[b].size() != 0) ? fifo[b][0] : '0;
    end
  end

  // answers and pulses
  int c_moves;
  int c_reopens;
  int c_dropped;
  int c_corr;
  int c_uncorr;
  int c_answers;

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      if (unl_rsp_valid) begin
        if (m_answers.size() == 0) begin
          fail("unlink answer without unlink");
        end else begin
          if (unl_rsp_status != m_answers[0]) begin
            fail($sformatf("unlink answer %0d, expected %0d", unl_rsp_status, m_answers[0]));
          end
          void'(m_answers.pop_front());
        end
        c_answers++;
      end
      c_moves += int'(stat_move);
      c_reopens += int'(stat_reopen);
      c_dropped += int'(stat_ev_dropped);
      c_corr += int'(stat_ecc_corr);
      c_uncorr += int'(stat_ecc_uncorr);
    end
  end

  // peek handshake: one answer for each transfer
  int peeks_open;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      peeks_open = 0;
    end else begin
      if (pk_rsp_valid) begin
        if (peeks_open == 0) begin
          fail("peek answer without a peek");
        end
        peeks_open--;
      end
      if (pk_ready) begin
        if (!pk_valid) begin
          fail("pk_ready without pk_valid");
        end
        peeks_open++;
      end
    end
  end

  // macro accesses, for the cycle counts per op
  int c_access;
  bit mark_access;
  int marked_cycle;
  int last_access_cycle;

  always @(posedge clk) begin
    if (rst_n === 1'b1 && dut.ram_ce) begin
      if (mark_access) begin
        marked_cycle = int'(cycle);
        mark_access = 1'b0;
      end
      c_access++;
      last_access_cycle = int'(cycle);
    end
  end

  // bench steps
  task automatic push(input ev_kind_e kind, input int unit, input int band, input bit stale);
    ev_t e;
    int b;
    e.kind = kind;
    e.unit = UNIT_W'(unit);
    e.band = BAND_W'(band);
    e.stale = stale;
    b = unit % NUM_BANKS;
    while (fifo[b].size() >= EVQ_DEPTH) begin
      @(negedge clk);
    end
    fifo[b].push_back(e);
  endtask

  task automatic drain();
    bit empty;
    do begin
      @(negedge clk);
      empty = (ev_valid == '0);
      for (int b = 0; b < NUM_BANKS; b++) begin
        empty = empty && (fifo[b].size() == 0);
      end
    end while (!empty);
    repeat (DRAIN_CYCLES) @(negedge clk);
    if (m_answers.size() != 0) begin
      fail("unlink left unanswered");
    end
  endtask

  // events pushed while the entries are written after reset
  ev_t early_events [$];

  task automatic do_reset();
    int waited;
    rst_n = 1'b0;
    pk_valid = 1'b0;
    pk_unit = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      fifo[b].delete();
      passed_over[b] = 0;
    end
    repeat (4) @(negedge clk);
    model_reset();
    c_moves = 0;
    c_reopens = 0;
    c_dropped = 0;
    c_corr = 0;
    c_uncorr = 0;
    rst_n = 1'b1;
    foreach (early_events[i]) begin
      push(early_events[i].kind, int'(early_events[i].unit), int'(early_events[i].band), early_events[i].stale);
    end
    early_events.delete();
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
      if (waited > NUM_UNITS) begin
        fail("init_done late");
      end
    end while (!init_done);
    if (waited != NUM_UNITS) begin
      fail($sformatf("init_done after %0d cycles", waited));
    end
    check_known();
  endtask

  // four-state: no control output or table field unknown once the entries are written
  task automatic check_known();
    if ($isunknown({ev_pop, unl_rsp_valid, unl_rsp_status, band_nonempty, band_occ, init_done, fatal, pk_ready, pk_rsp_valid,
                    stat_move, stat_ecc_corr, stat_ecc_uncorr, stat_reopen, stat_ev_dropped, bist_res})) begin
      fail($sformatf("unknown output after reset: pop %b answer %b %b table %b %b status %b %b peek %b %b pulses %b%b%b%b%b bist %b",
                     ev_pop, unl_rsp_valid, unl_rsp_status, band_nonempty, |band_occ, init_done, fatal, pk_ready, pk_rsp_valid,
                     stat_move, stat_ecc_corr, stat_ecc_uncorr, stat_reopen, stat_ev_dropped, bist_res.fail));
    end
  endtask

  // flips stored in the entry of the last peek before it was read
  int last_flips;

  task automatic peek(input int unit, output link_entry_t entry, output logic [1:0] ecc);
    int waited;
    pk_unit = UNIT_W'(unit);
    pk_valid = 1'b1;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
      if (waited > PEEK_LIMIT) begin
        fail($sformatf("peek of %0d waited %0d cycles", unit, waited));
      end
    end while (!pk_ready);
    @(negedge clk);
    pk_valid = 1'b0;
    while (!pk_rsp_valid) begin
      @(negedge clk);
    end
    entry = pk_rsp_entry;
    ecc = pk_rsp_ecc;
    // a peek counts and writes back a single-bit correction, as any list read does
    last_flips = m_flip[unit];
    if (ecc == 2'b01 && !m_fatal) begin
      m_corr++;
      m_flip[unit] = 0;
    end
  endtask

  // the code from its definition: the 35 weight-3 columns of 7 bits in ascending order less 0x07, 0x38 and 0x43
  logic [6:0] code_column [ENTRY_W];

  function automatic void code_build();
    int k;
    k = 0;
    for (int c = 1; c < 128; c++) begin
      if ($countones(c) == 3 && c != 'h07 && c != 'h38 && c != 'h43) begin
        code_column[k] = 7'(c);
        k++;
      end
    end
  endfunction

  function automatic logic [6:0] code_check(input logic [ENTRY_W-1:0] data);
    logic [6:0] check;
    check = '0;
    for (int i = 0; i < ENTRY_W; i++) begin
      if (data[i]) begin
        check = check ^ code_column[i];
      end
    end
    return check;
  endfunction

  // stored word of a clean entry: model data and check bits
  task automatic check_raw(input int u);
    logic [LINK_W-1:0] word;
    link_entry_t want;
    // a peek's write-back of a corrected entry lands at the end of its answer cycle
    repeat (4) @(negedge clk);
    word = dut.u_ram.u_macro.mem[u];
    want.prev = m_prev[u];
    want.next = m_next[u];
    want.band = m_band[u];
    want.state = m_state[u];
    want.rsvd = '0;
    if (word !== {code_check(want), want}) begin
      fail($sformatf("unit %0d: stored word %h, expected %h", u, word, {code_check(want), want}));
    end
  endtask

  task automatic check_entry(input int u);
    link_entry_t e;
    logic [1:0] ecc;
    logic [1:0] want;
    int flips;
    flips = m_flip[u];
    if (flips == 0) begin
      check_raw(u);
    end
    peek(u, e, ecc);
    want = (flips == 2) ? 2'b10 : ((flips == 1) ? 2'b01 : 2'b00);
    if (ecc !== want) begin
      fail($sformatf("unit %0d: ecc %b, expected %b", u, ecc, want));
    end
    if (flips != 2) begin
      if (e.prev !== m_prev[u] || e.next !== m_next[u] || e.band !== m_band[u] || e.state !== m_state[u] || e.rsvd !== 3'b000) begin
        fail($sformatf("unit %0d: entry p%0d n%0d b%0d s%0d, expected p%0d n%0d b%0d s%0d",
                       u, e.prev, e.next, e.band, e.state, m_prev[u], m_next[u], m_band[u], m_state[u]));
      end
    end
  endtask

  task automatic check_table();
    for (int b = 0; b < NUM_BANDS; b++) begin
      if (band_nonempty[b] !== (m_occ[b] != 0)) begin
        fail($sformatf("band %0d non-empty %b, occupancy %0d", b, band_nonempty[b], m_occ[b]));
      end
      if (band_occ[b] !== OCC_W'(m_occ[b])) begin
        fail($sformatf("band %0d occupancy %0d, expected %0d", b, band_occ[b], m_occ[b]));
      end
      if (m_occ[b] != 0 && band_head[b] !== m_head[b]) begin
        fail($sformatf("band %0d head %0d, expected %0d", b, band_head[b], m_head[b]));
      end
    end
    if (fatal !== m_fatal) begin
      fail($sformatf("fatal %b, expected %b", fatal, m_fatal));
    end
  endtask

  task automatic check_counts();
    if (c_moves != m_moves || c_reopens != m_reopens || c_dropped != m_dropped || c_corr != m_corr || c_uncorr != m_uncorr) begin
      fail($sformatf("pulses move %0d reopen %0d dropped %0d corr %0d uncorr %0d, expected %0d %0d %0d %0d %0d",
                     c_moves, c_reopens, c_dropped, c_corr, c_uncorr, m_moves, m_reopens, m_dropped, m_corr, m_uncorr));
    end
  endtask

  // walk one band from the exported head through peeked next pointers
  task automatic walk_band(input int b);
    link_entry_t e;
    logic [1:0] ecc;
    int u;
    int want;
    int prev;
    int count;
    if (m_occ[b] == 0) begin
      return;
    end
    u = int'(band_head[b]);
    want = int'(m_head[b]);
    prev = u;
    count = 0;
    forever begin
      if (u != want) begin
        fail($sformatf("band %0d position %0d: unit %0d, expected %0d", b, count, u, want));
      end
      peek(u, e, ecc);
      if (last_flips != 2 && ecc !== ((last_flips == 1) ? 2'b01 : 2'b00)) begin
        fail($sformatf("unit %0d: ecc %b with %0d flips stored", u, ecc, last_flips));
      end
      if (last_flips == 2) begin
        if (ecc !== 2'b10) begin
          fail($sformatf("unit %0d: ecc %b, expected 10", u, ecc));
        end
        e.prev = m_prev[u];
        e.next = m_next[u];
        e.band = m_band[u];
        e.state = m_state[u];
      end
      if (int'(e.prev) != prev || int'(e.band) != b || e.state != ST_LISTED) begin
        fail($sformatf("band %0d unit %0d: prev %0d band %0d state %0d", b, u, e.prev, e.band, e.state));
      end
      count++;
      if (int'(e.next) == u) begin
        break;
      end
      if (count >= m_occ[b]) begin
        fail($sformatf("band %0d longer than %0d", b, m_occ[b]));
      end
      prev = u;
      u = int'(e.next);
      want = int'(m_next[want]);
    end
    if (count != m_occ[b] || u != int'(m_tail[b])) begin
      fail($sformatf("band %0d: %0d units ending at %0d, expected %0d ending at %0d", b, count, u, m_occ[b], m_tail[b]));
    end
  endtask

  task automatic checkpoint(input int units [$]);
    drain();
    check_table();
    check_counts();
    for (int b = 0; b < NUM_BANDS; b++) begin
      walk_band(b);
    end
    foreach (units[i]) begin
      check_entry(units[i]);
    end
  endtask

  task automatic check_all_units();
    for (int u = 0; u < NUM_UNITS; u++) begin
      check_entry(u);
    end
  endtask

  // the model's list of a band against an explicit order
  task automatic expect_list(input int b, input int units [$]);
    int u;
    if (m_occ[b] != units.size()) begin
      fail($sformatf("model band %0d holds %0d units, expected %0d", b, m_occ[b], units.size()));
    end
    u = int'(m_head[b]);
    foreach (units[i]) begin
      if (u != units[i] || m_state[u] != ST_LISTED) begin
        fail($sformatf("model band %0d position %0d: %0d, expected %0d", b, i, u, units[i]));
      end
      u = int'(m_next[u]);
    end
  endtask

  // open units one at a time, so the list holds them in this order
  task automatic open_list(input int b, input int units [$]);
    foreach (units[i]) begin
      push(EV_OPEN, units[i], b, 1'b0);
      drain();
    end
  endtask

  task automatic expect_empty(input int b);
    if (m_occ[b] != 0) begin
      fail($sformatf("model band %0d holds %0d units, expected none", b, m_occ[b]));
    end
  endtask

  task automatic expect_state(input int u, input unit_state_e state);
    if (m_state[u] != state) begin
      fail($sformatf("model unit %0d state %0d, expected %0d", u, m_state[u], state));
    end
  endtask

  // flip stored bits while the macro is idle; the model applies the flip at its next edge
  task automatic flip(input int u, input int bit_a, input int bit_b);
    logic [LINK_W-1:0] mask;
    mask = '0;
    mask[bit_a] = 1'b1;
    if (bit_b >= 0) begin
      mask[bit_b] = 1'b1;
    end
    @(negedge clk);
    rut_fault_pkg::flip_addr = u;
    rut_fault_pkg::flip_mask = mask;
    rut_fault_pkg::flip_seq = rut_fault_pkg::flip_seq + 1;
    repeat (2) @(negedge clk);
    m_flip[u] = (bit_b >= 0) ? 2 : 1;
  endtask

  // one event alone: macro accesses it takes
  task automatic timed(input string name, input ev_kind_e kind, input int unit, input int band, input bit stale, input int want);
    int count_start;
    drain();
    count_start = c_access;
    push(kind, unit, band, stale);
    drain();
    $display("macro cycles %0d: %s", c_access - count_start, name);
    if (c_access - count_start != want) begin
      fail($sformatf("%s took %0d macro cycles, expected %0d", name, c_access - count_start, want));
    end
  endtask

  // directed cases
  task automatic directed();
    int q [$];
    int start;
    int span;
    link_entry_t e;
    logic [1:0] ecc;

    // append to an empty band, then behind it
    timed("append, empty band", EV_OPEN, 10, 3, 1'b0, 2);
    timed("append, non-empty band", EV_OPEN, 21, 3, 1'b0, 4);
    open_list(3, '{32, 43});
    expect_list(3, '{10, 21, 32, 43});
    checkpoint('{10, 21, 32, 43});

    // moves of middle, head and tail, and of a lone unit
    timed("move middle", EV_MOVE, 21, 5, 1'b0, 6);
    expect_list(3, '{10, 32, 43});
    expect_list(5, '{21});
    timed("move head", EV_MOVE, 10, 5, 1'b0, 6);
    timed("move tail", EV_MOVE, 43, 5, 1'b0, 6);
    expect_list(3, '{32});
    expect_list(5, '{21, 10, 43});
    timed("move lone unit, empty band", EV_MOVE, 32, 7, 1'b0, 2);
    expect_empty(3);
    timed("move lone unit", EV_MOVE, 32, 5, 1'b0, 4);
    expect_empty(7);
    expect_list(5, '{21, 10, 43, 32});
    checkpoint('{10, 21, 32, 43});
    open_list(9, '{54, 65});
    timed("move middle to tail", EV_MOVE, 10, 9, 1'b0, 8);
    expect_list(5, '{21, 43, 32});
    expect_list(9, '{54, 65, 10});

    // moves that change nothing
    timed("move, same band", EV_MOVE, 21, 5, 1'b0, 1);
    timed("move, free unit", EV_MOVE, 76, 5, 1'b0, 1);
    expect_state(76, ST_FREE);
    checkpoint('{10, 21, 32, 43, 54, 65, 76});

    // closes: listed, free, reclaiming
    timed("close middle", EV_CLOSE, 43, 0, 1'b0, 6);
    expect_list(5, '{21, 32});
    expect_state(43, ST_FREE);
    timed("close free", EV_CLOSE, 43, 0, 1'b0, 2);
    timed("unlink head", EV_UNLINK, 21, 0, 1'b0, 4);
    expect_state(21, ST_RECLAIMING);
    timed("close reclaiming", EV_CLOSE, 21, 0, 1'b0, 2);
    expect_list(5, '{32});
    expect_state(21, ST_FREE);
    checkpoint('{10, 21, 32, 43, 54, 65});

    // victim X, victim Y, close X, then unlinks of the next head and of X
    open_list(12, '{87, 98, 109});
    expect_list(12, '{87, 98, 109});
    push(EV_UNLINK, 87, 0, 1'b0);
    drain();
    push(EV_UNLINK, 98, 0, 1'b0);
    drain();
    expect_list(12, '{109});
    push(EV_CLOSE, 87, 0, 1'b0);
    drain();
    expect_list(12, '{109});
    expect_state(87, ST_FREE);
    checkpoint('{87, 98, 109});
    timed("unlink lone unit", EV_UNLINK, 109, 0, 1'b0, 2);
    timed("unlink free unit", EV_UNLINK, 87, 0, 1'b0, 1);
    expect_empty(12);
    checkpoint('{87, 98, 109});

    // reopen in its own band and in another band
    push(EV_OPEN, 120, 5, 1'b0);
    drain();
    expect_list(5, '{32, 120});
    timed("reopen, same band", EV_OPEN, 32, 5, 1'b0, 1);
    expect_list(5, '{32, 120});
    timed("reopen, other band", EV_OPEN, 32, 11, 1'b0, 4);
    expect_list(5, '{120});
    expect_list(11, '{32});
    checkpoint('{32, 120});

    // stale unlink, open of a reclaiming unit
    timed("stale unlink", EV_UNLINK, 120, 0, 1'b1, 0);
    expect_list(5, '{120});
    push(EV_UNLINK, 120, 0, 1'b0);
    push(EV_OPEN, 120, 2, 1'b0);
    drain();
    expect_list(2, '{120});
    expect_empty(5);
    checkpoint('{120});

    // burst from every bank, then back-to-back moves of middle units
    q.delete();
    for (int i = 0; i < 24; i++) begin
      q.push_back(200 + i);
    end
    open_list(20, q);
    start = c_access;
    for (int i = 0; i < 10; i++) begin
      push(EV_MOVE, 201 + 2 * i, 21, 1'b0);
    end
    mark_access = 1'b1;
    drain();
    span = last_access_cycle - marked_cycle + 1;
    $display("ten moves back to back: %0d macro accesses in %0d cycles", c_access - start, span);
    if (c_access - start != 10 * 8 - 2 || span != 10 * 8 - 2) begin
      fail("back-to-back moves not at one access a cycle");
    end
    checkpoint(q);

    // all eight FIFOs full at once
    q.delete();
    for (int i = 0; i < 4 * NUM_BANKS; i++) begin
      push(EV_OPEN, 400 + i, 25 + i % 3, 1'b0);
      q.push_back(400 + i);
    end
    for (int i = 0; i < 4 * NUM_BANKS; i++) begin
      push((i % 2 == 0) ? EV_CLOSE : EV_MOVE, 400 + i, 24, 1'b0);
    end
    checkpoint(q);

    // peek of a unit while ops run
    for (int i = 0; i < 16; i++) begin
      push(EV_MOVE, 200 + i, (i % 2 == 0) ? 22 : 23, 1'b0);
    end
    peek(5, e, ecc);
    if (ecc !== 2'b00 || e.state !== ST_FREE || e.prev !== 11'd5) begin
      fail("peek under load");
    end
    checkpoint(q);
    check_all_units();
    $display("directed cases done");
  endtask

  // ECC cases
  task automatic ecc_cases();
    link_entry_t e;
    logic [1:0] ecc;
    link_entry_t clean;

    do_reset();
    open_list(4, '{10, 21, 32, 43});
    open_list(6, '{54, 65});
    expect_list(4, '{10, 21, 32, 43});

    // every single-bit error is corrected (the peek writes the entry back), every
    // double-bit error flagged and left in place
    for (int i = 0; i < LINK_W; i++) begin
      flip(700, i, -1);
      check_entry(700);
      m_flip[700] = 0;
      for (int j = i + 1; j < LINK_W; j++) begin
        flip(700, i, j);
        check_entry(700);
        flip(700, i, j);
        m_flip[700] = 0;
      end
    end
    check_entry(700);

    // single-bit error: a peek corrects it and writes the entry back
    peek(21, clean, ecc);
    flip(21, 5, -1);
    peek(21, e, ecc);
    if (ecc !== 2'b01 || e !== clean) begin
      fail("peek of a single-bit error");
    end
    m_flip[21] = 0;
    peek(21, e, ecc);
    if (ecc !== 2'b00 || e !== clean) begin
      fail("peek did not write the corrected entry back");
    end
    checkpoint('{10, 21, 32, 43});

    // single-bit error in prev, corrected and written back by the move
    timed("move, prev corrected", EV_MOVE, 32, 6, 1'b0, 8);
    peek(21, e, ecc);
    if (ecc !== 2'b00) begin
      fail("prev not written back");
    end
    checkpoint('{10, 21, 32, 43, 54, 65});

    // check-bit error in a unit whose event changes nothing: written back alone
    flip(43, 35, -1);
    timed("reopen, unit corrected", EV_OPEN, 43, 4, 1'b0, 2);
    peek(43, e, ecc);
    if (ecc !== 2'b00) begin
      fail("unit not written back");
    end

    // error in a pointer bit of the unit: the speculative access is dropped and redone
    flip(10, 0 + 22, -1);
    timed("move head, prev bit flipped", EV_MOVE, 10, 8, 1'b0, 4);
    flip(65, 11, -1);
    timed("unlink, next bit flipped", EV_UNLINK, 65, 0, 1'b0, 6);
    flip(54, 3, -1);
    timed("close, state bit flipped", EV_CLOSE, 54, 0, 1'b0, 4);

    // error in the destination tail
    flip(32, 38, -1);
    timed("append, tail corrected", EV_OPEN, 76, 6, 1'b0, 4);
    checkpoint('{10, 21, 32, 43, 54, 65, 76});
    check_all_units();

    // peeks of bad entries between ops neither abort nor correct the next op
    open_list(14, '{500, 501, 502, 503});
    flip(300, 1, 2);
    flip(301, 36, -1);
    for (int i = 0; i < 24; i++) begin
      push(EV_MOVE, 500 + i % 4, (i % 8 < 4) ? 15 : 14, 1'b0);
    end
    repeat (12) @(negedge clk);
    peek(300, e, ecc);
    if (ecc !== 2'b10) begin
      fail("peek of a double-bit error under load");
    end
    peek(301, e, ecc);
    if (ecc !== 2'b01 || e.prev !== 11'd301 || e.state !== ST_FREE) begin
      fail("peek of a single-bit error under load");
    end
    checkpoint('{500, 501, 502, 503, 300, 301});

    // double-bit error in a band head: the victim unlink aborts without a write
    expect_list(4, '{21, 43});
    flip(21, 3, 30);
    timed("unlink, head uncorrectable", EV_UNLINK, 21, 0, 1'b0, 1);
    if (!m_fatal) begin
      fail("model missed the abort");
    end
    checkpoint('{10, 21, 32, 43, 54, 65, 76});

    // after it every event is dropped and unlinks answer error
    push(EV_MOVE, 43, 9, 1'b0);
    push(EV_OPEN, 87, 9, 1'b0);
    push(EV_UNLINK, 43, 0, 1'b0);
    push(EV_UNLINK, 76, 0, 1'b1);
    push(EV_CLOSE, 32, 0, 1'b0);
    timed("event after fatal", EV_MOVE, 76, 3, 1'b0, 0);
    checkpoint('{10, 21, 32, 43, 54, 65, 76, 87});
    expect_list(4, '{21, 43});
    check_all_units();

    // double-bit error in a band tail, seen by a move after a corrected unit
    do_reset();
    open_list(4, '{10, 21, 32});
    open_list(6, '{54, 65});
    flip(21, 7, -1);
    flip(65, 0, 38);
    timed("move, tail uncorrectable", EV_MOVE, 21, 6, 1'b0, 4);
    checkpoint('{10, 21, 32, 54, 65});
    expect_list(4, '{10, 21, 32});
    expect_list(6, '{54, 65});
    push(EV_UNLINK, 10, 0, 1'b0);
    push(EV_OPEN, 100, 6, 1'b0);
    drain();
    checkpoint('{10, 21, 32, 54, 65, 100});
    check_all_units();
    $display("ECC cases done");
  endtask

  // random events against the model
  task automatic random_run(input int events);
    int pool [$];
    int u;
    int b;
    int k;
    int burst;
    int done;
    bit fresh;
    bit reset_seen;
    ev_t early;
    link_entry_t e;
    logic [1:0] ecc;

    while (pool.size() < POOL) begin
      u = int'(below(NUM_UNITS));
      fresh = 1'b1;
      foreach (pool[i]) begin
        if (pool[i] == u) begin
          fresh = 1'b0;
        end
      end
      if (fresh) begin
        pool.push_back(u);
      end
    end
    for (int i = 0; i < NUM_BANKS; i++) begin
      early.kind = EV_OPEN;
      early.unit = UNIT_W'(pool[i]);
      early.band = BAND_W'(below(4));
      early.stale = 1'b0;
      early_events.push_back(early);
    end
    do_reset();

    reset_seen = 1'b0;
    done = 0;
    while (done < events) begin
      burst = 1 + int'(below(12));
      for (int i = 0; i < burst; i++) begin
        b = (below(4) != 0) ? int'(below(4)) : int'(below(NUM_BANDS));
        u = pool[below(POOL)];
        k = int'(below(100));
        if (k < 30) begin
          push(EV_OPEN, u, b, 1'b0);
        end else if (k < 65) begin
          push(EV_MOVE, u, b, 1'b0);
        end else if (k < 80) begin
          push(EV_CLOSE, u, 0, 1'b0);
        end else begin
          b = int'(below(NUM_BANDS));
          if (below(10) < 7 && m_occ[b] != 0) begin
            u = int'(m_head[b]);
          end
          push(EV_UNLINK, u, 0, below(7) == 0);
        end
        done++;
      end
      if (below(3) == 0) begin
        peek(pool[below(POOL)], e, ecc);
      end

      // one reset in mid-traffic: queued events are lost and every entry is written free again
      if (!reset_seen && done >= events / 2) begin
        repeat (below(8)) @(negedge clk);
        do_reset();
        check_all_units();
        reset_seen = 1'b1;
      end
      repeat (below(6)) @(negedge clk);
      if (done % 300 < burst) begin
        checkpoint(pool);
        for (int i = 0; i < 2; i++) begin
          u = pool[below(POOL)];
          if (m_flip[u] == 0) begin
            flip(u, int'(below(LINK_W)), -1);
          end
        end
      end
    end
    checkpoint(pool);
    check_all_units();
    $display("random: %0d events, %0d moves, %0d reopens, %0d corrected, %0d answers", events, m_moves, m_reopens, m_corr, c_answers);
  endtask

  int seed;
  int events;

  initial begin
    seed = 1;
    events = 3000;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("events=%d", events));
    rng_state = 32'h9E37_79B9 ^ seed;
    code_build();
    void'(rnd());
    $display("seed %0d", seed);
    cycle = 0;
    bist = '0;
    pk_valid = 1'b0;
    pk_unit = '0;
    rst_n = 1'b0;
    c_access = 0;
    c_answers = 0;
    mark_access = 1'b0;
    rut_fault_pkg::flip_seq = 0;
    rut_fault_pkg::flip_addr = 0;
    rut_fault_pkg::flip_mask = '0;
    for (int i = 0; i < 9; i++) begin
      rut_fault_pkg::stuck_en[i] = 1'b0;
    end

    // the BIST collar holds its result until the controller clears it
    bist.clear = 1'b1;
    do_reset();
    bist.clear = 1'b0;
    check_table();
    check_all_units();
    directed();
    ecc_cases();
    random_run(events);
    $display("BENCH PASS");
    $finish;
  end

endmodule
