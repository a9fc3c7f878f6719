// ============================================================================
// hpf_hitbuf_head_props.sv : the hit buffer's head valid register
// ============================================================================
// The hit buffer keeps its head's valid bit in a register, written at each
// edge with the valid bit of the entry at the read pointer of the next cycle
// ("Barramundi-HPF specification", section 2.6). The hit collection's round
// robin reads it. This proves that, in every cycle after a reset, it equals
// the valid bit of the entry at the read pointer, for every sequence of
// pushes and pops.
module hpf_hitbuf_head_props
  import hpf_pkg::*;
(
  input logic                 clk,
  input logic                 rst_n,
  input logic                 push,
  input logic [HIT_BITS-1:0]  push_data,
  input logic                 pop
);

  logic                   head_valid;
  logic [HIT_BITS-1:0]    head_data;
  logic [HPF_HITDEPTH:1]  free;

  hpf_hitbuf dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .push       (push),
    .push_data  (push_data),
    .pop        (pop),
    .head_valid (head_valid),
    .head_data  (head_data),
    .free       (free)
  );

  // The buffer starts from any state; the claim holds from its first reset.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    if (reset_seen) begin
      assert ({1'b0, dut.read_ptr} < 3'(HPF_HITDEPTH));
      assert ({1'b0, dut.write_ptr} < 3'(HPF_HITDEPTH));
      assert (head_valid == dut.entry_valid[dut.read_ptr]);
    end
  end

endmodule
