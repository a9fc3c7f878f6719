// ============================================================================
// hpf_hash.sv : eight CRC-32C window hashers and the hash register
// ============================================================================
module hpf_hash
  import hpf_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  input  logic                              load,
  input  logic                              group_full,
  input  logic [HPF_WINDOWS-1:0][63:0]      window_data,
  input  logic [HPF_WINDOWS-1:0]            window_valid,
  input  logic [ENTRY_BITS-1:0]             window_entry,
  input  logic [8:0]                        window_group,

  output logic                              hash_full,
  output logic [HPF_WINDOWS-1:0]            hash_valid,
  output logic [HPF_WINDOWS-1:0][28:0]      hash,
  output logic [ENTRY_BITS-1:0]             hash_entry,
  output logic [8:0]                        hash_group
);

  // CRC-32C constants
  localparam logic [31:0] CRC_POLY = 32'h82F63B78;
  localparam logic [31:0] CRC_INIT = 32'hFFFFFFFF;
  localparam logic [31:0] CRC_XOR  = 32'hFFFFFFFF;

  // The bit-serial CRC only derives the constants below.
  function automatic logic [31:0] crc_serial(input logic [63:0] data, input logic [31:0] init);
    logic [31:0] crc;
    crc = init;
    for (int i = 0; i < 64; i++) begin
      if (crc[0] ^ data[i]) begin
        crc = (crc >> 1) ^ CRC_POLY;
      end else begin
        crc = crc >> 1;
      end
    end
    return crc;
  endfunction

  // Input bits of each result bit
  function automatic logic [31:0][63:0] crc_masks();
    logic [31:0][63:0] masks;
    logic [31:0]       column;
    masks = '0;
    for (int j = 0; j < 64; j++) begin
      column = crc_serial(64'd1 << j, 32'h0);
      for (int k = 0; k < 32; k++) begin
        masks[k][j] = column[k];
      end
    end
    return masks;
  endfunction

  // The CRC is affine, so each result bit is an XOR of masked input bits
  // and a constant.
  localparam logic [31:0][63:0] CRC_MASKS = crc_masks();
  localparam logic [31:0]       CRC_CONST = crc_serial(64'd0, CRC_INIT) ^ CRC_XOR;

  logic [HPF_WINDOWS-1:0][28:0] hash_next;
  logic                         data_clk;

  // XOR trees for bits 28 to 0
  always_comb begin
    for (int w = 0; w < HPF_WINDOWS; w++) begin
      for (int k = 0; k < 29; k++) begin
        hash_next[w][k] = ^(window_data[w] & CRC_MASKS[k]) ^ CRC_CONST[k];
      end
    end
  end

  // Hash register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hash_full  <= 1'b0;
      hash_valid <= '0;
    end else if (load) begin
      hash_full  <= group_full;
      hash_valid <= window_valid;
    end
  end

  hpf_clkgate u_data_gate (
    .clk     (clk),
    .enable  (load & group_full),
    .test_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    hash       <= hash_next;
    hash_entry <= window_entry;
    hash_group <= window_group;
  end

endmodule
