// scan_enable_inverted.v : an SE behind one inverter, for tests/test_scan_enable.py
// As scan_enable_good.v, but f2's SE comes through one inverter only, so
// it is high in the functional mode. The check must fail and name f2.
module scan_enable_inverted (clk,
    scan_en,
    din,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input din;
 input scan_in;
 output scan_out;

 wire se_a;
 wire se_b;
 wire se_n;
 wire se_p;
 wire se_blk;
 wire q0;
 wire q1;
 wire q2;
 wire q3;

 BUFx4_ASAP7_75t_L u_buf0 (.A(scan_en),
    .Y(se_a));
 BUFx2_ASAP7_75t_L u_buf1 (.A(se_a),
    .Y(se_b));
 INVx1_ASAP7_75t_L u_inv0 (.A(scan_en),
    .Y(se_n));
 INVx2_ASAP7_75t_R u_inv1 (.A(se_n),
    .Y(se_p));
 BUFx2_ASAP7_75t_L u_buf2 (.A(scan_en),
    .Y(se_blk));
 SDFHx1_ASAP7_75t_L f0 (.CLK(clk),
    .D(din),
    .QN(q0),
    .SE(se_b),
    .SI(scan_in));
 SDFHx2_ASAP7_75t_R f1 (.CLK(clk),
    .D(q0),
    .QN(q1),
    .SE(se_b),
    .SI(q0));
 SDFHx4_ASAP7_75t_SL f2 (.CLK(clk),
    .D(q1),
    .QN(q2),
    .SE(se_n),
    .SI(q1));
 SDFHx1_ASAP7_75t_L f3 (.CLK(clk),
    .D(q2),
    .QN(q3),
    .SE(scan_en),
    .SI(q2));
 scan_enable_block u_blk (.clk(clk),
    .scan_en(se_blk),
    .scan_in(q3),
    .scan_out(scan_out));
endmodule
