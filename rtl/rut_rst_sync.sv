// Reset synchroniser: asserts with arst_n, releases two clk edges after it rises.
// In test mode the pin drives the reset directly, so scan controls it.
module rut_rst_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n_o
);

  logic meta_q;
  logic sync_q;

  // not on a scan chain: the kit's scan flops have no asynchronous reset
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      meta_q <= 1'b0;
      sync_q <= 1'b0;
    end else begin
      meta_q <= 1'b1;
      sync_q <= meta_q;
    end
  end

  assign rst_n_o = test_mode ? arst_n : sync_q;

endmodule
