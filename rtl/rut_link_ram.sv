// Link memory: one fakeram7_2048x39 with its BIST input muxes, its test wrapper and result
// collar.
// Function: macro inputs from the link manager or from the BIST sequencer when bist.en; read
// data to the link manager and to the collar. Test wrapper (selected by test_mode alone):
// read data come from a 39-bit test register (scan flops), since the read data feed the link
// manager's next address in the same cycle; the register loads m_wdata XOR a fold of m_ce,
// m_we and m_addr (each of those 13 inputs in exactly one bit position, table below) at
// every clk edge, clocked through an ICG enabled by test_mode (test enable scan_en), idle in
// func and mbist.
// Latency: read data the cycle after the read (macro); in test mode the read data are the
// macro inputs' fold of the previous cycle. BIST bypasses the SEC-DED code and writes raw
// 39-bit words.
// Interfaces:
//   clk                      core clock
//   test_mode, scan_en       wrapper select; ICG test enable
//   ce, we, addr, wdata      link manager access
//   rdata                    read data through the test-mode mux
//   bist, bist_res           BIST sequencer broadcast; collar result
// Fold positions (bit of the test register that each input flips):
//   m_wdata[j] -> j; m_addr[k] -> 3k + 1 (1, 4, .. 31); m_we -> 34; m_ce -> 37.
module rut_link_ram
  import rut_pkg::*;
(
  input  logic clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic ce,
  input  logic we,
  input  logic [UNIT_W-1:0] addr,
  input  logic [LINK_W-1:0] wdata,
  output logic [LINK_W-1:0] rdata,
  input  lk_bist_t bist,
  output bist_res_t bist_res
);

  localparam int unsigned ADDR_POS0 = 1;
  localparam int unsigned ADDR_STEP = 3;
  localparam int unsigned WE_POS = 34;
  localparam int unsigned CE_POS = 37;

  logic m_ce;
  logic m_we;
  logic [UNIT_W-1:0] m_addr;
  logic [LINK_W-1:0] m_wdata;
  logic [LINK_W-1:0] m_rdata;
  logic [LINK_W-1:0] t_load;
  logic [LINK_W-1:0] t_rdata_q;
  logic [LINK_W-1:0] w_rdata;
  logic t_gclk;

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

  // test register load: write data XOR the fold of the other inputs
  always_comb begin
    t_load = m_wdata;
    for (int unsigned k = 0; k < UNIT_W; k++) begin
      t_load[ADDR_POS0 + ADDR_STEP * k] = t_load[ADDR_POS0 + ADDR_STEP * k] ^ m_addr[k];
    end
    t_load[WE_POS] = t_load[WE_POS] ^ m_we;
    t_load[CE_POS] = t_load[CE_POS] ^ m_ce;
  end

  rut_icg u_icg_test (
    .clk     (clk),
    .en      (test_mode),
    .test_en (scan_en),
    .gclk    (t_gclk)
  );

  always_ff @(posedge t_gclk) begin
    t_rdata_q <= t_load;
  end

  // one mux for the link manager and the collar
  assign w_rdata = test_mode ? t_rdata_q : m_rdata;
  assign rdata = w_rdata;

  rut_bist_collar #(
    .DATA_W (LINK_W),
    .ADDR_W (UNIT_W)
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
