// ============================================================================
// hpf_segtab.sv : segment table with outstanding probe counts
// ============================================================================
module hpf_segtab
  import hpf_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  input  logic                                  alloc_ready,
  input  logic                                  alloc,
  input  logic [11:0]                           alloc_flow,
  input  logic [31:0]                           alloc_seq,
  output logic                                  entry_free,
  output logic [ENTRY_BITS-1:0]                 entry_index,

  input  logic                                  group_new,
  input  logic                                  group_end,
  input  logic [ENTRY_BITS-1:0]                 group_entry,
  input  logic [3:0]                            group_count,

  input  logic [HPF_BANKS-1:0]                  miss_valid,
  input  logic [HPF_BANKS-1:0][ENTRY_BITS-1:0]  miss_entry,
  input  logic                                  record_valid,
  input  logic [ENTRY_BITS-1:0]                 record_entry,

  output logic [HPF_SEGTAB-1:0][11:0]           entry_flow,
  output logic [HPF_SEGTAB-1:0][31:0]           entry_seq
);

  // An entry counts at most 211 probes, 177 between the window register
  // and the collect stage and 34 retirements not yet subtracted.
  localparam int COUNT_BITS   = 8;
  localparam int RETIRE_PORTS = HPF_BANKS + 1;

  logic [HPF_SEGTAB-1:0]                    entry_used;
  logic [HPF_SEGTAB-1:0]                    entry_open;
  logic [HPF_SEGTAB-1:0][COUNT_BITS-1:0]    entry_count;
  logic [HPF_SEGTAB-1:0]                    entry_alloc;
  logic [HPF_SEGTAB-1:0]                    entry_load;
  logic [HPF_SEGTAB-1:0]                    entry_release;
  logic [HPF_SEGTAB-1:0]                    entry_clk;
  logic [RETIRE_PORTS-1:0]                  retire_valid;
  logic [RETIRE_PORTS-1:0][ENTRY_BITS-1:0]  retire_entry;
  logic [RETIRE_PORTS-1:0]                  retire_valid_q;
  logic [RETIRE_PORTS-1:0][ENTRY_BITS-1:0]  retire_entry_q;
  logic [HPF_SEGTAB-1:0][4:0]               retire_count;
  logic [HPF_SEGTAB-1:0][4:0]               retire_count_q;
  logic [HPF_SEGTAB-1:0][COUNT_BITS-1:0]    issue_count;

  // Lowest free entry
  assign entry_free = ~&entry_used;

  always_comb begin
    entry_index = '0;
    for (int e = HPF_SEGTAB - 1; e >= 0; e--) begin
      if (!entry_used[e]) begin
        entry_index = ENTRY_BITS'(e);
      end
    end
  end

  always_comb begin
    for (int e = 0; e < HPF_SEGTAB; e++) begin
      entry_alloc[e] = alloc & (entry_index == ENTRY_BITS'(e));
    end
  end

  // Flow and sequence base
  // The lowest free entry takes the waiting descriptor's flow and sequence
  // base in every cycle in which a segment's issue can start, whether the
  // crossbar takes the group or not, so that its clock gate is enabled by
  // registered terms and not by the stall decision. Its last load is at the
  // edge of its allocation, as before. A free entry is read by nothing: no
  // window, probe, hit or record in flight names it, because an entry is
  // freed only when its count of outstanding probes is zero
  // ("Barramundi-HPF specification", section 2.4). An entry in use is never
  // loaded: entry_index names the lowest free entry, and alloc_ready needs
  // a free one.
  always_comb begin
    for (int e = 0; e < HPF_SEGTAB; e++) begin
      entry_load[e] = alloc_ready & (entry_index == ENTRY_BITS'(e));
    end
  end

  for (genvar e = 0; e < HPF_SEGTAB; e++) begin : gen_entry
    logic [11:0] flow_q;
    logic [31:0] seq_q;

    hpf_clkgate u_gate (
      .clk     (clk),
      .enable  (entry_load[e]),
      .test_en (scan_en),
      .gclk    (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      flow_q <= alloc_flow;
      seq_q  <= alloc_seq;
    end

    assign entry_flow[e] = flow_q;
    assign entry_seq[e]  = seq_q;
  end

  // A probe retires when it misses in its bank or its record enters the FIFO.
  always_comb begin
    for (int b = 0; b < HPF_BANKS; b++) begin
      retire_valid[b] = miss_valid[b];
      retire_entry[b] = miss_entry[b];
    end
    retire_valid[HPF_BANKS] = record_valid;
    retire_entry[HPF_BANKS] = record_entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_valid_q <= '0;
    end else begin
      retire_valid_q <= retire_valid;
    end
  end

  always_ff @(posedge clk) begin
    retire_entry_q <= retire_entry;
  end

  // Retirements per entry
  always_comb begin
    for (int e = 0; e < HPF_SEGTAB; e++) begin
      retire_count[e] = '0;
      for (int r = 0; r < RETIRE_PORTS; r++) begin
        retire_count[e] = retire_count[e] + {4'b0000, retire_valid_q[r] & (retire_entry_q[r] == ENTRY_BITS'(e))};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_count_q <= '0;
    end else begin
      retire_count_q <= retire_count;
    end
  end

  // Issued windows per entry
  always_comb begin
    for (int e = 0; e < HPF_SEGTAB; e++) begin
      if (group_new && group_entry == ENTRY_BITS'(e)) begin
        issue_count[e] = {{(COUNT_BITS-4){1'b0}}, group_count};
      end else begin
        issue_count[e] = '0;
      end
    end
  end

  // An entry is released once its issue has ended and no probe of it is left.
  always_comb begin
    for (int e = 0; e < HPF_SEGTAB; e++) begin
      entry_release[e] = entry_used[e] & ~entry_open[e] & (entry_count[e] == '0);
    end
  end

  // Entry state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_used  <= '0;
      entry_open  <= '0;
      entry_count <= '0;
    end else begin
      for (int e = 0; e < HPF_SEGTAB; e++) begin
        entry_count[e] <= entry_count[e] + issue_count[e] - {{(COUNT_BITS-5){1'b0}}, retire_count_q[e]};
        if (entry_alloc[e]) begin
          entry_used[e] <= 1'b1;
          entry_open[e] <= 1'b1;
        end else begin
          if (entry_release[e]) begin
            entry_used[e] <= 1'b0;
          end
          if (group_new && group_end && group_entry == ENTRY_BITS'(e)) begin
            entry_open[e] <= 1'b0;
          end
        end
      end
    end
  end

endmodule
