// Intake of the four decrement ports and the insert port, placed by the west pins.
// Each decrement port lands in a two-entry skid buffer whose ready is a flop. Skid heads of
// one unit move together, merged, into the lowest of their four merge slots that is free or
// granted, so an op is offered to the crossbar the cycle after its transfer.
// The insert port holds one insert at a time: it is offered (slot 4) only after every
// decrement transferred before it has been granted, and decrements transferred in its cycle
// or later stay in their skid buffers until it has been granted.
// ins_busy holds the selector's unlink in the crossbar only while the held insert was
// transferred before that unlink was issued (no unlink pending at its transfer), so a stream
// of later inserts cannot starve the unlink (review R3-9). ins_hold (the selector's, after a
// stale unlink) takes ins_ready low the next cycle; the insert held then still proceeds.
// stop (BIST start cycle) takes every ready low before the BIST's functional reset (review
// R3-1). ins_taken pulses one cycle after each accepted open or close, for the register file's
// count of inserts in flight (R3-7).
// Peek barrier: in the first cycle of a unit peek's bank request (pk_mark, from the register
// file) every op then held here (skid entries, merge slots, the held insert) of the peek's
// bank (pk_bank) is marked older; the mark moves with the op (a merged group is older if any
// member is) and leaves on op_mark to the crossbar. pk_older is the registered OR of the
// marks held, so it shows the previous cycle; the crossbar's release allows for that lag.
module rut_intake
  import rut_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic init_done,
  input  logic stop,
  input  logic unl_valid,
  input  logic unl_grant,
  input  logic ins_hold,
  input  logic [3:0] dec_valid,
  output logic [3:0] dec_ready,
  input  logic [63:0] dec_data,
  input  logic ins_valid,
  output logic ins_ready,
  input  logic [47:0] ins_data,
  output logic [4:0] op_valid,
  output op_t [4:0] op,
  input  logic [4:0] op_grant,
  output logic ins_busy,
  output logic ins_taken,
  input  logic pk_mark,
  input  logic [2:0] pk_bank,
  output logic [4:0] op_mark,
  output logic pk_older,
  output logic [2:0] stat_dec_accepted,
  output logic [1:0] stat_merges,
  output logic stat_stall
);

  localparam int unsigned PORTS = NUM_PORTS;
  localparam int unsigned PORT_W = 16;
  localparam int unsigned INS_SLOT = NUM_PORTS;

  // port fields
  logic [PORTS-1:0][UNIT_W-1:0] dec_unit;
  logic [PORTS-1:0][AMT_W-1:0] dec_amount;
  logic [PORTS-1:0] dec_push;
  logic [1:0] ins_opcode;
  logic ins_take;

  // skid buffers
  logic [PORTS-1:0] dec_ready_q;
  logic [PORTS-1:0] head_valid_q;
  logic [PORTS-1:0][UNIT_W-1:0] head_unit_q;
  logic [PORTS-1:0][AMT_W-1:0] head_amount_q;
  logic [PORTS-1:0] head_gen_q;
  logic [PORTS-1:0] tail_valid_q;
  logic [PORTS-1:0][UNIT_W-1:0] tail_unit_q;
  logic [PORTS-1:0][AMT_W-1:0] tail_amount_q;
  logic [PORTS-1:0] tail_gen_q;
  logic [PORTS-1:0] head_valid_d;
  logic [PORTS-1:0] tail_valid_d;

  // generation of new decrements, flipped by each accepted insert
  logic gen_q;
  logic gen_d;

  // insert holding register
  logic ins_ready_q;
  logic ins_valid_q;
  logic ins_old_q;
  logic ins_taken_q;
  logic ins_offer_q;
  op_kind_e ins_kind_q;
  logic [UNIT_W-1:0] ins_unit_q;
  logic [CNT_W-1:0] ins_count_q;
  logic [EPOCH_W-1:0] ins_epoch_q;
  logic ins_use_epoch_q;
  logic ins_valid_d;
  logic older_in_skid;
  logic slots_clear;

  // merge stage
  logic [PORTS-1:0] head_free;
  logic [PORTS-1:0][PORTS-1:0] same_unit;
  logic [PORTS-1:0][MAMT_W-1:0] group_amount;
  logic [PORTS-1:0] slot_open;
  logic [PORTS-1:0] slot_load;
  logic [PORTS-1:0] head_pop;
  logic [PORTS-1:0] slot_valid_q;
  logic [PORTS-1:0][UNIT_W-1:0] slot_unit_q;
  logic [PORTS-1:0][MAMT_W-1:0] slot_amount_q;

  // peek barrier marks, each with the mark of this cycle's pk_mark applied (_now)
  logic [PORTS-1:0] head_mark_q;
  logic [PORTS-1:0] tail_mark_q;
  logic [PORTS-1:0] slot_mark_q;
  logic ins_mark_q;
  logic [PORTS-1:0] head_mark_now;
  logic [PORTS-1:0] tail_mark_now;
  logic [PORTS-1:0] slot_mark_now;
  logic ins_mark_now;
  logic [PORTS-1:0] group_mark;
  logic pk_older_q;

  // status
  logic [2:0] accepted_count;
  logic [PORTS-1:0] merged_q;
  logic [1:0] merged_count;
  logic [2:0] stat_dec_accepted_q;
  logic [1:0] stat_merges_q;
  logic stat_stall_q;

  // port fields
  always_comb begin
    for (int i = 0; i < PORTS; i++) begin
      dec_unit[i] = dec_data[i*PORT_W +: UNIT_W];
      dec_amount[i] = dec_data[i*PORT_W+UNIT_W +: AMT_W];
    end
  end

  assign dec_push = dec_valid & dec_ready_q;
  assign ins_opcode = ins_data[47:46];
  assign ins_take = ins_valid && ins_ready_q && (ins_opcode == INS_OPEN || ins_opcode == INS_CLOSE);
  assign gen_d = gen_q ^ ins_take;

  // heads free to move: a decrement newer than the held insert waits for its grant
  always_comb begin
    for (int i = 0; i < PORTS; i++) begin
      head_free[i] = head_valid_q[i] && !(ins_valid_q && head_gen_q[i] == gen_q);
    end
  end

  // six unit compares between free heads, mirrored
  always_comb begin
    for (int j = 0; j < PORTS; j++) begin
      same_unit[j][j] = head_free[j];
      for (int i = 0; i < j; i++) begin
        same_unit[j][i] = head_free[j] && head_free[i] && head_unit_q[j] == head_unit_q[i];
      end
    end
    for (int j = 0; j < PORTS; j++) begin
      for (int i = j + 1; i < PORTS; i++) begin
        same_unit[j][i] = same_unit[i][j];
      end
    end
  end

  // merged amount of each head's group, whichever slot takes it
  always_comb begin
    for (int j = 0; j < PORTS; j++) begin
      group_amount[j] = MAMT_W'(head_amount_q[j]);
      for (int i = 0; i < PORTS; i++) begin
        if (i != j && same_unit[j][i]) begin
          group_amount[j] = group_amount[j] + MAMT_W'(head_amount_q[i]);
        end
      end
    end
  end

  // a group moves into its lowest open slot; every member leaves its skid buffer
  always_comb begin
    for (int j = 0; j < PORTS; j++) begin
      slot_open[j] = !slot_valid_q[j] || op_grant[j];
    end
    for (int j = 0; j < PORTS; j++) begin
      slot_load[j] = head_free[j] && slot_open[j];
      head_pop[j] = 1'b0;
      for (int k = 0; k < PORTS; k++) begin
        if (k < j && same_unit[j][k] && slot_open[k]) begin
          slot_load[j] = 1'b0;
        end
        if (same_unit[j][k] && slot_open[k]) begin
          head_pop[j] = 1'b1;
        end
      end
    end
  end

  // skid occupancy
  always_comb begin
    for (int i = 0; i < PORTS; i++) begin
      head_valid_d[i] = tail_valid_q[i] || (head_valid_q[i] && !head_pop[i]) || dec_push[i];
      tail_valid_d[i] = (tail_valid_q[i] || dec_push[i]) && head_valid_q[i] && !head_pop[i];
    end
  end

  // skid buffers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= '0;
      tail_valid_q <= '0;
      dec_ready_q <= '0;
    end else begin
      head_valid_q <= head_valid_d;
      tail_valid_q <= tail_valid_d;
      dec_ready_q <= {PORTS{init_done & ~stop}} & ~tail_valid_d;
    end
  end

  // data registers capture only what moves, so idle pins do not toggle them
  always_ff @(posedge clk) begin
    for (int i = 0; i < PORTS; i++) begin
      if ((head_pop[i] || !head_valid_q[i]) && (tail_valid_q[i] || dec_push[i])) begin
        if (tail_valid_q[i]) begin
          head_unit_q[i] <= tail_unit_q[i];
          head_amount_q[i] <= tail_amount_q[i];
          head_gen_q[i] <= tail_gen_q[i];
        end else begin
          head_unit_q[i] <= dec_unit[i];
          head_amount_q[i] <= dec_amount[i];
          head_gen_q[i] <= gen_d;
        end
      end
      if (dec_push[i] && !tail_valid_q[i]) begin
        tail_unit_q[i] <= dec_unit[i];
        tail_amount_q[i] <= dec_amount[i];
        tail_gen_q[i] <= gen_d;
      end
    end
  end

  // merge slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid_q <= '0;
    end else begin
      slot_valid_q <= slot_load | (slot_valid_q & ~op_grant[PORTS-1:0]);
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < PORTS; j++) begin
      if (slot_load[j]) begin
        slot_unit_q[j] <= head_unit_q[j];
        slot_amount_q[j] <= group_amount[j];
      end
    end
  end

  // peek barrier: ops held now of the peek's bank are older than the peek; new transfers are not
  always_comb begin
    for (int i = 0; i < PORTS; i++) begin
      head_mark_now[i] = head_mark_q[i] || (pk_mark && head_unit_q[i][2:0] == pk_bank);
      tail_mark_now[i] = tail_mark_q[i] || (pk_mark && tail_unit_q[i][2:0] == pk_bank);
      slot_mark_now[i] = slot_mark_q[i] || (pk_mark && slot_unit_q[i][2:0] == pk_bank);
    end
    ins_mark_now = ins_mark_q || (pk_mark && ins_unit_q[2:0] == pk_bank);
    for (int j = 0; j < PORTS; j++) begin
      group_mark[j] = 1'b0;
      for (int i = 0; i < PORTS; i++) begin
        if (same_unit[j][i] && head_mark_now[i]) begin
          group_mark[j] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_mark_q <= '0;
      tail_mark_q <= '0;
      slot_mark_q <= '0;
      ins_mark_q <= 1'b0;
      pk_older_q <= 1'b0;
    end else begin
      for (int i = 0; i < PORTS; i++) begin
        if ((head_pop[i] || !head_valid_q[i]) && (tail_valid_q[i] || dec_push[i])) begin
          head_mark_q[i] <= tail_valid_q[i] && tail_mark_now[i];
        end else begin
          head_mark_q[i] <= head_valid_q[i] && !head_pop[i] && head_mark_now[i];
        end
        tail_mark_q[i] <= tail_valid_q[i] && tail_valid_d[i] && tail_mark_now[i];
        if (slot_load[i]) begin
          slot_mark_q[i] <= group_mark[i];
        end else begin
          slot_mark_q[i] <= slot_valid_q[i] && !op_grant[i] && slot_mark_now[i];
        end
      end
      ins_mark_q <= ins_valid_q && ins_valid_d && ins_mark_now;
      pk_older_q <= |(head_valid_q & head_mark_q) || |(tail_valid_q & tail_mark_q)
                    || |(slot_valid_q & slot_mark_q) || (ins_valid_q && ins_mark_q);
    end
  end

  // insert order against the decrements
  always_comb begin
    older_in_skid = 1'b0;
    for (int i = 0; i < PORTS; i++) begin
      if (head_valid_q[i] && head_gen_q[i] != gen_q) begin
        older_in_skid = 1'b1;
      end
      if (tail_valid_q[i] && tail_gen_q[i] != gen_q) begin
        older_in_skid = 1'b1;
      end
    end
  end

  // while an insert is held every slot holds an older decrement
  assign slots_clear = ~|(slot_valid_q & ~op_grant[PORTS-1:0]);
  assign ins_valid_d = ins_take || (ins_valid_q && !(ins_offer_q && op_grant[INS_SLOT]));

  // insert holding register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gen_q <= 1'b0;
      ins_valid_q <= 1'b0;
      ins_old_q <= 1'b0;
      ins_taken_q <= 1'b0;
      ins_offer_q <= 1'b0;
      ins_ready_q <= 1'b0;
    end else begin
      gen_q <= gen_d;
      ins_valid_q <= ins_valid_d;
      // older than the pending unlink: taken while none was pending (or at its grant), or
      // that one has been granted since
      ins_old_q <= ins_take ? !(unl_valid && !unl_grant) : (ins_old_q || !unl_valid || unl_grant);
      ins_taken_q <= ins_take;
      if (ins_offer_q) begin
        ins_offer_q <= !op_grant[INS_SLOT];
      end else begin
        ins_offer_q <= ins_valid_q && !older_in_skid && slots_clear;
      end
      ins_ready_q <= init_done && !stop && !ins_hold && !ins_valid_d;
    end
  end

  always_ff @(posedge clk) begin
    if (ins_take) begin
      ins_kind_q <= op_kind_e'(ins_opcode);
      ins_unit_q <= ins_data[45:35];
      ins_count_q <= ins_data[34:16];
      ins_epoch_q <= ins_data[15:3];
      ins_use_epoch_q <= ins_data[2];
    end
  end

  // slot outputs
  always_comb begin
    for (int j = 0; j < PORTS; j++) begin
      op[j] = '0;
      op[j].kind = OP_DEC;
      op[j].unit = slot_unit_q[j];
      op[j].arg = CNT_W'(slot_amount_q[j]);
    end
    op[INS_SLOT].kind = ins_kind_q;
    op[INS_SLOT].unit = ins_unit_q;
    op[INS_SLOT].arg = ins_count_q;
    op[INS_SLOT].epoch = ins_epoch_q;
    op[INS_SLOT].use_epoch = ins_use_epoch_q;
  end

  assign op_valid = {ins_offer_q, slot_valid_q};
  assign op_mark = {ins_mark_now, slot_mark_now};
  assign pk_older = pk_older_q;
  assign ins_busy = ins_valid_q && ins_old_q;
  assign ins_taken = ins_taken_q;
  assign dec_ready = dec_ready_q;
  assign ins_ready = ins_ready_q;

  // status counts
  always_comb begin
    accepted_count = '0;
    merged_count = '0;
    for (int i = 0; i < PORTS; i++) begin
      accepted_count = accepted_count + 3'(dec_push[i]);
      merged_count = merged_count + 2'(merged_q[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merged_q <= '0;
      stat_dec_accepted_q <= '0;
      stat_merges_q <= '0;
      stat_stall_q <= 1'b0;
    end else begin
      merged_q <= head_pop & ~slot_load;
      stat_dec_accepted_q <= accepted_count;
      stat_merges_q <= merged_count;
      stat_stall_q <= init_done && |(dec_valid & ~dec_ready_q);
    end
  end

  assign stat_dec_accepted = stat_dec_accepted_q;
  assign stat_merges = stat_merges_q;
  assign stat_stall = stat_stall_q;

  // every moving group keeps one op, so at most three are merged away
  assert property (@(posedge clk) disable iff (!rst_n) merged_q != '1);

endmodule
