// ============================================================================
// hpf_cfgstage.sv : lane command and read-back register stage
// ============================================================================
module hpf_cfgstage (
  input  logic        clk,

  input  logic [3:0]  cfg_anchor_len,
  input  logic        cfg_enable,
  input  logic        cfg_valid,
  input  logic        cfg_select,
  input  logic [1:0]  cfg_op,
  input  logic [3:0]  cfg_bank,
  input  logic [6:0]  cfg_row,
  input  logic [63:0] cfg_wdata,
  output logic        cfg_busy,
  output logic [63:0] cfg_rdata,

  output logic [3:0]  lane_anchor_len,
  output logic        lane_enable,
  output logic        lane_valid,
  output logic [1:0]  lane_op,
  output logic [3:0]  lane_bank,
  output logic [6:0]  lane_row,
  output logic [63:0] lane_wdata,
  input  logic        lane_busy,
  input  logic [63:0] lane_rdata
);

  // Commands to the lane
  // No reset, as in the lane's own input registers: the lane takes no
  // command while its registered reset is low, and that covers this cycle.
  // Kept in synthesis, because the four stages take the same command and
  // would otherwise be merged into the one register set they replace.
  (* keep *)
  always_ff @(posedge clk) begin
    lane_anchor_len <= cfg_anchor_len;
    lane_enable     <= cfg_enable;
    lane_valid      <= cfg_valid;
    lane_op         <= cfg_op;
    lane_bank       <= cfg_bank;
    lane_row        <= cfg_row;
    lane_wdata      <= cfg_wdata;
  end

  // Read-back select
  // One bit of the command engine's one-hot decode of the lane read, taken
  // into a register here, so the select's long wire from the engine has a
  // cycle of its own. The lane select crossed the die twice within one cycle
  // before: -721.0 ps setup at SS on core_rdata[49] in the global route of
  // run top-08.
  logic select_q;

  always_ff @(posedge clk) begin
    select_q <= cfg_select;
  end

  // Busy and read-back from the lane
  // A stage whose lane is not selected holds zero, so the engine ORs the
  // four stages' words with no select (run top-08, as above).
  always_ff @(posedge clk) begin
    cfg_busy <= lane_busy;
    if (select_q) begin
      cfg_rdata <= lane_rdata;
    end else begin
      cfg_rdata <= 64'd0;
    end
  end

endmodule
