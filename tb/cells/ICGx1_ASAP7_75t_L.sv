// Behavioural model of the kit's clock gate for the project's own simulations (signoff
// brings its own): latch open while CLK is low, GCLK = CLK and the latched enable.
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_l;

  always_latch begin
    if (!CLK) begin
      enable_l = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_l;

endmodule
