// ============================================================================
// hpf_testclk_props.sv : ring-counter properties of the shift-clock divider
// ============================================================================
module hpf_testclk_props (
  input logic test_clk,
  input logic test_mode
);

  logic [4:0] shift_clk;

  hpf_testclk dut (
    .test_clk  (test_clk),
    .test_mode (test_mode),
    .shift_clk (shift_clk)
  );

  // The five rotations of 11000
  function automatic logic legal(input logic [4:0] phases);
    return phases == 5'b11000 || phases == 5'b10001 || phases == 5'b00011
        || phases == 5'b00110 || phases == 5'b01100;
  endfunction

  // Shift clock k rises 2 ns after shift clock k-1
  function automatic logic [4:0] rotate(input logic [4:0] phases);
    return {phases[3:0], phases[4]};
  endfunction

  function automatic logic [2:0] ones(input logic [4:0] bits);
    return 3'(bits[0]) + 3'(bits[1]) + 3'(bits[2]) + 3'(bits[3]) + 3'(bits[4]);
  endfunction

  // Bench state; the divider itself starts from any state
  logic [2:0] steps         = 3'd0;
  logic [2:0] test_run      = 3'd0;
  logic [4:0] previous;
  logic       previous_mode;
  logic [4:0] history [5];

  always_ff @(posedge test_clk) begin
    if (steps != 3'd7) begin
      steps <= steps + 3'd1;
    end
    if (!test_mode) begin
      test_run <= 3'd0;
    end else if (test_run != 3'd7) begin
      test_run <= test_run + 3'd1;
    end
    previous      <= shift_clk;
    previous_mode <= test_mode;
    history[0]    <= shift_clk;
    for (int i = 1; i < 5; i++) begin
      history[i] <= history[i - 1];
    end
  end

  always_comb begin
    // Test mode 0 loads 11000
    if (steps != 3'd0 && !previous_mode && test_mode) begin
      assert (shift_clk == 5'b11000);
    end

    // In test mode the next state is the rotation of a legal state, else 11000
    if (steps != 3'd0 && previous_mode && test_mode) begin
      assert (shift_clk == (legal(previous) ? rotate(previous) : 5'b11000));
    end

    // One test_clk cycle after any start the phases are legal
    if (steps != 3'd0 && test_mode) begin
      assert (legal(shift_clk));
    end

    // Each phase high in exactly two of any five cycles in test mode
    if (steps == 3'd7 && test_run >= 3'd6) begin
      for (int k = 0; k < 5; k++) begin
        assert (ones({history[0][k], history[1][k], history[2][k], history[3][k], history[4][k]}) == 3'd2);
      end
    end
  end

endmodule
