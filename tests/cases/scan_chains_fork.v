// scan_chains_fork.v : scan_flush_mini.v with chain 0 forked, for the
// chain walk tests. Wrong: f2 takes f0's output on SI as f1 does, so the
// net after f0 reaches two scan inputs.
// Chain 0: scan_in[0] -> f0 -> f1 -> f2 -> lockup -> scan_out[0],
//          3 elements, inverted (three QN outputs).
// Chain 1: scan_in[1] -> f3 (behind a clock gate) -> f4 -> lockup
//          -> scan_out[1], 2 elements, not inverted.
// The SRAM's chip enable is a scan flop's output gated low by scan_en.
module scan_flush_mini (clk,
    rst_n,
    scan_en,
    din,
    scan_in,
    scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input din;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire q0;
 wire q1;
 wire q2;
 wire q3;
 wire q4;
 wire gclk;
 wire l0;
 wire l1;
 wire scan_en_n;
 wire ce;
 wire we;
 wire [63:0] rd;

 SDFHx1_ASAP7_75t_L f0 (.CLK(clk),
    .D(din),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(q0));
 SDFHx1_ASAP7_75t_L f1 (.CLK(clk),
    .D(q0),
    .SE(scan_en),
    .SI(q0),
    .QN(q1));
 SDFHx1_ASAP7_75t_L f2 (.CLK(clk),
    .D(q1),
    .SE(scan_en),
    .SI(q0),
    .QN(q2));
 DLLx1_ASAP7_75t_R \u_lockup0.u_latch  (.CLK(clk),
    .D(q2),
    .Q(l0));
 BUFx2_ASAP7_75t_L output0 (.A(l0),
    .Y(scan_out[0]));
 ICGx1_ASAP7_75t_R \u_gate.u_icg  (.CLK(clk),
    .ENA(din),
    .SE(scan_en),
    .GCLK(gclk));
 SDFHx1_ASAP7_75t_L f3 (.CLK(gclk),
    .D(din),
    .SE(scan_en),
    .SI(scan_in[1]),
    .QN(q3));
 SDFHx1_ASAP7_75t_L f4 (.CLK(gclk),
    .D(q3),
    .SE(scan_en),
    .SI(q3),
    .QN(q4));
 DLLx1_ASAP7_75t_R \u_lockup1.u_latch  (.CLK(clk),
    .D(q4),
    .Q(l1));
 BUFx2_ASAP7_75t_L output1 (.A(l1),
    .Y(scan_out[1]));
 INVx1_ASAP7_75t_R scan_en_inv (.A(scan_en),
    .Y(scan_en_n));
 AND2x2_ASAP7_75t_R ce_gate (.A(q1),
    .B(scan_en_n),
    .Y(ce));
 TIELOx1_ASAP7_75t_L we_tie (.L(we));
 fakeram7_128x64 \u_sram.u_mem  (.clk(clk),
    .ce_in(ce),
    .we_in(we),
    .addr_in(7'b0000000),
    .wd_in(64'h0000000000000000),
    .rd_out(rd));
endmodule
