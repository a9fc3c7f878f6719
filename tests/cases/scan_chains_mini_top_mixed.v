// scan_chains_mini_top_mixed.v : scan_chains_mini_top.v with t1 on the lane phase
// The test clock divider's phase gates u_testclk.u_phase0 and u_phase4 feed
// two clock muxes (AO22, B1 the shift clock, B2 test_mode), as in the top.
// Chain 0: scan_in[0] -> u_lane0 (block chain 0, 3 elements, inverted)
//          -> t0 -> inverter pair -> t1 -> scan_out[0]: length 5, inverted
//          1. The block is on shift_clk0, t0 and t1 on shift_clk4 through a
//          clock gate. r0, the block's reset register, is on shift_clk0 and
//          on no chain.
// Wrong: t1 is clocked from lane 0's mux, shift_clk0, in a segment on
// shift_clk4 with no lockup latch between; the walk must stop on it.
module scan_chains_mini_top (clk,
    test_clk,
    test_mode,
    scan_en,
    din,
    scan_in,
    scan_out);
 input clk;
 input test_clk;
 input test_mode;
 input scan_en;
 input din;
 input [0:0] scan_in;
 output [0:0] scan_out;

 wire ph0;
 wire ph4;
 wire tm_n0;
 wire tm_n4;
 wire lane0_clk;
 wire core_clk;
 wire core_clk_b;
 wire gclk;
 wire si_b;
 wire lane_so;
 wire q0;
 wire q0_n;
 wire q0_p;
 wire q1;
 wire r0_q;

 AND2x2_ASAP7_75t_R \u_testclk.u_phase0  (.A(test_clk),
    .B(test_mode),
    .Y(ph0));
 AND2x6_ASAP7_75t_R \u_testclk.u_phase4  (.A(test_clk),
    .B(test_mode),
    .Y(ph4));
 INVx1_ASAP7_75t_R \u_clkmux_lane0.u_inv  (.A(test_mode),
    .Y(tm_n0));
 AO22x2_ASAP7_75t_R \u_clkmux_lane0.u_mux  (.A1(clk),
    .A2(tm_n0),
    .B1(ph0),
    .B2(test_mode),
    .Y(lane0_clk));
 INVx1_ASAP7_75t_R \u_clkmux_core.u_inv  (.A(test_mode),
    .Y(tm_n4));
 AO22x2_ASAP7_75t_R \u_clkmux_core.u_mux  (.A1(clk),
    .A2(tm_n4),
    .B1(ph4),
    .B2(test_mode),
    .Y(core_clk));
 BUFx4_ASAP7_75t_L clkbuf_0 (.A(core_clk),
    .Y(core_clk_b));
 ICGx1_ASAP7_75t_R \u_gate.u_icg  (.CLK(core_clk_b),
    .ENA(din),
    .SE(scan_en),
    .GCLK(gclk));
 BUFx4_ASAP7_75t_L input0 (.A(scan_in[0]),
    .Y(si_b));
 scan_enable_block u_lane0 (.clk(lane0_clk),
    .scan_en(scan_en),
    .scan_in(si_b),
    .scan_out(lane_so));
 SDFHx1_ASAP7_75t_L r0 (.CLK(lane0_clk),
    .D(din),
    .SE(scan_en),
    .SI(din),
    .QN(r0_q));
 SDFHx1_ASAP7_75t_L t0 (.CLK(gclk),
    .D(r0_q),
    .SE(scan_en),
    .SI(lane_so),
    .QN(q0));
 INVx1_ASAP7_75t_L u_inv_a (.A(q0),
    .Y(q0_n));
 INVx1_ASAP7_75t_L u_inv_b (.A(q0_n),
    .Y(q0_p));
 SDFHx2_ASAP7_75t_R t1 (.CLK(lane0_clk),
    .D(q0),
    .SE(scan_en),
    .SI(q0_p),
    .QN(q1));
 BUFx4_ASAP7_75t_L output0 (.A(q1),
    .Y(scan_out[0]));
endmodule
