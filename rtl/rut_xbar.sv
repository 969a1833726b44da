// Crossbar from the intake's five slots and the selector's unlink to the eight bank queues
// (bank = unit[2:0]). Each cycle it grants per bank at most ENQ_PER_CYCLE ops and never more
// than the bank's credits (QUEUE_DEPTH after reset, one back per bank_deq pulse), by priority
// unlink, insert, then the four decrement slots from a start that rotates every cycle; the
// granted ops are in the enq registers the next cycle, k = 0 the higher priority.
// The unlink waits while an insert transferred before the unlink was issued is held in the
// intake (ins_busy), so that insert is enqueued ahead of it; later inserts wait for the unlink
// (review R3-9). Unlink and insert take place 0 only,
// so the later places carry decrements and register only unit and amount.
// Peek barrier (doc/interface.rst, Registers; the intake marks the older ops it holds): one
// position counter, older_left_q, for the peek's bank (pk_bank). A bank's ops that took a credit
// form one FIFO, oldest first: the op issued in the previous cycle (its bank_deq this cycle),
// the queue, the enq registers. Grants append at the tail and only bank_deq removes the head, so
// a position counted from the head moves down by one per bank_deq of the bank and else stays.
// In the peek's first cycle (pk_mark) and in each cycle that grants an op with the intake's mark
// (in_mark; only ops of pk_bank carry one), older_left_q takes the bank's occupancy after that
// cycle's grants, which holds every older op that has left the intake (two grants in one cycle:
// conservative by one); each bank_deq of pk_bank counts it down, saturating at 0. So
// older_left_q = 0 means every such op issued two or more cycles ago. An op the intake marks in
// the first cycle holds a registered mark from the second cycle until its grant, and pk_older
// shows those marks one cycle late; so from the third cycle (pk_age_q[1]) older_left_q = 0 with
// pk_older low means no older op is unissued or still to come. pk_release registers that and
// holds until the peek's grant (pk_taken): release at the earliest 3 cycles after the first, at
// most 23 older ops ahead of it (queue 8, enq registers 2, intake 13), so younger ops cannot
// starve it. pk_release goes to every bank; the bank with pk_valid high takes it.
module rut_xbar
  import rut_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [4:0] in_valid,
  input  op_t [4:0] in_op,
  input  logic [4:0] in_mark,
  output logic [4:0] in_grant,
  input  logic ins_busy,
  input  logic unl_valid,
  input  logic [UNIT_W-1:0] unl_unit,
  output logic unl_grant,
  input  logic [NUM_BANKS-1:0] bank_deq,
  output logic [NUM_BANKS-1:0][ENQ_PER_CYCLE-1:0] enq_valid,
  output op_t [NUM_BANKS-1:0][ENQ_PER_CYCLE-1:0] enq_op,
  input  logic pk_mark,
  input  logic [2:0] pk_bank,
  input  logic pk_active,
  input  logic pk_taken,
  input  logic pk_older,
  output logic pk_release
);

  localparam int unsigned REQS = NUM_PORTS + 2;
  localparam int unsigned REQ_UNLINK = 0;
  localparam int unsigned REQ_INSERT = 1;
  localparam int unsigned REQ_DEC = 2;
  localparam int unsigned CREDIT_W = $clog2(QUEUE_DEPTH + 1);
  localparam int unsigned BANK_W = $clog2(NUM_BANKS);

  // requests in fixed priority order
  logic [REQS-1:0] req_valid;
  op_t [REQS-1:0] req_op;
  logic [REQS-1:0][BANK_W-1:0] req_bank;
  logic [REQS-1:0] req_mark;
  logic [1:0] rotate_q;
  logic [NUM_PORTS-1:0][1:0] dec_place;
  logic [REQS-1:0][REQS-1:0] outranks;

  // arbitration
  logic [REQS-1:0][ENQ_PER_CYCLE-1:0] ahead;
  logic [REQS-1:0][ENQ_PER_CYCLE-1:0] at_place;
  logic [NUM_BANKS-1:0][ENQ_PER_CYCLE-1:0] room;
  logic [REQS-1:0] grant;
  logic [NUM_BANKS-1:0][CREDIT_W-1:0] credit_q;
  logic [NUM_BANKS-1:0][CREDIT_W-1:0] enq_count;
  logic [NUM_BANKS-1:0][ENQ_PER_CYCLE-1:0] enq_valid_d;
  op_t [NUM_BANKS-1:0][ENQ_PER_CYCLE-1:0] enq_op_d;

  // peek barrier
  logic mark_grant;
  logic [CREDIT_W-1:0] pk_occupancy;
  logic [CREDIT_W-1:0] older_left_q;
  logic [1:0] pk_age_q;
  logic pk_release_q;

  // enq registers; kind, upper count bits and epoch exist at place 0 only
  logic [NUM_BANKS-1:0][ENQ_PER_CYCLE-1:0] enq_valid_q;
  logic [NUM_BANKS-1:0][ENQ_PER_CYCLE-1:0][UNIT_W-1:0] enq_unit_q;
  logic [NUM_BANKS-1:0][ENQ_PER_CYCLE-1:0][MAMT_W-1:0] enq_amount_q;
  op_kind_e [NUM_BANKS-1:0] enq_kind_q;
  logic [NUM_BANKS-1:0][CNT_W-MAMT_W-1:0] enq_count_high_q;
  logic [NUM_BANKS-1:0][EPOCH_W-1:0] enq_epoch_q;
  logic [NUM_BANKS-1:0] enq_use_epoch_q;

  // requests
  always_comb begin
    req_valid[REQ_UNLINK] = unl_valid && !ins_busy;
    req_op[REQ_UNLINK] = '0;
    req_op[REQ_UNLINK].kind = OP_UNLINK;
    req_op[REQ_UNLINK].unit = unl_unit;
    req_mark[REQ_UNLINK] = 1'b0;
    req_valid[REQ_INSERT] = in_valid[NUM_PORTS];
    req_op[REQ_INSERT] = in_op[NUM_PORTS];
    req_mark[REQ_INSERT] = in_mark[NUM_PORTS];
    for (int p = 0; p < NUM_PORTS; p++) begin
      req_valid[REQ_DEC+p] = in_valid[p];
      req_op[REQ_DEC+p] = '0;
      req_op[REQ_DEC+p].kind = OP_DEC;
      req_op[REQ_DEC+p].unit = in_op[p].unit;
      req_op[REQ_DEC+p].arg = CNT_W'(in_op[p].arg[MAMT_W-1:0]);
      req_mark[REQ_DEC+p] = in_mark[p];
    end
    for (int r = 0; r < REQS; r++) begin
      req_bank[r] = bank_of(req_op[r].unit);
    end
  end

  // priority: unlink, insert, then decrement slots in rotated order
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      dec_place[p] = 2'(p) - rotate_q;
    end
    for (int r = 0; r < REQS; r++) begin
      for (int s = 0; s < REQS; s++) begin
        if (r < REQ_DEC || s < REQ_DEC) begin
          outranks[r][s] = r < s;
        end else begin
          outranks[r][s] = dec_place[r-REQ_DEC] < dec_place[s-REQ_DEC];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotate_q <= '0;
    end else begin
      rotate_q <= rotate_q + 2'd1;
    end
  end

  // requests ahead of each one to its bank, as a thermometer: bit i set for more than i
  always_comb begin
    for (int s = 0; s < REQS; s++) begin
      ahead[s] = '0;
      for (int r = 0; r < REQS; r++) begin
        if (outranks[r][s] && req_valid[r] && req_bank[r] == req_bank[s]) begin
          for (int i = ENQ_PER_CYCLE - 1; i > 0; i--) begin
            ahead[s][i] = ahead[s][i] | ahead[s][i-1];
          end
          ahead[s][0] = 1'b1;
        end
      end
      for (int k = 0; k < ENQ_PER_CYCLE; k++) begin
        if (k == 0) begin
          at_place[s][k] = req_valid[s] && !ahead[s][k];
        end else if (s >= REQ_DEC) begin
          at_place[s][k] = req_valid[s] && ahead[s][k-1] && !ahead[s][k];
        end else begin
          at_place[s][k] = 1'b0;
        end
      end
    end
  end

  // room in each bank for one more op at each place
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int k = 0; k < ENQ_PER_CYCLE; k++) begin
        room[b][k] = credit_q[b] > CREDIT_W'(k);
      end
    end
  end

  // the top min(credits, ENQ_PER_CYCLE) requests of each bank are granted
  always_comb begin
    for (int s = 0; s < REQS; s++) begin
      grant[s] = |(at_place[s] & room[req_bank[s]]);
    end
  end

  assign in_grant = {grant[REQ_INSERT], grant[REQ_DEC +: NUM_PORTS]};
  assign unl_grant = grant[REQ_UNLINK];

  // enq registers: the request at place k of bank b goes to position k; its data need no grant
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int k = 0; k < ENQ_PER_CYCLE; k++) begin
        enq_valid_d[b][k] = 1'b0;
        enq_op_d[b][k] = '0;
        for (int s = 0; s < REQS; s++) begin
          if (at_place[s][k] && req_bank[s] == BANK_W'(b)) begin
            enq_valid_d[b][k] = room[b][k];
            enq_op_d[b][k] = enq_op_d[b][k] | req_op[s];
          end
        end
      end
    end
  end

  // credits taken this cycle
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      enq_count[b] = '0;
      for (int k = 0; k < ENQ_PER_CYCLE; k++) begin
        enq_count[b] = enq_count[b] + CREDIT_W'(enq_valid_d[b][k]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enq_valid_q <= '0;
    end else begin
      enq_valid_q <= enq_valid_d;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int k = 0; k < ENQ_PER_CYCLE; k++) begin
        enq_unit_q[b][k] <= enq_op_d[b][k].unit;
        enq_amount_q[b][k] <= enq_op_d[b][k].arg[MAMT_W-1:0];
      end
      enq_kind_q[b] <= enq_op_d[b][0].kind;
      enq_count_high_q[b] <= enq_op_d[b][0].arg[CNT_W-1:MAMT_W];
      enq_epoch_q[b] <= enq_op_d[b][0].epoch;
      enq_use_epoch_q[b] <= enq_op_d[b][0].use_epoch;
    end
  end

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int k = 0; k < ENQ_PER_CYCLE; k++) begin
        enq_op[b][k] = '0;
        enq_op[b][k].kind = OP_DEC;
        enq_op[b][k].unit = enq_unit_q[b][k];
        enq_op[b][k].arg[MAMT_W-1:0] = enq_amount_q[b][k];
      end
      enq_op[b][0].kind = enq_kind_q[b];
      enq_op[b][0].arg[CNT_W-1:MAMT_W] = enq_count_high_q[b];
      enq_op[b][0].epoch = enq_epoch_q[b];
      enq_op[b][0].use_epoch = enq_use_epoch_q[b];
    end
  end

  assign enq_valid = enq_valid_q;

  // credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        credit_q[b] <= CREDIT_W'(QUEUE_DEPTH);
      end
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        credit_q[b] <= credit_q[b] + CREDIT_W'(bank_deq[b]) - enq_count[b];
      end
    end
  end

  // peek barrier: occupancy of the peek's bank after this cycle's grants
  assign mark_grant = |(grant & req_mark);
  assign pk_occupancy = CREDIT_W'(QUEUE_DEPTH) - credit_q[pk_bank] - CREDIT_W'(bank_deq[pk_bank])
                        + enq_count[pk_bank];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      older_left_q <= '0;
    end else if (pk_mark || mark_grant) begin
      older_left_q <= pk_occupancy;
    end else if (bank_deq[pk_bank] && older_left_q != '0) begin
      older_left_q <= older_left_q - CREDIT_W'(1);
    end
  end

  // pk_age_q: the peek has waited one (bit 0) and two (bit 1) cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pk_age_q <= '0;
      pk_release_q <= 1'b0;
    end else begin
      pk_age_q[0] <= pk_active && !pk_taken;
      pk_age_q[1] <= pk_active && !pk_taken && pk_age_q[0];
      pk_release_q <= pk_active && !pk_taken
                      && (pk_release_q || (pk_age_q[1] && older_left_q == '0 && !pk_older));
    end
  end

  assign pk_release = pk_release_q;

  // a bank never returns more credits than ops it was given
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_credit_check
    assert property (@(posedge clk) disable iff (!rst_n) credit_q[b] <= CREDIT_W'(QUEUE_DEPTH));
  end

  // the decrement slots carry decrements only, with a 7-bit amount
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_slot_check
    assert property (@(posedge clk) disable iff (!rst_n) in_valid[p] |-> in_op[p].kind == OP_DEC
                     && in_op[p].arg[CNT_W-1:MAMT_W] == '0 && in_op[p].epoch == '0 && !in_op[p].use_epoch);
  end

endmodule
