// Count-bank memory: one fakeregfile_128x64 with its BIST input muxes and result collar.
// Read data appear the cycle after ren and hold until the next read; a read and a write
// of one word at the same edge return the old word. BIST writes whole words.
module rut_rf_wrap
  import rut_pkg::*;
(
  input  logic clk,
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

  logic m_ren;
  logic [WORD_W-1:0] m_raddr;
  logic m_wen;
  logic [WORD_W-1:0] m_waddr;
  logic [63:0] m_wdata;
  logic [63:0] m_wmask;
  logic [63:0] m_rdata;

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

  assign rdata = m_rdata;

  rut_bist_collar #(
    .DATA_W (64),
    .ADDR_W (WORD_W)
  ) u_collar (
    .clk      (clk),
    .clear    (bist.clear),
    .cmp      (bist.cmp),
    .rdata    (m_rdata),
    .exp      (bist.exp),
    .cmp_addr (bist.cmp_addr),
    .res      (bist_res)
  );

endmodule
