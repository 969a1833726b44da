// Victim selector. A request on vic_req snapshots the band table, reads count and epoch of the heads of the up to
// 16 lowest non-empty bands from their banks (rd_*) and scores them, LANES a cycle, by age * (C - count) / count
// with exact cross products. The winner is unlinked through its bank (unl_*) and answered on vic_data with the
// count read. Request to answer with nothing contending, at LANES = 2: 34 to 36 cycles with one candidate, 41 to
// 45 with 16 two to a bank, 64 to 66 with 16 in one bank; the order of the candidates' banks among the bands and
// units behind the winner in its band set where in the range (doc/interface.rst, "Victim port"). One request at
// a time: vic_req_ready is low from a transfer until its answer is taken.
// Stale unlink (an open or close of the winner reached its bank after its count was read, or the winner was no
// longer listed): ins_hold is high from the next cycle until ST_ANSWER, so the intake's ins_ready is low from the
// cycle after and rises with vic_valid. The selector waits in ST_DRAIN for a cycle with ins_hold high, ins_ready
// low and ins_idle (no open or close between its transfer and its table update), then selects once more. No open
// or close reaches a bank or the lists from that snapshot to the answer, so that unlink is never stale: an answer
// takes at most two selections and the drain, however often the winner is opened or closed.
// BIST start (review R3-1): stop, the cycle before the BIST's functional reset, takes
// vic_req_ready low; the answer register is reset by core_rst_n only, so an answer offered at
// the start stays offered until taken, and a request still in selection is answered none = 1,
// offered from the second cycle after the start (the BIST empties every list). Every request
// gets exactly one answer.
module rut_victim
  import rut_pkg::*;
