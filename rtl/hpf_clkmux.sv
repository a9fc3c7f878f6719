// ============================================================================
// hpf_clkmux.sv : functional or shift clock select
// ============================================================================
module hpf_clkmux (
  input  logic func_clk,
  input  logic test_clk,
  input  logic test_mode,
  output logic clk_out
);

  logic test_mode_n;

  // Built from fixed cells so that the constraints can name the mux pins
  INVx1_ASAP7_75t_R u_inv (
    .A  (test_mode),
    .Y  (test_mode_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (func_clk),
    .A2 (test_mode_n),
    .B1 (test_clk),
    .B2 (test_mode),
    .Y  (clk_out)
  );

endmodule
