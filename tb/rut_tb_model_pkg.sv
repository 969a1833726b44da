// Reference model of rut for the bench: counts, epochs, states, ordered band lists,
// victim scoring and status counters. Operations are applied in transfer order; where the
// specification leaves an outcome to timing the model keeps the set of legal outcomes.
// Widths follow the model's integer types.
/* verilator lint_off WIDTHEXPAND */
package rut_tb_model_pkg;

  localparam int unsigned UNITS = 2048;
  localparam int unsigned BANDS = 32;
  localparam int unsigned CANDIDATES = 16;
  localparam int unsigned CAP_RESET = 262144;
  localparam int unsigned EPOCH_MOD = 8192;

  // unit state set, one bit per legal state
  localparam byte S_FREE = 8'd1;
  localparam byte S_LISTED = 8'd2;
  localparam byte S_RECLAIMING = 8'd4;

  // change kinds logged while a selection runs
  localparam byte K_DEC = 8'd0;
  localparam byte K_OPEN = 8'd1;
  localparam byte K_CLOSE = 8'd2;

  function automatic int unsigned band_of(input int unsigned count, input int unsigned cap);
    longint unsigned band;
    band = (64'(count) * 64'd32) / 64'(cap);
    return (band > 64'd31) ? 31 : int'(band);
  endfunction

  function automatic int unsigned age_of(input int unsigned now, input int unsigned epoch);
    return (now - epoch) & (EPOCH_MOD - 1);
  endfunction

  // true when candidate a scores strictly above candidate b (exact cross-multiplication)
  function automatic bit beats(input int unsigned count_a, input int unsigned age_a,
                               input int unsigned count_b, input int unsigned age_b,
                               input int unsigned cap);
    longint unsigned free_a;
    longint unsigned free_b;
    longint unsigned lhs;
    longint unsigned rhs;
    if (count_a == 0 || count_b == 0) begin
      return (count_a == 0) && (count_b != 0);
    end
    free_a = (count_a >= cap) ? 64'd0 : 64'(cap - count_a);
    free_b = (count_b >= cap) ? 64'd0 : 64'(cap - count_b);
    lhs = 64'(age_a) * free_a * 64'(count_b);
    rhs = 64'(age_b) * free_b * 64'(count_a);
    return lhs > rhs;
  endfunction

  // xorshift64* generator, identical in every simulator
  class rut_tb_rng;
    longint unsigned state;

    function new(input longint unsigned seed);
      state = (seed * 64'h9E3779B97F4A7C15) ^ 64'hD1B54A32D192ED03;
      if (state == 0) begin
        state = 64'd1;
      end
    endfunction

    function int unsigned next();
      longint unsigned product;
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      product = state * 64'h2545F4914F6CDD1D;
      return int'(product >> 32);
    endfunction

    function int unsigned below(input int unsigned n);
      return (n == 0) ? 0 : next() % n;
    endfunction

    function int unsigned range(input int unsigned lo, input int unsigned hi);
      return lo + below(hi - lo + 1);
    endfunction

    function bit chance(input int unsigned percent);
      return below(100) < percent;
    endfunction
  endclass

  // memory BIST algorithm of the specification: memory kinds and the MISR over the read data
  localparam logic [15:0] MISR_POLY = 16'h100B;
  localparam int unsigned RF_WORDS = 128;
  localparam int unsigned RF_BITS = 64;
  localparam int unsigned RF_BACKGROUNDS = 16;
  localparam logic [63:0] RF_LFSR_POLY = 64'hB000_0000_0000_0001;
  localparam logic [63:0] RF_LFSR_SEED = 64'h9E37_79B9_7F4A_7C15;
  localparam int unsigned LINK_WORDS = 2048;
  localparam int unsigned LINK_BITS = 39;
  localparam int unsigned LINK_BACKGROUNDS = 1;
  localparam logic [63:0] LINK_LFSR_POLY = 64'h00_0000_0011;
  localparam logic [63:0] LINK_LFSR_SEED = 64'h4B_3C96_A5E1;

  // a stuck-at cell seen by every read of its word
  typedef struct {
    bit en;
    int unsigned addr;
    int unsigned bit_index;
    bit value;
  } bist_fault_t;

  function automatic logic [63:0] width_mask(input int unsigned bits);
    return (bits >= 64) ? '1 : ((64'd1 << bits) - 64'd1);
  endfunction

  // Galois LFSR step: shift towards the top bit, the bit shifted out selects the polynomial
  function automatic logic [63:0] lfsr_next(input logic [63:0] value, input int unsigned bits,
                                            input logic [63:0] poly);
    logic [63:0] shifted;
    shifted = (value << 1) & width_mask(bits);
    return value[bits - 1] ? (shifted ^ poly) : shifted;
  endfunction

  // one read word into the MISR: fold to 16 bits, then shift and add
  function automatic logic [15:0] misr_next(input logic [15:0] sig, input logic [63:0] word);
    logic [15:0] folded;
    logic [15:0] shifted;
    folded = word[15:0] ^ word[31:16] ^ word[47:32] ^ word[63:48];
    shifted = {sig[14:0], 1'b0} ^ (sig[15] ? MISR_POLY : 16'h0000);
    return shifted ^ folded;
  endfunction

  function automatic logic [63:0] bist_read(input logic [63:0] word, input int unsigned addr,
                                            input bist_fault_t fault);
    logic [63:0] value;
    value = word;
    if (fault.en && fault.addr == addr) begin
      value[fault.bit_index] = fault.value;
    end
    return value;
  endfunction

  // signature of one memory after a whole run: per background D, the reads of March C-
  // (up r D, up r ~D, down r D, down r ~D, up r D), then the pseudo-random pass read back
  function automatic logic [15:0] bist_signature(input int unsigned words, input int unsigned bits,
                                                 input int unsigned backgrounds, input logic [63:0] poly,
                                                 input logic [63:0] seed, input bist_fault_t fault);
    logic [15:0] sig;
    logic [63:0] background;
    logic [63:0] word;
    logic [63:0] mask;
    int unsigned addr;
    sig = '0;
    mask = width_mask(bits);
    background = seed;
    for (int unsigned b = 0; b < backgrounds; b++) begin
      for (int unsigned element = 1; element <= 5; element++) begin
        for (int unsigned i = 0; i < words; i++) begin
          addr = (element == 3 || element == 4) ? words - 1 - i : i;
          word = (element == 2 || element == 4) ? (~background & mask) : background;
          sig = misr_next(sig, bist_read(word, addr, fault));
        end
      end
      background = lfsr_next(background, bits, poly);
    end
    word = seed;
    for (int unsigned i = 0; i < words; i++) begin
      sig = misr_next(sig, bist_read(word, i, fault));
      word = lfsr_next(word, bits, poly);
    end
    return sig;
  endfunction

  // memory m: 0 to 7 count banks, 8 list memory
  function automatic logic [15:0] bist_expected(input int unsigned m, input bist_fault_t fault);
    if (m < 8) begin
      return bist_signature(RF_WORDS, RF_BITS, RF_BACKGROUNDS, RF_LFSR_POLY, RF_LFSR_SEED, fault);
    end
    return bist_signature(LINK_WORDS, LINK_BITS, LINK_BACKGROUNDS, LINK_LFSR_POLY, LINK_LFSR_SEED, fault);
  endfunction

  typedef struct {
    longint at_edge;
    int unsigned unit;
    byte kind;
    int unsigned count;
    bit count_known;
    byte state;
  } change_t;

  class rut_tb_model;
    // configuration as the block holds it
    int unsigned cap;
    int unsigned epoch_lo;
    int unsigned epoch_span;

    // per unit
    int unsigned count [UNITS];
    bit count_known [UNITS];
    int unsigned epoch [UNITS];
    int unsigned epoch_range [UNITS];
    bit epoch_known [UNITS];
    byte state [UNITS];
    int unsigned entry_band [UNITS];

    // ordered lists: -1 ends a list
    int prev [UNITS];
    int next [UNITS];
    int list_of [UNITS];
    int head [BANDS];
    int tail [BANDS];
    int unsigned occ [BANDS];

    // List order (doc/interface.rst, "List order"): an entry is pending from its append until
    // the bench has seen the block hold it (a matching walk or BAND occupancy); pending
    // entries of different banks may stand in either order, those of one bank in the order of
    // their keys (2 * insert generation, +1 for a decrement's move; equal odd keys are free).
    // band_exact is cleared only where a victim race leaves a unit's list state open.
    bit band_exact [BANDS];
    bit pend [UNITS];
    longint okey [UNITS];
    longint app_seq [UNITS];
    longint app_next;
    longint ins_gen;
    // units removed from a band by an event the block may not have applied yet, since the
    // bench last saw that band; a ghost settled ahead of the head can still be the head
    longint ghost_seq [BANDS][$];
    int unsigned ghost_n [BANDS];
    // count and epoch as the bank holds them once every operation before has been executed:
    // no decrement since the last open (or since a peek showed the count)
    bit cnt_sure [UNITS];
    longint now_edge;

    // counters since the last reset
    longint unsigned n_dec;
    longint unsigned n_merge;
    longint unsigned n_move;
    longint unsigned n_move_lo;
    longint unsigned n_move_hi;
    longint unsigned n_victim;
    longint unsigned n_underflow;
    bit underflow_known;

    // sticky status bits: must be set, may be set
    bit st_underflow;
    bit st_reopen_must;
    bit st_reopen_may;
    bit st_cap_refused;
    bit st_ev_dropped_must;
    bit st_ev_dropped_may;
    bit fatal;

    // running selection
    bit vic_open;
    longint vic_req_edge;
    int unsigned snap_count [UNITS];
    bit snap_known [UNITS];
    byte snap_state [UNITS];
    change_t changes [$];
    // count at the last open of each unit: a selection's count read may overtake decrements
    // still queued in the intake or a bank (doc/interface.rst), so within one life any count
    // between the present one and this is a count the unit had
    int unsigned life_count [UNITS];

    function new();
      reset();
    endfunction

    // rst_n or BIST: lists free, configuration and counters at reset, counts undefined
    function void reset();
      cap = CAP_RESET;
      epoch_lo = 0;
      epoch_span = EPOCH_MOD - 1;
      for (int u = 0; u < UNITS; u++) begin
        count[u] = 0;
        count_known[u] = 0;
        epoch[u] = 0;
        epoch_range[u] = EPOCH_MOD - 1;
        epoch_known[u] = 0;
        state[u] = S_FREE;
        entry_band[u] = 0;
        prev[u] = -1;
        next[u] = -1;
        list_of[u] = -1;
      end
      for (int b = 0; b < BANDS; b++) begin
        head[b] = -1;
        tail[b] = -1;
        occ[b] = 0;
        band_exact[b] = 1;
        ghost_seq[b].delete();
        ghost_n[b] = 0;
      end
      for (int u = 0; u < UNITS; u++) begin
        pend[u] = 0;
        okey[u] = 0;
        app_seq[u] = 0;
        cnt_sure[u] = 0;
      end
      app_next = 1;
      ins_gen = 0;
      now_edge = 0;
      n_dec = 0;
      n_merge = 0;
      n_move = 0;
      n_move_lo = 0;
      n_move_hi = 0;
      n_victim = 0;
      n_underflow = 0;
      underflow_known = 1;
      st_underflow = 0;
      st_reopen_must = 0;
      st_reopen_may = 0;
      st_cap_refused = 0;
      st_ev_dropped_must = 0;
      st_ev_dropped_may = 0;
      fatal = 0;
      vic_open = 0;
      changes.delete();
    endfunction

    // EPOCH_NOW lies in [lo, lo + span] (mod 8192) while opens without use_epoch transfer
    function void set_epoch_now(input int unsigned lo, input int unsigned span);
      epoch_lo = lo & (EPOCH_MOD - 1);
      epoch_span = span;
    endfunction

    // list primitives
    function void list_append(input int unsigned u, input int unsigned b, input bit is_dec = 0);
      pend[u] = 1;
      okey[u] = 2 * ins_gen + longint'(is_dec);
      app_seq[u] = app_next;
      app_next++;
      prev[u] = tail[b];
      next[u] = -1;
      if (tail[b] >= 0) begin
        next[tail[b]] = int'(u);
      end else begin
        head[b] = int'(u);
      end
      tail[b] = int'(u);
      occ[b]++;
      list_of[u] = int'(b);
    endfunction

    function void list_unlink(input int unsigned u, input bit seen = 0);
      int b;
      b = list_of[u];
      if (b < 0) begin
        return;
      end
      if (!seen) begin
        ghost_n[b]++;
        if (!pend[u]) begin
          ghost_seq[b].push_back(app_seq[u]);
        end
      end
      if (prev[u] >= 0) begin
        next[prev[u]] = next[u];
      end else begin
        head[b] = next[u];
      end
      if (next[u] >= 0) begin
        prev[next[u]] = prev[u];
      end else begin
        tail[b] = prev[u];
      end
      prev[u] = -1;
      next[u] = -1;
      list_of[u] = -1;
      occ[b]--;
    endfunction

    // bounds of CNT_MOVE when a unit leaves its list: band at the latest and earliest leave
    function void leave_segment(input int unsigned u, input int unsigned band_late,
                                input int unsigned band_early);
      if (entry_band[u] > band_late) begin
        n_move_hi += entry_band[u] - band_late;
      end
      if (entry_band[u] > band_early) begin
        n_move_lo++;
      end
    endfunction

    function void log_change(input longint at_edge, input int unsigned u, input byte kind);
      change_t c;
      if (!vic_open) begin
        return;
      end
      c.at_edge = at_edge;
      c.unit = u;
      c.kind = kind;
      c.count = count[u];
      c.count_known = count_known[u];
      c.state = state[u];
      changes.push_back(c);
    endfunction

    // insert port transfer: op 01 open, 10 close, others ignored
    function void insert(input longint at_edge, input logic [1:0] op, input int unsigned u,
                         input int unsigned new_count, input int unsigned new_epoch,
                         input bit use_epoch);
      int unsigned new_band;
      now_edge = at_edge;
      // an open or close is a barrier in every bank: decrements transferred before it are
      // executed before it, those of its cycle and later after it
      if (op == 2'b01 || op == 2'b10) begin
        ins_gen++;
        cnt_sure[u] = 1;
      end
      if (op == 2'b01) begin
        if (count_known[u] && (state[u] & S_LISTED) != 0) begin
          leave_segment(u, band_of(count[u], cap), band_of(count[u], cap));
        end
        count[u] = new_count;
        life_count[u] = new_count;
        count_known[u] = 1;
        if (use_epoch) begin
          epoch[u] = new_epoch;
          epoch_range[u] = 0;
        end else begin
          epoch[u] = epoch_lo;
          epoch_range[u] = epoch_span;
        end
        epoch_known[u] = (epoch_range[u] == 0);
        new_band = band_of(new_count, cap);
        entry_band[u] = new_band;
        if (fatal) begin
          st_ev_dropped_must = 1;
        end else if (state[u] == S_LISTED) begin
          st_reopen_must = 1;
          if (list_of[u] != int'(new_band)) begin
            list_unlink(u);
            list_append(u, new_band);
          end
        end else if ((state[u] & S_LISTED) != 0) begin
          // listed or already unlinked by a victim: reopen flag and position uncertain
          st_reopen_may = 1;
          if (list_of[u] >= 0) begin
            band_exact[list_of[u]] = 0;
          end
          list_unlink(u);
          list_append(u, new_band);
          band_exact[new_band] = 0;
          state[u] = S_LISTED;
        end else begin
          list_unlink(u);
          list_append(u, new_band);
          state[u] = S_LISTED;
        end
        log_change(at_edge, u, K_OPEN);
      end else if (op == 2'b10) begin
        if (fatal) begin
          st_ev_dropped_must = 1;
        end else begin
          if (count_known[u] && (state[u] & S_LISTED) != 0) begin
            leave_segment(u, band_of(count[u], cap), band_of(count[u], cap));
          end
          list_unlink(u);
          state[u] = S_FREE;
        end
        count[u] = 0;
        count_known[u] = 1;
        log_change(at_edge, u, K_CLOSE);
      end
    endfunction

    // decrement transfers of one at_edge; same-unit decrements merge into one operation
    function void dec_edge(input longint at_edge, input bit valid [4], input int unsigned unit [4],
                           input int unsigned amount [4]);
      bit done [4];
      now_edge = at_edge;
      for (int i = 0; i < 4; i++) begin
        done[i] = 0;
      end
      for (int i = 0; i < 4; i++) begin
        int unsigned u;
        int unsigned total;
        if (!valid[i] || done[i]) begin
          continue;
        end
        u = unit[i];
        total = amount[i];
        n_dec++;
        for (int j = i + 1; j < 4; j++) begin
          if (valid[j] && !done[j] && unit[j] == u) begin
            total += amount[j];
            done[j] = 1;
            n_dec++;
            n_merge++;
          end
        end
        apply_dec(at_edge, u, total);
      end
    endfunction

    function void apply_dec(input longint at_edge, input int unsigned u, input int unsigned total);
      int unsigned old_band;
      int unsigned new_band;
      if (!count_known[u]) begin
        underflow_known = 0;
        st_ev_dropped_may = st_ev_dropped_may | fatal;
        return;
      end
      cnt_sure[u] = 0;
      old_band = band_of(count[u], cap);
      if (total > count[u]) begin
        n_underflow += total - count[u];
        st_underflow = 1;
        count[u] = 0;
      end else begin
        count[u] -= total;
      end
      new_band = band_of(count[u], cap);
      if (new_band != old_band) begin
        if (fatal) begin
          st_ev_dropped_may = 1;
        end else if ((state[u] & S_LISTED) != 0 && list_of[u] >= 0) begin
          if (state[u] == S_LISTED) begin
            n_move++;
          end else begin
            band_exact[list_of[u]] = 0;
            band_exact[new_band] = 0;
          end
          list_unlink(u);
          list_append(u, new_band, 1);
        end
      end
      log_change(at_edge, u, K_DEC);
    endfunction

    // CNT_MOVE lower bound: listed units now below the band they entered
    function longint unsigned move_lo();
      longint unsigned lo;
      lo = n_move_lo;
      for (int u = 0; u < UNITS; u++) begin
        if (state[u] == S_LISTED && count_known[u] && band_of(count[u], cap) < entry_band[u]) begin
          lo++;
        end
      end
      return lo;
    endfunction

    // CNT_MOVE upper bound: bands crossed by every listing segment
    function longint unsigned move_hi();
      longint unsigned hi;
      hi = n_move_hi;
      for (int u = 0; u < UNITS; u++) begin
        if ((state[u] & S_LISTED) != 0 && count_known[u] && band_of(count[u], cap) < entry_band[u]) begin
          hi += entry_band[u] - band_of(count[u], cap);
        end
      end
      return hi;
    endfunction

    function void vic_request(input longint at_edge);
      vic_open = 1;
      vic_req_edge = at_edge;
      changes.delete();
      for (int u = 0; u < UNITS; u++) begin
        snap_count[u] = count[u];
        snap_known[u] = count_known[u];
        snap_state[u] = state[u];
      end
    endfunction

    // answer presented at at_edge; returns "" when legal, else the reason
    function string vic_answer(input longint at_edge, input bit none, input bit error,
                               input int unsigned ans_count, input int unsigned ans_unit);
      int unsigned u;
      bit feasible;
      bit count_seen;
      bit closed;
      bit any_insert;
      if (!vic_open) begin
        return "answer without a request";
      end
      vic_open = 0;
      if (error) begin
        if (!fatal) begin
          return "error answer without STATUS.fatal";
        end
        if (none || ans_count != 0 || ans_unit != 0) begin
          return "error answer with none, count or unit set";
        end
        return "";
      end
      if (fatal) begin
        return "answer after an uncorrectable error is not error = 1";
      end
      if (none) begin
        if (ans_count != 0 || ans_unit != 0) begin
          return "none answer with count or unit set";
        end
        for (int v = 0; v < UNITS; v++) begin
          if (snap_state[v] == S_LISTED && state[v] == S_LISTED && !inserted_in_window(v)) begin
            return $sformatf("none answer while unit %0d stayed listed", v);
          end
        end
        return "";
      end
      u = ans_unit;
      feasible = (snap_state[u] & S_LISTED) != 0;
      count_seen = snap_known[u] && snap_count[u] == ans_count;
      closed = 0;
      any_insert = 0;
      foreach (changes[i]) begin
        if (changes[i].unit != u) begin
          continue;
        end
        if (changes[i].kind == K_CLOSE) begin
          closed = 1;
        end
        // a reopen before the count read makes the unit a candidate of its new life
        if (changes[i].kind == K_OPEN) begin
          closed = 0;
        end
        if (changes[i].kind != K_DEC) begin
          any_insert = 1;
        end
        if (!closed) begin
          feasible = feasible | ((changes[i].state & S_LISTED) != 0);
          count_seen = count_seen | (changes[i].count_known && changes[i].count == ans_count);
        end
      end
      if (!any_insert && count_known[u] && ans_count >= count[u] && ans_count <= life_count[u]) begin
        count_seen = 1;
      end
      if (!feasible) begin
        return $sformatf("victim %0d was not listed while the selection ran (or only after a close)", u);
      end
      n_victim++;
      if (list_of[u] >= 0 && (any_insert || state[u] != S_LISTED)) begin
        band_exact[list_of[u]] = 0;
      end
      if (!any_insert) begin
        if (count_known[u]) begin
          leave_segment(u, band_of(count[u], cap), snap_known[u] ? band_of(snap_count[u], cap) : entry_band[u]);
        end
        list_unlink(u, 1);
        state[u] = S_RECLAIMING;
      end else if (!closed) begin
        // opens, or a close and a reopen: the unlink may come before or after them. The moves
        // of the listing so far stay in the upper bound of CNT_MOVE, and a listing that may go
        // on counts from here.
        if (count_known[u]) begin
          leave_segment(u, band_of(count[u], cap), entry_band[u]);
          entry_band[u] = band_of(count[u], cap);
        end
        state[u] = S_LISTED | S_RECLAIMING;
      end
      if (!count_seen) begin
        return $sformatf("victim %0d count %0d was not its count while the selection ran", u, ans_count);
      end
      return "";
    endfunction

    function bit inserted_in_window(input int unsigned u);
      foreach (changes[i]) begin
        if (changes[i].unit == u && changes[i].kind != K_DEC) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // exact answer of a selection on a quiescent block (order, counts and epochs known)
    function bit predict(output bit none, output int unsigned unit, output int unsigned cnt,
                         input int unsigned now);
      int cand [$];
      int best;
      none = 0;
      unit = 0;
      cnt = 0;
      for (int b = 0; b < BANDS && cand.size() < CANDIDATES; b++) begin
        if (head[b] >= 0) begin
          cand.push_back(head[b]);
        end
      end
      if (cand.size() == 0) begin
        none = 1;
        return 1;
      end
      foreach (cand[i]) begin
        if (!count_known[cand[i]] || !epoch_known[cand[i]] || !cnt_sure[cand[i]] || state[cand[i]] != S_LISTED ||
            !head_sure(list_of[cand[i]])) begin
          return 0;
        end
      end
      // a band below the last candidate's that the block may still hold non-empty
      for (int b = 0; b < list_of[cand[cand.size() - 1]]; b++) begin
        if (head[b] < 0 && ghost_n[b] != 0) begin
          return 0;
        end
      end
      if (cand.size() < CANDIDATES) begin
        for (int b = 0; b < BANDS; b++) begin
          if (head[b] < 0 && ghost_n[b] != 0) begin
            return 0;
          end
        end
      end
      best = cand[0];
      for (int i = 1; i < cand.size(); i++) begin
        if (beats(count[cand[i]], age_of(now, epoch[cand[i]]), count[best], age_of(now, epoch[best]), cap)) begin
          best = cand[i];
        end
      end
      unit = best;
      cnt = count[best];
      return 1;
    endfunction

    // the block's head of band b is the model's: settled, no unseen removal of an entry
    // settled ahead of it, and no victim race on the band
    function bit head_sure(input int b);
      int u;
      if (b < 0 || head[b] < 0 || !band_exact[b]) begin
        return 0;
      end
      u = head[b];
      if (pend[u]) begin
        return 0;
      end
      foreach (ghost_seq[b][i]) begin
        if (ghost_seq[b][i] < app_seq[u]) begin
          return 0;
        end
      end
      return 1;
    endfunction

    // pending entries u and v may take effect in either order
    function bit order_free(input int unsigned u, input int unsigned v);
      if (!pend[u] || !pend[v]) begin
        return 0;
      end
      if (u % 8 != v % 8) begin
        return 1;
      end
      return okey[u] == okey[v];
    endfunction

    // the block was seen to hold band b as the model has it (its occupancy): the entries
    // settle where the rule fixes their order; returns 0 where two pending entries are free
    function bit settle_band(input int unsigned b);
      int unsigned units [$];
      int last;
      band_units(b, units);
      // model order is transfer order, so the pending entries are fixed exactly when they
      // come from one bank with rising keys
      last = -1;
      foreach (units[i]) begin
        if (pend[units[i]]) begin
          if (last >= 0 && order_free(units[last], units[i])) begin
            return 0;
          end
          if (last >= 0 && units[last] % 8 != units[i] % 8) begin
            return 0;
          end
          last = i;
        end
      end
      foreach (units[i]) begin
        pend[units[i]] = 0;
      end
      ghost_seq[b].delete();
      ghost_n[b] = 0;
      return 1;
    endfunction

    // units of band b in model order
    function void band_units(input int unsigned b, ref int unsigned units [$]);
      int u;
      units.delete();
      u = head[b];
      while (u >= 0) begin
        units.push_back(u);
        u = next[u];
      end
    endfunction

    // take the block's list of band b after it was compared; entries the block does not
    // hold leave the model's list
    function void adopt_band(input int unsigned b, ref int unsigned units [$]);
      int unsigned old [$];
      band_units(b, old);
      foreach (old[i]) begin
        list_unlink(old[i], 1);
      end
      foreach (units[i]) begin
        list_unlink(units[i], 1);
        list_append(units[i], b);
        pend[units[i]] = 0;
        state[units[i]] = S_LISTED;
      end
      ghost_seq[b].delete();
      ghost_n[b] = 0;
      band_exact[b] = 1;
    endfunction

    // a unit the model may hold as listed was found in no list of the block
    function void drop_listed(input int unsigned u);
      if ((state[u] & S_LISTED) != 0) begin
        list_unlink(u, 1);
        state[u] = (state[u] == S_LISTED) ? (S_FREE | S_RECLAIMING) : (state[u] & ~S_LISTED);
      end
    endfunction

  endclass

endpackage
