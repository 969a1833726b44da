// rut ATPG front-end planted case: tests/cases/atpg_front_small.v with a combinational loop (u_intake.loop_and, u_intake.loop_or).
// make atpg-unit-fail expects the front end to fail on it with the planted message.
module atpg_front_small (clk, ring_clk, tck, scan_en, test_mode, trst_n, rst_n, tdi, a, b, c,
    scan_in, scan_out, y, tdo);
 input clk;
 input ring_clk;
 input tck;
 input scan_en;
 input test_mode;
 input trst_n;
 input rst_n;
 input tdi;
 input a;
 input b;
 input c;
 input [1:0] scan_in;
 output [1:0] scan_out;
 output y;
 output tdo;

 wire clk_l;
 wire gclk;
 wire en;
 wire r0_qn;
 wire r1_qn;
 wire r2_qn;
 wire r3_qn;
 wire r4_qn;
 wire lk_q;
 wire d0;
 wire d1;
 wire d2;
 wire d3;
 wire d4;
 wire si1;
 wire na;
 wire g1;
 wire g2;
 wire g3;
 wire hi;
 wire hi_tap;
 wire hi_rst;
 wire tdi_b;
 wire q_qn;
 wire rq_qn;
 wire meta_qn;
 wire sync_qn;
 wire en_b;
 wire l1;
 wire l2;

 BUFx2_ASAP7_75t_L clkbuf_0 (.A(clk), .Y(clk_l));
 ICGx1_ASAP7_75t_L \u_intake.u_icg  (.CLK(clk_l), .ENA(en_b), .SE(scan_en), .GCLK(gclk));
 AND2x2_ASAP7_75t_L \u_intake.en_and  (.A(a), .B(r0_qn), .Y(en));
 BUFx2_ASAP7_75t_L _001_ (.A(en), .Y(en_b));

 SDFHx1_ASAP7_75t_L \u_intake.r0_q  (.CLK(clk_l), .D(d0), .SE(scan_en), .SI(scan_in[0]), .QN(r0_qn));
 SDFHx1_ASAP7_75t_L \u_intake.r1_q  (.CLK(gclk), .D(d1), .SE(scan_en), .SI(r0_qn), .QN(r1_qn));
 DLLx1_ASAP7_75t_L scan_lockup_0_0 (.CLK(clk_l), .D(r1_qn), .Q(lk_q));
 SDFHx1_ASAP7_75t_L \u_ring.r2_q  (.CLK(ring_clk), .D(d2), .SE(scan_en), .SI(lk_q), .QN(r2_qn));
 BUFx2_ASAP7_75t_L \u_ring.obuf  (.A(r2_qn), .Y(scan_out[0]));

 BUFx2_ASAP7_75t_L \u_intake.ibuf  (.A(scan_in[1]), .Y(si1));
 SDFHx1_ASAP7_75t_L \u_intake.r3_q  (.CLK(clk_l), .D(d3), .SE(scan_en), .SI(si1), .QN(r3_qn));
 SDFHx1_ASAP7_75t_L \u_intake.r4_q  (.CLK(clk_l), .D(d4), .SE(scan_en), .SI(r3_qn), .QN(scan_out[1]));

 XOR2x2_ASAP7_75t_L \u_intake.x0  (.A(r3_qn), .B(b), .Y(d0));
 OR2x2_ASAP7_75t_L \u_intake.o1  (.A(a), .B(scan_out[1]), .Y(d1));
 INVx1_ASAP7_75t_L \u_ring.inv  (.A(r1_qn), .Y(d2));
 NAND2x1_ASAP7_75t_L \u_intake.nand_r  (.A(c), .B(rq_qn), .Y(d3));
 TIEHIx1_ASAP7_75t_L \u_intake.tie_hi  (.H(hi));
 AND2x2_ASAP7_75t_L \u_intake.and_t  (.A(r1_qn), .B(hi), .Y(d4));

 // y = a b + !a c + b c: the term b c is redundant
 AND2x2_ASAP7_75t_L \u_intake.g1  (.A(a), .B(b), .Y(g1));
 INVx1_ASAP7_75t_L \u_intake.inv_a  (.A(a), .Y(na));
 AND2x2_ASAP7_75t_L \u_intake.g2  (.A(na), .B(c), .Y(g2));
 AND2x2_ASAP7_75t_L \u_intake.g3  (.A(b), .B(c), .Y(g3));
 OR3x1_ASAP7_75t_L \u_intake.gy  (.A(g1), .B(g2), .C(g3), .Y(y));

 // TAP: a data flop without reset and a flop cleared by trst_n, both on tck
 BUFx2_ASAP7_75t_L \u_tap.dbuf  (.A(tdi), .Y(tdi_b));
 DFFHQNx1_ASAP7_75t_L \u_tap.q  (.CLK(tck), .D(tdi_b), .QN(q_qn));
 TIEHIx1_ASAP7_75t_L \u_tap.tie  (.H(hi_tap));
 DFFASRHQNx1_ASAP7_75t_L \u_tap.rq  (.CLK(tck), .D(q_qn), .RESETN(trst_n), .SETN(hi_tap), .QN(rq_qn));
 BUFx2_ASAP7_75t_L \u_tap.obuf  (.A(q_qn), .Y(tdo));

 // reset synchroniser pair on clk, cleared by rst_n
 TIEHIx1_ASAP7_75t_L \u_rst_sync_core.tie  (.H(hi_rst));
 DFFASRHQNx1_ASAP7_75t_L \u_rst_sync_core.meta_q  (.CLK(clk_l), .D(hi_rst), .RESETN(rst_n), .SETN(hi_rst), .QN(meta_qn));
 DFFASRHQNx1_ASAP7_75t_L \u_rst_sync_core.sync_q  (.CLK(clk_l), .D(meta_qn), .RESETN(rst_n), .SETN(hi_rst), .QN(sync_qn));

 // planted loop: l1 = a & l2, l2 = b | l1
 AND2x2_ASAP7_75t_L \u_intake.loop_and  (.A(a), .B(l2), .Y(l1));
 OR2x2_ASAP7_75t_L \u_intake.loop_or  (.A(b), .B(l1), .Y(l2));
endmodule
