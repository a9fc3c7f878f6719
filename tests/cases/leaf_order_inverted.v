// leaf_order_inverted.v : leaf_order_mini.v with an inverter lnk_inv on the
// link from b1 to d1, a chain that the leaf order must refuse (the
// polarity of the chain would change). Written for the tests.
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
 wire q_b1_n;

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
 INVx1_ASAP7_75t_R lnk_inv (.A(q_b1),
    .Y(q_b1_n));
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
    .SI(q_b1_n),
    .QN(q_d1));
 SDFHx1_ASAP7_75t_L c0 (.CLK(cc),
    .D(din),
    .SE(scan_en),
    .SI(q_d1_b),
    .QN(scan_out[0]));
endmodule
