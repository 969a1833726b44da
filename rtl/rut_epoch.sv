// Epoch counter: while en is high it advances once every 2^shift clk cycles, counted by a free-running prescaler.
module rut_epoch
  import rut_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic en,
  input  logic [4:0] shift,
  output logic [EPOCH_W-1:0] epoch_now
);

  localparam int unsigned PRESCALE_W = 31;

  logic [PRESCALE_W-1:0] prescale_q;
  logic [EPOCH_W-1:0] epoch_q;
  logic [PRESCALE_W-1:0] period_mask;
  logic tick;

  // a period ends when the low shift bits of the prescaler are all ones
  always_comb begin
    for (int i = 0; i < PRESCALE_W; i++) begin
      period_mask[i] = (5'(i) < shift);
    end
  end

  assign tick = &(prescale_q | ~period_mask);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prescale_q <= '0;
      epoch_q <= '0;
    end else if (en) begin
      prescale_q <= prescale_q + PRESCALE_W'(1);
      if (tick) begin
        epoch_q <= epoch_q + EPOCH_W'(1);
      end
    end
  end

  assign epoch_now = epoch_q;

endmodule
