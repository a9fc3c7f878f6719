// ============================================================================
// scan_si_props.sv : a scan flop with SE low takes D and ignores SI
// ============================================================================
// Two copies of the cells under proof see the same clock and the same D, with
// SE held low, and each copy its own free SI. After the first clock edge
// the two copies hold the same state, and that state is the one that D
// gives: QN is the inverse of D before the edge. A third copy with SE high
// takes SI, so that SE is shown to be the select and not an unused pin.
module scan_si_props #(
  parameter int CELLS = 12
) (
  input logic             clk,
  input logic [CELLS-1:0] d,
  input logic [CELLS-1:0] si_a,
  input logic [CELLS-1:0] si_b,
  input logic [CELLS-1:0] d_scan,
  input logic [CELLS-1:0] si_scan
);

  logic [CELLS-1:0] qn_a;
  logic [CELLS-1:0] qn_b;
  logic [CELLS-1:0] qn_scan;

  scan_si_cells #(.CELLS (CELLS)) u_copy_a (
    .CLK (clk),
    .SE  (1'b0),
    .D   (d),
    .SI  (si_a),
    .QN  (qn_a)
  );

  scan_si_cells #(.CELLS (CELLS)) u_copy_b (
    .CLK (clk),
    .SE  (1'b0),
    .D   (d),
    .SI  (si_b),
    .QN  (qn_b)
  );

  scan_si_cells #(.CELLS (CELLS)) u_copy_scan (
    .CLK (clk),
    .SE  (1'b1),
    .D   (d_scan),
    .SI  (si_scan),
    .QN  (qn_scan)
  );

  // Bench state; the cells themselves start from any state
  logic             started = 1'b0;
  logic [CELLS-1:0] d_before;
  logic [CELLS-1:0] si_scan_before;

  always_ff @(posedge clk) begin
    started        <= 1'b1;
    d_before       <= d;
    si_scan_before <= si_scan;
  end

  always_comb begin
    if (started) begin
      for (int k = 0; k < CELLS; k++) begin
        // SE low: the copies agree, whatever their SI
        assert (qn_a[k] == qn_b[k]);
        // SE low: the state is the one that D gave
        assert (qn_a[k] == !d_before[k]);
        // SE high: the state is the one that SI gave
        assert (qn_scan[k] == !si_scan_before[k]);
      end
    end
  end

endmodule
