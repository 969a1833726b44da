// Small netlist without a combinational loop, input of make loop-check-test (scripts/loop_check.py):
// one wrapper bit as synthesis builds it (macro read data, fold XOR2 of write data and mask, AO32
// mux on test_mode), its output back to the write data through the scan flop f1 (a cut), a
// transparent latch l1 whose Q returns to its D through f2 (a cut), and an ICG on clk.
module loop_small (clk, test_mode, scan_en, a, y);
 input clk;
 input test_mode;
 input scan_en;
 input a;
 output y;

 wire n_tm, n_rd, n_wd, n_mask, n_fold, n_mux, n_q1, n_l, n_q2, n_gclk;

 INVx1_ASAP7_75t_L i_tm (.A(test_mode), .Y(n_tm));
 fakeram7_2048x39 u_m (.clk(clk), .rd_out({n_rd}), .we_in(a), .ce_in(a), .addr_in({a}), .wd_in({n_wd}));
 INVx1_ASAP7_75t_L i_mask (.A(a), .Y(n_mask));
 XOR2x2_ASAP7_75t_L x_fold (.A(n_wd), .B(n_mask), .Y(n_fold));
 AO32x1_ASAP7_75t_L m_rd (.A1(n_rd), .A2(n_tm), .A3(n_tm), .B1(n_fold), .B2(test_mode), .Y(n_mux));
 SDFHx1_ASAP7_75t_L f1 (.CLK(clk), .D(n_mux), .SE(scan_en), .SI(a), .QN(n_q1));
 BUFx2_ASAP7_75t_L b_wd (.A(n_q1), .Y(n_wd));
 DHLx1_ASAP7_75t_L l1 (.CLK(clk), .D(n_q2), .Q(n_l));
 SDFHx1_ASAP7_75t_L f2 (.CLK(n_gclk), .D(n_l), .SE(scan_en), .SI(n_q1), .QN(n_q2));
 ICGx1_ASAP7_75t_L g1 (.CLK(clk), .ENA(test_mode), .SE(scan_en), .GCLK(n_gclk));
 AND2x2_ASAP7_75t_L o1 (.A(n_mux), .B(n_l), .Y(y));
endmodule
