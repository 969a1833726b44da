// Carry-save reduction of ROWS_IN addends to ROWS_OUT addends with the same sum modulo 2^WIDTH
module rut_victim_csa #(
  parameter int unsigned WIDTH = 32,
  parameter int unsigned ROWS_IN = 13,
  parameter int unsigned ROWS_OUT = 2
) (
  input  logic [ROWS_IN-1:0][WIDTH-1:0] rows_in,
  output logic [ROWS_OUT-1:0][WIDTH-1:0] rows_out
);

  // each level turns every group of three rows into two
  function automatic int unsigned rows_after(input int unsigned levels);
    int unsigned left;
    left = ROWS_IN;
    for (int unsigned l = 0; l < levels; l++) begin
      left = left - left / 3;
    end
    return left;
  endfunction

  function automatic int unsigned level_count();
    int unsigned left;
    int unsigned levels;
    left = ROWS_IN;
    levels = 0;
    while (left > ROWS_OUT && left > 2) begin
      left = left - left / 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int unsigned LEVELS = level_count();
  localparam int unsigned ROWS_LAST = rows_after(LEVELS);

  for (genvar l = 0; l <= LEVELS; l++) begin : g_level
    localparam int unsigned ROWS = rows_after(l);
    logic [ROWS-1:0][WIDTH-1:0] rows;

    if (l == 0) begin : g_input
      assign rows = rows_in;
    end else begin : g_reduce
      localparam int unsigned ROWS_PREV = rows_after(l - 1);
      localparam int unsigned GROUPS = ROWS_PREV / 3;

      // full adders
      for (genvar g = 0; g < GROUPS; g++) begin : g_adder
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;

        assign a = g_level[l-1].rows[3*g];
        assign b = g_level[l-1].rows[3*g+1];
        assign c = g_level[l-1].rows[3*g+2];
        assign rows[2*g] = a ^ b ^ c;
        assign rows[2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
      end

      // rows left over
      for (genvar r = 3 * GROUPS; r < ROWS_PREV; r++) begin : g_pass
        assign rows[r-GROUPS] = g_level[l-1].rows[r];
      end
    end
  end

  for (genvar r = 0; r < ROWS_OUT; r++) begin : g_out
    if (r < ROWS_LAST) begin : g_row
      assign rows_out[r] = g_level[LEVELS].rows[r];
    end else begin : g_zero
      assign rows_out[r] = '0;
    end
  end

endmodule
