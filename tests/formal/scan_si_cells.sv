// ============================================================================
// scan_si_cells.sv : the kit's scan flops under the SI proof
// ============================================================================
// Every rising-edge scan-flop master of the kit in the threshold flavours
// that the flow uses (L, R and SL): SDFHx1 to SDFHx4, the cells that the
// scan swap places and the resizer sizes. Each position k is one cell with
// its own D and SI; the clock and SE are shared. The cells' models come from
// the kit's Liberty.
module scan_si_cells #(
  parameter int CELLS = 12
) (
  input  logic             CLK,
  input  logic             SE,
  input  logic [CELLS-1:0] D,
  input  logic [CELLS-1:0] SI,
  output logic [CELLS-1:0] QN
);

  if (CELLS != 12) begin : g_count
    $error("scan_si_cells holds 12 cells, CELLS is %0d", CELLS);
  end

  SDFHx1_ASAP7_75t_L  u_sdfhx1_l   (.CLK (CLK), .D (D[0]), .SE (SE), .SI (SI[0]), .QN (QN[0]));
  SDFHx2_ASAP7_75t_L  u_sdfhx2_l   (.CLK (CLK), .D (D[1]), .SE (SE), .SI (SI[1]), .QN (QN[1]));
  SDFHx3_ASAP7_75t_L  u_sdfhx3_l   (.CLK (CLK), .D (D[2]), .SE (SE), .SI (SI[2]), .QN (QN[2]));
  SDFHx4_ASAP7_75t_L  u_sdfhx4_l   (.CLK (CLK), .D (D[3]), .SE (SE), .SI (SI[3]), .QN (QN[3]));
  SDFHx1_ASAP7_75t_R  u_sdfhx1_r   (.CLK (CLK), .D (D[4]), .SE (SE), .SI (SI[4]), .QN (QN[4]));
  SDFHx2_ASAP7_75t_R  u_sdfhx2_r   (.CLK (CLK), .D (D[5]), .SE (SE), .SI (SI[5]), .QN (QN[5]));
  SDFHx3_ASAP7_75t_R  u_sdfhx3_r   (.CLK (CLK), .D (D[6]), .SE (SE), .SI (SI[6]), .QN (QN[6]));
  SDFHx4_ASAP7_75t_R  u_sdfhx4_r   (.CLK (CLK), .D (D[7]), .SE (SE), .SI (SI[7]), .QN (QN[7]));
  SDFHx1_ASAP7_75t_SL u_sdfhx1_sl  (.CLK (CLK), .D (D[8]), .SE (SE), .SI (SI[8]), .QN (QN[8]));
  SDFHx2_ASAP7_75t_SL u_sdfhx2_sl  (.CLK (CLK), .D (D[9]), .SE (SE), .SI (SI[9]), .QN (QN[9]));
  SDFHx3_ASAP7_75t_SL u_sdfhx3_sl  (.CLK (CLK), .D (D[10]), .SE (SE), .SI (SI[10]), .QN (QN[10]));
  SDFHx4_ASAP7_75t_SL u_sdfhx4_sl  (.CLK (CLK), .D (D[11]), .SE (SE), .SI (SI[11]), .QN (QN[11]));

endmodule
