// ============================================================================
// fakeram7_2048x39.v : the 2048x39 SRAM macro for the reset simulation
// ============================================================================
// The pins of the macro as the netlists connect them, on the four-state
// model of reset_sram.v.
`timescale 1ps/1fs

module fakeram7_2048x39 (
  input  wire           clk,
  input  wire           ce_in,
  input  wire           we_in,
  input  wire [10:0]    addr_in,
  input  wire [38:0]    wd_in,
  output wire [38:0]    rd_out
);

  reset_sram #(
    .WORDS (2048),
    .BITS  (39),
    .ADDR  (11)
  ) u_sram (
    .clk     (clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in),
    .rd_out  (rd_out)
  );

endmodule
