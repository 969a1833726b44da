// Count bank: one 128x64 macro holding 256 {count, epoch} entries, updated by a
// read-modify-write pipeline that takes one op a cycle from an 8-entry credit queue:
// issue and macro read (S0), forward in-flight results and compute (S1), masked write (S2),
// so a queued op is written 3 cycles after it enters an empty queue. A selector read uses a
// free issue slot (or the next slot after waiting 8 cycles) and answers at S1, ahead of the
// queue. A peek read waits for pk_release, the peek barrier's registered release (rut_xbar),
// high once every op older than the peek was issued; from then on, qualified by pk_valid, it
// takes a free slot or the next slot after 8 cycles, like a selector read, and answers at S1
// with every op issued before it forwarded. A
// stallable 5-stage restoring divider then derives each op's list event into the event FIFO.
module rut_bank
  import rut_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [CNT_W-1:0] cap,
  input  logic [EPOCH_W-1:0] epoch_now,
  input  logic [ENQ_PER_CYCLE-1:0] enq_valid,
  input  op_t [ENQ_PER_CYCLE-1:0] enq_op,
  output logic deq,
  input  logic rd_valid,
  input  logic [UNIT_W-1:0] rd_unit,
  input  logic [CAND_W-1:0] rd_tag,
  output logic rd_ready,
  output logic rd_rsp_valid,
  output logic [CAND_W-1:0] rd_rsp_tag,
  output cnt_entry_t rd_rsp_entry,
  input  logic pk_valid,
  input  logic [UNIT_W-1:0] pk_unit,
  output logic pk_ready,
  output logic pk_rsp_valid,
  output cnt_entry_t pk_rsp_entry,
  input  logic pk_release,
  output logic oc_valid,
  output logic [UNIT_W-1:0] oc_unit,
  input  logic unlink_stale,
  output logic ev_valid,
  output ev_t ev,
  input  logic ev_pop,
  output logic [MAMT_W-1:0] stat_underflow_units,
  input  rf_bist_t bist,
  output bist_res_t bist_res
);

  localparam int unsigned QUEUE_CNT_W = $clog2(QUEUE_DEPTH + 1);
  localparam int unsigned EVQ_CNT_W = $clog2(EVQ_DEPTH + 1);
  localparam int unsigned BAND_STAGES = BAND_W;
  localparam int unsigned EV_SLOTS = EVQ_DEPTH + BAND_STAGES;
  localparam int unsigned SLOT_CNT_W = $clog2(EV_SLOTS + 1);
  localparam int unsigned READ_WAIT = 8;
  localparam int unsigned WAIT_W = $clog2(READ_WAIT + 1);
  localparam int unsigned HALF_W = 64 - ENTRY_W;

  typedef struct packed {
    op_kind_e kind;
    logic [UNIT_W-1:0] unit;
    logic stale;
    logic sat;
    logic [CNT_W-1:0] rem;
  } band_stage_t;

  // queue
  op_t queue_q [QUEUE_DEPTH];
  logic [QUEUE_CNT_W-1:0] queue_count_q;
  logic [QUEUE_CNT_W-1:0] queue_base;
  logic [QUEUE_CNT_W-1:0] enq_count;
  op_t head;
  logic head_valid;

  // peek released by the barrier
  logic pk_go;

  // issue
  logic [SLOT_CNT_W-1:0] slots_used_q;
  logic [WAIT_W-1:0] rd_wait_q;
  logic [WAIT_W-1:0] pk_wait_q;
  logic rd_urgent;
  logic pk_urgent;
  logic op_ok;
  logic grant_op;
  logic grant_rd;
  logic grant_pk;
  logic [UNIT_W-1:0] issue_unit;
  logic read_en;
  logic s2_hit_next;
  logic s3_hit_next;
  logic deq_q;

  // S1
  logic s1_op_q;
  logic s1_rd_q;
  logic s1_pk_q;
  logic [CAND_W-1:0] s1_tag_q;
  logic [UNIT_W-1:0] s1_unit_q;
  op_kind_e s1_kind_q;
  logic [CNT_W-1:0] s1_arg_q;
  logic [EPOCH_W-1:0] s1_epoch_q;
  logic s1_use_epoch_q;
  logic s2_hit_q;
  logic s3_hit_q;
  logic [63:0] rdata;
  cnt_entry_t mem_entry;
  cnt_entry_t old_entry;
  cnt_entry_t new_entry;
  logic [CNT_W:0] dec_diff;

  // S2 and the word written one cycle earlier
  logic s2_valid_q;
  op_kind_e s2_kind_q;
  logic [UNIT_W-1:0] s2_unit_q;
  cnt_entry_t s2_entry_q;
  logic s2_borrow_q;
  logic [MAMT_W-1:0] s2_amount_q;
  logic [MAMT_W-1:0] s2_old_q;
  logic s2_write;
  cnt_entry_t s3_entry_q;
  logic [MAMT_W-1:0] stat_underflow_q;

  // band pipeline
  band_stage_t [BAND_STAGES:1] band_q;
  logic [BAND_STAGES:1] band_valid_q;
  logic [MAMT_W-1:0] band_dist_q [1:BAND_STAGES-1];
  logic [0:0] quot1_q;
  logic [1:0] quot2_q;
  logic [2:0] quot3_q;
  logic [3:0] quot4_q;
  logic [4:0] quot5_q;
  logic [CNT_W:0] edge5_q;
  logic [BAND_STAGES:1] band_ready;
  logic [CNT_W-1:0] step_src [BAND_STAGES];
  logic [BAND_STAGES-1:0] step_bit;
  logic [CNT_W-1:0] step_rem [BAND_STAGES];
  logic [CNT_W:0] edge4;
  logic [BAND_W-1:0] band5;
  logic move5;
  logic event5;
  logic quiet5;

  // event FIFO
  ev_t ev_fifo_q [EVQ_DEPTH];
  logic [EVQ_CNT_W-1:0] ev_count_q;
  logic [EVQ_CNT_W-1:0] ev_base;
  logic ev_room;
  logic ev_push;
  ev_t ev_in;

  // one restoring step: shift the remainder, subtract the divisor when it fits
  function automatic logic [CNT_W:0] divide_step(input logic [CNT_W-1:0] rem,
                                                 input logic [CNT_W-1:0] divisor);
    logic [CNT_W:0] shifted;
    logic [CNT_W+1:0] diff;
    shifted = {rem, 1'b0};
    diff = {1'b0, shifted} - {2'b00, divisor};
    if (diff[CNT_W+1]) begin
      return {1'b0, shifted[CNT_W-1:0]};
    end
    return {1'b1, diff[CNT_W-1:0]};
  endfunction

  // queue write positions
  assign head = queue_q[0];
  assign head_valid = queue_count_q != '0;
  assign enq_count = QUEUE_CNT_W'(enq_valid[0]) + QUEUE_CNT_W'(enq_valid[1]);
  assign queue_base = queue_count_q - QUEUE_CNT_W'(grant_op);

  always_ff @(posedge clk) begin
    if (grant_op) begin
      for (int i = 0; i < QUEUE_DEPTH - 1; i++) begin
        queue_q[i] <= queue_q[i+1];
      end
    end
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (enq_valid[0] && queue_base == QUEUE_CNT_W'(i)) begin
        queue_q[i] <= enq_op[0];
      end
      if (enq_valid[1] && queue_base + QUEUE_CNT_W'(enq_valid[0]) == QUEUE_CNT_W'(i)) begin
        queue_q[i] <= enq_op[1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count_q <= '0;
    end else begin
      queue_count_q <= queue_base + enq_count;
    end
  end

  assign pk_go = pk_valid && pk_release;

  // read urgency
  assign rd_urgent = rd_wait_q == WAIT_W'(READ_WAIT);
  assign pk_urgent = pk_wait_q == WAIT_W'(READ_WAIT);

  always_ff @(posedge clk) begin
    if (!rst_n || !rd_valid || grant_rd) begin
      rd_wait_q <= '0;
    end else if (!rd_urgent) begin
      rd_wait_q <= rd_wait_q + WAIT_W'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !pk_go || grant_pk) begin
      pk_wait_q <= '0;
    end else if (!pk_urgent) begin
      pk_wait_q <= pk_wait_q + WAIT_W'(1);
    end
  end

  // issue arbitration
  assign op_ok = head_valid && slots_used_q < SLOT_CNT_W'(EV_SLOTS);

  always_comb begin
    grant_rd = 1'b0;
    grant_pk = 1'b0;
    grant_op = 1'b0;
    if (rd_valid && rd_urgent) begin
      grant_rd = 1'b1;
    end else if (pk_go && pk_urgent) begin
      grant_pk = 1'b1;
    end else if (op_ok) begin
      grant_op = 1'b1;
    end else if (rd_valid) begin
      grant_rd = 1'b1;
    end else if (pk_go) begin
      grant_pk = 1'b1;
    end
  end

  always_comb begin
    issue_unit = head.unit;
    if (grant_rd) begin
      issue_unit = rd_unit;
    end else if (grant_pk) begin
      issue_unit = pk_unit;
    end
  end

  assign rd_ready = grant_rd;
  assign pk_ready = grant_pk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deq_q <= 1'b0;
    end else begin
      deq_q <= grant_op;
    end
  end

  assign deq = deq_q;

  // event slots: ops in S1, S2, the band stages and the FIFO. An op issues only while fewer
  // than EV_SLOTS are taken; the band stages close up over bubbles, so the op leaving S2
  // always finds stage 1 free and the read-modify-write stages never stall.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slots_used_q <= '0;
    end else begin
      slots_used_q <= slots_used_q + SLOT_CNT_W'(grant_op) - SLOT_CNT_W'(ev_pop) - SLOT_CNT_W'(quiet5);
    end
  end

  // S0 to S1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_op_q <= 1'b0;
      s1_rd_q <= 1'b0;
      s1_pk_q <= 1'b0;
    end else begin
      s1_op_q <= grant_op;
      s1_rd_q <= grant_rd;
      s1_pk_q <= grant_pk;
    end
  end

  // forward sources of the issued slot: the op now in S1 writes next cycle, the op now in S2
  // writes at the edge of this read; units of one bank share bits [2:0], so a match compares [10:3]
  assign s2_hit_next = s1_op_q && s1_kind_q != OP_UNLINK && issue_unit[UNIT_W-1:3] == s1_unit_q[UNIT_W-1:3];
  assign s3_hit_next = s2_write && issue_unit[UNIT_W-1:3] == s2_unit_q[UNIT_W-1:3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_hit_q <= 1'b0;
      s3_hit_q <= 1'b0;
    end else begin
      s2_hit_q <= s2_hit_next;
      s3_hit_q <= s3_hit_next;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_op || grant_rd || grant_pk) begin
      s1_unit_q <= issue_unit;
    end
    if (grant_rd) begin
      s1_tag_q <= rd_tag;
    end
    if (grant_op) begin
      s1_kind_q <= head.kind;
      s1_arg_q <= head.arg;
      s1_epoch_q <= head.epoch;
      s1_use_epoch_q <= head.use_epoch;
    end
  end

  assign read_en = grant_rd || grant_pk || (grant_op && head.kind != OP_UNLINK);

  rut_rf_wrap u_ram (
    .clk       (clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .ren      (read_en),
    .raddr    (issue_unit[UNIT_W-1:4]),
    .rdata    (rdata),
    .wen      (s2_write),
    .waddr    (s2_unit_q[UNIT_W-1:4]),
    .wdata    ({s2_entry_q, s2_entry_q}),
    .wmask    (s2_unit_q[3] ? {{ENTRY_W{1'b1}}, {HALF_W{1'b0}}} : {{HALF_W{1'b0}}, {ENTRY_W{1'b1}}}),
    .bist     (bist),
    .bist_res (bist_res)
  );

  // S1 forward, the younger source first
  assign mem_entry = s1_unit_q[3] ? rdata[63:ENTRY_W] : rdata[ENTRY_W-1:0];

  always_comb begin
    old_entry = mem_entry;
    if (s2_hit_q) begin
      old_entry = s2_entry_q;
    end else if (s3_hit_q) begin
      old_entry = s3_entry_q;
    end
  end

  // S1 compute
  assign dec_diff = {1'b0, old_entry.count} - {{(CNT_W + 1 - MAMT_W){1'b0}}, s1_arg_q[MAMT_W-1:0]};

  always_comb begin
    new_entry = old_entry;
    case (s1_kind_q)
      OP_DEC: begin
        new_entry.count = dec_diff[CNT_W] ? '0 : dec_diff[CNT_W-1:0];
      end
      OP_OPEN: begin
        new_entry.count = s1_arg_q;
        new_entry.epoch = s1_use_epoch_q ? s1_epoch_q : epoch_now;
      end
      default: begin
        new_entry.count = '0;
      end
    endcase
  end

  // S1 outputs
  assign rd_rsp_valid = s1_rd_q;
  assign rd_rsp_tag = s1_tag_q;
  assign rd_rsp_entry = old_entry;
  assign pk_rsp_valid = s1_pk_q;
  assign pk_rsp_entry = old_entry;
  assign oc_valid = s1_op_q && (s1_kind_q == OP_OPEN || s1_kind_q == OP_CLOSE);
  assign oc_unit = s1_unit_q;

  // S1 to S2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid_q <= 1'b0;
    end else begin
      s2_valid_q <= s1_op_q;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_op_q) begin
      s2_kind_q <= s1_kind_q;
      s2_unit_q <= s1_unit_q;
      s2_entry_q <= new_entry;
      s2_borrow_q <= s1_kind_q == OP_DEC && dec_diff[CNT_W];
      s2_amount_q <= s1_arg_q[MAMT_W-1:0];
      s2_old_q <= old_entry.count[MAMT_W-1:0];
    end
  end

  // S2 write, kept one more cycle for the read that shared its edge
  assign s2_write = s2_valid_q && s2_kind_q != OP_UNLINK;

  always_ff @(posedge clk) begin
    if (s2_write) begin
      s3_entry_q <= s2_entry_q;
    end
  end

  // underflow: a saturated decrement loses the amount beyond the old count
  always_ff @(posedge clk) begin
    if (!rst_n || !s2_valid_q || !s2_borrow_q) begin
      stat_underflow_q <= '0;
    end else begin
      stat_underflow_q <= s2_amount_q - s2_old_q;
    end
  end

  assign stat_underflow_units = stat_underflow_q;

  // division steps of 32 * count by cap, one quotient bit per stage
  always_comb begin
    step_src[0] = s2_entry_q.count;
    for (int i = 1; i < BAND_STAGES; i++) begin
      step_src[i] = band_q[i].rem;
    end
    for (int i = 0; i < BAND_STAGES; i++) begin
      {step_bit[i], step_rem[i]} = divide_step(step_src[i], cap);
    end
  end

  assign edge4 = {1'b0, cap} - {{(CNT_W + 1 - MAMT_W - BAND_W){1'b0}}, band_dist_q[BAND_STAGES-1], {BAND_W{1'b0}}};

  // band stages advance into any free stage ahead, so S2 always finds stage 1 ready
  always_comb begin
    band_ready[BAND_STAGES] = !band_valid_q[BAND_STAGES] || ev_room;
    for (int i = BAND_STAGES - 1; i >= 1; i--) begin
      band_ready[i] = !band_valid_q[i] || band_ready[i+1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      band_valid_q <= '0;
    end else begin
      if (band_ready[1]) begin
        band_valid_q[1] <= s2_valid_q;
      end
      for (int i = 2; i <= BAND_STAGES; i++) begin
        if (band_ready[i]) begin
          band_valid_q[i] <= band_valid_q[i-1];
        end
      end
    end
  end

  // stage 1 takes the new count from S2, and a count at or above cap is band 31
  always_ff @(posedge clk) begin
    if (band_ready[1] && s2_valid_q) begin
      band_q[1].kind <= s2_kind_q;
      band_q[1].unit <= s2_unit_q;
      band_q[1].stale <= s2_kind_q == OP_UNLINK && unlink_stale;
      band_q[1].sat <= s2_entry_q.count >= cap;
      band_q[1].rem <= step_rem[0];
      band_dist_q[1] <= s2_borrow_q ? s2_old_q : s2_amount_q;
    end
    for (int i = 2; i <= BAND_STAGES; i++) begin
      if (band_ready[i] && band_valid_q[i-1]) begin
        band_q[i] <= band_q[i-1];
        band_q[i].rem <= step_rem[i-1];
      end
    end
    for (int i = 2; i < BAND_STAGES; i++) begin
      if (band_ready[i] && band_valid_q[i-1]) begin
        band_dist_q[i] <= band_dist_q[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (band_ready[1] && s2_valid_q) begin
      quot1_q <= step_bit[0];
    end
    if (band_ready[2] && band_valid_q[1]) begin
      quot2_q <= {quot1_q, step_bit[1]};
    end
    if (band_ready[3] && band_valid_q[2]) begin
      quot3_q <= {quot2_q, step_bit[2]};
    end
    if (band_ready[4] && band_valid_q[3]) begin
      quot4_q <= {quot3_q, step_bit[3]};
    end
    if (band_ready[5] && band_valid_q[4]) begin
      quot5_q <= {quot4_q, step_bit[4]};
      edge5_q <= edge4;
    end
  end

  // event: 32 * old = quot * cap + rem + 32 * dist, so the old band is higher exactly
  // when rem + 32 * dist reaches cap (edge5 = cap - 32 * dist, negative for small caps)
  assign band5 = quot5_q | {BAND_W{band_q[BAND_STAGES].sat}};
  assign move5 = band5 != '1 && (edge5_q[CNT_W] || band_q[BAND_STAGES].rem >= edge5_q[CNT_W-1:0]);
  assign event5 = band_q[BAND_STAGES].kind != OP_DEC || move5;
  assign ev_push = band_valid_q[BAND_STAGES] && ev_room && event5;
  assign quiet5 = band_valid_q[BAND_STAGES] && ev_room && !event5;

  always_comb begin
    ev_in.kind = ev_kind_e'(band_q[BAND_STAGES].kind);
    ev_in.unit = band_q[BAND_STAGES].unit;
    ev_in.band = band5;
    ev_in.stale = band_q[BAND_STAGES].stale;
  end

  // event FIFO, head in entry 0
  assign ev_room = ev_count_q != EVQ_CNT_W'(EVQ_DEPTH);
  assign ev_base = ev_count_q - EVQ_CNT_W'(ev_pop);

  always_ff @(posedge clk) begin
    if (ev_pop) begin
      for (int i = 0; i < EVQ_DEPTH - 1; i++) begin
        ev_fifo_q[i] <= ev_fifo_q[i+1];
      end
    end
    for (int i = 0; i < EVQ_DEPTH; i++) begin
      if (ev_push && ev_base == EVQ_CNT_W'(i)) begin
        ev_fifo_q[i] <= ev_in;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_count_q <= '0;
    end else begin
      ev_count_q <= ev_base + EVQ_CNT_W'(ev_push);
    end
  end

  assign ev_valid = ev_count_q != '0;
  assign ev = ev_fifo_q[0];

  // protocol checks
  a_queue_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    queue_base + enq_count <= QUEUE_CNT_W'(QUEUE_DEPTH));
  a_pop_empty: assert property (@(posedge clk) disable iff (!rst_n)
    ev_pop |-> ev_valid);
  a_peek_release: assert property (@(posedge clk) disable iff (!rst_n)
    grant_pk |-> pk_valid && pk_release);
  a_band_entry: assert property (@(posedge clk) disable iff (!rst_n)
    s2_valid_q |-> band_ready[1]);
  a_slot_count: assert property (@(posedge clk) disable iff (!rst_n)
    slots_used_q == SLOT_CNT_W'(s1_op_q) + SLOT_CNT_W'(s2_valid_q) + SLOT_CNT_W'($countones(band_valid_q))
                    + SLOT_CNT_W'(ev_count_q));

endmodule
