// Planted fault of make scan-scope-test: tests/cases/scan_scope_small.v with x1 fed by the scan flop f1
// in place of the macro (a bypass of one bit), so (a) falls from 2 to 0 and the expected counts fail.
module small (clk, tck, scan_en, a, y, scan_in, scan_out);
 input clk;
 input tck;
 input scan_en;
 input a;
 output y;
 input [0:0] scan_in;
 output [0:0] scan_out;

 wire n_ctl, q1, q2, n_addr, n_rd0, n_rd1, n_x1, n_x2, n_hi, n_tq, n_we, n_spare;

 INVx1_ASAP7_75t_L i_ctl (.A(a), .Y(n_ctl));
 SDFHx1_ASAP7_75t_L f1 (.CLK(clk), .D(n_ctl), .SE(scan_en), .SI(scan_in[0]), .QN(q1));
 BUFx2_ASAP7_75t_L b1 (.A(q1), .Y(n_addr));
 fakeram7_2048x39 u_m (.clk(clk), .rd_out({n_rd1, n_rd0}), .we_in(n_we), .ce_in(1'b1),
    .addr_in({n_addr}), .wd_in({q2}));
 INVx1_ASAP7_75t_L x1 (.A(q1), .Y(n_x1));
 TIEHIx1_ASAP7_75t_L t1 (.H(n_hi));
 AND2x2_ASAP7_75t_L x2 (.A(n_x1), .B(n_hi), .Y(n_x2));
 SDFHx1_ASAP7_75t_L f2 (.CLK(clk), .D(n_x2), .SE(scan_en), .SI(q1), .QN(q2));
 AND2x2_ASAP7_75t_L x3 (.A(n_rd1), .B(q1), .Y(y));
 DFFHQNx1_ASAP7_75t_L \u_tap.r_q  (.CLK(tck), .D(a), .QN(n_tq));
 INVx1_ASAP7_75t_L x4 (.A(n_tq), .Y(n_we));
 BUFx2_ASAP7_75t_L o1 (.A(q2), .Y(scan_out[0]));
 INVx1_ASAP7_75t_L spare_inv1 (.A(n_hi), .Y(n_spare));
endmodule
