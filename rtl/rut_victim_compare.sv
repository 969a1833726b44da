// Score comparator, two stages: the right item wins on a higher score, or on an equal score and a lower index.
// Scores numerator/count are compared by cross products: right wins when num_l * count_r - num_r * count_l - tie < 0,
// tie = 1 when the right index is the lower. Stage one forms both products as radix-4 Booth rows and reduces
// them in carry-save form into registers; stage two adds the remaining rows for the sign and selects the winner.
module rut_victim_compare
  import rut_pkg::*;
#(
  parameter int unsigned NUMERATOR_W = EPOCH_W + CNT_W,
  parameter int unsigned PART_ROWS = 4
) (
  input  logic gclk,

  input  logic left_valid,
  input  logic [CAND_W-1:0] left_index,
  input  logic [CNT_W-1:0] left_count,
  input  logic [NUMERATOR_W-1:0] left_numerator,

  input  logic right_valid,
  input  logic [CAND_W-1:0] right_index,
  input  logic [CNT_W-1:0] right_count,
  input  logic [NUMERATOR_W-1:0] right_numerator,

  output logic win_valid,
  output logic [CAND_W-1:0] win_index,
  output logic [CNT_W-1:0] win_count,
  output logic [NUMERATOR_W-1:0] win_numerator
);

  // both products are below 2^(NUMERATOR_W + CNT_W), so their difference fits one more bit
  localparam int unsigned DIFFERENCE_W = NUMERATOR_W + CNT_W + 1;
  localparam int unsigned DIGITS = CNT_W / 2 + 1;
  localparam int unsigned ROW_W = NUMERATOR_W + 2;
  localparam int unsigned ROWS = 2 * DIGITS + 1;

  // Each row is held as {~sign, low bits}, which is its signed value plus 2^(ROW_W-1); the constant row takes
  // those offsets back, adds the negation bit of the last Q digit (always set, as that digit is never negative)
  // and takes 1 off, so that a free bit can add 1 - tie.
  function automatic logic [DIFFERENCE_W-1:0] offsets();
    logic [DIFFERENCE_W-1:0] sum;
    sum = DIFFERENCE_W'(1) << (2 * DIGITS - 2);
    for (int unsigned i = 0; i < DIGITS; i++) begin
      sum = sum - (DIFFERENCE_W'(2) << (ROW_W - 1 + 2 * i));
    end
    return sum - DIFFERENCE_W'(1);
  endfunction

  localparam logic [DIFFERENCE_W-1:0] ROW_OFFSETS = offsets();

  // multiplier bits 2i+1, 2i, 2i-1 of a digit, 0 outside the count
  function automatic logic [2:0] digit_bits(input logic [CNT_W-1:0] count, input int unsigned i);
    logic [CNT_W+2:0] padded;
    padded = {2'b00, count, 1'b0};
    return padded[2*i+:3];
  endfunction

  // one row: multiple 0, 1 or 2 of numerator, inverted when the signed digit, negated for Q, is negative
  function automatic logic [ROW_W-1:0] booth_row(input logic [NUMERATOR_W-1:0] numerator, input logic [2:0] bits,
                                                 input logic invert);
    logic one;
    logic two;
    logic [ROW_W-2:0] magnitude;
    one = bits[1] ^ bits[0];
    two = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
    magnitude = '0;
    if (one) begin
      magnitude = {1'b0, numerator};
    end else if (two) begin
      magnitude = {numerator, 1'b0};
    end
    return {~invert, magnitude ^ {(ROW_W - 1){invert}}};
  endfunction

  function automatic logic sum_negative(input logic [PART_ROWS-1:0][DIFFERENCE_W-1:0] parts);
    logic [DIFFERENCE_W-1:0] sum;
    sum = '0;
    for (int unsigned r = 0; r < PART_ROWS; r++) begin
      sum = sum + parts[r];
    end
    return sum[DIFFERENCE_W-1];
  endfunction

  logic tie_to_right;
  logic [DIGITS-1:0][2:0] bits_p;
  logic [DIGITS-1:0][2:0] bits_q;
  logic [DIGITS-1:0] invert_p;
  logic [DIGITS-1:0] invert_q;
  logic [ROWS-1:0][DIFFERENCE_W-1:0] rows;
  logic [PART_ROWS-1:0][DIFFERENCE_W-1:0] parts;

  logic [PART_ROWS-1:0][DIFFERENCE_W-1:0] parts_q;
  logic left_valid_q;
  logic [CAND_W-1:0] left_index_q;
  logic [CNT_W-1:0] left_count_q;
  logic [NUMERATOR_W-1:0] left_numerator_q;
  logic right_valid_q;
  logic [CAND_W-1:0] right_index_q;
  logic [CNT_W-1:0] right_count_q;
  logic [NUMERATOR_W-1:0] right_numerator_q;
  logic right_wins;

  // Booth rows of num_l * count_r (P) and of -num_r * count_l (Q); the +1 of an inverted row sits in the
  // free low bits of the next row of its product
  always_comb begin
    tie_to_right = right_index < left_index;
    for (int unsigned i = 0; i < DIGITS; i++) begin
      bits_p[i] = digit_bits(right_count, i);
      bits_q[i] = digit_bits(left_count, i);
      invert_p[i] = bits_p[i][2];
      invert_q[i] = ~bits_q[i][2];
      rows[i] = DIFFERENCE_W'(booth_row(left_numerator, bits_p[i], invert_p[i])) << (2 * i);
      rows[DIGITS+i] = DIFFERENCE_W'(booth_row(right_numerator, bits_q[i], invert_q[i])) << (2 * i);
    end
    for (int unsigned i = 1; i < DIGITS; i++) begin
      rows[i][2*i-2] = invert_p[i-1];
      rows[DIGITS+i][2*i-2] = invert_q[i-1];
    end
    rows[2][0] = ~tie_to_right;
    rows[ROWS-1] = ROW_OFFSETS;
  end

  rut_victim_csa #(
    .WIDTH    (DIFFERENCE_W),
    .ROWS_IN  (ROWS),
    .ROWS_OUT (PART_ROWS)
  ) u_csa (
    .rows_in  (rows),
    .rows_out (parts)
  );

  // stage one registers
  always_ff @(posedge gclk) begin
    parts_q <= parts;
    left_valid_q <= left_valid;
    left_index_q <= left_index;
    left_count_q <= left_count;
    left_numerator_q <= left_numerator;
    right_valid_q <= right_valid;
    right_index_q <= right_index;
    right_count_q <= right_count;
    right_numerator_q <= right_numerator;
  end

  // sign and winner
  assign right_wins = right_valid_q & (~left_valid_q | sum_negative(parts_q));
  assign win_valid = left_valid_q | right_valid_q;
  assign win_index = right_wins ? right_index_q : left_index_q;
  assign win_count = right_wins ? right_count_q : left_count_q;
  assign win_numerator = right_wins ? right_numerator_q : left_numerator_q;

endmodule
