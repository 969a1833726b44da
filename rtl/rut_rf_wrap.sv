// Count-bank memory: one fakeregfile_128x64 with its BIST input muxes, its test wrapper
// and result collar.
// Function: macro inputs from the bank (S0 read issue, S2 write) or from the BIST sequencer
// when bist.en; read data to the bank and to the collar. Test wrapper (selected by test_mode
// alone): read data are m_wdata XOR a fold of m_wen, m_waddr and m_wmask (each of those 72
// inputs in exactly one bit position, table below), combinational from the S2 / sequencer
// flops, so the macro's unknown output is never seen in test mode; m_ren and m_raddr, which
// come from issue arbitration, are captured each clock into an 8-bit test register (scan
// flops) clocked through an ICG enabled by test_mode (test enable scan_en), idle in func and
// mbist.
// Latency: read data the cycle after ren (macro); in test mode read data follow the write
// inputs in the same cycle; the test register captures at every clk edge in test mode.
// A read and a write of one word at the same edge return the old word. BIST writes whole
// words.
// Interfaces:
//   clk                     core clock
//   test_mode, scan_en      wrapper select; ICG test enable
//   ren, raddr, rdata       bank read port (rdata through the test-mode mux)
//   wen, waddr, wdata, wmask bank write port
//   bist, bist_res          BIST sequencer broadcast; collar result
// Fold positions (bit of the test-mode read data that each write-side input flips):
//   m_wdata[j] -> j; m_wmask[j] -> j; m_wen -> 4; m_waddr[k] -> 12 + 8k (12, 20, .. 60).
module rut_rf_wrap
  import rut_pkg::*;
(
  input  logic clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic ren,
  input  logic [WORD_W-1:0] raddr,
  output logic [63:0] rdata,
  input  logic wen,
  input  logic [WORD_W-1:0] waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  input  rf_bist_t bist,
  output bist_res_t bist_res
);

  localparam int unsigned WEN_POS = 4;
  localparam int unsigned WADDR_POS0 = 12;
  localparam int unsigned WADDR_STEP = 8;

  logic m_ren;
  logic [WORD_W-1:0] m_raddr;
  logic m_wen;
  logic [WORD_W-1:0] m_waddr;
  logic [63:0] m_wdata;
  logic [63:0] m_wmask;
  logic [63:0] m_rdata;
  logic [63:0] fold;
  logic [63:0] t_rdata;
  logic [63:0] w_rdata;
  logic t_gclk;
  (* keep *) logic [WORD_W:0] t_read_q;

  // BIST input muxes
  assign m_ren = bist.en ? bist.ren : ren;
  assign m_raddr = bist.en ? bist.raddr : raddr;
  assign m_wen = bist.en ? bist.wen : wen;
  assign m_waddr = bist.en ? bist.waddr : waddr;
  assign m_wdata = bist.en ? bist.wdata : wdata;
  assign m_wmask = bist.en ? '1 : wmask;

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (m_ren),
    .raddr_in  (m_raddr),
    .rdata_out (m_rdata),
    .wen_in    (m_wen),
    .waddr_in  (m_waddr),
    .wdata_in  (m_wdata),
    .wmask_in  (m_wmask)
  );

  // test-mode read data: write data XOR the fold of the other write-side inputs
  always_comb begin
    fold = m_wmask;
    fold[WEN_POS] = fold[WEN_POS] ^ m_wen;
    for (int unsigned k = 0; k < WORD_W; k++) begin
      fold[WADDR_POS0 + WADDR_STEP * k] = fold[WADDR_POS0 + WADDR_STEP * k] ^ m_waddr[k];
    end
  end

  assign t_rdata = m_wdata ^ fold;

  // one mux for the bank and the collar
  assign w_rdata = test_mode ? t_rdata : m_rdata;
  assign rdata = w_rdata;

  // read-side test register: observes m_ren and m_raddr in test mode
  rut_icg u_icg_test (
    .clk     (clk),
    .en      (test_mode),
    .test_en (scan_en),
    .gclk    (t_gclk)
  );

  always_ff @(posedge t_gclk) begin
    t_read_q <= {m_ren, m_raddr};
  end

  rut_bist_collar #(
    .DATA_W (64),
    .ADDR_W (WORD_W)
  ) u_collar (
    .clk      (clk),
    .clear    (bist.clear),
    .cmp      (bist.cmp),
    .rdata    (w_rdata),
    .exp      (bist.exp),
    .cmp_addr (bist.cmp_addr),
    .res      (bist_res)
  );

endmodule
