// ============================================================================
// hpf_bank.sv : one filter bank, probe read and bit test
// ============================================================================
module hpf_bank
  import hpf_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    head_valid,
  input  logic [6:0]              head_word,
  input  logic [PROBE_BITS-1:0]   popped_probe,
  output logic                    pop,
  input  logic [HPF_HITDEPTH:1]   hit_free,

  input  logic                    mem_write,
  input  logic                    mem_read,
  input  logic [6:0]              mem_row,
  input  logic [63:0]             mem_wdata,
  output logic [63:0]             word,

  output logic                    hit_valid,
  output logic [HIT_BITS-1:0]     hit_data,
  output logic                    miss_valid,
  output logic [ENTRY_BITS-1:0]   miss_entry
);

  logic                    read_valid;
  logic                    word_load;
  logic                    test_valid;
  logic [PROBE_BITS-1:0]   test_probe;
  logic [63:0]             rdata;
  logic [1:0]              in_flight;
  logic                    credit;
  logic                    mem_access;
  logic                    sram_ce;
  logic [6:0]              sram_addr;
  logic                    word_clk;
  logic                    test_clk;
  logic [5:0]              bit_a;
  logic [5:0]              bit_b;
  logic [5:0]              bit_c;
  logic                    hit;

  // A pop needs a free hit entry for itself and for each read in flight.
  assign in_flight = {1'b0, read_valid} + {1'b0, test_valid};
  assign credit    = hit_free[in_flight + 2'd1];

  // A filter command takes the RAM and the probe waits.
  assign mem_access = mem_write | mem_read;
  assign pop        = head_valid & credit & ~mem_access;

  // Filter RAM
  assign sram_ce   = pop | mem_access;
  assign sram_addr = mem_access ? mem_row : head_word;

  hpf_sram_128x64 u_sram (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (sram_ce),
    .we      (mem_write),
    .addr    (sram_addr),
    .wdata   (mem_wdata),
    .rdata   (rdata)
  );

  // Read stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      word_load  <= 1'b0;
      test_valid <= 1'b0;
    end else begin
      read_valid <= pop;
      word_load  <= sram_ce & ~mem_write;
      test_valid <= read_valid;
    end
  end

  // Word register
  hpf_clkgate u_word_gate (
    .clk     (clk),
    .enable  (word_load),
    .test_en (scan_en),
    .gclk    (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= rdata;
  end

  // Probe under test
  hpf_clkgate u_test_gate (
    .clk     (clk),
    .enable  (read_valid),
    .test_en (scan_en),
    .gclk    (test_clk)
  );

  always_ff @(posedge test_clk) begin
    test_probe <= popped_probe;
  end

  // Bit test
  assign bit_a = test_probe[17:12];
  assign bit_b = test_probe[11:6];
  assign bit_c = test_probe[5:0];
  assign hit   = word[bit_a] & word[bit_b] & word[bit_c];

  // Hit or retirement
  assign hit_valid  = test_valid & hit;
  assign hit_data   = test_probe[PROBE_BITS-1:12];
  assign miss_valid = test_valid & ~hit;
  assign miss_entry = test_probe[PROBE_BITS-1:PROBE_BITS-ENTRY_BITS];

endmodule
