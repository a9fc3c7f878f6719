// ============================================================================
// hpf_testclk_no_correction.sv : ring counter without the illegal-state load
// ============================================================================
module hpf_testclk (
  input  logic       test_clk,
  input  logic       test_mode,
  output logic [4:0] shift_clk
);

  // Bit k is high for two cycles from cycle k, so phase k rises 2k ns after
  // phase 0 and stays high 4 ns. After a load of 11000 phase 0 rises first.
  localparam logic [4:0] RING_LOAD = 5'b11000;

  logic [4:0] ring;
  logic       ring_legal;
  logic [4:0] ring_next;

  // Any state that is not a rotation of 11000 is replaced by 11000, so the
  // ring is legal one cycle after any power-up state.
  assign ring_legal = (ring == 5'b11000)
                    | (ring == 5'b10001)
                    | (ring == 5'b00011)
                    | (ring == 5'b00110)
                    | (ring == 5'b01100);

  assign ring_next = test_mode ? {ring[3:0], ring[4]} : RING_LOAD;

  // No reset, the load above sets the state
  always_ff @(posedge test_clk) begin
    ring <= ring_next;
  end

  // Phase gates
  // Kit cells, so that each shift clock is defined on a fixed gate output.
  AND2x2_ASAP7_75t_R u_phase0 (
    .A (ring[0]),
    .B (test_mode),
    .Y (shift_clk[0])
  );

  AND2x2_ASAP7_75t_R u_phase1 (
    .A (ring[1]),
    .B (test_mode),
    .Y (shift_clk[1])
  );

  AND2x2_ASAP7_75t_R u_phase2 (
    .A (ring[2]),
    .B (test_mode),
    .Y (shift_clk[2])
  );

  AND2x2_ASAP7_75t_R u_phase3 (
    .A (ring[3]),
    .B (test_mode),
    .Y (shift_clk[3])
  );

  AND2x2_ASAP7_75t_R u_phase4 (
    .A (ring[4]),
    .B (test_mode),
    .Y (shift_clk[4])
  );

endmodule
