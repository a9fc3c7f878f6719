// ============================================================================
// reset_top_good.v : a small top with both resets, for the reset simulation
// ============================================================================
// Test case of tests/test_reset_sim.py, written by hand in kit cells, read
// with reset_lane_good.v for its lane. rst_n and hresetn each pass a
// two-flop synchronizer on their own clock. in_ready is a flop that the
// synchronized rst_n resets, cand_valid comes from the lane, whose rst_n is
// a register of the synchronized rst_n, and ahb_hreadyout and ahb_hresp are
// flops that the synchronized hresetn sets and resets. The reset simulation
// must pass.
module hpf_top (ahb_hready,
    ahb_hreadyout,
    ahb_hresp,
    ahb_hsel,
    cand_ready,
    cand_valid,
    clk,
    hclk,
    hresetn,
    in_ready,
    in_valid,
    rst_n,
    scan_en,
    test_clk,
    test_mode,
    ahb_htrans);
 input ahb_hready;
 output ahb_hreadyout;
 output ahb_hresp;
 input ahb_hsel;
 input cand_ready;
 output cand_valid;
 input clk;
 input hclk;
 input hresetn;
 output in_ready;
 input in_valid;
 input rst_n;
 input scan_en;
 input test_clk;
 input test_mode;
 input [1:0] ahb_htrans;

 wire rst_stage_n;
 wire core_rst_n;
 wire lane_rst_qn;
 wire lane_rst_n;
 wire in_ready_qn;
 wire hrst_stage_n;
 wire ahb_rst_n;
 wire ahb_in_reset;
 wire hreadyout_d;
 wire hreadyout_qn;
 wire hresp_d;
 wire hresp_qn;
 wire core_flag;

 // rst_n synchronizer: the first QN is the inverse, the second the value
 SDFHx1_ASAP7_75t_L \u_sync_rst.stage1$_DFF_P_  (.CLK(clk),
    .D(rst_n),
    .QN(rst_stage_n),
    .SE(scan_en),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_L \u_sync_rst.stage2$_DFF_P_  (.CLK(clk),
    .D(rst_stage_n),
    .QN(core_rst_n),
    .SE(scan_en),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_L \lane0_rst_n$_DFF_P_  (.CLK(clk),
    .D(core_rst_n),
    .QN(lane_rst_qn),
    .SE(scan_en),
    .SI(1'b0));
 INVx1_ASAP7_75t_R _00_ (.A(lane_rst_qn),
    .Y(lane_rst_n));
 SDFHx1_ASAP7_75t_L \u_ingress.in_ready$_SDFF_PN0_  (.CLK(clk),
    .D(core_rst_n),
    .QN(in_ready_qn),
    .SE(scan_en),
    .SI(1'b0));
 INVx1_ASAP7_75t_R _01_ (.A(in_ready_qn),
    .Y(in_ready));
 hpf_lane u_lane0 (.cand_ready(cand_ready),
    .cand_valid(cand_valid),
    .cfg_busy(),
    .clk(clk),
    .rst_n(lane_rst_n),
    .scan_en(scan_en),
    .seg_ready(),
    .cand_data());

 // hresetn synchronizer
 SDFHx1_ASAP7_75t_L \u_sync_hrst.stage1$_DFF_P_  (.CLK(hclk),
    .D(hresetn),
    .QN(hrst_stage_n),
    .SE(scan_en),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_L \u_sync_hrst.stage2$_DFF_P_  (.CLK(hclk),
    .D(hrst_stage_n),
    .QN(ahb_rst_n),
    .SE(scan_en),
    .SI(1'b0));
 INVx1_ASAP7_75t_R _02_ (.A(ahb_rst_n),
    .Y(ahb_in_reset));
 // ahb_hreadyout: set in reset, then held
 OR2x2_ASAP7_75t_R _03_ (.A(ahb_in_reset),
    .B(ahb_hreadyout),
    .Y(hreadyout_d));
 SDFHx1_ASAP7_75t_L \u_ahb.hreadyout$_DFF_P_  (.CLK(hclk),
    .D(hreadyout_d),
    .QN(hreadyout_qn),
    .SE(scan_en),
    .SI(1'b0));
 INVx1_ASAP7_75t_R _04_ (.A(hreadyout_qn),
    .Y(ahb_hreadyout));
 // ahb_hresp: cleared in reset, then held
 AND2x2_ASAP7_75t_R _05_ (.A(ahb_rst_n),
    .B(ahb_hresp),
    .Y(hresp_d));
 SDFHx1_ASAP7_75t_L \u_ahb.hresp$_DFF_P_  (.CLK(hclk),
    .D(hresp_d),
    .QN(hresp_qn),
    .SE(scan_en),
    .SI(1'b0));
 INVx1_ASAP7_75t_R _06_ (.A(hresp_qn),
    .Y(ahb_hresp));
endmodule
