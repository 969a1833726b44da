// Scoring of up to MAX_CAND candidates, LANES a cycle in candidate order as their counts arrive.
// A group enters the lanes (numerator, 3 cycles) and the tournament tree (2 cycles a level); group winners are
// merged (2 cycles) into two accumulators used in turn, so a merge can start every cycle. The accumulators form a
// queue in order of use: a merge takes the head and its result joins the tail. When every group has merged, a
// last merge of the two leaves the winner at the head.
module rut_victim_score
  import rut_pkg::*;
#(
  parameter int unsigned LANES = 4
) (
  input  logic clk,
  input  logic gclk,
  input  logic rst_n,
  input  logic start,
  input  logic run,
  input  logic [EPOCH_W-1:0] epoch_now,
  input  logic [CNT_W-1:0] cap,

  input  logic [MAX_CAND-1:0] candidate_valid,
  input  logic fetch_done,
  input  logic [MAX_CAND-1:0] arrived,
  input  logic [MAX_CAND-1:0][CNT_W-1:0] candidate_count,
  input  logic [MAX_CAND-1:0][EPOCH_W-1:0] candidate_epoch,

  output logic done,
  output logic [CAND_W-1:0] win_index,
  output logic [CNT_W-1:0] win_count
);

  localparam int unsigned NUMERATOR_W = EPOCH_W + CNT_W;
  localparam int unsigned GROUPS = (MAX_CAND + LANES - 1) / LANES;
  localparam int unsigned LATENCY = 3 + 2 * $clog2(LANES);

  logic [GROUPS-1:0] group_q;
  logic group_open;
  logic group_ready;
  logic issue;
  logic all_issued;

  logic [LANES-1:0] lane_valid;
  logic [LANES-1:0][CAND_W-1:0] lane_index;
  logic [LANES-1:0][CNT_W-1:0] lane_count;
  logic [LANES-1:0][EPOCH_W-1:0] lane_epoch;

  logic [LANES-1:0] scored_valid;
  logic [LANES-1:0][CAND_W-1:0] scored_index;
  logic [LANES-1:0][CNT_W-1:0] scored_count;
  logic [LANES-1:0][NUMERATOR_W-1:0] scored_numerator;

  logic best_valid;
  logic [CAND_W-1:0] best_index;
  logic [CNT_W-1:0] best_count;
  logic [NUMERATOR_W-1:0] best_numerator;

  logic [LATENCY-1:0] stage_valid_q;

  logic merge_group;
  logic merge;
  logic merge_right_valid;
  logic [CAND_W-1:0] merge_right_index;
  logic [CNT_W-1:0] merge_right_count;
  logic [NUMERATOR_W-1:0] merge_right_numerator;
  logic merged_valid;
  logic [CAND_W-1:0] merged_index;
  logic [CNT_W-1:0] merged_count;
  logic [NUMERATOR_W-1:0] merged_numerator;
  logic merge_busy_q;
  logic last_start_q;
  logic last_end_q;
  logic last_sent_q;
  logic done_q;

  logic head_valid_q;
  logic [CAND_W-1:0] head_index_q;
  logic [CNT_W-1:0] head_count_q;
  logic [NUMERATOR_W-1:0] head_numerator_q;
  logic tail_valid_q;
  logic [CAND_W-1:0] tail_index_q;
  logic [CNT_W-1:0] tail_count_q;
  logic [NUMERATOR_W-1:0] tail_numerator_q;

  // group selection and readiness; group_q is one-hot and runs empty after the last group
  always_comb begin
    lane_valid = '0;
    lane_index = '0;
    lane_count = '0;
    lane_epoch = '0;
    group_open = 1'b0;
    group_ready = 1'b1;
    for (int unsigned g = 0; g < GROUPS; g++) begin
      if (group_q[g]) begin
        group_open = candidate_valid[g*LANES];
        for (int unsigned j = 0; j < LANES; j++) begin
          if (g * LANES + j < MAX_CAND) begin
            lane_valid[j] = candidate_valid[g*LANES+j];
            lane_index[j] = CAND_W'(g * LANES + j);
            lane_count[j] = candidate_count[g*LANES+j];
            lane_epoch[j] = candidate_epoch[g*LANES+j];
            if (candidate_valid[g*LANES+j]) begin
              group_ready = group_ready & arrived[g*LANES+j];
            end else begin
              group_ready = group_ready & fetch_done;
            end
          end
        end
      end
    end
  end

  assign issue = run & group_open & group_ready;
  assign all_issued = fetch_done & ~group_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_q <= '0;
    end else if (start) begin
      group_q <= GROUPS'(1);
    end else if (issue) begin
      group_q <= group_q << 1;
    end
  end

  // lanes
  for (genvar j = 0; j < LANES; j++) begin : g_lane
    rut_victim_lane #(
      .NUMERATOR_W (NUMERATOR_W)
    ) u_lane (
      .gclk      (gclk),
      .epoch_now (epoch_now),
      .cap       (cap),
      .in_valid  (lane_valid[j]),
      .in_index  (lane_index[j]),
      .in_count  (lane_count[j]),
      .in_epoch  (lane_epoch[j]),
      .out_valid (scored_valid[j]),
      .out_index (scored_index[j]),
      .out_count (scored_count[j]),
      .out_numerator   (scored_numerator[j])
    );
  end

  rut_victim_tree #(
    .LANES (LANES),
    .NUMERATOR_W (NUMERATOR_W)
  ) u_tree (
    .gclk      (gclk),
    .in_valid  (scored_valid),
    .in_index  (scored_index),
    .in_count  (scored_count),
    .in_numerator    (scored_numerator),
    .out_valid (best_valid),
    .out_index (best_index),
    .out_count (best_count),
    .out_numerator   (best_numerator)
  );

  // groups in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid_q <= '0;
    end else begin
      stage_valid_q <= {stage_valid_q[LATENCY-2:0], issue};
    end
  end

  // merge of a group winner into the head, or at the end of the tail into the head
  assign merge_group = stage_valid_q[LATENCY-1];
  assign merge = merge_group | last_start_q;

  always_comb begin
    merge_right_valid = best_valid;
    merge_right_index = best_index;
    merge_right_count = best_count;
    merge_right_numerator = best_numerator;
    if (last_start_q) begin
      merge_right_valid = tail_valid_q;
      merge_right_index = tail_index_q;
      merge_right_count = tail_count_q;
      merge_right_numerator = tail_numerator_q;
    end
  end

  rut_victim_compare #(
    .NUMERATOR_W (NUMERATOR_W)
  ) u_merge (
    .gclk        (gclk),
    .left_valid  (head_valid_q),
    .left_index  (head_index_q),
    .left_count  (head_count_q),
    .left_numerator    (head_numerator_q),
    .right_valid (merge_right_valid),
    .right_index (merge_right_index),
    .right_count (merge_right_count),
    .right_numerator   (merge_right_numerator),
    .win_valid   (merged_valid),
    .win_index   (merged_index),
    .win_count   (merged_count),
    .win_numerator     (merged_numerator)
  );

  // the last merge starts one cycle after the pipeline has drained, from a register that selects its operand
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_busy_q <= 1'b0;
      last_start_q <= 1'b0;
      last_end_q <= 1'b0;
      last_sent_q <= 1'b0;
      done_q <= 1'b0;
    end else begin
      merge_busy_q <= merge;
      last_start_q <= run & all_issued & ~(|stage_valid_q) & ~last_sent_q & ~last_start_q;
      last_end_q <= last_start_q;
      last_sent_q <= ~start & (last_sent_q | last_start_q);
      done_q <= ~start & (done_q | last_end_q);
    end
  end

  // accumulator queue: a merge starting takes the head, a merge ending returns its result, the last one to the head
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      tail_valid_q <= 1'b0;
    end else if (start) begin
      head_valid_q <= 1'b0;
      tail_valid_q <= 1'b0;
    end else if (merge_busy_q && (merge || last_end_q)) begin
      head_valid_q <= merged_valid;
    end else if (merge) begin
      head_valid_q <= tail_valid_q;
    end else if (merge_busy_q) begin
      tail_valid_q <= merged_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (merge_busy_q && (merge || last_end_q)) begin
      head_index_q <= merged_index;
      head_count_q <= merged_count;
      head_numerator_q <= merged_numerator;
    end else if (merge) begin
      head_index_q <= tail_index_q;
      head_count_q <= tail_count_q;
      head_numerator_q <= tail_numerator_q;
    end else if (merge_busy_q) begin
      tail_index_q <= merged_index;
      tail_count_q <= merged_count;
      tail_numerator_q <= merged_numerator;
    end
  end

  assign done = done_q;
  assign win_index = head_index_q;
  assign win_count = head_count_q;

endmodule
