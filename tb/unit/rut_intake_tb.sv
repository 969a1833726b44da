// Unit bench of rut_intake with rut_xbar against an acceptance-order model and a bank-queue model; also rut_epoch.
// The random phases also raise ins_hold (the selector's insert hold) at random: ins_ready must be low the
// cycle after each cycle with ins_hold high.
module rut_intake_tb;
  import rut_pkg::*;

  localparam int unsigned MAX_CYCLES = 120000;
  localparam int unsigned LATENCY = 3;
  localparam int unsigned IDLE_LIMIT = 2000;
  localparam int unsigned UNITS_POOL = 0;
  localparam int unsigned UNITS_UNIFORM = 1;
  localparam int unsigned UNITS_DISTINCT = 2;
  localparam int unsigned UNITS_ONE_BANK = 3;

  typedef struct {
    int edge_n;
    int bank;
    op_t op;
  } expect_t;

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
  logic ins_hold;
  logic [4:0] ix_valid;
  op_t [4:0] ix_op;
  logic [4:0] ix_mark;
  logic [4:0] ix_grant;
  logic ins_busy;
  logic [2:0] stat_dec_accepted;
  logic [1:0] stat_merges;
  logic stat_stall;
  logic unl_valid;
  logic [UNIT_W-1:0] unl_unit;
  logic unl_grant;
  logic [NUM_BANKS-1:0] bank_deq;
  logic [NUM_BANKS-1:0][ENQ_PER_CYCLE-1:0] enq_valid;
  op_t [NUM_BANKS-1:0][ENQ_PER_CYCLE-1:0] enq_op;
  logic ep_rst_n;
  logic ep_en;
  logic [4:0] ep_shift;
  logic [EPOCH_W-1:0] epoch_now;

  // run state
  longint unsigned rng_state;
  int edge_n;
  int errors;
  bit epoch_done;

  // stimulus settings
  bit random_drive;
  int dec_pct;
  int ins_pct;
  int unl_pct;
  int hold_pct;
  int unit_mode;
  int amount_min;
  int amount_max;
  logic [UNIT_W-1:0] pool [$];
  int port_bank [NUM_PORTS];
  int drain_pct [NUM_BANKS];
  int return_pct;

  // bank-queue model
  int occupancy [NUM_BANKS];
  int returns [NUM_BANKS];

  // acceptance-order model: decrements by (generation, unit), generation = inserts accepted before
  int pending [int];
  int generation_total [int];
  int live_total;
  int oldest_generation;
  int inserts_accepted;
  int inserts_arrived;
  op_t insert_expect [$];
  int insert_tag [$];
  logic [UNIT_W-1:0] unlink_expect [$];
  int unlink_tag [$];
  int control_order [NUM_UNITS][$];
  int next_tag;

  // exact expectations of the directed cases
  bit exact_mode;
  expect_t exact [$];

  // counts
  longint dec_transfers;
  longint dec_arrivals;
  longint merges_reported;
  longint accepted_reported;
  longint stall_cycles;
  longint insert_transfers;
  longint dropped_inserts;
  longint unlinks;
  longint window_transfers;
  longint port_transfers [NUM_PORTS];

  // transfers at the last edge, and which valids the random driver raised
  bit [NUM_PORTS-1:0] dec_taken;
  bit ins_taken;
  bit unl_taken;
  bit [NUM_PORTS-1:0] dec_owned;
  bit ins_owned;
  bit unl_owned;
  bit unl_tagged;

  // previous-edge samples for the registered status checks
  bit prev_known;
  bit prev_rst_n;
  bit prev_init_done;
  int prev_transfers;
  bit prev_stall;
  bit prev_hold;
  longint hold_blocks;

  rut_intake u_intake (
    .clk               (clk),
    .rst_n             (rst_n),
    .init_done         (init_done),
    .stop              (1'b0),
    .unl_valid         (unl_valid),
    .unl_grant         (unl_grant),
    .ins_hold          (ins_hold),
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
    .ins_taken         (),
    .pk_mark           (1'b0),
    .pk_bank           (3'd0),
    .op_mark           (ix_mark),
    .pk_older          (),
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
    .pk_mark   (1'b0),
    .pk_bank   (3'd0),
    .pk_active (1'b0),
    .pk_taken  (1'b0),
    .pk_older  (1'b0),
    .pk_release ()
  );

  rut_epoch u_epoch (
    .clk       (clk),
    .rst_n     (ep_rst_n),
    .en        (ep_en),
    .shift     (ep_shift),
    .epoch_now (epoch_now)
  );

  initial begin
    clk = 1'b0;
  end

  always #5 clk = ~clk;

  // random numbers, the same sequence for a seed in every simulator
  function automatic int unsigned rnd(input int unsigned n);
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return (n == 0) ? 0 : int'(rng_state[63:32] % n);
  endfunction

  function automatic bit chance(input int unsigned pct);
    return rnd(100) < pct;
  endfunction

  function automatic void fail(input string what);
    errors++;
    if (errors <= 20) begin
      $display("ERROR edge %0d: %s", edge_n, what);
    end
  endfunction

  function automatic int key(input int generation, input logic [UNIT_W-1:0] unit);
    return generation * NUM_UNITS + int'(unit);
  endfunction

  function automatic logic [UNIT_W-1:0] pick_unit(input int port);
    logic [UNIT_W-1:0] unit;
    unit = UNIT_W'(rnd(NUM_UNITS));
    if (unit_mode == UNITS_POOL && pool.size() != 0) begin
      unit = pool[rnd(pool.size())];
    end else if (unit_mode == UNITS_DISTINCT || unit_mode == UNITS_ONE_BANK) begin
      unit[2:0] = 3'(port_bank[port]);
    end
    return unit;
  endfunction

  function automatic logic [AMT_W-1:0] pick_amount();
    return AMT_W'(amount_min + int'(rnd(amount_max - amount_min + 1)));
  endfunction

  function automatic op_t insert_op(input logic [47:0] data);
    op_t op;
    op = '0;
    op.kind = op_kind_e'(data[47:46]);
    op.unit = data[45:35];
    op.arg = data[34:16];
    op.epoch = data[15:3];
    op.use_epoch = data[2];
    return op;
  endfunction

  function automatic string op_text(input op_t op);
    return $sformatf("kind %0d unit %0d arg %0d epoch %0d use %0d", op.kind, op.unit, op.arg, op.epoch,
                     op.use_epoch);
  endfunction

  // model: a decrement transferred after `inserts_accepted` inserts
  function automatic void accept_dec(input logic [UNIT_W-1:0] unit, input int amount);
    int k;
    k = key(inserts_accepted, unit);
    if (!pending.exists(k)) begin
      pending[k] = 0;
    end
    if (!generation_total.exists(inserts_accepted)) begin
      generation_total[inserts_accepted] = 0;
    end
    pending[k] = pending[k] + amount;
    generation_total[inserts_accepted] = generation_total[inserts_accepted] + amount;
    live_total = live_total + amount;
  endfunction

  function automatic void accept_insert(input op_t op);
    inserts_accepted++;
    insert_expect.push_back(op);
    insert_tag.push_back(next_tag);
    control_order[op.unit].push_back(next_tag);
    next_tag++;
  endfunction

  function automatic void accept_unlink(input logic [UNIT_W-1:0] unit);
    unlink_expect.push_back(unit);
    unlink_tag.push_back(next_tag);
    control_order[unit].push_back(next_tag);
    next_tag++;
  endfunction

  function automatic void check_control_order(input logic [UNIT_W-1:0] unit, input int tag);
    if (control_order[unit].size() == 0 || control_order[unit][0] != tag) begin
      fail($sformatf("unit %0d: insert or unlink out of acceptance order", unit));
    end
    if (control_order[unit].size() != 0) begin
      void'(control_order[unit].pop_front());
    end
  endfunction

  function automatic int older_total(input int below);
    int total;
    total = 0;
    for (int g = oldest_generation; g < below; g++) begin
      if (generation_total.exists(g)) begin
        total = total + generation_total[g];
      end
    end
    return total;
  endfunction

  // model: one op leaves the enq registers of bank b at place k
  function automatic void arrive(input int b, input int k, input op_t op);
    int generation;
    int amount;
    int tag;
    op_t expected;
    logic [UNIT_W-1:0] unit;
    if (int'(op.unit[2:0]) != b) begin
      fail($sformatf("op for unit %0d at bank %0d", op.unit, b));
    end
    if (op.kind == OP_DEC) begin
      dec_arrivals++;
    end
    if (exact_mode) begin
      for (int i = 0; i < exact.size(); i++) begin
        if (exact[i].edge_n == edge_n && exact[i].bank == b && exact[i].op == op) begin
          exact.delete(i);
          return;
        end
      end
      fail($sformatf("unexpected op at bank %0d place %0d: %s", b, k, op_text(op)));
      return;
    end
    unit = op.unit;
    case (op.kind)
      OP_DEC: begin
        amount = int'(op.arg);
        if (op.arg > CNT_W'(4 * 31) || op.epoch != '0 || op.use_epoch != 1'b0 || amount == 0) begin
          fail($sformatf("malformed decrement %s", op_text(op)));
        end
        generation = -1;
        for (int g = oldest_generation; g <= inserts_accepted; g++) begin
          if (generation < 0 && pending.exists(key(g, unit)) && pending[key(g, unit)] > 0) begin
            generation = g;
          end
        end
        if (generation < 0) begin
          fail($sformatf("decrement of unit %0d amount %0d never accepted", unit, amount));
          return;
        end
        if (generation > inserts_arrived) begin
          fail($sformatf("decrement of unit %0d entered its queue before an insert transferred earlier", unit));
        end
        if (amount > pending[key(generation, unit)]) begin
          fail($sformatf("decrement of unit %0d amount %0d exceeds the %0d accepted in its order segment", unit,
                         amount, pending[key(generation, unit)]));
          amount = pending[key(generation, unit)];
        end
        pending[key(generation, unit)] = pending[key(generation, unit)] - amount;
        generation_total[generation] = generation_total[generation] - amount;
        live_total = live_total - amount;
        while (oldest_generation < inserts_accepted && (!generation_total.exists(oldest_generation)
               || generation_total[oldest_generation] == 0)) begin
          oldest_generation++;
        end
      end
      OP_OPEN, OP_CLOSE: begin
        if (insert_expect.size() == 0) begin
          fail($sformatf("insert never accepted: %s", op_text(op)));
          return;
        end
        expected = insert_expect.pop_front();
        tag = insert_tag.pop_front();
        if (op != expected) begin
          fail($sformatf("insert %s, expected %s", op_text(op), op_text(expected)));
        end
        if (older_total(inserts_arrived + 1) != 0) begin
          fail($sformatf("insert of unit %0d entered its queue before %0d units of older decrements", unit,
                         older_total(inserts_arrived + 1)));
        end
        inserts_arrived++;
        check_control_order(unit, tag);
      end
      default: begin
        if (unlink_expect.size() == 0) begin
          fail($sformatf("unlink never granted: %s", op_text(op)));
          return;
        end
        tag = unlink_tag.pop_front();
        if (unlink_expect.pop_front() != unit || op.arg != '0 || op.epoch != '0 || op.use_epoch != 1'b0) begin
          fail($sformatf("unlink %s differs from the one granted", op_text(op)));
        end
        check_control_order(unit, tag);
      end
    endcase
  endfunction

  function automatic void clear_model();
    pending.delete();
    generation_total.delete();
    live_total = 0;
    oldest_generation = 0;
    inserts_accepted = 0;
    inserts_arrived = 0;
    insert_expect.delete();
    insert_tag.delete();
    unlink_expect.delete();
    unlink_tag.delete();
    for (int u = 0; u < NUM_UNITS; u++) begin
      control_order[u].delete();
    end
    exact.delete();
    for (int b = 0; b < NUM_BANKS; b++) begin
      occupancy[b] = 0;
      returns[b] = 0;
    end
    dec_transfers = 0;
    dec_arrivals = 0;
    merges_reported = 0;
    accepted_reported = 0;
  endfunction

  function automatic bit model_idle();
    return live_total == 0 && insert_expect.size() == 0 && unlink_expect.size() == 0 && exact.size() == 0;
  endfunction

  // monitor: transfers, arrivals, bank queues and registered status, at every edge
  always @(posedge clk) begin
    int transfers;
    int pushes;
    bit stall_now;
    transfers = 0;

    // ready and output checks during reset and list init
    if (prev_known && (!prev_rst_n || !prev_init_done)) begin
      if (dec_ready !== 4'b0000 || ins_ready !== 1'b0) begin
        fail($sformatf("ready %b/%b during reset or init", dec_ready, ins_ready));
      end
    end
    // the selector's hold: ins_ready low the cycle after
    if (prev_known && prev_rst_n && prev_hold) begin
      if (ins_ready !== 1'b0) begin
        fail("ins_ready high the cycle after ins_hold");
      end else begin
        hold_blocks++;
      end
    end
    if (prev_known && !prev_rst_n && enq_valid !== '0) begin
      fail("enq_valid during reset");
    end
    if (prev_known && rst_n) begin
      if ($isunknown(dec_ready) || $isunknown(ins_ready) || $isunknown(enq_valid) || $isunknown(unl_grant)
          || $isunknown(stat_dec_accepted) || $isunknown(stat_merges) || $isunknown(stat_stall)) begin
        fail("unknown control output");
      end
    end

    // arrivals into the bank queues
    for (int b = 0; b < NUM_BANKS; b++) begin
      pushes = 0;
      for (int k = 0; k < ENQ_PER_CYCLE; k++) begin
        if (enq_valid[b][k] === 1'b1) begin
          if (k > 0 && enq_valid[b][k-1] !== 1'b1) begin
            fail($sformatf("bank %0d place %0d valid without place %0d", b, k, k - 1));
          end
          arrive(b, k, enq_op[b][k]);
          pushes++;
        end
      end
      if (occupancy[b] + pushes > int'(QUEUE_DEPTH)) begin
        fail($sformatf("bank %0d queue overflow", b));
      end
      if (occupancy[b] > 0 && chance(drain_pct[b])) begin
        occupancy[b]--;
        returns[b]++;
      end
      occupancy[b] = occupancy[b] + pushes;
    end

    // transfers: unlink first, then the insert, then the decrements of the same edge. An
    // unlink takes its place in the order at the first edge it is presented (issued), so an
    // insert transferred at that edge or later follows it (doc/interface.rst, Victim port).
    if (!rst_n) begin
      unl_tagged = 1'b0;
    end
    if (rst_n) begin
      if (unl_valid && !unl_tagged) begin
        unl_tagged = 1'b1;
        if (!exact_mode) begin
          accept_unlink(unl_unit);
        end
      end
      if (unl_valid && unl_grant) begin
        unlinks++;
        unl_tagged = 1'b0;
      end
      if (!unl_valid && unl_grant) begin
        fail("unl_grant without unl_valid");
      end
      if (ins_valid && ins_ready) begin
        insert_transfers++;
        if (ins_data[47:46] == INS_OPEN || ins_data[47:46] == INS_CLOSE) begin
          if (!exact_mode) begin
            accept_insert(insert_op(ins_data));
          end
        end else begin
          dropped_inserts++;
        end
      end
      for (int i = 0; i < NUM_PORTS; i++) begin
        if (dec_valid[i] && dec_ready[i]) begin
          transfers++;
          port_transfers[i]++;
          if (!exact_mode) begin
            accept_dec(dec_data[i*16 +: UNIT_W], int'(dec_data[i*16+UNIT_W +: AMT_W]));
          end
        end
      end
    end
    dec_transfers = dec_transfers + longint'(transfers);
    window_transfers = window_transfers + longint'(transfers);

    // registered status of the previous edge
    if (prev_known && prev_rst_n) begin
      if (int'(stat_dec_accepted) != prev_transfers) begin
        fail($sformatf("stat_dec_accepted %0d, %0d transfers", stat_dec_accepted, prev_transfers));
      end
      if (stat_stall !== prev_stall) begin
        fail($sformatf("stat_stall %b, expected %b", stat_stall, prev_stall));
      end
    end
    accepted_reported = accepted_reported + longint'(stat_dec_accepted);
    merges_reported = merges_reported + longint'(stat_merges);
    stall_cycles = stall_cycles + longint'(stat_stall);
    stall_now = rst_n && init_done && |(dec_valid & ~dec_ready);

    // exact expectations that did not arrive
    for (int i = exact.size() - 1; i >= 0; i--) begin
      if (exact[i].edge_n <= edge_n) begin
        fail($sformatf("missing at edge %0d bank %0d: %s", exact[i].edge_n, exact[i].bank, op_text(exact[i].op)));
        exact.delete(i);
      end
    end

    for (int i = 0; i < NUM_PORTS; i++) begin
      dec_taken[i] = rst_n && dec_valid[i] && dec_ready[i];
    end
    ins_taken = rst_n && ins_valid && ins_ready;
    unl_taken = rst_n && unl_valid && unl_grant;
    prev_known = 1'b1;
    prev_rst_n = rst_n;
    prev_init_done = init_done;
    prev_transfers = transfers;
    prev_stall = stall_now;
    prev_hold = ins_hold;
    edge_n <= edge_n + 1;
  end

  // random driver: a valid stays up with its data until the transfer; directed cases drive the rest
  always @(negedge clk) begin
    for (int i = 0; i < NUM_PORTS; i++) begin
      if (!rst_n) begin
        dec_valid[i] = 1'b0;
        dec_owned[i] = 1'b0;
      end else if ((dec_owned[i] && dec_taken[i]) || (random_drive && !dec_valid[i])) begin
        dec_owned[i] = random_drive && chance(dec_pct);
        dec_valid[i] = dec_owned[i];
        if (dec_owned[i]) begin
          dec_data[i*16 +: 16] = {pick_amount(), pick_unit(i)};
        end else begin
          dec_data[i*16 +: 16] = 16'(rnd(65536));
        end
      end
    end
    if (!rst_n) begin
      ins_valid = 1'b0;
      ins_owned = 1'b0;
    end else if ((ins_owned && ins_taken) || (random_drive && !ins_valid)) begin
      ins_owned = random_drive && chance(ins_pct);
      ins_valid = ins_owned;
      if (ins_owned) begin
        ins_data = {rnd(32'hFFFF_FFFF), 16'(rnd(65536))};
        ins_data[45:35] = pick_unit(0);
        ins_data[47:46] = chance(90) ? (chance(50) ? INS_OPEN : INS_CLOSE) : (chance(50) ? 2'b00 : 2'b11);
      end
    end
    ins_hold = rst_n && random_drive && chance(hold_pct);
    if (!rst_n) begin
      unl_valid = 1'b0;
      unl_owned = 1'b0;
    end else if ((unl_owned && unl_taken) || (random_drive && !unl_valid)) begin
      unl_owned = random_drive && chance(unl_pct);
      unl_valid = unl_owned;
      if (unl_owned) begin
        unl_unit = pick_unit(0);
      end
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      bank_deq[b] = 1'b0;
      if (rst_n && returns[b] > 0 && chance(return_pct)) begin
        bank_deq[b] = 1'b1;
        returns[b]--;
      end
    end
  end

  // waits
  task automatic cycles(input int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic quiesce(input string phase);
    int waited;
    random_drive = 1'b0;
    set_drain(100);
    return_pct = 100;
    waited = 0;
    while ((dec_valid != '0 || ins_valid || unl_valid || !model_idle() || ix_valid != '0 || enq_valid != '0)
           && waited < int'(IDLE_LIMIT)) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= int'(IDLE_LIMIT)) begin
      fail($sformatf("%s: no drain after %0d cycles (%0d units, %0d inserts, %0d unlinks pending)", phase, waited,
                     live_total, insert_expect.size(), unlink_expect.size()));
    end
    cycles(4);
  endtask

  task automatic set_drain(input int pct);
    for (int b = 0; b < NUM_BANKS; b++) begin
      drain_pct[b] = pct;
    end
  endtask

  task automatic new_pool(input int size);
    pool.delete();
    for (int i = 0; i < size; i++) begin
      pool.push_back(UNIT_W'(rnd(NUM_UNITS)));
    end
  endtask

  task automatic apply_reset(input int init_cycles);
    @(negedge clk);
    rst_n = 1'b0;
    init_done = 1'b0;
    random_drive = 1'b0;
    cycles(6);
    clear_model();
    rst_n = 1'b1;
    random_drive = 1'b1;
    cycles(init_cycles);
    init_done = 1'b1;
  endtask

  // directed: drive decrements on the ports in mask at one edge and wait for their transfer
  task automatic send_decs(input bit [3:0] mask, input logic [UNIT_W-1:0] unit [4], input int amount [4],
                           output int edge_o);
    bit [3:0] waiting;
    edge_o = -1;
    @(negedge clk);
    for (int i = 0; i < NUM_PORTS; i++) begin
      if (mask[i]) begin
        dec_valid[i] = 1'b1;
        dec_data[i*16 +: 16] = {AMT_W'(amount[i]), unit[i]};
      end
    end
    waiting = mask;
    while (waiting != '0) begin
      @(posedge clk);
      for (int i = 0; i < NUM_PORTS; i++) begin
        if (waiting[i] && dec_ready[i]) begin
          waiting[i] = 1'b0;
          if (edge_o >= 0 && edge_o != edge_n) begin
            fail("directed decrements transferred at different edges");
          end
          edge_o = edge_n;
        end
      end
      @(negedge clk);
      for (int i = 0; i < NUM_PORTS; i++) begin
        if (mask[i] && !waiting[i]) begin
          dec_valid[i] = 1'b0;
        end
      end
    end
  endtask

  // directed: decrements and an insert presented at the same negedge
  task automatic send_insert(input bit [3:0] mask, input logic [UNIT_W-1:0] unit [4], input int amount [4],
                             input op_t op, output int edge_o);
    bit [3:0] waiting;
    bit insert_waiting;
    edge_o = -1;
    @(negedge clk);
    for (int i = 0; i < NUM_PORTS; i++) begin
      if (mask[i]) begin
        dec_valid[i] = 1'b1;
        dec_data[i*16 +: 16] = {AMT_W'(amount[i]), unit[i]};
      end
    end
    ins_valid = 1'b1;
    ins_data = {op.kind, op.unit, op.arg, op.epoch, op.use_epoch, 2'b00};
    waiting = mask;
    insert_waiting = 1'b1;
    while (waiting != '0 || insert_waiting) begin
      @(posedge clk);
      if (insert_waiting && ins_ready) begin
        insert_waiting = 1'b0;
        edge_o = edge_n;
      end
      for (int i = 0; i < NUM_PORTS; i++) begin
        if (waiting[i] && dec_ready[i]) begin
          waiting[i] = 1'b0;
        end
      end
      @(negedge clk);
      for (int i = 0; i < NUM_PORTS; i++) begin
        if (mask[i] && !waiting[i]) begin
          dec_valid[i] = 1'b0;
        end
      end
      if (!insert_waiting) begin
        ins_valid = 1'b0;
      end
    end
  endtask

  function automatic op_t dec_op(input logic [UNIT_W-1:0] unit, input int amount);
    op_t op;
    op = '0;
    op.kind = OP_DEC;
    op.unit = unit;
    op.arg = CNT_W'(amount);
    return op;
  endfunction

  function automatic void expect_op(input int edge_at, input op_t op);
    expect_t e;
    e.edge_n = edge_at;
    e.bank = int'(op.unit[2:0]);
    e.op = op;
    exact.push_back(e);
  endfunction

  function automatic logic [UNIT_W-1:0] unit_in_bank(input int bank);
    logic [UNIT_W-1:0] unit;
    unit = UNIT_W'(rnd(NUM_UNITS));
    unit[2:0] = 3'(bank);
    return unit;
  endfunction

  // exact cases: latency, merges, zero amounts, insert with decrements of its own edge
  task automatic directed_exact();
    logic [UNIT_W-1:0] unit [4];
    int amount [4];
    int edge_at;
    int sum;
    longint merges_before;
    op_t op;

    exact_mode = 1'b1;
    set_drain(100);
    return_pct = 100;

    // four ports, four banks: each op 3 edges after its transfer
    for (int i = 0; i < 4; i++) begin
      unit[i] = unit_in_bank(2 * i + 1);
      amount[i] = 1 + int'(rnd(31));
    end
    send_decs(4'b1111, unit, amount, edge_at);
    for (int i = 0; i < 4; i++) begin
      expect_op(edge_at + int'(LATENCY), dec_op(unit[i], amount[i]));
    end
    cycles(8);

    // one unit on all four ports merges into one op with the sum
    merges_before = merges_reported;
    sum = 0;
    unit[0] = UNIT_W'(rnd(NUM_UNITS));
    for (int i = 0; i < 4; i++) begin
      unit[i] = unit[0];
      amount[i] = 1 + int'(rnd(31));
      sum = sum + amount[i];
    end
    send_decs(4'b1111, unit, amount, edge_at);
    expect_op(edge_at + int'(LATENCY), dec_op(unit[0], sum));
    cycles(8);
    if (merges_reported - merges_before != 3) begin
      fail($sformatf("four-way merge reported %0d merges", merges_reported - merges_before));
    end

    // two pairs in one bank: ports 0 and 2, ports 1 and 3
    merges_before = merges_reported;
    unit[0] = unit_in_bank(4);
    unit[1] = unit_in_bank(4);
    unit[1][10:3] = ~unit[0][10:3];
    unit[2] = unit[0];
    unit[3] = unit[1];
    for (int i = 0; i < 4; i++) begin
      amount[i] = 1 + int'(rnd(31));
    end
    send_decs(4'b1111, unit, amount, edge_at);
    expect_op(edge_at + int'(LATENCY), dec_op(unit[0], amount[0] + amount[2]));
    expect_op(edge_at + int'(LATENCY), dec_op(unit[1], amount[1] + amount[3]));
    cycles(8);
    if (merges_reported - merges_before != 2) begin
      fail($sformatf("pair merge reported %0d merges", merges_reported - merges_before));
    end

    // zero amounts: alone, and merged with a nonzero one
    unit[1] = unit_in_bank(6);
    amount[1] = 0;
    send_decs(4'b0010, unit, amount, edge_at);
    expect_op(edge_at + int'(LATENCY), dec_op(unit[1], 0));
    cycles(6);
    unit[3] = unit[1];
    amount[3] = 17;
    send_decs(4'b1010, unit, amount, edge_at);
    expect_op(edge_at + int'(LATENCY), dec_op(unit[1], 17));
    cycles(8);

    // insert and same-unit decrements of one edge: the insert first, the decrements two cycles later
    unit[0] = UNIT_W'(rnd(NUM_UNITS));
    sum = 0;
    for (int i = 0; i < 4; i++) begin
      unit[i] = unit[0];
      amount[i] = 1 + int'(rnd(31));
      sum = sum + amount[i];
    end
    op = '0;
    op.kind = OP_OPEN;
    op.unit = unit[0];
    op.arg = CNT_W'(rnd(1 << CNT_W));
    op.epoch = EPOCH_W'(rnd(1 << EPOCH_W));
    op.use_epoch = 1'b1;
    send_insert(4'b1111, unit, amount, op, edge_at);
    expect_op(edge_at + int'(LATENCY), op);
    expect_op(edge_at + int'(LATENCY) + 2, dec_op(unit[0], sum));
    cycles(10);

    // dropped insert op codes leave nothing behind
    op.kind = op_kind_e'(2'b11);
    send_insert(4'b0000, unit, amount, op, edge_at);
    op.kind = op_kind_e'(2'b00);
    send_insert(4'b0000, unit, amount, op, edge_at);
    cycles(10);

    if (exact.size() != 0) begin
      fail("directed expectations left");
    end
    exact_mode = 1'b0;
  endtask

  // fill a stopped bank's queue through port 3
  task automatic fill_bank(input int bank);
    logic [UNIT_W-1:0] unit [4];
    int amount [4];
    int edge_at;
    for (int n = 0; n < int'(QUEUE_DEPTH); n++) begin
      unit[3] = unit_in_bank(bank);
      amount[3] = 1 + int'(rnd(31));
      send_decs(4'b1000, unit, amount, edge_at);
    end
  endtask

  // hold the unlink presented on unl_valid until its grant
  task automatic wait_unlink();
    bit granted;
    granted = 1'b0;
    while (!granted) begin
      @(posedge clk);
      granted = unl_grant;
      @(negedge clk);
    end
    unl_valid = 1'b0;
  endtask

  // order cases of the specification, checked by the acceptance-order model
  task automatic directed_order();
    logic [UNIT_W-1:0] unit [4];
    int amount [4];
    int edge_at;
    int stuck;
    int other;
    longint unlinks_before;
    bit taken;
    op_t op;

    set_drain(100);
    return_pct = 100;

    // older decrement waits behind a full queue, then an open of its unit
    stuck = int'(rnd(NUM_BANKS));
    drain_pct[stuck] = 0;
    for (int n = 0; n < int'(QUEUE_DEPTH) + 1; n++) begin
      unit[0] = unit_in_bank(stuck);
      amount[0] = 1 + int'(rnd(31));
      send_decs(4'b0001, unit, amount, edge_at);
    end
    unit[0] = unit_in_bank(stuck);
    amount[0] = 5;
    send_decs(4'b0001, unit, amount, edge_at);
    cycles(2);
    op = '0;
    op.kind = OP_OPEN;
    op.unit = unit[0];
    op.arg = CNT_W'(262144);
    send_insert(4'b0000, unit, amount, op, edge_at);
    cycles(20);
    if (insert_expect.size() != 1) begin
      fail("insert passed an older decrement held by a full queue");
    end
    drain_pct[stuck] = 100;
    quiesce("older decrement, then open");

    // older decrement to a full bank holds back an insert to another bank
    stuck = int'(rnd(NUM_BANKS));
    other = (stuck + 1 + int'(rnd(NUM_BANKS - 1))) % NUM_BANKS;
    drain_pct[stuck] = 0;
    for (int n = 0; n < int'(QUEUE_DEPTH) + 2; n++) begin
      unit[2] = unit_in_bank(stuck);
      amount[2] = 1 + int'(rnd(31));
      send_decs(4'b0100, unit, amount, edge_at);
    end
    op = '0;
    op.kind = OP_CLOSE;
    op.unit = unit_in_bank(other);
    send_insert(4'b0000, unit, amount, op, edge_at);
    cycles(20);
    if (insert_expect.size() != 1) begin
      fail("insert to a free bank passed an older decrement to a full bank");
    end
    drain_pct[stuck] = 100;
    quiesce("older decrement on a full bank, insert on another");

    // insert waits on a full queue; decrements of its edge and later wait for it on every bank
    stuck = int'(rnd(NUM_BANKS));
    drain_pct[stuck] = 0;
    for (int n = 0; n < int'(QUEUE_DEPTH); n++) begin
      unit[1] = unit_in_bank(stuck);
      amount[1] = 1 + int'(rnd(31));
      send_decs(4'b0010, unit, amount, edge_at);
    end
    op = '0;
    op.kind = OP_OPEN;
    op.unit = unit_in_bank(stuck);
    op.arg = CNT_W'(1000);
    for (int i = 0; i < 4; i++) begin
      unit[i] = (i == 0) ? op.unit : unit_in_bank(int'(rnd(NUM_BANKS)));
      amount[i] = 1 + int'(rnd(31));
    end
    send_insert(4'b1111, unit, amount, op, edge_at);
    for (int i = 0; i < 4; i++) begin
      unit[i] = unit_in_bank((stuck + 1 + i) % NUM_BANKS);
    end
    send_decs(4'b1111, unit, amount, edge_at);
    cycles(20);
    if (insert_expect.size() != 1) begin
      fail("insert arrived while its queue was full");
    end
    drain_pct[stuck] = 100;
    quiesce("insert on a full queue with newer decrements");

    // close waits on a full queue, an open waits at the port, a decrement of its unit transfers meanwhile
    stuck = int'(rnd(NUM_BANKS));
    other = (stuck + 1 + int'(rnd(NUM_BANKS - 1))) % NUM_BANKS;
    drain_pct[stuck] = 0;
    fill_bank(stuck);
    op = '0;
    op.kind = OP_CLOSE;
    op.unit = unit_in_bank(stuck);
    send_insert(4'b0000, unit, amount, op, edge_at);
    op = '0;
    op.kind = OP_OPEN;
    op.unit = unit_in_bank(other);
    op.arg = CNT_W'(1000);
    @(negedge clk);
    ins_valid = 1'b1;
    ins_data = {op.kind, op.unit, op.arg, op.epoch, op.use_epoch, 2'b00};
    unit[0] = op.unit;
    amount[0] = 5;
    send_decs(4'b0001, unit, amount, edge_at);
    cycles(10);
    if (ins_ready || insert_expect.size() != 1) begin
      fail("second insert taken while the first was held");
    end
    drain_pct[stuck] = 100;
    taken = 1'b0;
    while (!taken) begin
      @(posedge clk);
      taken = ins_ready;
      @(negedge clk);
    end
    ins_valid = 1'b0;
    quiesce("close on a full queue, open at the port, decrement between");

    // unlink while an insert of its unit is held: the insert first
    stuck = int'(rnd(NUM_BANKS));
    drain_pct[stuck] = 0;
    fill_bank(stuck);
    op = '0;
    op.kind = OP_CLOSE;
    op.unit = unit_in_bank(stuck);
    send_insert(4'b0000, unit, amount, op, edge_at);
    unlinks_before = unlinks;
    @(negedge clk);
    unl_valid = 1'b1;
    unl_unit = op.unit;
    cycles(20);
    if (unlinks != unlinks_before) begin
      fail("unlink granted while an insert was held");
    end
    drain_pct[stuck] = 100;
    wait_unlink();
    quiesce("unlink behind a held insert");

    // unlink waiting on a full queue, then an insert of its unit: the unlink goes first
    stuck = int'(rnd(NUM_BANKS));
    drain_pct[stuck] = 0;
    fill_bank(stuck);
    unlinks_before = unlinks;
    @(negedge clk);
    unl_valid = 1'b1;
    unl_unit = unit_in_bank(stuck);
    cycles(5);
    op = '0;
    op.kind = OP_OPEN;
    op.unit = unl_unit;
    op.arg = CNT_W'(500);
    send_insert(4'b0000, unit, amount, op, edge_at);
    cycles(5);
    drain_pct[stuck] = 100;
    wait_unlink();
    quiesce("unlink waiting, then an insert");

    // unlink granted, then an insert of its unit: the unlink goes first
    stuck = int'(rnd(NUM_BANKS));
    op = '0;
    op.kind = OP_OPEN;
    op.unit = unit_in_bank(stuck);
    op.arg = CNT_W'(77);
    @(negedge clk);
    unl_valid = 1'b1;
    unl_unit = op.unit;
    wait_unlink();
    drain_pct[stuck] = 0;
    send_insert(4'b0000, unit, amount, op, edge_at);
    cycles(10);
    drain_pct[stuck] = 100;
    quiesce("insert after a granted unlink");
  endtask

  // random traffic with changing pools, drain rates and credit return delays
  task automatic random_phase(input int length);
    int period;
    random_drive = 1'b1;
    period = 0;
    for (int c = 0; c < length; c++) begin
      if (period == 0) begin
        period = 100 + int'(rnd(900));
        unit_mode = chance(70) ? UNITS_POOL : UNITS_UNIFORM;
        new_pool(1 + int'(rnd(24)));
        dec_pct = chance(30) ? 100 : 10 + int'(rnd(90));
        ins_pct = chance(20) ? 0 : int'(rnd(30));
        unl_pct = int'(rnd(10));
        hold_pct = chance(50) ? 0 : int'(rnd(40));
        return_pct = chance(50) ? 100 : 20 + int'(rnd(80));
        for (int b = 0; b < NUM_BANKS; b++) begin
          drain_pct[b] = chance(15) ? 0 : (chance(50) ? 100 : 5 + int'(rnd(95)));
        end
      end
      period--;
      @(negedge clk);
    end
    hold_pct = 0;
    quiesce("random phase");
  endtask

  // throughput over a window after warm-up, in decrements per 1,000 cycles, all and per port
  task automatic throughput(input int mode, output int per_kcycle, output int port_min);
    int first;
    int window;
    random_drive = 1'b1;
    unit_mode = mode;
    first = int'(rnd(NUM_BANKS));
    for (int i = 0; i < NUM_PORTS; i++) begin
      port_bank[i] = (mode == UNITS_ONE_BANK) ? first : (first + i) % NUM_BANKS;
    end
    dec_pct = 100;
    ins_pct = 0;
    unl_pct = 0;
    return_pct = 100;
    set_drain(100);
    cycles(200);
    window = 4000;
    window_transfers = 0;
    for (int i = 0; i < NUM_PORTS; i++) begin
      port_transfers[i] = 0;
    end
    cycles(window);
    per_kcycle = int'((window_transfers * 1000) / longint'(window));
    port_min = per_kcycle;
    for (int i = 0; i < NUM_PORTS; i++) begin
      if (int'((port_transfers[i] * 1000) / longint'(window)) < port_min) begin
        port_min = int'((port_transfers[i] * 1000) / longint'(window));
      end
    end
    quiesce("throughput");
  endtask

  // epoch: count of enabled edges shifted right by shift, and the period after a change of shift
  initial begin : epoch_check
    int shifts [7];
    int enabled;
    int since;
    int last;
    int pct;
    shifts = '{0, 1, 2, 3, 5, 7, 31};
    epoch_done = 1'b0;
    ep_rst_n = 1'b0;
    ep_en = 1'b0;
    ep_shift = '0;
    wait (rng_state != 0);
    for (int t = 0; t < 7; t++) begin
      @(negedge clk);
      ep_rst_n = 1'b0;
      ep_shift = 5'(shifts[t]);
      cycles(2);
      ep_rst_n = 1'b1;
      enabled = 0;
      pct = (t == 0) ? 100 : 30 + int'(rnd(71));
      for (int c = 0; c < ((t == 0) ? 9000 : 2500); c++) begin
        ep_en = chance(pct);
        @(posedge clk);
        enabled = enabled + int'(ep_en);
        @(negedge clk);
        if (epoch_now !== EPOCH_W'(enabled >> shifts[t])) begin
          fail($sformatf("epoch %0d after %0d enabled cycles at shift %0d", epoch_now, enabled, shifts[t]));
          break;
        end
      end
    end

    // after a change of shift every advance is 2^shift enabled cycles apart
    ep_shift = 5'd4;
    cycles(40);
    ep_shift = 5'd2;
    since = -1;
    last = int'(epoch_now);
    for (int c = 0; c < 400; c++) begin
      ep_en = chance(60);
      @(posedge clk);
      if (since >= 0) begin
        since = since + int'(ep_en);
      end
      @(negedge clk);
      if (int'(epoch_now) != last) begin
        if (since >= 0 && since != 4) begin
          fail($sformatf("epoch advanced after %0d enabled cycles at shift 2", since));
        end
        since = 0;
        last = int'(epoch_now);
      end
    end
    if (since < 0) begin
      fail("epoch did not advance at shift 2");
    end
    epoch_done = 1'b1;
  end

  // watchdog
  always @(posedge clk) begin
    if (edge_n > int'(MAX_CYCLES)) begin
      $display("BENCH FAIL (watchdog at edge %0d)", edge_n);
      $fatal(1, "rut_intake_tb watchdog");
    end
  end

  initial begin : main
    int unsigned seed;
    int distinct_rate;
    int random_rate;
    int one_bank_rate;
    int port_min;

    // +seed=N, else the simulator's own seed
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = $urandom;
    end
    rng_state = 64'h9E3779B97F4A7C15 ^ (longint'(seed) * 64'hD1B54A32D192ED03);
    $display("rut_intake_tb seed %0d", seed);

    errors = 0;
    edge_n = 0;
    prev_known = 1'b0;
    random_drive = 1'b0;
    exact_mode = 1'b0;
    dec_pct = 50;
    ins_pct = 20;
    unl_pct = 5;
    unit_mode = UNITS_POOL;
    amount_min = 1;
    amount_max = 31;
    return_pct = 100;
    next_tag = 0;
    stall_cycles = 0;
    insert_transfers = 0;
    dropped_inserts = 0;
    unlinks = 0;
    window_transfers = 0;
    for (int i = 0; i < NUM_PORTS; i++) begin
      port_transfers[i] = 0;
    end
    new_pool(8);
    set_drain(100);
    dec_taken = '0;
    ins_taken = 1'b0;
    unl_taken = 1'b0;
    dec_owned = '0;
    ins_owned = 1'b0;
    unl_owned = 1'b0;
    dec_valid = '0;
    dec_data = '0;
    ins_valid = 1'b0;
    ins_data = '0;
    unl_valid = 1'b0;
    unl_unit = '0;
    bank_deq = '0;
    rst_n = 1'b0;
    init_done = 1'b0;
    clear_model();

    // reset, then list init with traffic waiting at the ports
    dec_pct = 60;
    ins_pct = 40;
    apply_reset(30 + int'(rnd(40)));
    quiesce("first traffic after init");
    if (stall_cycles == 0) begin
      fail("no stall seen while valid waited on init");
    end

    directed_exact();
    quiesce("directed exact");
    directed_order();
    random_phase(30000);

    // counts against the status outputs while idle
    if (dec_transfers - merges_reported != dec_arrivals || accepted_reported != dec_transfers) begin
      fail($sformatf("%0d transfers, %0d reported accepted, %0d merged, %0d decrement ops arrived",
                     dec_transfers, accepted_reported, merges_reported, dec_arrivals));
    end

    // reset under traffic, then traffic again
    random_drive = 1'b1;
    dec_pct = 90;
    ins_pct = 20;
    unl_pct = 5;
    new_pool(6);
    set_drain(50);
    cycles(300);
    apply_reset(20 + int'(rnd(40)));
    random_phase(5000);

    throughput(UNITS_DISTINCT, distinct_rate, port_min);
    throughput(UNITS_UNIFORM, random_rate, port_min);
    $display("rate distinct banks %0d per 1000 cycles", distinct_rate);
    $display("rate uniform random units %0d per 1000 cycles", random_rate);

    // four ports on one bank draining one op a cycle: the rotation shares it
    throughput(UNITS_ONE_BANK, one_bank_rate, port_min);
    $display("rate one bank %0d per 1000 cycles, slowest port %0d", one_bank_rate, port_min);
    if (one_bank_rate < 950 || port_min < 200) begin
      fail($sformatf("one bank: %0d per 1000 cycles, slowest port %0d", one_bank_rate, port_min));
    end
    if (distinct_rate != 4000) begin
      fail($sformatf("distinct-bank rate %0d per 1000 cycles, 4000 required", distinct_rate));
    end
    if (random_rate < 3000) begin
      fail($sformatf("uniform random rate %0d per 1000 cycles, 3000 required", random_rate));
    end

    quiesce("end");
    if (dec_transfers - merges_reported != dec_arrivals || accepted_reported != dec_transfers) begin
      fail($sformatf("%0d transfers, %0d reported accepted, %0d merged, %0d decrement ops arrived",
                     dec_transfers, accepted_reported, merges_reported, dec_arrivals));
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (u_xbar.credit_q[b] != 4'(QUEUE_DEPTH) || occupancy[b] != 0) begin
        fail($sformatf("bank %0d: credits %0d, occupancy %0d at the end", b, u_xbar.credit_q[b], occupancy[b]));
      end
    end
    wait (epoch_done);

    $display("decrements %0d, merged %0d, inserts %0d (%0d dropped op codes), unlinks %0d, stall cycles %0d",
             dec_transfers, merges_reported, insert_transfers, dropped_inserts, unlinks, stall_cycles);
    $display("cycles with ins_ready held low by ins_hold %0d", hold_blocks);
    if (hold_blocks == 0) begin
      fail("ins_hold never raised");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $fatal(1, "rut_intake_tb failed");
    end
    $finish;
  end

endmodule
