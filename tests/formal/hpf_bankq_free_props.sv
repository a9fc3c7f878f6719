// ============================================================================
// hpf_bankq_free_props.sv : the bank queue's occupancy registers
// ============================================================================
// The queue keeps its count of valid slots and its free-slot thermometer in
// registers, written from the slot valid bits of the next cycle
// ("Barramundi-HPF specification", section 2.5). The crossbar's free-slot
// check reads them. This proves that, in every cycle after a reset, they
// equal what the slot valid bits give, for every sequence of window hits,
// ranks, probes and pops.
module hpf_bankq_free_props
  import hpf_pkg::*;
(
  input logic                                   clk,
  input logic                                   rst_n,
  input logic [HPF_WINDOWS-1:0]                 window_hit,
  input logic [HPF_WINDOWS-1:0][2:0]            window_rank,
  input logic [HPF_WINDOWS-1:0][PROBE_BITS-1:0] window_probe,
  input logic                                   pop
);

  logic                    head_valid;
  logic [6:0]              head_word;
  logic [PROBE_BITS-1:0]   popped_probe;
  logic [HPF_QDEPTH:1]     free;

  hpf_bankq dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .window_hit   (window_hit),
    .window_rank  (window_rank),
    .window_probe (window_probe),
    .pop          (pop),
    .head_valid   (head_valid),
    .head_word    (head_word),
    .popped_probe (popped_probe),
    .free         (free)
  );

  // Valid slots counted from the slot valid bits
  logic [3:0] count;

  always_comb begin
    count = '0;
    for (int s = 0; s < HPF_QDEPTH; s++) begin
      count = count + 4'(dut.slot_valid[s]);
    end
  end

  // The queue starts from any state; the claim holds from its first reset.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    if (reset_seen) begin
      assert (4'(dut.used) == count);
      for (int k = 1; k <= HPF_QDEPTH; k++) begin
        assert (free[k] == (4'(HPF_QDEPTH) - count >= 4'(k)));
      end
    end
  end

endmodule
