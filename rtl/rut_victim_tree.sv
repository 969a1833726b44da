// Pipelined tournament of LANES items, two cycles a level; an odd item waits two registers for the next level
module rut_victim_tree
  import rut_pkg::*;
#(
  parameter int unsigned LANES = 4,
  parameter int unsigned NUMERATOR_W = EPOCH_W + CNT_W
) (
  input  logic gclk,

  input  logic [LANES-1:0] in_valid,
  input  logic [LANES-1:0][CAND_W-1:0] in_index,
  input  logic [LANES-1:0][CNT_W-1:0] in_count,
  input  logic [LANES-1:0][NUMERATOR_W-1:0] in_numerator,

  output logic out_valid,
  output logic [CAND_W-1:0] out_index,
  output logic [CNT_W-1:0] out_count,
  output logic [NUMERATOR_W-1:0] out_numerator
);

  localparam int unsigned LEVELS = $clog2(LANES);

  function automatic int unsigned items_at(input int unsigned level);
    int unsigned items;
    items = LANES;
    for (int unsigned l = 0; l < level; l++) begin
      items = (items + 1) / 2;
    end
    return items;
  endfunction

  for (genvar l = 0; l <= LEVELS; l++) begin : g_level
    localparam int unsigned ITEMS = items_at(l);
    logic [ITEMS-1:0] valid;
    logic [ITEMS-1:0][CAND_W-1:0] index;
    logic [ITEMS-1:0][CNT_W-1:0] count;
    logic [ITEMS-1:0][NUMERATOR_W-1:0] numerator;

    if (l == 0) begin : g_input
      assign valid = in_valid;
      assign index = in_index;
      assign count = in_count;
      assign numerator = in_numerator;
    end else begin : g_match
      localparam int unsigned ITEMS_PREV = items_at(l - 1);

      // pairs in index order
      for (genvar p = 0; p < ITEMS_PREV / 2; p++) begin : g_pair
        logic win_valid;
        logic [CAND_W-1:0] win_index;
        logic [CNT_W-1:0] win_count;
        logic [NUMERATOR_W-1:0] win_numerator;
        logic valid_q;
        logic [CAND_W-1:0] index_q;
        logic [CNT_W-1:0] count_q;
        logic [NUMERATOR_W-1:0] numerator_q;

        rut_victim_compare #(
          .NUMERATOR_W (NUMERATOR_W)
        ) u_compare (
          .gclk        (gclk),
          .left_valid  (g_level[l-1].valid[2*p]),
          .left_index  (g_level[l-1].index[2*p]),
          .left_count  (g_level[l-1].count[2*p]),
          .left_numerator    (g_level[l-1].numerator[2*p]),
          .right_valid (g_level[l-1].valid[2*p+1]),
          .right_index (g_level[l-1].index[2*p+1]),
          .right_count (g_level[l-1].count[2*p+1]),
          .right_numerator   (g_level[l-1].numerator[2*p+1]),
          .win_valid   (win_valid),
          .win_index   (win_index),
          .win_count   (win_count),
          .win_numerator     (win_numerator)
        );

        always_ff @(posedge gclk) begin
          valid_q <= win_valid;
          index_q <= win_index;
          count_q <= win_count;
          numerator_q <= win_numerator;
        end

        assign valid[p] = valid_q;
        assign index[p] = index_q;
        assign count[p] = count_q;
        assign numerator[p] = numerator_q;
      end

      // odd item
      if (ITEMS_PREV % 2 == 1) begin : g_odd
        logic [1:0] valid_q;
        logic [1:0][CAND_W-1:0] index_q;
        logic [1:0][CNT_W-1:0] count_q;
        logic [1:0][NUMERATOR_W-1:0] numerator_q;

        always_ff @(posedge gclk) begin
          valid_q <= {valid_q[0], g_level[l-1].valid[ITEMS_PREV-1]};
          index_q <= {index_q[0], g_level[l-1].index[ITEMS_PREV-1]};
          count_q <= {count_q[0], g_level[l-1].count[ITEMS_PREV-1]};
          numerator_q <= {numerator_q[0], g_level[l-1].numerator[ITEMS_PREV-1]};
        end

        assign valid[ITEMS-1] = valid_q[1];
        assign index[ITEMS-1] = index_q[1];
        assign count[ITEMS-1] = count_q[1];
        assign numerator[ITEMS-1] = numerator_q[1];
      end
    end
  end

  assign out_valid = g_level[LEVELS].valid[0];
  assign out_index = g_level[LEVELS].index[0];
  assign out_count = g_level[LEVELS].count[0];
  assign out_numerator = g_level[LEVELS].numerator[0];

endmodule
