// ============================================================================
// fakeram7_128x64.v : the 128x64 SRAM macro for the reset simulation
// ============================================================================
// The pins of the macro as the netlists connect them, on the four-state
// model of reset_sram.v.
`timescale 1ps/1fs

module fakeram7_128x64 (
  input  wire           clk,
  input  wire           ce_in,
  input  wire           we_in,
  input  wire [6:0]     addr_in,
  input  wire [63:0]    wd_in,
  output wire [63:0]    rd_out
);

  reset_sram #(
    .WORDS (128),
    .BITS  (64),
    .ADDR  (7)
  ) u_sram (
    .clk     (clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in),
    .rd_out  (rd_out)
  );

endmodule
