// ============================================================================
// flat_lane_ports_only.v : bad input for flow/common/flat_sta.tcl
// ============================================================================
// The lane's ports with no cells inside. Linked in place of the lane's
// netlist, every copy is an empty box, and the flat session must stop
// ('holds no cells'). Used by make flat-bad-inputs.
module hpf_lane (
  input          cand_ready,
  output         cand_valid,
  output         cfg_busy,
  input          cfg_enable,
  input          cfg_valid,
  input          clk,
  input          rst_n,
  input          scan_en,
  input          seg_first,
  input          seg_last,
  output         seg_ready,
  input          seg_valid,
  output [63:0]  cand_data,
  input  [3:0]   cfg_anchor_len,
  input  [3:0]   cfg_bank,
  input  [1:0]   cfg_op,
  output [63:0]  cfg_rdata,
  input  [6:0]   cfg_row,
  input  [63:0]  cfg_wdata,
  input  [7:0]   scan_in,
  output [7:0]   scan_out,
  input  [5:0]   seg_bytes,
  input  [255:0] seg_data,
  input  [11:0]  seg_flow,
  input  [31:0]  seg_seq,
  input  [55:0]  seg_tail,
  input  [2:0]   seg_tail_len
);
endmodule
