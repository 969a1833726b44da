// Link memory: one fakeram7_2048x39 with its BIST input muxes and result collar.
// One access a cycle; read data appear the cycle after the read and hold until the next
// read. BIST bypasses the SEC-DED code and writes raw 39-bit words.
module rut_link_ram
  import rut_pkg::*;
(
  input  logic clk,
  input  logic ce,
  input  logic we,
  input  logic [UNIT_W-1:0] addr,
  input  logic [LINK_W-1:0] wdata,
  output logic [LINK_W-1:0] rdata,
  input  lk_bist_t bist,
  output bist_res_t bist_res
);

  logic m_ce;
  logic m_we;
  logic [UNIT_W-1:0] m_addr;
  logic [LINK_W-1:0] m_wdata;
  logic [LINK_W-1:0] m_rdata;

  // BIST input muxes
  assign m_ce = bist.en ? bist.ce : ce;
  assign m_we = bist.en ? bist.we : we;
  assign m_addr = bist.en ? bist.addr : addr;
  assign m_wdata = bist.en ? bist.wdata : wdata;

  fakeram7_2048x39 u_macro (
    .clk     (clk),
    .ce_in   (m_ce),
    .we_in   (m_we),
    .addr_in (m_addr),
    .wd_in   (m_wdata),
    .rd_out  (m_rdata)
  );

  assign rdata = m_rdata;

  rut_bist_collar #(
    .DATA_W (LINK_W),
    .ADDR_W (UNIT_W)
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
