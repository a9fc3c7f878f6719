// ============================================================================
// scan_si_swapped_flop.sv : a scan flop whose mux takes SI with SE low
// ============================================================================
// A deliberately wrong scan flop for tests/formal/scan_si_broken.sby: its
// scan mux is the wrong way round, so with SE low it takes SI, and with SE
// high it takes D. The SI proof must fail on it.
module scan_si_swapped_flop (
  input  logic CLK,
  input  logic D,
  input  logic SE,
  input  logic SI,
  output logic QN
);

  always_ff @(posedge CLK) begin
    QN <= SE ? !D : !SI;
  end

endmodule
