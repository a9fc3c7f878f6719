// ============================================================================
// icg_blackbox.sv : the kit's clock gate as a black box
// ============================================================================
// For proofs about registers on the ungated clock: the gated clock output
// is left free, so nothing proved may rest on the gated registers.
(* blackbox *)
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
endmodule
