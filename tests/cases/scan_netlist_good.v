// Hand-written test case for scripts/check_scan_netlist.py (make check-fail): two scan chains of
// scan_netlist.txt, chain 0 crossing from clk to ring_clk through the lockup latch scan_lockup_0_0,
// buffers and an inverter on the scan path, functional fan-out of a QN, and spare cells off the
// chains. The check passes on it.
module rut_scan_case (clk,
    ring_clk,
    scan_en,
    d_in,
    f_out,
    scan_in,
    scan_out);
 input clk;
 input ring_clk;
 input scan_en;
 input d_in;
 output f_out;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire f0_qn;
 wire f1_qn;
 wire f2_qn;
 wire f3_qn;
 wire f4_qn;
 wire si1;
 wire si2;
 wire si4;
 wire lock_q;
 wire tie_lo;
 wire spare_y;

 BUFx2_ASAP7_75t_L in_buf0 (.A(scan_in[0]),
    .Y(si1));
 SDFHx1_ASAP7_75t_L \u_a.q[0]$_DFF_P_  (.CLK(clk),
    .QN(f0_qn),
    .D(d_in),
    .SE(scan_en),
    .SI(si1));
 NAND2x1_ASAP7_75t_L func_nand (.A(f0_qn),
    .B(f1_qn),
    .Y(f_out));
 BUFx2_ASAP7_75t_L hold_buf0 (.A(f0_qn),
    .Y(si2));
 SDFHx1_ASAP7_75t_L \u_a.q[1]$_DFF_P_  (.CLK(clk),
    .QN(f1_qn),
    .D(f0_qn),
    .SE(scan_en),
    .SI(si2));
 DLLx1_ASAP7_75t_L scan_lockup_0_0 (.CLK(clk),
    .D(f1_qn),
    .Q(lock_q));
 SDFHx1_ASAP7_75t_L u_b_q2 (.CLK(ring_clk),
    .QN(f2_qn),
    .D(f1_qn),
    .SE(scan_en),
    .SI(lock_q));
 BUFx2_ASAP7_75t_L out_buf0 (.A(f2_qn),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_L u_c_q3 (.CLK(clk),
    .QN(f3_qn),
    .D(d_in),
    .SE(scan_en),
    .SI(scan_in[1]));
 INVx1_ASAP7_75t_L scan_inv3 (.A(f3_qn),
    .Y(si4));
 SDFHx1_ASAP7_75t_L u_c_q4 (.CLK(clk),
    .QN(f4_qn),
    .D(f3_qn),
    .SE(scan_en),
    .SI(si4));
 BUFx2_ASAP7_75t_L out_buf1 (.A(f4_qn),
    .Y(scan_out[1]));
 TIELOx1_ASAP7_75t_L spare_tie (.L(tie_lo));
 SDFHx1_ASAP7_75t_L spare_ff_0 (.CLK(clk),
    .QN(),
    .D(tie_lo),
    .SE(tie_lo),
    .SI(tie_lo));
 BUFx2_ASAP7_75t_L spare_buf_0 (.A(tie_lo),
    .Y(spare_y));
endmodule
