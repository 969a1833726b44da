// Scoring lane: numerator age * max(C - count, 0) of one candidate in three stages, one candidate a cycle
module rut_victim_lane
  import rut_pkg::*;
#(
  parameter int unsigned NUMERATOR_W = EPOCH_W + CNT_W
) (
  input  logic gclk,
  input  logic [EPOCH_W-1:0] epoch_now,
  input  logic [CNT_W-1:0] cap,

  input  logic in_valid,
  input  logic [CAND_W-1:0] in_index,
  input  logic [CNT_W-1:0] in_count,
  input  logic [EPOCH_W-1:0] in_epoch,

  output logic out_valid,
  output logic [CAND_W-1:0] out_index,
  output logic [CNT_W-1:0] out_count,
  output logic [NUMERATOR_W-1:0] out_numerator
);

  logic [CNT_W:0] free_signed;

  logic age_valid_q;
  logic [CAND_W-1:0] age_index_q;
  logic [CNT_W-1:0] age_count_q;
  logic [EPOCH_W-1:0] age_q;
  logic [CNT_W-1:0] free_q;

  logic [EPOCH_W-1:0][NUMERATOR_W-1:0] rows;
  logic [1:0][NUMERATOR_W-1:0] parts;

  logic part_valid_q;
  logic [CAND_W-1:0] part_index_q;
  logic [CNT_W-1:0] part_count_q;
  logic [1:0][NUMERATOR_W-1:0] parts_q;

  logic numerator_valid_q;
  logic [CAND_W-1:0] numerator_index_q;
  logic [CNT_W-1:0] numerator_count_q;
  logic [NUMERATOR_W-1:0] numerator_q;

  // age modulo 2^EPOCH_W, free units clamped at 0
  assign free_signed = {1'b0, cap} - {1'b0, in_count};

  always_ff @(posedge gclk) begin
    age_valid_q <= in_valid;
    age_index_q <= in_index;
    age_count_q <= in_count;
    age_q <= epoch_now - in_epoch;
    free_q <= free_signed[CNT_W] ? '0 : free_signed[CNT_W-1:0];
  end

  // product rows reduced to two
  always_comb begin
    for (int unsigned i = 0; i < EPOCH_W; i++) begin
      rows[i] = age_q[i] ? NUMERATOR_W'(free_q) << i : '0;
    end
  end

  rut_victim_csa #(
    .WIDTH    (NUMERATOR_W),
    .ROWS_IN  (EPOCH_W),
    .ROWS_OUT (2)
  ) u_csa (
    .rows_in  (rows),
    .rows_out (parts)
  );

  always_ff @(posedge gclk) begin
    part_valid_q <= age_valid_q;
    part_index_q <= age_index_q;
    part_count_q <= age_count_q;
    parts_q <= parts;
  end

  // a count of 0 gets a numerator of at least 1, so its cross products beat every non-zero count
  always_ff @(posedge gclk) begin
    numerator_valid_q <= part_valid_q;
    numerator_index_q <= part_index_q;
    numerator_count_q <= part_count_q;
    numerator_q <= (parts_q[0] + parts_q[1]) | NUMERATOR_W'(part_count_q == '0);
  end

  assign out_valid = numerator_valid_q;
  assign out_index = numerator_index_q;
  assign out_count = numerator_count_q;
  assign out_numerator = numerator_q;

endmodule
