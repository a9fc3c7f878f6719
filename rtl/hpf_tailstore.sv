// ============================================================================
// hpf_tailstore.sv : per-flow tail store, splice and write-back
// ============================================================================
module hpf_tailstore (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  output logic         open,

  input  logic         head_valid,
  input  logic         head_first,
  input  logic         head_take,
  input  logic [5:0]   head_bytes,
  input  logic         head_last,
  input  logic         head_fin,
  input  logic [11:0]  head_flow,
  input  logic [31:0]  head_seq,
  input  logic [255:0] taken_data,
  output logic         read_ok,

  output logic         beat_valid,
  output logic         beat_first,
  output logic         beat_last,
  output logic [255:0] beat_data,
  output logic [5:0]   beat_bytes,
  output logic [11:0]  beat_flow,
  output logic [31:0]  beat_seq,
  output logic [55:0]  beat_tail,
  output logic [2:0]   beat_tail_len
);

  // Sweep
  logic         sweeping;
  logic [10:0]  sweep_row;

  // Stage 2, read in flight
  logic         s2_valid;
  logic         s2_first;
  logic         s2_last;
  logic         s2_fin;
  logic [5:0]   s2_bytes;
  logic [11:0]  s2_flow;
  logic [31:0]  s2_seq;

  // Stage 3, entry registered
  logic         s3_valid;
  logic         s3_first;
  logic         s3_last;
  logic         s3_fin;
  logic [255:0] s3_data;
  logic [5:0]   s3_bytes;
  logic [11:0]  s3_flow;
  logic [31:0]  s3_seq;

  // Stage 4, parts of the new entry
  logic         s4_valid;
  logic         s4_fin;
  logic [11:0]  s4_flow;
  logic [2:0]   s4_shift;
  logic [6:0]   s4_keep_old;
  logic [55:0]  s4_beat_tail;
  logic [55:0]  s4_prev_tail;
  logic [2:0]   s4_prev_len;
  logic [15:0]  s4_expected;

  // Write-back
  logic         wb_valid;
  logic [11:0]  wb_flow;
  logic [77:0]  wb_entry;

  // Memory ports
  logic         hold;
  logic         conflict;
  logic         write_pair0;
  logic         write_pair1;
  logic         read_pair0;
  logic         read_pair1;
  logic         ce_pair0;
  logic         ce_pair1;
  logic         we_pair0;
  logic         we_pair1;
  logic [10:0]  addr_pair0;
  logic [10:0]  addr_pair1;
  logic [77:0]  write_entry;
  logic [38:0]  rdata0;
  logic [36:0]  rdata1;
  logic [38:0]  rdata2;
  logic [36:0]  rdata3;
  logic [1:0]   spare1_unused;
  logic [1:0]   spare3_unused;
  logic [38:0]  rdata0_q;
  logic [36:0]  rdata1_q;
  logic [38:0]  rdata2_q;
  logic [36:0]  rdata3_q;

  // Splice
  logic [2:0]   entry_len;
  logic [55:0]  entry_tail;
  logic         match_pair0;
  logic         match_pair1;
  logic         spliced;
  logic [2:0]   tail_len;

  // Running tail
  logic [32:1]  s2_select;
  logic [6:0]   s2_keep_old;
  logic [32:1]  s3_select;
  logic [6:0]   s3_keep_old;
  logic [55:0]  run_tail;
  logic [15:0]  run_seq;
  logic [15:0]  seq_base;
  logic [311:0] s3_joined;
  logic [55:0]  s3_beat_tail;
  logic [55:0]  prev_shifted;
  logic [55:0]  new_tail;
  logic [3:0]   len_sum;
  logic [2:0]   new_len;

  // Reset sweep
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweeping  <= 1'b1;
      sweep_row <= 11'd0;
    end else if (sweeping) begin
      sweep_row <= sweep_row + 11'd1;
      if (sweep_row == 11'd2047) begin
        sweeping <= 1'b0;
      end
    end
  end

  assign open = ~sweeping;

  // Same-flow hold
  // A segment with a beat in stage 2 or 3, or its last beat in stage 4, has
  // its write-back outstanding. The write-back register itself is covered by
  // the pair conflict below.
  assign hold = (s2_valid & (s2_flow == head_flow))
              | (s3_valid & (s3_flow == head_flow))
              | (s4_valid & (s4_flow == head_flow));

  assign conflict = wb_valid & (wb_flow[0] == head_flow[0]);
  assign read_ok  = open & ~hold & ~conflict;

  // Pair control
  // A first beat at the head reads its entry whether it is taken or not. A
  // read changes nothing, and this keeps the hold decision off the memory
  // enables. The data is used only when the beat is taken in that cycle.
  assign write_pair0 = wb_valid & ~wb_flow[0];
  assign write_pair1 = wb_valid & wb_flow[0];
  assign read_pair0  = head_valid & head_first & ~head_flow[0];
  assign read_pair1  = head_valid & head_first & head_flow[0];

  assign ce_pair0 = sweeping | write_pair0 | read_pair0;
  assign ce_pair1 = sweeping | write_pair1 | read_pair1;
  assign we_pair0 = sweeping | write_pair0;
  assign we_pair1 = sweeping | write_pair1;

  assign addr_pair0  = sweeping ? sweep_row : (write_pair0 ? wb_flow[11:1] : head_flow[11:1]);
  assign addr_pair1  = sweeping ? sweep_row : (write_pair1 ? wb_flow[11:1] : head_flow[11:1]);
  assign write_entry = sweeping ? 78'd0 : wb_entry;

  // Pair 0, even flows
  hpf_sram_2048x39 u_sram0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ce_pair0),
    .we      (we_pair0),
    .addr    (addr_pair0),
    .wdata   (write_entry[38:0]),
    .rdata   (rdata0)
  );

  hpf_sram_2048x39 u_sram1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ce_pair0),
    .we      (we_pair0),
    .addr    (addr_pair0),
    .wdata   (write_entry[77:39]),
    .rdata   ({spare1_unused, rdata1})
  );

  // Pair 1, odd flows
  hpf_sram_2048x39 u_sram2 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ce_pair1),
    .we      (we_pair1),
    .addr    (addr_pair1),
    .wdata   (write_entry[38:0]),
    .rdata   (rdata2)
  );

  hpf_sram_2048x39 u_sram3 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ce_pair1),
    .we      (we_pair1),
    .addr    (addr_pair1),
    .wdata   (write_entry[77:39]),
    .rdata   ({spare3_unused, rdata3})
  );

  // Read data register
  always_ff @(posedge clk) begin
    rdata0_q <= rdata0;
    rdata1_q <= rdata1;
    rdata2_q <= rdata2;
    rdata3_q <= rdata3;
  end

  // Stage 2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= head_take;
    end
  end

  always_ff @(posedge clk) begin
    s2_first <= head_first;
    s2_last  <= head_last;
    s2_fin   <= head_fin;
    s2_bytes <= head_bytes;
    s2_flow  <= head_flow;
    s2_seq   <= head_seq;
  end

  // Stage 3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_first <= s2_first;
    s3_last  <= s2_last;
    s3_fin   <= s2_fin;
    s3_data  <= taken_data;
    s3_bytes <= s2_bytes;
    s3_flow  <= s2_flow;
    s3_seq   <= s2_seq;
  end

  // Splice decision
  // An entry is {spare[1:0], valid, length[2:0], expected[15:0], tail[55:0]}.
  assign match_pair0 = rdata1_q[36] & (rdata1_q[32:17] == s3_seq[15:0]);
  assign match_pair1 = rdata3_q[36] & (rdata3_q[32:17] == s3_seq[15:0]);
  assign spliced     = s3_flow[0] ? match_pair1 : match_pair0;
  assign entry_len   = s3_flow[0] ? rdata3_q[35:33] : rdata1_q[35:33];
  assign entry_tail  = s3_flow[0] ? {rdata3_q[16:0], rdata2_q} : {rdata1_q[16:0], rdata0_q};
  assign tail_len    = spliced ? entry_len : 3'd0;

  assign beat_valid    = s3_valid;
  assign beat_first    = s3_first;
  assign beat_last     = s3_last;
  assign beat_data     = s3_data;
  assign beat_bytes    = s3_bytes;
  assign beat_flow     = s3_flow;
  assign beat_seq      = s3_seq;
  assign beat_tail     = entry_tail;
  assign beat_tail_len = tail_len;

  // Running tail
  // After a full beat of 32 bytes the tail is always seven bytes long.
  assign seq_base = s3_first ? s3_seq[15:0] : run_seq;

  always_ff @(posedge clk) begin
    if (s3_valid) begin
      run_tail <= s3_data[255:200];
      run_seq  <= seq_base + 16'd32;
    end
  end

  // Parts of the new tail
  // Byte j of a new tail is byte n + j of the old tail followed by the n
  // bytes of the last beat. The beat's part is selected in stage 3 from a
  // byte count decoded in stage 2, and the old tail's part in stage 4.
  always_comb begin
    for (int n = 1; n <= 32; n++) begin
      s2_select[n] = (s2_bytes == 6'(n));
    end
    for (int j = 0; j < 7; j++) begin
      s2_keep_old[j] = ({1'b0, s2_bytes} + 7'(j) < 7'd7);
    end
  end

  always_ff @(posedge clk) begin
    s3_select   <= s2_select;
    s3_keep_old <= s2_keep_old;
  end

  assign s3_joined = {s3_data, 56'd0};

  always_comb begin
    s3_beat_tail = 56'd0;
    for (int n = 1; n <= 32; n++) begin
      s3_beat_tail = s3_beat_tail | ({56{s3_select[n]}} & s3_joined[8*n +: 56]);
    end
  end

  // Stage 4
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid & s3_last;
    end
  end

  always_ff @(posedge clk) begin
    s4_fin       <= s3_fin;
    s4_flow      <= s3_flow;
    s4_shift     <= s3_bytes[2:0];
    s4_keep_old  <= s3_keep_old;
    s4_beat_tail <= s3_beat_tail;
    s4_prev_tail <= s3_first ? entry_tail : run_tail;
    s4_prev_len  <= s3_first ? tail_len : 3'd7;
    s4_expected  <= seq_base + {10'd0, s3_bytes};
  end

  // New entry
  assign prev_shifted = s4_prev_tail >> {s4_shift, 3'b000};

  always_comb begin
    for (int j = 0; j < 7; j++) begin
      new_tail[8*j +: 8] = s4_keep_old[j] ? prev_shifted[8*j +: 8] : s4_beat_tail[8*j +: 8];
    end
  end

  assign len_sum = {1'b0, s4_prev_len} + {1'b0, s4_shift};
  assign new_len = (~s4_keep_old[0] | (len_sum >= 4'd7)) ? 3'd7 : len_sum[2:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
    end else begin
      wb_valid <= s4_valid;
    end
  end

  always_ff @(posedge clk) begin
    wb_flow  <= s4_flow;
    wb_entry <= {2'b00, ~s4_fin, new_len, s4_expected, new_tail};
  end

endmodule
