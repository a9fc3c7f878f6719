// ============================================================================
// hpf_sram_2048x39.sv : fakeram7_2048x39 wrapper, idle during shift
// ============================================================================
module hpf_sram_2048x39 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [10:0]  addr,
  input  logic [38:0]  wdata,
  output logic [38:0]  rdata
);

  // Enables are held low in shift so that scan data never reaches the array
  logic ce_gated;
  logic we_gated;

  assign ce_gated = ce & ~scan_en;
  assign we_gated = we & ~scan_en;

  fakeram7_2048x39 u_mem (
    .clk     (clk),
    .ce_in   (ce_gated),
    .we_in   (we_gated),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
