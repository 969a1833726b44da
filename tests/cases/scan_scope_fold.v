// Small netlist with a macro test wrapper, input of make scan-scope-test (scripts/scan_scope.py,
// DR-14 trace): macro u_ram.u_macro with test register u_ram.t_read_q[0] and read-data muxes m0,
// m1 (AO32 on test_mode). Write data bit 0 branches at the pin net to the fold XOR x0 (no cell
// outside the fold); bit 1 passes hold1, hold2 after its branch to x1; address bit 0 passes two
// inverters (rebuffer1, _0001_) after its branch to the test register's D; we_in comes from AND2
// g_we, whose output feeds no fold cell (the fold x2 taps its input): hold3 and the AND2 lie before
// any branch, so that pin bit counts as past logic. ce_in is tied, clk is a clock pin (not traced).
// Expected: 1 wrapper, 4 pin bits traced, 3 at a fold branch, 1 past logic, 5 cells outside.
module fold_small (clk, test_mode, scan_en, a, b, y0, y1, scan_in, scan_out);
 input clk;
 input test_mode;
 input scan_en;
 input a;
 input b;
 output y0;
 output y1;
 input [0:0] scan_in;
 output [0:0] scan_out;

 wire n_tm, q1, q2, q3, n_w0, n_w1, n_h1, n_h2, n_a, n_i1, n_i2, n_we, n_h3, n_rd0, n_rd1;
 wire n_x0, n_x1, n_x2, n_tq;

 INVx1_ASAP7_75t_L i_tm (.A(test_mode), .Y(n_tm));
 SDFHx1_ASAP7_75t_L f1 (.CLK(clk), .D(a), .SE(scan_en), .SI(scan_in[0]), .QN(q1));
 SDFHx1_ASAP7_75t_L f2 (.CLK(clk), .D(b), .SE(scan_en), .SI(q1), .QN(q2));
 AND2x2_ASAP7_75t_L g_w0 (.A(q1), .B(q2), .Y(n_w0));
 OR2x2_ASAP7_75t_L g_w1 (.A(q1), .B(q2), .Y(n_w1));
 BUFx2_ASAP7_75t_L hold1 (.A(n_w1), .Y(n_h1));
 BUFx2_ASAP7_75t_L hold2 (.A(n_h1), .Y(n_h2));
 XOR2x2_ASAP7_75t_L g_a (.A(q1), .B(q2), .Y(n_a));
 INVx1_ASAP7_75t_L rebuffer1 (.A(n_a), .Y(n_i1));
 INVx1_ASAP7_75t_L _0001_ (.A(n_i1), .Y(n_i2));
 AND2x2_ASAP7_75t_L g_we (.A(q1), .B(b), .Y(n_we));
 BUFx2_ASAP7_75t_L hold3 (.A(n_we), .Y(n_h3));
 fakeram7_2048x39 \u_ram.u_macro  (.clk(clk), .rd_out({n_rd1, n_rd0}), .we_in(n_h3), .ce_in(1'b1),
    .addr_in({n_i2}), .wd_in({n_h2, n_w0}));
 XOR2x2_ASAP7_75t_L x0 (.A(n_w0), .B(q2), .Y(n_x0));
 XNOR2x2_ASAP7_75t_L x1 (.A(n_w1), .B(q1), .Y(n_x1));
 XOR2x2_ASAP7_75t_L x2 (.A(q1), .B(n_x1), .Y(n_x2));
 AO32x1_ASAP7_75t_L m0 (.A1(n_rd0), .A2(n_tm), .A3(n_tm), .B1(n_x0), .B2(test_mode), .Y(y0));
 AO32x1_ASAP7_75t_L m1 (.A1(n_rd1), .A2(n_tm), .A3(n_tm), .B1(n_x2), .B2(test_mode), .Y(y1));
 SDFHx1_ASAP7_75t_L \u_ram.t_read_q[0]$_DFF_P_  (.CLK(clk), .D(n_a), .SE(scan_en), .SI(q2), .QN(n_tq));
 SDFHx1_ASAP7_75t_L f3 (.CLK(clk), .D(y0), .SE(scan_en), .SI(n_tq), .QN(q3));
 BUFx2_ASAP7_75t_L o1 (.A(q3), .Y(scan_out[0]));
endmodule
