// ============================================================================
// hpf_hitbuf.sv : four-entry hit buffer of one bank
// ============================================================================
module hpf_hitbuf
  import hpf_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      scan_en,

  input  logic                                      push,
  input  logic [HIT_BITS-1:0]                       push_data,

  input  logic                                      pop,
  output logic                                      head_valid,
  output logic [HIT_BITS-1:0]                       head_data,
  output logic [HPF_HITDEPTH:1]                     free
);

  logic [HPF_HITDEPTH-1:0]                entry_valid;
  logic [HPF_HITDEPTH-1:0][HIT_BITS-1:0]  entry_data;
  logic [HPF_HITDEPTH-1:0]                entry_write;
  logic [HPF_HITDEPTH-1:0]                entry_pop;
  logic [HPF_HITDEPTH-1:0]                entry_clk;
  logic [1:0]                             read_ptr;
  logic [1:0]                             next_ptr;
  logic [1:0]                             write_ptr;
  logic [2:0]                             used;
  logic                                   stay_valid;
  logic                                   next_valid;

  // Free entries
  always_comb begin
    used = '0;
    for (int e = 0; e < HPF_HITDEPTH; e++) begin
      used = used + {2'b00, entry_valid[e]};
    end
  end

  always_comb begin
    for (int k = 1; k <= HPF_HITDEPTH; k++) begin
      free[k] = (3'(HPF_HITDEPTH) - used) >= 3'(k);
    end
  end

  // Entry selects
  always_comb begin
    for (int e = 0; e < HPF_HITDEPTH; e++) begin
      entry_write[e] = push & (write_ptr == 2'(e));
      entry_pop[e]   = pop & (read_ptr == 2'(e));
    end
  end

  // Gated entry storage
  for (genvar e = 0; e < HPF_HITDEPTH; e++) begin : gen_entry
    logic [HIT_BITS-1:0] data_q;

    hpf_clkgate u_gate (
      .clk     (clk),
      .enable  (entry_write[e]),
      .test_en (scan_en),
      .gclk    (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      data_q <= push_data;
    end

    assign entry_data[e] = data_q;
  end

  assign head_data = entry_data[read_ptr];

  // Head valid bit
  // A register, written at each edge with the head entry's valid bit of the
  // next cycle, so that it equals entry_valid[read_ptr] in every cycle after
  // a reset and the hit collection's round robin starts from a register.
  // Without a pop the head stays and a push can fill it. A pop moves the
  // head to the entry behind it, which the pop leaves as it is and a push
  // can fill. The pop, decided late in the cycle by the round robin, only
  // selects between the two.
  always_comb begin
    if (read_ptr == 2'(HPF_HITDEPTH - 1)) begin
      next_ptr = '0;
    end else begin
      next_ptr = read_ptr + 2'd1;
    end
  end

  assign stay_valid = entry_valid[read_ptr] | (push & (write_ptr == read_ptr));
  assign next_valid = entry_valid[next_ptr] | (push & (write_ptr == next_ptr));

  // Valid bits and pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      head_valid  <= 1'b0;
      read_ptr    <= '0;
      write_ptr   <= '0;
    end else begin
      entry_valid <= (entry_valid & ~entry_pop) | entry_write;
      head_valid  <= pop ? next_valid : stay_valid;
      if (pop) begin
        read_ptr <= next_ptr;
      end
      if (push) begin
        if (write_ptr == 2'(HPF_HITDEPTH - 1)) begin
          write_ptr <= '0;
        end else begin
          write_ptr <= write_ptr + 2'd1;
        end
      end
    end
  end

endmodule
