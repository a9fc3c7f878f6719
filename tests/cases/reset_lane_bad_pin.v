// ============================================================================
// reset_lane_bad_pin.v : a small lane with a pin that its cell does not have
// ============================================================================
// Test case of tests/test_reset_sim.py, written by hand: reset_lane_good.v
// with the seg_ready inverter's output connected as pin Z, which the kit's
// INVx1 does not have. Icarus stops on it, and the reset simulation must
// stop with an error, not pass.
module hpf_lane (cand_ready,
    cand_valid,
    cfg_busy,
    clk,
    rst_n,
    scan_en,
    seg_ready,
    cand_data);
 input cand_ready;
 output cand_valid;
 output cfg_busy;
 input clk;
 input rst_n;
 input scan_en;
 output seg_ready;
 output [1:0] cand_data;

 wire rst_qn;
 wire lane_rst_n;
 wire seg_ready_qn;
 wire cand_valid_d;
 wire cand_valid_qn;
 wire cfg_busy_d;
 wire cfg_busy_qn;
 wire data_clk;
 wire data_qn;
 wire [63:0] sram_word;

 TAPCELL_ASAP7_75t_R PHY_0 ();
 SDFHx1_ASAP7_75t_L \lane_rst_n$_DFF_P_  (.CLK(clk),
    .D(rst_n),
    .QN(rst_qn),
    .SE(scan_en),
    .SI(1'b0));
 INVx1_ASAP7_75t_R _00_ (.A(rst_qn),
    .Y(lane_rst_n));
 SDFHx1_ASAP7_75t_L \seg_ready$_DFF_P_  (.CLK(clk),
    .D(lane_rst_n),
    .QN(seg_ready_qn),
    .SE(scan_en),
    .SI(1'b0));
 INVx1_ASAP7_75t_SL _01_ (.A(seg_ready_qn),
    .Z(seg_ready));
 AND2x2_ASAP7_75t_R _02_ (.A(lane_rst_n),
    .B(cand_valid),
    .Y(cand_valid_d));
 SDFHx1_ASAP7_75t_L \cand_valid$_SDFF_PN0_  (.CLK(clk),
    .D(cand_valid_d),
    .QN(cand_valid_qn),
    .SE(scan_en),
    .SI(1'b0));
 INVx1_ASAP7_75t_R _03_ (.A(cand_valid_qn),
    .Y(cand_valid));
 AND2x2_ASAP7_75t_L _04_ (.A(lane_rst_n),
    .B(cfg_busy),
    .Y(cfg_busy_d));
 SDFHx1_ASAP7_75t_L \cfg_busy$_SDFF_PN0_  (.CLK(clk),
    .D(cfg_busy_d),
    .QN(cfg_busy_qn),
    .SE(scan_en),
    .SI(1'b0));
 INVx1_ASAP7_75t_R _05_ (.A(cfg_busy_qn),
    .Y(cfg_busy));
 ICGx1_ASAP7_75t_R \u_data.u_gate  (.CLK(clk),
    .ENA(cand_valid),
    .GCLK(data_clk),
    .SE(scan_en));
 SDFHx1_ASAP7_75t_L \cand_data[0]$_DFFE_PP_  (.CLK(data_clk),
    .D(cand_data[0]),
    .QN(data_qn),
    .SE(scan_en),
    .SI(1'b0));
 INVx1_ASAP7_75t_R _06_ (.A(data_qn),
    .Y(cand_data[0]));
 fakeram7_128x64 \u_sram.u_mem  (.we_in(1'b0),
    .ce_in(cand_valid),
    .clk(clk),
    .addr_in({1'b0,
    1'b0,
    1'b0,
    1'b0,
    1'b0,
    1'b0,
    1'b0}),
    .rd_out(sram_word),
    .wd_in({64{1'b0}}));
 BUFx2_ASAP7_75t_R _07_ (.A(sram_word[0]),
    .Y(cand_data[1]));
endmodule
