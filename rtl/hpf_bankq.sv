// ============================================================================
// hpf_bankq.sv : per-bank probe queue, several writes a cycle
// ============================================================================
module hpf_bankq
  import hpf_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  input  logic [HPF_WINDOWS-1:0]                 window_hit,
  input  logic [HPF_WINDOWS-1:0][2:0]            window_rank,
  input  logic [HPF_WINDOWS-1:0][PROBE_BITS-1:0] window_probe,

  input  logic                                   pop,
  output logic                                   head_valid,
  output logic [6:0]                             head_word,
  output logic [PROBE_BITS-1:0]                  popped_probe,
  output logic [HPF_QDEPTH:1]                    free
);

  localparam int PTR_BITS = (HPF_QDEPTH > 4) ? 3 : 2;

  logic [HPF_QDEPTH-1:0]                  slot_valid;
  logic [HPF_QDEPTH-1:0][PROBE_BITS-1:0]  slot_probe;
  logic [HPF_QDEPTH-1:0][PROBE_BITS-1:0]  slot_next;
  logic [HPF_QDEPTH-1:0]                  slot_write;
  logic [HPF_QDEPTH-1:0]                  slot_pop;
  logic [HPF_QDEPTH-1:0]                  slot_clk;
  logic [HPF_QDEPTH-1:0][HPF_WINDOWS-1:0] slot_select;
  logic [HPF_QDEPTH-1:0][PTR_BITS-1:0]    slot_rank;
  logic [PTR_BITS-1:0]                    read_ptr;
  logic [PTR_BITS-1:0]                    popped_ptr;
  logic [PTR_BITS-1:0]                    write_ptr;
  logic [HPF_QDEPTH-1:0]                  slot_valid_next;
  logic [PTR_BITS:0]                      used;
  logic [PTR_BITS:0]                      used_next;
  logic [PTR_BITS:0]                      free_count_next;
  logic [HPF_QDEPTH:1]                    free_next;

  // Occupancy and free slots
  // Both are registers, written at each edge from the slot valid bits of
  // the next cycle, so that they equal the count of the slot valid bits in
  // every cycle and the crossbar's free-slot check starts from a register.
  always_comb begin
    used_next = '0;
    for (int s = 0; s < HPF_QDEPTH; s++) begin
      used_next = used_next + {{PTR_BITS{1'b0}}, slot_valid_next[s]};
    end
  end

  assign free_count_next = (PTR_BITS+1)'(HPF_QDEPTH) - used_next;

  always_comb begin
    for (int k = 1; k <= HPF_QDEPTH; k++) begin
      free_next[k] = free_count_next >= (PTR_BITS+1)'(k);
    end
  end

  // Valid slots run on from the read pointer, so writes start after the last.
  always_comb begin
    write_ptr = read_ptr + used[PTR_BITS-1:0];
    if ({1'b0, read_ptr} + used >= (PTR_BITS+1)'(HPF_QDEPTH)) begin
      write_ptr = read_ptr + used[PTR_BITS-1:0] - PTR_BITS'(HPF_QDEPTH);
    end
  end

  // Rank taken by each slot
  always_comb begin
    for (int s = 0; s < HPF_QDEPTH; s++) begin
      if (PTR_BITS'(s) >= write_ptr) begin
        slot_rank[s] = PTR_BITS'(s) - write_ptr;
      end else begin
        slot_rank[s] = PTR_BITS'(s) + PTR_BITS'(HPF_QDEPTH) - write_ptr;
      end
    end
  end

  // Slot write multiplexers
  always_comb begin
    for (int s = 0; s < HPF_QDEPTH; s++) begin
      slot_next[s] = '0;
      for (int w = 0; w < HPF_WINDOWS; w++) begin
        slot_select[s][w] = window_hit[w] & (window_rank[w] == 3'(slot_rank[s]));
        slot_next[s]      = slot_next[s] | ({PROBE_BITS{slot_select[s][w]}} & window_probe[w]);
      end
      slot_write[s] = ~slot_valid[s] & (|slot_select[s]);
    end
  end

  // Gated slot storage
  for (genvar s = 0; s < HPF_QDEPTH; s++) begin : gen_slot
    logic [PROBE_BITS-1:0] probe_q;

    hpf_clkgate u_gate (
      .clk     (clk),
      .enable  (slot_write[s]),
      .test_en (scan_en),
      .gclk    (slot_clk[s])
    );

    always_ff @(posedge slot_clk[s]) begin
      probe_q <= slot_next[s];
    end

    assign slot_probe[s] = probe_q;
  end

  // Queue head
  assign head_valid = slot_valid[read_ptr];
  assign head_word  = slot_probe[read_ptr][24:18];

  // A popped slot is written again two cycles later at the earliest, so
  // in the cycle after the pop it still holds the probe for the bank.
  always_ff @(posedge clk) begin
    if (pop) begin
      popped_ptr <= read_ptr;
    end
  end

  assign popped_probe = slot_probe[popped_ptr];

  always_comb begin
    for (int s = 0; s < HPF_QDEPTH; s++) begin
      slot_pop[s] = pop & (read_ptr == PTR_BITS'(s));
    end
  end

  // Slot valid bits, occupancy and read pointer
  assign slot_valid_next = (slot_valid & ~slot_pop) | slot_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      used       <= '0;
      free       <= '1;
      read_ptr   <= '0;
    end else begin
      slot_valid <= slot_valid_next;
      used       <= used_next;
      free       <= free_next;
      if (pop) begin
        if (read_ptr == PTR_BITS'(HPF_QDEPTH - 1)) begin
          read_ptr <= '0;
        end else begin
          read_ptr <= read_ptr + 1'b1;
        end
      end
    end
  end

endmodule
