// Unit bench of rut_victim: bank read models, band table stub, unlink responder, an insert port model
// (ins_ready after ins_hold, inserts in flight behind ins_idle) and a reference scorer.
// After a stale unlink, ins_hold must be high from the next cycle until the next unlink is answered,
// and the next selection must not read before a cycle with ins_hold high, ins_ready low and ins_idle.
// Victim port (doc/interface.rst, Victim port): requests are served one at a time, so vic_req_ready
// must be low from a transfer until its answer has been taken; the directed case "back to back" is a
// request held valid through the previous selection and taken once that answer has been taken.
// Build (Verilator, as scripts/bench.py builds the top bench), from the repository root:
//   $ verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
//     -j 4 --top-module tb --Mdir build/unit-h6/obj -o victim tb/cells/ICGx1_ASAP7_75t_L.sv \
//     rtl/rut_pkg.sv rtl/rut_icg.sv rtl/rut_victim_*.sv rtl/rut_victim.sv tb/unit/rut_victim_tb.sv
//   $ build/unit-h6/obj/victim +seed=N        (-GLANES=2 at build time for two lanes)
// Ends with BENCH PASS or BENCH FAIL; a watchdog ends a hung run.
module tb;
  import rut_pkg::*;

  parameter int unsigned LANES = 4;

  localparam int unsigned WATCHDOG_CYCLES = 3000;
  localparam int unsigned QUEUE_SLOTS = 32;

  typedef enum int unsigned {
    TABLE_RANDOM,
    TABLE_SMALL,
    TABLE_ZEROS,
    TABLE_ONE_BANK,
    TABLE_ONE_BAND,
    TABLE_FULL,
    TABLE_EMPTY
  } table_e;

  // ports
  logic clk = 1'b1;
  logic rst_n;
  logic test_en;
  logic vic_req_valid;
  logic vic_req_ready;
  logic vic_valid;
  logic vic_ready;
  logic [31:0] vic_data;
  logic [CNT_W-1:0] cap;
  logic [EPOCH_W-1:0] epoch_now;
  logic [NUM_BANDS-1:0] band_nonempty;
  logic [NUM_BANDS-1:0][UNIT_W-1:0] band_head;
  logic init_done;
  logic fatal;
  logic [NUM_BANKS-1:0] rd_valid;
  logic [NUM_BANKS-1:0][UNIT_W-1:0] rd_unit;
  logic [NUM_BANKS-1:0][CAND_W-1:0] rd_tag;
  logic [NUM_BANKS-1:0] rd_ready;
  logic [NUM_BANKS-1:0] rd_rsp_valid;
  logic [NUM_BANKS-1:0][CAND_W-1:0] rd_rsp_tag;
  cnt_entry_t [NUM_BANKS-1:0] rd_rsp_entry;
  logic [NUM_BANKS-1:0] oc_valid;
  logic [NUM_BANKS-1:0][UNIT_W-1:0] oc_unit;
  logic unl_valid;
  logic [UNIT_W-1:0] unl_unit;
  logic unl_grant;
  logic unlink_stale;
  logic unl_rsp_valid;
  unl_status_e unl_rsp_status;
  logic ins_ready;
  logic ins_idle;
  logic ins_hold;
  logic stat_victim;

  rut_victim #(
    .LANES (LANES)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .core_rst_n     (rst_n),
    .stop           (1'b0),
    .test_en        (test_en),
    .vic_req_valid  (vic_req_valid),
    .vic_req_ready  (vic_req_ready),
    .vic_valid      (vic_valid),
    .vic_ready      (vic_ready),
    .vic_data       (vic_data),
    .cap            (cap),
    .epoch_now      (epoch_now),
    .band_nonempty  (band_nonempty),
    .band_head      (band_head),
    .init_done      (init_done),
    .fatal          (fatal),
    .rd_valid       (rd_valid),
    .rd_unit        (rd_unit),
    .rd_tag         (rd_tag),
    .rd_ready       (rd_ready),
    .rd_rsp_valid   (rd_rsp_valid),
    .rd_rsp_tag     (rd_rsp_tag),
    .rd_rsp_entry   (rd_rsp_entry),
    .oc_valid       (oc_valid),
    .oc_unit        (oc_unit),
    .unl_valid      (unl_valid),
    .unl_unit       (unl_unit),
    .unl_grant      (unl_grant),
    .unlink_stale   (unlink_stale),
    .unl_rsp_valid  (unl_rsp_valid),
    .unl_rsp_status (unl_rsp_status),
    .ins_ready      (ins_ready),
    .ins_idle       (ins_idle),
    .ins_hold       (ins_hold),
    .stat_victim    (stat_victim)
  );

  // clock of 10 time units, starting high so that no simulator sees an edge at time 0
  initial begin
    forever begin
      #5 clk = ~clk;
    end
  end

  // xorshift generator, seeded from +seed=N, the same stream in every simulator
  logic [63:0] random_state;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0];
  endfunction

  function automatic int unsigned pick(input int unsigned low, input int unsigned high);
    return low + (random_word() % (high - low + 1));
  endfunction

  function automatic bit chance(input int unsigned percent);
    return (random_word() % 100) < percent;
  endfunction

  // bench state
  int unsigned cycle;
  int unsigned errors;
  int unsigned unit_count [NUM_UNITS];
  int unsigned unit_epoch [NUM_UNITS];

  // phase settings
  table_e table_mode;
  int unsigned rd_ready_percent;
  int unsigned latency_min;
  int unsigned latency_max;
  int unsigned vic_ready_percent;
  int unsigned request_percent;
  int unsigned oc_percent;
  int unsigned oc_candidate_percent;
  int unsigned change_percent;
  int unsigned count_change_percent;
  int unsigned stale_percent;
  int unsigned error_percent;
  int unsigned requests_left;
  bit fatal_mode;
  bit one_at_a_time;
  int unsigned grant_percent;
  int unsigned pass_max;
  int unsigned answer_max;
  int unsigned take_percent;
  int unsigned done_percent;

  // bank read models: in-order responses after 2..12 cycles
  int unsigned queue_tag [NUM_BANKS][QUEUE_SLOTS];
  int unsigned queue_unit [NUM_BANKS][QUEUE_SLOTS];
  int unsigned queue_due [NUM_BANKS][QUEUE_SLOTS];
  int unsigned queue_head [NUM_BANKS];
  int unsigned queue_tail [NUM_BANKS];
  int unsigned last_due [NUM_BANKS];
  bit rd_held [NUM_BANKS];
  int unsigned rd_held_unit [NUM_BANKS];
  int unsigned rd_held_tag [NUM_BANKS];

  // attempt in progress, as the ports show it
  int unsigned outstanding;
  bit snapped;
  int unsigned expected_count;
  int unsigned expected_unit [MAX_CAND];
  int unsigned expected_epoch;
  int unsigned expected_cap;
  bit requested [MAX_CAND];
  bit responded [MAX_CAND];
  int unsigned response_cycle [MAX_CAND];
  int unsigned response_count [MAX_CAND];
  int unsigned response_epoch [MAX_CAND];
  bit dirty [MAX_CAND];
  int unsigned winner;
  bit unlink_seen;
  bit granted;
  int unsigned pass_cycle;
  int unsigned answer_cycle;
  bit stale_at_pass;
  bit outcome_known;
  logic [31:0] expected_answer;
  int unsigned last_answer_cycle;

  // insert port model: inserts in flight, the hold seen one cycle late as the intake's flop sees it
  int unsigned flight;
  bit take_prev;
  bit hold_prev;
  bit stale_since_answer;
  bit hold_armed;
  bit hold_must;
  bit drained_seen;

  // output holds
  bit vic_held;
  logic [31:0] vic_held_data;
  bit unl_held;
  int unsigned unl_held_unit;

  // scoreboard
  int unsigned answers;
  int unsigned answers_ok;
  int unsigned stat_pulses;
  int unsigned stat_expected;
  int unsigned selections;
  int unsigned cycles_in_selections;
  int unsigned seen_tie;
  int unsigned seen_zero_win;
  int unsigned seen_zero_many;
  int unsigned seen_over_cap;
  int unsigned seen_age_zero;
  int unsigned seen_one_band;
  int unsigned seen_full;
  int unsigned seen_none;
  int unsigned seen_error_fatal;
  int unsigned seen_error_unlink;
  int unsigned seen_stale_restart;
  int unsigned seen_dirty_stale;
  int unsigned seen_back_to_back;
  int unsigned seen_snapshot_change;
  int unsigned seen_reset_mid;
  int unsigned seen_same_bank;
  int unsigned seen_drain;
  int unsigned seen_drain_wait;
  int unsigned drain_start;
  bit init_seen;
  bit reset_seen;
  bit request_taken;
  bit request_queued;
  int unsigned queued_answer_cycle;
  int unsigned back_to_back_gap_min;
  int unsigned back_to_back_gap_max;
  bit stat_due;
  bit reset_applied;
  int unsigned selection_start;
  int unsigned accept_cycle;
  int unsigned latency_count;
  int unsigned latency_unlink_sum;
  int unsigned latency_answer_sum;
  int unsigned latency_unlink_max;

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // reference scorer: a beats b when age*(C-count)/count is greater; count 0 above all, count >= C scores 0
  function automatic bit beats(input int unsigned count_a, input int unsigned epoch_a,
                               input int unsigned count_b, input int unsigned epoch_b);
    logic [127:0] num_a;
    logic [127:0] num_b;
    int unsigned age_a;
    int unsigned age_b;
    if (count_a == 0) begin
      return count_b != 0;
    end
    if (count_b == 0) begin
      return 1'b0;
    end
    age_a = (expected_epoch - epoch_a) & 32'h1fff;
    age_b = (expected_epoch - epoch_b) & 32'h1fff;
    num_a = (count_a >= expected_cap) ? 128'd0 : 128'(age_a) * 128'(expected_cap - count_a);
    num_b = (count_b >= expected_cap) ? 128'd0 : 128'(age_b) * 128'(expected_cap - count_b);
    return num_a * 128'(count_b) > num_b * 128'(count_a);
  endfunction

  function automatic int unsigned reference_winner();
    int unsigned best;
    int unsigned zeros;
    best = 0;
    zeros = 0;
    for (int unsigned k = 1; k < expected_count; k++) begin
      if (beats(response_count[k], response_epoch[k], response_count[best], response_epoch[best])) begin
        best = k;
      end
    end
    for (int unsigned k = 0; k < expected_count; k++) begin
      if (k > best && !beats(response_count[best], response_epoch[best], response_count[k], response_epoch[k])) begin
        seen_tie++;
      end
      if (response_count[k] == 0) begin
        zeros++;
      end
      if (response_count[k] > expected_cap) begin
        seen_over_cap++;
      end
      if (response_count[k] != 0 && ((expected_epoch - response_epoch[k]) & 32'h1fff) == 0) begin
        seen_age_zero++;
      end
    end
    if (zeros > 1) begin
      seen_zero_many++;
    end
    if (response_count[best] == 0) begin
      seen_zero_win++;
    end
    return best;
  endfunction

  // candidates of the frozen band table
  task automatic take_snapshot();
    bit one_bank;
    expected_count = 0;
    for (int unsigned band = 0; band < NUM_BANDS; band++) begin
      if (band_nonempty[band] && expected_count < MAX_CAND) begin
        expected_unit[expected_count] = 32'(band_head[band]);
        expected_count++;
      end
    end
    expected_epoch = 32'(epoch_now);
    expected_cap = 32'(cap);
    for (int unsigned k = 0; k < MAX_CAND; k++) begin
      requested[k] = 1'b0;
      responded[k] = 1'b0;
      dirty[k] = 1'b0;
    end
    if ($countones(band_nonempty) == 1) begin
      seen_one_band++;
    end
    if ($countones(band_nonempty) > MAX_CAND) begin
      seen_full++;
    end
    one_bank = expected_count >= 8;
    for (int unsigned k = 1; k < expected_count; k++) begin
      one_bank = one_bank && ((expected_unit[k] & 7) == (expected_unit[0] & 7));
    end
    if (one_bank) begin
      seen_same_bank++;
    end
    snapped = 1'b1;
    unlink_seen = 1'b0;
    granted = 1'b0;
    outcome_known = 1'b0;
  endtask

  task automatic end_attempt();
    snapped = 1'b0;
    unlink_seen = 1'b0;
    granted = 1'b0;
    outcome_known = 1'b0;
  endtask

  // count and epoch of one unit, by the kind of table the phase asks for
  task automatic set_unit(input int unsigned unit);
    int unsigned roll;
    roll = pick(0, 99);
    unit_epoch[unit] = random_word() & 32'h1fff;
    case (table_mode)
      TABLE_SMALL: begin
        unit_count[unit] = pick(0, 14);
        unit_epoch[unit] = (32'(epoch_now) - pick(0, 4)) & 32'h1fff;
      end
      TABLE_ZEROS: begin
        unit_count[unit] = (roll < 40) ? 0 : pick(0, 1 << CNT_W);
      end
      default: begin
        if (roll < 8) begin
          unit_count[unit] = 0;
        end else if (roll < 16) begin
          unit_count[unit] = pick(32'(cap), (1 << CNT_W) - 1);
        end else if (roll < 22) begin
          unit_epoch[unit] = 32'(epoch_now);
          unit_count[unit] = pick(0, 32'(cap));
        end else begin
          unit_count[unit] = pick(0, 32'(cap));
        end
      end
    endcase
    unit_count[unit] = unit_count[unit] & ((1 << CNT_W) - 1);
  endtask

  // a new band table with distinct heads
  task automatic new_table();
    int unsigned bands;
    int unsigned band;
    int unsigned unit;
    int unsigned bank;
    bit used [NUM_UNITS];
    bit clash;
    for (int unsigned u = 0; u < NUM_UNITS; u++) begin
      used[u] = 1'b0;
    end
    epoch_now = EPOCH_W'(random_word());
    case (table_mode)
      TABLE_SMALL: cap = CNT_W'(pick(0, 12));
      TABLE_RANDOM: cap = chance(30) ? CNT_W'(262144) : CNT_W'(pick(1, (1 << CNT_W) - 1));
      default: cap = CNT_W'(pick(1, (1 << CNT_W) - 1));
    endcase
    case (table_mode)
      TABLE_EMPTY: bands = 0;
      TABLE_ONE_BAND: bands = 1;
      TABLE_FULL: bands = NUM_BANDS;
      default: bands = pick(1, NUM_BANDS);
    endcase
    band_nonempty = '0;
    while ($countones(band_nonempty) < bands) begin
      band_nonempty[pick(0, NUM_BANDS - 1)] = 1'b1;
    end
    bank = pick(0, NUM_BANKS - 1);
    for (band = 0; band < NUM_BANDS; band++) begin
      clash = 1'b1;
      while (clash) begin
        unit = pick(0, NUM_UNITS - 1);
        if (table_mode == TABLE_ONE_BANK) begin
          unit = (unit & ~32'h7) | bank;
        end
        clash = used[unit];
      end
      used[unit] = 1'b1;
      band_head[band] = UNIT_W'(unit);
      set_unit(unit);
    end
  endtask

  // open or close of a unit: the count and epoch change
  task automatic touch_unit(input int unsigned unit);
    if (chance(50)) begin
      unit_count[unit] = 0;
    end else begin
      unit_count[unit] = pick(0, (1 << CNT_W) - 1);
      unit_epoch[unit] = 32'(epoch_now);
    end
  endtask

  // checks on what the last clock edge produced, then stimulus for the next one
  always @(negedge clk) begin
    bit frozen;
    bit accept;
    int unsigned bank;
    int unsigned tag;
    int unsigned unit;
    int unsigned k;
    unl_status_e status;
    int unsigned due;

    // every output known once a reset edge has been seen
    if (reset_applied && $isunknown({vic_req_ready, vic_valid, vic_data, rd_valid, rd_unit, rd_tag, unl_valid, unl_unit,
                                     unlink_stale, stat_victim, ins_hold})) begin
      fail("output unknown");
    end

    // outputs after an edge in reset
    if (reset_applied && !reset_seen) begin
      if (vic_req_ready || vic_valid || (|rd_valid) || unl_valid || unlink_stale || stat_victim || ins_hold) begin
        fail("outputs active after a clock edge in reset");
      end
    end

    // one stat_victim pulse the cycle after each OK answer of the unlink
    if (reset_seen) begin
      if (stat_victim) begin
        stat_pulses++;
      end
      if (stat_victim !== stat_due) begin
        fail($sformatf("stat_victim %0b, expected %0b", stat_victim, stat_due));
      end
    end
    stat_due = 1'b0;

    if (!rst_n || !reset_seen) begin
      vic_req_valid = (requests_left > 0) && chance(50);
      request_taken = 1'b0;
      request_queued = 1'b0;
      unl_grant = 1'b0;
      unl_rsp_valid = 1'b0;
      rd_ready = '0;
      rd_rsp_valid = '0;
      oc_valid = '0;
      for (int unsigned b = 0; b < NUM_BANKS; b++) begin
        queue_head[b] = 0;
        queue_tail[b] = 0;
        last_due[b] = 0;
        rd_held[b] = 1'b0;
      end
      outstanding = 0;
      vic_held = 1'b0;
      unl_held = 1'b0;
      stat_due = 1'b0;
      last_answer_cycle = cycle;
      end_attempt();
      flight = 0;
      take_prev = 1'b0;
      hold_prev = 1'b0;
      ins_ready = 1'b0;
      ins_idle = 1'b1;
      stale_since_answer = 1'b0;
      hold_armed = 1'b0;
      hold_must = 1'b0;
      drained_seen = 1'b0;
    end else begin
      // insert hold: high from the cycle after a stale answer until the next unlink answer, low
      // without a stale answer since the last victim answer
      hold_must = hold_must | hold_armed;
      hold_armed = 1'b0;
      if (hold_must && ins_hold !== 1'b1) begin
        fail("ins_hold low after a stale unlink before the next unlink answer");
      end
      if (!stale_since_answer && ins_hold !== 1'b0) begin
        fail("ins_hold high without a stale unlink");
      end

      // insert port: ins_ready low the cycle after ins_hold (the intake's flop); inserts taken
      // while it is high (up to 24) stay in flight until done at random; ins_idle as the register file gives it
      flight = flight + 32'(take_prev);
      if (flight > 0 && chance(done_percent)) begin
        flight--;
      end
      ins_ready = !hold_prev && chance(70);
      ins_idle = flight == 0;
      take_prev = ins_ready && flight < 24 && chance(take_percent);
      hold_prev = ins_hold;
      if (ins_hold && !ins_ready && ins_idle && !drained_seen) begin
        drained_seen = 1'b1;
        seen_drain++;
        if (cycle - drain_start > 3) begin
          seen_drain_wait++;
        end
      end

      // requests: never ready before init_done
      if (vic_req_ready && !init_seen) begin
        fail("vic_req_ready before init_done");
      end

      // requests one at a time: never ready while a selection runs or its answer is not taken
      if (vic_req_ready && (outstanding > 0 || vic_held)) begin
        fail($sformatf("vic_req_ready with %0d requests unanswered, answer held %0b", outstanding, vic_held));
      end

      // band table is frozen from a request until its reads show the snapshot has been taken
      frozen = (outstanding > 0) && !snapped;

      // answer
      if (vic_valid && !vic_held) begin
        if (!snapped) begin
          if (fatal) begin
            expected_answer = 32'h4000_0000;
            seen_error_fatal++;
          end else if (band_nonempty == '0) begin
            expected_answer = 32'h8000_0000;
            seen_none++;
          end else begin
            fail("answer without reads");
            expected_answer = 32'hffff_ffff;
          end
        end else if (!outcome_known) begin
          fail("answer before the unlink outcome");
        end
        if (outstanding == 0) begin
          fail("answer without a request");
        end else begin
          outstanding--;
        end
        if (vic_data !== expected_answer) begin
          fail($sformatf("answer %08h, expected %08h", vic_data, expected_answer));
        end
        answers++;
        if (expected_answer[31:30] == 2'b00) begin
          answers_ok++;
        end
        if (one_at_a_time) begin
          latency_answer_sum += cycle - accept_cycle;
          latency_count++;
        end
        last_answer_cycle = cycle;
        end_attempt();
        if (ins_hold !== 1'b0) begin
          fail("ins_hold high while the answer is offered");
        end
        stale_since_answer = 1'b0;
        hold_must = 1'b0;
        vic_held = 1'b1;
        vic_held_data = vic_data;
      end else if (vic_held) begin
        if (!vic_valid) begin
          fail("vic_valid dropped before vic_ready");
        end else if (vic_data !== vic_held_data) begin
          fail("vic_data changed while held");
        end
      end


      // reads: checked against the snapshot candidates
      for (int unsigned b = 0; b < NUM_BANKS; b++) begin
        if (rd_valid[b]) begin
          if (!snapped) begin
            if (outstanding == 0) begin
              fail("read without a request");
            end
            if (stale_since_answer && !drained_seen) begin
              fail("selection after a stale unlink read before the inserts in flight drained");
            end
            take_snapshot();
            selection_start = cycle;
          end
          unit = 32'(rd_unit[b]);
          tag = 32'(rd_tag[b]);
          if (rd_held[b]) begin
            if (unit != rd_held_unit[b] || tag != rd_held_tag[b]) begin
              fail("read request changed while held");
            end
          end else begin
            if ((unit & 7) != b) begin
              fail($sformatf("read of unit %0d on bank %0d", unit, b));
            end
            if (tag >= expected_count) begin
              fail($sformatf("read tag %0d of %0d candidates", tag, expected_count));
            end else begin
              if (unit != expected_unit[tag]) begin
                fail($sformatf("candidate %0d is unit %0d, expected %0d", tag, unit, expected_unit[tag]));
              end
              if (requested[tag]) begin
                fail($sformatf("candidate %0d read twice", tag));
              end
            end
            rd_held[b] = 1'b1;
            rd_held_unit[b] = unit;
            rd_held_tag[b] = tag;
          end
        end else if (rd_held[b]) begin
          fail("rd_valid dropped before rd_ready");
        end
      end

      // unlink request and its stale bit
      if (unl_valid) begin
        if (!unlink_seen) begin
          for (k = 0; k < expected_count; k++) begin
            if (!responded[k]) begin
              fail($sformatf("unlink before the response of candidate %0d", k));
            end
          end
          winner = reference_winner();
          if (32'(unl_unit) != expected_unit[winner]) begin
            fail($sformatf("unlink of unit %0d, expected candidate %0d unit %0d", unl_unit, winner,
                           expected_unit[winner]));
          end
          unlink_seen = 1'b1;
          unl_held = 1'b1;
          if (one_at_a_time) begin
            latency_unlink_sum += cycle - accept_cycle;
            if (cycle - accept_cycle > latency_unlink_max) begin
              latency_unlink_max = cycle - accept_cycle;
            end
          end
          unl_held_unit = 32'(unl_unit);
          selections++;
          cycles_in_selections += cycle - selection_start;
        end else if (32'(unl_unit) != unl_held_unit) begin
          fail("unl_unit changed while held");
        end
      end else if (unl_held) begin
        fail("unl_valid dropped before unl_grant");
      end
      if (unlink_seen && !outcome_known) begin
        if (unlink_stale !== dirty[winner]) begin
          fail($sformatf("unlink_stale %0b, expected %0b", unlink_stale, dirty[winner]));
        end
      end else if (unlink_stale !== 1'b0) begin
        fail("unlink_stale outside an unlink");
      end

      // stimulus for the next edge

      // band table, epoch and capacity change only while no snapshot is due
      if (!frozen && chance(change_percent)) begin
        if (snapped) begin
          seen_snapshot_change++;
        end
        new_table();
      end
      fatal = fatal_mode;

      // counts change at any time
      if (chance(count_change_percent)) begin
        unit = pick(0, NUM_UNITS - 1);
        unit_count[unit] = pick(0, (1 << CNT_W) - 1);
      end

      // request port: valid held until taken
      if (request_taken) begin
        vic_req_valid = 1'b0;
        request_taken = 1'b0;
      end
      if (!vic_req_valid && requests_left > 0 && chance(request_percent)
          && !(one_at_a_time && (outstanding > 0 || vic_held))) begin
        vic_req_valid = 1'b1;
      end
      accept = vic_req_valid && vic_req_ready;
      if (accept) begin
        // a request that waited on the port through the previous selection, taken after its answer
        if (request_queued) begin
          seen_back_to_back++;
          if (cycle - queued_answer_cycle < back_to_back_gap_min) begin
            back_to_back_gap_min = cycle - queued_answer_cycle;
          end
          if (cycle - queued_answer_cycle > back_to_back_gap_max) begin
            back_to_back_gap_max = cycle - queued_answer_cycle;
          end
          request_queued = 1'b0;
        end
        outstanding++;
        accept_cycle = cycle + 1;
        if (requests_left > 0) begin
          requests_left--;
        end
        request_taken = 1'b1;
      end

      vic_ready = chance(vic_ready_percent);
      if (vic_ready && vic_valid) begin
        vic_held = 1'b0;
        // the answer is taken at the coming edge while the next request waits, valid held
        if (vic_req_valid && !accept) begin
          request_queued = 1'b1;
          queued_answer_cycle = cycle;
        end
      end

      // bank read models
      for (int unsigned b = 0; b < NUM_BANKS; b++) begin
        rd_ready[b] = chance(rd_ready_percent);
        if (rd_valid[b] && rd_ready[b]) begin
          tag = 32'(rd_tag[b]);
          if (tag < MAX_CAND) begin
            requested[tag] = 1'b1;
          end
          due = cycle + pick(latency_min, latency_max);
          last_due[b] = (due > last_due[b] + 1) ? due : last_due[b] + 1;
          queue_tag[b][queue_tail[b] % QUEUE_SLOTS] = tag;
          queue_unit[b][queue_tail[b] % QUEUE_SLOTS] = 32'(rd_unit[b]);
          queue_due[b][queue_tail[b] % QUEUE_SLOTS] = last_due[b];
          queue_tail[b]++;
          rd_held[b] = 1'b0;
        end
        rd_rsp_valid[b] = 1'b0;
        rd_rsp_tag[b] = CAND_W'(random_word());
        rd_rsp_entry[b] = cnt_entry_t'(random_word());
        if (queue_head[b] != queue_tail[b] && queue_due[b][queue_head[b] % QUEUE_SLOTS] <= cycle) begin
          tag = queue_tag[b][queue_head[b] % QUEUE_SLOTS];
          unit = queue_unit[b][queue_head[b] % QUEUE_SLOTS];
          queue_head[b]++;
          rd_rsp_valid[b] = 1'b1;
          rd_rsp_tag[b] = CAND_W'(tag);
          rd_rsp_entry[b].count = CNT_W'(unit_count[unit]);
          rd_rsp_entry[b].epoch = EPOCH_W'(unit_epoch[unit]);
          if (tag < MAX_CAND) begin
            responded[tag] = 1'b1;
            response_cycle[tag] = cycle + 1;
            response_count[tag] = unit_count[unit];
            response_epoch[tag] = unit_epoch[unit];
          end
        end
      end

      // open and close pulses; after a candidate's response they make it dirty. None once the
      // inserts in flight have drained under the hold: no open or close is left to reach a bank
      for (int unsigned b = 0; b < NUM_BANKS; b++) begin
        oc_valid[b] = 1'b0;
        oc_unit[b] = UNIT_W'(random_word());
        if (chance(oc_percent) && !(stale_since_answer && drained_seen)) begin
          unit = (pick(0, NUM_UNITS - 1) & ~32'h7) | b;
          if (snapped && chance(oc_candidate_percent)) begin
            k = pick(0, MAX_CAND - 1);
            if (k < expected_count && (expected_unit[k] & 7) == b) begin
              unit = expected_unit[k];
            end
          end
          oc_valid[b] = 1'b1;
          oc_unit[b] = UNIT_W'(unit);
          touch_unit(unit);
          if (snapped) begin
            for (k = 0; k < expected_count; k++) begin
              if (expected_unit[k] == unit && responded[k] && response_cycle[k] <= cycle + 1) begin
                dirty[k] = 1'b1;
              end
            end
          end
        end
      end

      // unlink grant, the bank's sample of the stale bit, and the answer
      unl_grant = 1'b0;
      unl_rsp_valid = 1'b0;
      unl_rsp_status = unl_status_e'(pick(0, 3));
      if (unlink_seen && !granted && chance(grant_percent)) begin
        unl_grant = 1'b1;
        unl_held = 1'b0;
        granted = 1'b1;
        pass_cycle = cycle + pick(1, pass_max);
        answer_cycle = pass_cycle + pick(1, answer_max);
      end
      if (granted && !outcome_known) begin
        if (cycle == pass_cycle) begin
          stale_at_pass = unlink_stale;
        end
        if (cycle == answer_cycle) begin
          unl_rsp_valid = 1'b1;
          if (stale_at_pass) begin
            status = UNL_STALE;
            seen_dirty_stale++;
          end else if (fatal) begin
            status = UNL_ERROR;
          end else if (chance(stale_percent)) begin
            status = UNL_STALE;
          end else if (chance(error_percent)) begin
            status = UNL_ERROR;
          end else begin
            status = UNL_OK;
          end
          unl_rsp_status = status;
          if (status == UNL_STALE) begin
            seen_stale_restart++;
            end_attempt();
            stale_since_answer = 1'b1;
            hold_armed = 1'b1;
            drained_seen = 1'b0;
            drain_start = cycle;
          end else begin
            hold_must = 1'b0;
            outcome_known = 1'b1;
            if (status == UNL_OK) begin
              expected_answer = {2'b00, CNT_W'(response_count[winner]), UNIT_W'(expected_unit[winner])};
              stat_expected++;
              stat_due = 1'b1;
              // the winner leaves its list
              for (int unsigned band = 0; band < NUM_BANDS; band++) begin
                if (band_nonempty[band] && band_head[band] == UNIT_W'(expected_unit[winner])) begin
                  band_nonempty[band] = chance(70);
                  band_head[band] = UNIT_W'((32'(band_head[band]) + 8 * pick(1, 200)) % NUM_UNITS);
                end
              end
            end else begin
              expected_answer = 32'h4000_0000;
              seen_error_unlink++;
            end
          end
        end
      end

      // watchdog
      if (outstanding > 0 && cycle - last_answer_cycle > WATCHDOG_CYCLES) begin
        fail("watchdog: no answer");
        last_answer_cycle = cycle;
      end
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    init_seen <= init_done;
    reset_seen <= rst_n;
    if (!rst_n) begin
      reset_applied <= 1'b1;
    end
  end

  // the control process changes resets and phases just after a clock edge
  task automatic step(input int unsigned cycles);
    repeat (cycles) @(posedge clk);
    #1;
  endtask

  // one phase: settings, then a number of requests served
  task automatic run_phase(input string name, input table_e mode, input int unsigned requests);
    int unsigned start_cycle;
    table_mode = mode;
    step(1);
    new_table();
    requests_left = requests;
    start_cycle = cycle;
    while ((requests_left > 0 || outstanding > 0 || vic_held) && cycle - start_cycle < requests * 400 + 2000) begin
      @(posedge clk);
    end
    if (requests_left > 0 || outstanding > 0) begin
      fail($sformatf("phase %s did not finish", name));
    end
    $display("phase %s done at cycle %0d, answers %0d", name, cycle, answers);
  endtask

  task automatic defaults();
    rd_ready_percent = 70;
    latency_min = 2;
    latency_max = 12;
    vic_ready_percent = 60;
    request_percent = 30;
    oc_percent = 3;
    oc_candidate_percent = 50;
    change_percent = 10;
    count_change_percent = 30;
    stale_percent = 5;
    error_percent = 3;
    fatal_mode = 1'b0;
    one_at_a_time = 1'b0;
    grant_percent = 60;
    pass_max = 6;
    answer_max = 6;
    take_percent = 30;
    done_percent = 25;
  endtask

  initial begin
    int unsigned seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ 64'(seed);
    $display("rut_victim bench: LANES %0d, seed %0d", LANES, seed);
    errors = 0;
    cycle = 0;
    reset_seen = 1'b0;
    init_seen = 1'b0;
    reset_applied = 1'b0;
    latency_count = 0;
    latency_unlink_sum = 0;
    latency_answer_sum = 0;
    latency_unlink_max = 0;
    request_queued = 1'b0;
    back_to_back_gap_min = '1;
    back_to_back_gap_max = 0;
    answers = 0;
    requests_left = 0;
    test_en = 1'b0;
    rst_n = 1'b0;
    init_done = 1'b0;
    vic_ready = 1'b0;
    rd_ready = '0;
    table_mode = TABLE_RANDOM;
    defaults();
    new_table();
    for (int unsigned u = 0; u < NUM_UNITS; u++) begin
      set_unit(u);
    end

    // reset, then requests held off until init_done
    requests_left = 2;
    step(4);
    rst_n = 1'b1;
    step(40);
    init_done = 1'b1;

    // latency without contention: banks always ready, 2 to 4 cycles a read, unlink answered 2 cycles after its grant
    one_at_a_time = 1'b1;
    request_percent = 100;
    rd_ready_percent = 100;
    latency_min = 2;
    latency_max = 4;
    vic_ready_percent = 100;
    oc_percent = 0;
    change_percent = 0;
    count_change_percent = 0;
    stale_percent = 0;
    error_percent = 0;
    grant_percent = 100;
    pass_max = 1;
    answer_max = 1;
    run_phase("latency", TABLE_FULL, 50);
    defaults();
    if (latency_count == 0 || latency_unlink_max > 40) begin
      fail($sformatf("request to unlink up to %0d cycles, bound 40", latency_unlink_max));
    end

    run_phase("random", TABLE_RANDOM, 300);
    run_phase("small", TABLE_SMALL, 300);
    run_phase("zeros", TABLE_ZEROS, 100);
    run_phase("one bank", TABLE_ONE_BANK, 60);
    run_phase("one band", TABLE_ONE_BAND, 40);
    run_phase("full", TABLE_FULL, 60);
    run_phase("empty", TABLE_EMPTY, 20);

    // unlink answers stale or error more often, open and close pulses on candidates
    stale_percent = 30;
    error_percent = 20;
    oc_percent = 20;
    oc_candidate_percent = 90;
    done_percent = 6;
    run_phase("unlink", TABLE_SMALL, 200);
    defaults();

    // back to back requests, slow banks and a slow consumer
    request_percent = 100;
    rd_ready_percent = 20;
    vic_ready_percent = 15;
    run_phase("pressure", TABLE_RANDOM, 100);
    defaults();

    // fatal list error
    fatal_mode = 1'b1;
    run_phase("fatal", TABLE_RANDOM, 30);
    run_phase("fatal empty", TABLE_EMPTY, 10);
    defaults();

    // reset in mid-selection, then init_done low for a while
    request_percent = 100;
    requests_left = 1000;
    for (int unsigned r = 0; r < 8; r++) begin
      step(pick(5, 60));
      rst_n = 1'b0;
      init_done = 1'b0;
      seen_reset_mid += (snapped || outstanding > 0) ? 1 : 0;
      step(pick(2, 6));
      rst_n = 1'b1;
      step(pick(1, 10));
      init_done = 1'b1;
    end
    requests_left = 0;
    defaults();
    run_phase("after reset", TABLE_RANDOM, 60);

    repeat (20) @(posedge clk);
    if (stat_pulses != stat_expected) begin
      fail($sformatf("stat_victim pulses %0d, expected %0d", stat_pulses, stat_expected));
    end
    if (seen_tie == 0 || seen_zero_win == 0 || seen_zero_many == 0 || seen_over_cap == 0 || seen_age_zero == 0 ||
        seen_one_band == 0 || seen_full == 0 || seen_none == 0 || seen_error_fatal == 0 || seen_error_unlink == 0 ||
        seen_stale_restart == 0 || seen_dirty_stale == 0 || seen_back_to_back == 0 || seen_snapshot_change == 0 ||
        seen_reset_mid == 0 || seen_same_bank == 0 || seen_drain == 0 || seen_drain_wait == 0) begin
      fail("a directed case was not reached");
    end
    $display("selections %0d, mean %0d cycles from first read to unlink", selections,
             selections > 0 ? cycles_in_selections / selections : 0);
    $display("without contention, 16 candidates: request to unlink mean %0d max %0d cycles, request to answer mean %0d",
             latency_count > 0 ? latency_unlink_sum / latency_count : 0, latency_unlink_max,
             latency_count > 0 ? latency_answer_sum / latency_count : 0);
    $display("answers %0d (ok %0d), ties %0d, zero wins %0d, several zeros %0d, over cap %0d, age 0 %0d",
             answers, answers_ok, seen_tie, seen_zero_win, seen_zero_many, seen_over_cap, seen_age_zero);
    $display("one band %0d, over 16 bands %0d, none %0d, fatal %0d, unlink errors %0d, stale %0d, dirty stale %0d",
             seen_one_band, seen_full, seen_none, seen_error_fatal, seen_error_unlink, seen_stale_restart,
             seen_dirty_stale);
    $display("stale unlinks drained before the next selection %0d, of them waiting on inserts in flight %0d",
             seen_drain, seen_drain_wait);
    $display("back to back %0d, table changes in selection %0d, resets in traffic %0d, one bank %0d",
             seen_back_to_back, seen_snapshot_change, seen_reset_mid, seen_same_bank);
    $display("back to back: request taken %0d to %0d cycles after the edge that took the previous answer",
             seen_back_to_back > 0 ? back_to_back_gap_min : 0, back_to_back_gap_max);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "BENCH FAIL");
    end
  end

  // run time limit
  initial begin
    #5_000_000;
    $display("BENCH FAIL: time limit");
    $fatal(1, "BENCH FAIL");
  end

endmodule
