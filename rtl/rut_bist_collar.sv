// BIST result collector beside one macro. On each compare cycle it checks the macro's
// read data against the expected word, keeps a sticky fail flag with the first failing
// address, and folds the read data into a 16-bit MISR (x^16 + x^12 + x^3 + x + 1).
// Compare data is the macro output of the cycle after the read, as the controller aligns it.
module rut_bist_collar
  import rut_pkg::*;
#(
  parameter int unsigned DATA_W = 64,
  parameter int unsigned ADDR_W = 7
) (
  input  logic clk,
  input  logic clear,
  input  logic cmp,
  input  logic [DATA_W-1:0] rdata,
  input  logic [DATA_W-1:0] exp,
  input  logic [ADDR_W-1:0] cmp_addr,
  output bist_res_t res
);

  localparam int unsigned FOLD_W = ((DATA_W + SIG_W - 1) / SIG_W) * SIG_W;
  localparam logic [SIG_W-1:0] MISR_POLY = 16'h100B;

  logic fail_q;
  logic [ADDR_W-1:0] addr_q;
  logic [SIG_W-1:0] sig_q;
  logic mismatch;
  logic [FOLD_W-1:0] padded;
  logic [SIG_W-1:0] folded;
  logic [SIG_W-1:0] sig_shift;

  assign mismatch = cmp && (rdata != exp);

  // fold the word into MISR width
  always_comb begin
    padded = '0;
    padded[DATA_W-1:0] = rdata;
    folded = '0;
    for (int i = 0; i < FOLD_W / SIG_W; i++) begin
      folded = folded ^ padded[i*SIG_W +: SIG_W];
    end
    sig_shift = {sig_q[SIG_W-2:0], 1'b0} ^ (sig_q[SIG_W-1] ? MISR_POLY : '0);
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      fail_q <= 1'b0;
      addr_q <= '0;
      sig_q <= '0;
    end else if (cmp) begin
      sig_q <= sig_shift ^ folded;
      if (mismatch && !fail_q) begin
        fail_q <= 1'b1;
        addr_q <= cmp_addr;
      end
    end
  end

  always_comb begin
    res = '0;
    res.fail = fail_q;
    res.addr[ADDR_W-1:0] = addr_q;
    res.sig = sig_q;
  end

endmodule
