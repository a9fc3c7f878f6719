// scan_flush_mini_top.v : a two-chain top-mode netlist for the scan flush tests
// A five-bit ring counter on test_clk makes the shift clocks ph0 to ph4, as
// hpf_testclk does: it loads 11000 while test_mode is 0 and rotates while
// test_mode is 1 (no correction of illegal states). Each ring flop keeps its
// bit on QN, so its D takes the inverted next state.
// Chain 0: scan_in[0] -> a0 (ph0) -> lockup (ph0) -> a1 (ph1) -> lockup (ph1)
//          -> a2 (ph2) -> lockup (ph2) -> a3 (ph3) -> lockup (ph3) -> a4 (ph4)
//          -> scan_out[0]: 5 elements, inverted. Each crossing goes to the
//          next phase, 2 ns later, while the sending clock is still high, as
//          the top's chains cross from lane to lane.
// Chain 1: scan_in[1] -> d (ph4) -> e (ph0) -> f (ph4) -> scan_out[1]. e is
//          an earlier phase than f with no lockup between them, so f takes
//          e's new value in the same shift cycle and the chain shifts as 2
//          elements, although a description that counts flops says 3.
module scan_flush_mini_top (test_clk,
    test_mode,
    scan_en,
    scan_in,
    scan_out);
 input test_clk;
 input test_mode;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire test_mode_n;
 wire [4:0] ring;
 wire [4:0] ring_d;
 wire ph0;
 wire ph1;
 wire ph2;
 wire ph3;
 wire ph4;
 wire zero;
 wire [4:0] qa;
 wire [3:0] la;
 wire qd;
 wire qe;
 wire qf;

 // Ring counter
 INVx1_ASAP7_75t_R tm_inv (.A(test_mode),
    .Y(test_mode_n));
 NAND2x1_ASAP7_75t_R next0 (.A(test_mode),
    .B(ring[4]),
    .Y(ring_d[0]));
 NAND2x1_ASAP7_75t_R next1 (.A(test_mode),
    .B(ring[0]),
    .Y(ring_d[1]));
 NAND2x1_ASAP7_75t_R next2 (.A(test_mode),
    .B(ring[1]),
    .Y(ring_d[2]));
 NOR2x1_ASAP7_75t_R next3 (.A(ring[2]),
    .B(test_mode_n),
    .Y(ring_d[3]));
 NOR2x1_ASAP7_75t_R next4 (.A(ring[3]),
    .B(test_mode_n),
    .Y(ring_d[4]));
 DFFHQNx1_ASAP7_75t_L \ring_reg[0]  (.CLK(test_clk),
    .D(ring_d[0]),
    .QN(ring[0]));
 DFFHQNx1_ASAP7_75t_L \ring_reg[1]  (.CLK(test_clk),
    .D(ring_d[1]),
    .QN(ring[1]));
 DFFHQNx1_ASAP7_75t_L \ring_reg[2]  (.CLK(test_clk),
    .D(ring_d[2]),
    .QN(ring[2]));
 DFFHQNx1_ASAP7_75t_L \ring_reg[3]  (.CLK(test_clk),
    .D(ring_d[3]),
    .QN(ring[3]));
 DFFHQNx1_ASAP7_75t_L \ring_reg[4]  (.CLK(test_clk),
    .D(ring_d[4]),
    .QN(ring[4]));
 AND2x2_ASAP7_75t_R u_phase0 (.A(ring[0]),
    .B(test_mode),
    .Y(ph0));
 AND2x2_ASAP7_75t_R u_phase1 (.A(ring[1]),
    .B(test_mode),
    .Y(ph1));
 AND2x2_ASAP7_75t_R u_phase2 (.A(ring[2]),
    .B(test_mode),
    .Y(ph2));
 AND2x2_ASAP7_75t_R u_phase3 (.A(ring[3]),
    .B(test_mode),
    .Y(ph3));
 AND2x2_ASAP7_75t_R u_phase4 (.A(ring[4]),
    .B(test_mode),
    .Y(ph4));
 TIELOx1_ASAP7_75t_L tie_zero (.L(zero));

 // Chain 0
 SDFHx1_ASAP7_75t_L a0 (.CLK(ph0),
    .D(zero),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(qa[0]));
 DLLx1_ASAP7_75t_R lockup0 (.CLK(ph0),
    .D(qa[0]),
    .Q(la[0]));
 SDFHx1_ASAP7_75t_L a1 (.CLK(ph1),
    .D(zero),
    .SE(scan_en),
    .SI(la[0]),
    .QN(qa[1]));
 DLLx1_ASAP7_75t_R lockup1 (.CLK(ph1),
    .D(qa[1]),
    .Q(la[1]));
 SDFHx1_ASAP7_75t_L a2 (.CLK(ph2),
    .D(zero),
    .SE(scan_en),
    .SI(la[1]),
    .QN(qa[2]));
 DLLx1_ASAP7_75t_R lockup2 (.CLK(ph2),
    .D(qa[2]),
    .Q(la[2]));
 SDFHx1_ASAP7_75t_L a3 (.CLK(ph3),
    .D(zero),
    .SE(scan_en),
    .SI(la[2]),
    .QN(qa[3]));
 DLLx1_ASAP7_75t_R lockup3 (.CLK(ph3),
    .D(qa[3]),
    .Q(la[3]));
 SDFHx1_ASAP7_75t_L a4 (.CLK(ph4),
    .D(zero),
    .SE(scan_en),
    .SI(la[3]),
    .QN(qa[4]));
 BUFx2_ASAP7_75t_L output0 (.A(qa[4]),
    .Y(scan_out[0]));

 // Chain 1
 SDFHx1_ASAP7_75t_L d (.CLK(ph4),
    .D(zero),
    .SE(scan_en),
    .SI(scan_in[1]),
    .QN(qd));
 SDFHx1_ASAP7_75t_L e (.CLK(ph0),
    .D(zero),
    .SE(scan_en),
    .SI(qd),
    .QN(qe));
 SDFHx1_ASAP7_75t_L f (.CLK(ph4),
    .D(zero),
    .SE(scan_en),
    .SI(qe),
    .QN(qf));
 BUFx2_ASAP7_75t_L output1 (.A(qf),
    .Y(scan_out[1]));
endmodule
