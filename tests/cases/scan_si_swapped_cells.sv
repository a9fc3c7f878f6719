// ============================================================================
// scan_si_swapped_cells.sv : the SI proof's harness on the wrong scan flop
// ============================================================================
// The harness of tests/formal/scan_si_cells.sv with the flop of
// scan_si_swapped_flop.sv in every position, for
// tests/formal/scan_si_broken.sby.
module scan_si_cells #(
  parameter int CELLS = 12
) (
  input  logic             CLK,
  input  logic             SE,
  input  logic [CELLS-1:0] D,
  input  logic [CELLS-1:0] SI,
  output logic [CELLS-1:0] QN
);

  for (genvar k = 0; k < CELLS; k++) begin : g_cell
    scan_si_swapped_flop u_cell (
      .CLK (CLK),
      .D   (D[k]),
      .SE  (SE),
      .SI  (SI[k]),
      .QN  (QN[k])
    );
  end

endmodule
