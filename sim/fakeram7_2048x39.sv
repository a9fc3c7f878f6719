// ============================================================================
// fakeram7_2048x39.sv : behavioural model of the 2048x39 SRAM macro
// ============================================================================
module fakeram7_2048x39 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [10:0]  addr_in,
  input  logic [38:0]  wd_in,
  output logic [38:0]  rd_out
);

  logic [38:0] mem [0:2047];

  // Read returns the word before a write; the output holds while idle
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end
  end

endmodule
