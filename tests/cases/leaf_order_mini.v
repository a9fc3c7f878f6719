// leaf_order_mini.v : one scan segment across four leaf clock buffers, for
// the leaf order tests (tests/test_leaf_order.py). clk reaches clkbuf_0,
// then clkbuf_1 (leaves clkbuf_leaf_a, clkbuf_leaf_b) and clkbuf_2 (leaves
// clkbuf_leaf_c, clkbuf_leaf_d). Flop xN is on leaf x. The chain, as a
// stitch by rows would leave it: scan_in[0] -> a0 c1 b0 d0 a1 b1 d1 c0 ->
// scan_out[0], 7 links between leaves, with a repair buffer lnk_buf on the
// link from d1 to c0. a0's QN drives b0's D as functional fan-out. Written for
// the tests; no cell is placed.
module leaf_order_mini (clk,
    scan_en,
    din,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input din;
 input [0:0] scan_in;
 output [0:0] scan_out;

 wire n0;
 wire n1;
 wire n2;
 wire ca;
 wire cb;
 wire cc;
 wire cd;
 wire q_a0;
 wire q_c1;
 wire q_b0;
 wire q_d0;
 wire q_a1;
 wire q_b1;
 wire q_d1;
 wire q_d1_b;

 BUFx4_ASAP7_75t_L clkbuf_0 (.A(clk),
    .Y(n0));
 BUFx4_ASAP7_75t_L clkbuf_1 (.A(n0),
    .Y(n1));
 BUFx4_ASAP7_75t_L clkbuf_2 (.A(n0),
    .Y(n2));
 BUFx4_ASAP7_75t_L clkbuf_leaf_a (.A(n1),
    .Y(ca));
 BUFx4_ASAP7_75t_L clkbuf_leaf_b (.A(n1),
    .Y(cb));
 BUFx4_ASAP7_75t_L clkbuf_leaf_c (.A(n2),
    .Y(cc));
 BUFx4_ASAP7_75t_L clkbuf_leaf_d (.A(n2),
    .Y(cd));
 BUFx2_ASAP7_75t_L lnk_buf (.A(q_d1),
    .Y(q_d1_b));
 SDFHx1_ASAP7_75t_L a0 (.CLK(ca),
    .D(din),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(q_a0));
 SDFHx1_ASAP7_75t_L c1 (.CLK(cc),
    .D(din),
    .SE(scan_en),
    .SI(q_a0),
    .QN(q_c1));
 SDFHx1_ASAP7_75t_L b0 (.CLK(cb),
    .D(q_a0),
    .SE(scan_en),
    .SI(q_c1),
    .QN(q_b0));
 SDFHx1_ASAP7_75t_L d0 (.CLK(cd),
    .D(din),
    .SE(scan_en),
    .SI(q_b0),
    .QN(q_d0));
 SDFHx1_ASAP7_75t_L a1 (.CLK(ca),
    .D(din),
    .SE(scan_en),
    .SI(q_d0),
    .QN(q_a1));
 SDFHx1_ASAP7_75t_L b1 (.CLK(cb),
    .D(din),
    .SE(scan_en),
    .SI(q_a1),
    .QN(q_b1));
 SDFHx1_ASAP7_75t_L d1 (.CLK(cd),
    .D(din),
    .SE(scan_en),
    .SI(q_b1),
    .QN(q_d1));
 SDFHx1_ASAP7_75t_L c0 (.CLK(cc),
    .D(din),
    .SE(scan_en),
    .SI(q_d1_b),
    .QN(scan_out[0]));
endmodule
