// Small scan netlist for the ATPG CI flow (make atpg-small-validate): written by hand in the form
// the layout flow writes (flat module, kit cells, escaped names). Two scan chains of four SDFHx1:
// chain 0 on clk (r0, r1 direct, r2, r3 behind the clock gate icg0), chain 1 with r4, r5 on clk,
// the lockup latch lk0 (DLLx1, clocked by clk, transparent while clk is low) and r6, r7 on
// ring_clk. A non-scan TAP flop (async clear from trst_n), a non-scan synchroniser, a test_mode
// gate and tie cells give the X, constrained and tied cases. Chain order in atpg_small_chains.txt.
module atpg_small (clk,
    ring_clk,
    rst_n,
    scan_en,
    test_mode,
    trst_n,
    tck,
    tms,
    tdi,
    tdo,
    dec_valid,
    dec_data,
    ring_in_data,
    ins_ready,
    ring_out_valid,
    scan_in,
    scan_out);
 input clk;
 input ring_clk;
 input rst_n;
 input scan_en;
 input test_mode;
 input trst_n;
 input tck;
 input tms;
 input tdi;
 output tdo;
 input dec_valid;
 input [1:0] dec_data;
 input [0:0] ring_in_data;
 output ins_ready;
 output ring_out_valid;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire clk_t0;
 wire gclk;
 wire rclk_t0;
 wire se_b;
 wire en;
 wire tm_n;
 wire tie_lo;
 wire tie_hi;
 wire tap_qn;
 wire sync_qn;
 wire d0;
 wire d1;
 wire d2;
 wire d3;
 wire d4;
 wire d5;
 wire d6;
 wire d7;
 wire q0n;
 wire q1n;
 wire q2n;
 wire q3n;
 wire q4n;
 wire q5n;
 wire lk_q;
 wire q6n;
 wire q7n;

 BUFx4_ASAP7_75t_L clkbuf_0_clk (.A(clk),
    .Y(clk_t0));
 ICGx1_ASAP7_75t_L \u_core.icg0  (.CLK(clk_t0),
    .ENA(en),
    .SE(scan_en),
    .GCLK(gclk));
 BUFx2_ASAP7_75t_L clkbuf_0_ring_clk (.A(ring_clk),
    .Y(rclk_t0));
 BUFx2_ASAP7_75t_L se_buf (.A(scan_en),
    .Y(se_b));
 TIELOx1_ASAP7_75t_L tie_lo_0 (.L(tie_lo));
 TIEHIx1_ASAP7_75t_L tie_hi_0 (.H(tie_hi));
 SDFHx1_ASAP7_75t_L \u_core.r_q[0]$_DFF_P_  (.CLK(clk_t0),
    .D(d0),
    .QN(q0n),
    .SE(se_b),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L \u_core.r_q[1]$_DFF_P_  (.CLK(clk_t0),
    .D(d1),
    .QN(q1n),
    .SE(se_b),
    .SI(q0n));
 SDFHx1_ASAP7_75t_L \u_core.r_q[2]$_DFFE_PP_  (.CLK(gclk),
    .D(d2),
    .QN(q2n),
    .SE(se_b),
    .SI(q1n));
 SDFHx1_ASAP7_75t_L \u_core.r_q[3]$_DFFE_PP_  (.CLK(gclk),
    .D(d3),
    .QN(q3n),
    .SE(se_b),
    .SI(q2n));
 BUFx2_ASAP7_75t_L output_scan_out_0 (.A(q3n),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_L \u_core.r_q[4]$_DFF_P_  (.CLK(clk_t0),
    .D(d4),
    .QN(q4n),
    .SE(se_b),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_L \u_core.r_q[5]$_DFF_P_  (.CLK(clk_t0),
    .D(d5),
    .QN(q5n),
    .SE(se_b),
    .SI(q4n));
 DLLx1_ASAP7_75t_L scan_lockup_1_0 (.CLK(clk_t0),
    .D(q5n),
    .Q(lk_q));
 SDFHx1_ASAP7_75t_L \u_ring.r_q[0]$_DFF_P_  (.CLK(rclk_t0),
    .D(d6),
    .QN(q6n),
    .SE(se_b),
    .SI(lk_q));
 SDFHx1_ASAP7_75t_L \u_ring.r_q[1]$_DFF_P_  (.CLK(rclk_t0),
    .D(d7),
    .QN(q7n),
    .SE(se_b),
    .SI(q6n));
 BUFx2_ASAP7_75t_L output_scan_out_1 (.A(q7n),
    .Y(scan_out[1]));
 OR2x2_ASAP7_75t_L u_en (.A(dec_valid),
    .B(q4n),
    .Y(en));
 NAND2x1_ASAP7_75t_L u_d0 (.A(dec_data[0]),
    .B(q3n),
    .Y(d0));
 XOR2x2_ASAP7_75t_L u_d1 (.A(q0n),
    .B(dec_data[1]),
    .Y(d1));
 INVx1_ASAP7_75t_L u_tm_n (.A(test_mode),
    .Y(tm_n));
 AO21x1_ASAP7_75t_L u_d2 (.A1(q1n),
    .A2(q0n),
    .B(tm_n),
    .Y(d2));
 NOR2x1_ASAP7_75t_L u_d3 (.A(q2n),
    .B(rst_n),
    .Y(d3));
 AND2x2_ASAP7_75t_L u_d4 (.A(q6n),
    .B(dec_valid),
    .Y(d4));
 DFFHQNx1_ASAP7_75t_L \u_core.sync_q$_DFF_P_  (.CLK(clk_t0),
    .D(rst_n),
    .QN(sync_qn));
 NAND2x1_ASAP7_75t_L u_d5 (.A(q4n),
    .B(sync_qn),
    .Y(d5));
 XNOR2x2_ASAP7_75t_L u_d6 (.A(ring_in_data[0]),
    .B(q5n),
    .Y(d6));
 OR2x2_ASAP7_75t_L u_d7 (.A(q6n),
    .B(tie_lo),
    .Y(d7));
 AND2x2_ASAP7_75t_L u_ins_ready (.A(q1n),
    .B(dec_valid),
    .Y(ins_ready));
 INVx1_ASAP7_75t_L u_ring_out_valid (.A(q7n),
    .Y(ring_out_valid));
 DFFASRHQNx1_ASAP7_75t_L \u_tap.ir_q$_DFF_PN0_  (.CLK(tck),
    .D(tdi),
    .QN(tap_qn),
    .RESETN(trst_n),
    .SETN(tie_hi));
 NAND2x1_ASAP7_75t_L u_tdo (.A(tap_qn),
    .B(tms),
    .Y(tdo));
endmodule