#(
  parameter int unsigned LANES = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic core_rst_n,
  input  logic stop,
  input  logic test_en,
  input  logic vic_req_valid,
  output logic vic_req_ready,
  output logic vic_valid,
  input  logic vic_ready,
  output logic [31:0] vic_data,
  input  logic [CNT_W-1:0] cap,
  input  logic [EPOCH_W-1:0] epoch_now,
  input  logic [NUM_BANDS-1:0] band_nonempty,
  input  logic [NUM_BANDS-1:0][UNIT_W-1:0] band_head,
  input  logic init_done,
  input  logic fatal,
  output logic [NUM_BANKS-1:0] rd_valid,
  output logic [NUM_BANKS-1:0][UNIT_W-1:0] rd_unit,
  output logic [NUM_BANKS-1:0][CAND_W-1:0] rd_tag,
  input  logic [NUM_BANKS-1:0] rd_ready,
  input  logic [NUM_BANKS-1:0] rd_rsp_valid,
  input  logic [NUM_BANKS-1:0][CAND_W-1:0] rd_rsp_tag,
  input  cnt_entry_t [NUM_BANKS-1:0] rd_rsp_entry,
  input  logic [NUM_BANKS-1:0] oc_valid,
  input  logic [NUM_BANKS-1:0][UNIT_W-1:0] oc_unit,
  output logic unl_valid,
  output logic [UNIT_W-1:0] unl_unit,
  input  logic unl_grant,
  output logic unlink_stale,
  input  logic unl_rsp_valid,
  input  unl_status_e unl_rsp_status,
  input  logic ins_ready,
  input  logic ins_idle,
  output logic ins_hold,
  output logic stat_victim
);

  typedef enum logic [2:0] {
    ST_IDLE = 3'd0,
    ST_SNAPSHOT = 3'd1,
    ST_SELECT = 3'd2,
    ST_UNLINK = 3'd3,
    ST_WAIT = 3'd4,
    ST_ANSWER = 3'd5,
    ST_DRAIN = 3'd6
  } state_e;

  state_e state_q;
  state_e state_d;

  logic accept;
  logic begin_selection;
  logic pending_d;
  logic pending_q;
  logic idle_d;
  logic vic_req_ready_q;
  logic hold_q;
  logic drained_q;

  logic select_clk;
  logic snapshot_clk;
  logic start;
  logic run;
  logic [EPOCH_W-1:0] epoch_q;
  logic [CNT_W-1:0] cap_q;

  logic [MAX_CAND-1:0] candidate_valid;
  logic fetch_done;
  logic [MAX_CAND-1:0] arrived;
  logic [MAX_CAND-1:0][UNIT_W-1:0] candidate_unit;
  logic [MAX_CAND-1:0][CNT_W-1:0] candidate_count;
  logic [MAX_CAND-1:0][EPOCH_W-1:0] candidate_epoch;
  logic [MAX_CAND-1:0] dirty_next;

  logic score_done;
  logic [CAND_W-1:0] win_index;
  logic [CNT_W-1:0] win_count;

  logic unlink_start;
  logic unlink_open;
  logic unl_valid_q;
  logic [UNIT_W-1:0] unl_unit_q;
  logic unlink_stale_q;
  logic stat_victim_q;

  logic answer_none_q;
  logic answer_error_q;
  logic answer_ok;
  logic load_answer;
  logic flush_q;
  logic vic_valid_q;
  logic [31:0] vic_data_q;

  // One request at a time: ready stays low from a transfer until its answer has been taken,
  // as the interface specifies.
  assign accept = vic_req_valid & vic_req_ready_q;
  assign begin_selection = (state_q == ST_IDLE) & pending_q;
  assign pending_d = accept | (pending_q & ~begin_selection);
  assign idle_d = (state_d == ST_IDLE) & ~(load_answer | (vic_valid_q & ~vic_ready));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
      vic_req_ready_q <= 1'b0;
    end else begin
      pending_q <= pending_d;
      vic_req_ready_q <= init_done & ~stop & ~pending_d & idle_d;
    end
  end

  // selection sequence
  always_comb begin
    state_d = state_q;
    case (state_q)
      ST_IDLE: begin
        if (pending_q) begin
          state_d = ST_SNAPSHOT;
        end
      end
      ST_SNAPSHOT: begin
        if (fatal || !(|band_nonempty)) begin
          state_d = ST_ANSWER;
        end else begin
          state_d = ST_SELECT;
        end
      end
      ST_SELECT: begin
        if (score_done) begin
          state_d = ST_UNLINK;
        end
      end
      ST_UNLINK: begin
        if (unl_grant) begin
          state_d = ST_WAIT;
        end
      end
      ST_WAIT: begin
        if (unl_rsp_valid) begin
          state_d = (unl_rsp_status == UNL_STALE) ? ST_DRAIN : ST_ANSWER;
        end
      end
      ST_DRAIN: begin
        if (drained_q) begin
          state_d = ST_SNAPSHOT;
        end
      end
      ST_ANSWER: begin
        if (!vic_valid_q) begin
          state_d = ST_IDLE;
        end
      end
      default: begin
        state_d = ST_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= ST_IDLE;
    end else begin
      state_q <= state_d;
    end
  end

  // insert hold from a stale answer until ST_ANSWER; drained: the hold has taken
  // ins_ready low (no later transfer) and every open or close taken before has taken effect
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_q <= 1'b0;
      drained_q <= 1'b0;
    end else begin
      hold_q <= (state_d == ST_DRAIN) | (hold_q & (state_d != ST_ANSWER) & (state_d != ST_IDLE));
      drained_q <= hold_q & ~ins_ready & ins_idle;
    end
  end

  // clock gates: datapath while a selection runs, snapshot registers in its first cycle
  rut_icg u_icg_select (
    .clk     (clk),
    .en      (state_q != ST_IDLE),
    .test_en (test_en),
    .gclk    (select_clk)
  );

  rut_icg u_icg_snapshot (
    .clk     (clk),
    .en      (state_q == ST_SNAPSHOT),
    .test_en (test_en),
    .gclk    (snapshot_clk)
  );

  assign start = state_q == ST_SNAPSHOT;
  assign run = state_q == ST_SELECT;

  always_ff @(posedge snapshot_clk) begin
    epoch_q <= epoch_now;
    cap_q <= cap;
  end

  rut_victim_fetch u_fetch (
    .clk           (clk),
    .gclk          (select_clk),
    .snapshot_clk  (snapshot_clk),
    .rst_n         (rst_n),
    .start         (start),
    .run           (run),
    .band_nonempty (band_nonempty),
    .band_head     (band_head),
    .rd_valid      (rd_valid),
    .rd_unit       (rd_unit),
    .rd_tag        (rd_tag),
    .rd_ready      (rd_ready),
    .rd_rsp_valid  (rd_rsp_valid),
    .rd_rsp_tag    (rd_rsp_tag),
    .rd_rsp_entry  (rd_rsp_entry),
    .oc_valid      (oc_valid),
    .oc_unit       (oc_unit),
    .candidate_valid    (candidate_valid),
    .fetch_done     (fetch_done),
    .arrived       (arrived),
    .candidate_unit     (candidate_unit),
    .candidate_count    (candidate_count),
    .candidate_epoch    (candidate_epoch),
    .dirty_next    (dirty_next)
  );

  rut_victim_score #(
    .LANES (LANES)
  ) u_score (
    .clk        (clk),
    .gclk       (select_clk),
    .rst_n      (rst_n),
    .start      (start),
    .run        (run),
    .epoch_now  (epoch_q),
    .cap        (cap_q),
    .candidate_valid (candidate_valid),
    .fetch_done  (fetch_done),
    .arrived    (arrived),
    .candidate_count (candidate_count),
    .candidate_epoch (candidate_epoch),
    .done       (score_done),
    .win_index  (win_index),
    .win_count  (win_count)
  );

  // unlink of the winner; its stale bit follows open and close pulses until the answer
  assign unlink_start = run & score_done;
  assign unlink_open = unlink_start | (state_q == ST_UNLINK) | ((state_q == ST_WAIT) & ~unl_rsp_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unl_valid_q <= 1'b0;
      unl_unit_q <= '0;
      unlink_stale_q <= 1'b0;
      stat_victim_q <= 1'b0;
    end else begin
      unl_valid_q <= unlink_start | (unl_valid_q & ~unl_grant);
      if (unlink_start) begin
        unl_unit_q <= candidate_unit[win_index];
      end
      unlink_stale_q <= unlink_open & dirty_next[win_index];
      stat_victim_q <= (state_q == ST_WAIT) & unl_rsp_valid & (unl_rsp_status == UNL_OK);
    end
  end

  // answer: none and error carry count 0 and unit 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_none_q <= 1'b0;
      answer_error_q <= 1'b0;
    end else if (start) begin
      answer_none_q <= ~fatal & ~(|band_nonempty);
      answer_error_q <= fatal;
    end else if ((state_q == ST_WAIT) && unl_rsp_valid) begin
      answer_none_q <= 1'b0;
      answer_error_q <= unl_rsp_status != UNL_OK;
    end
  end

  assign answer_ok = ~answer_none_q & ~answer_error_q;
  assign load_answer = (state_q == ST_ANSWER) & ~vic_valid_q;

  // A request taken and not answered in the start cycle of a BIST (accepted then, waiting,
  // or in selection) sets flush_q in the first cycle of the hold, so its answer none = 1 is
  // offered from the second cycle after the start. The selector's own load is ignored while
  // rst_n is low, so the request is answered once.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      flush_q <= 1'b0;
    end else begin
      flush_q <= stop & rst_n & (accept | pending_q | ((state_q != ST_IDLE) & ~load_answer));
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      vic_valid_q <= 1'b0;
      vic_data_q <= '0;
    end else begin
      vic_valid_q <= (rst_n & load_answer) | flush_q | (vic_valid_q & ~vic_ready);
      if (rst_n & load_answer) begin
        vic_data_q <= {answer_none_q, answer_error_q, answer_ok ? win_count : '0, answer_ok ? unl_unit_q : '0};
      end else if (flush_q) begin
        vic_data_q <= {1'b1, 31'd0};
      end
    end
  end

  // a flushed answer never meets an answer still offered
  a_flush_free: assert property (@(posedge clk) disable iff (!core_rst_n) flush_q |-> !vic_valid_q);

  assign vic_req_ready = vic_req_ready_q;
  assign vic_valid = vic_valid_q;
  assign vic_data = vic_data_q;
  assign unl_valid = unl_valid_q;
  assign unl_unit = unl_unit_q;
  assign unlink_stale = unlink_stale_q;
  assign stat_victim = stat_victim_q;
  assign ins_hold = hold_q;

endmodule
