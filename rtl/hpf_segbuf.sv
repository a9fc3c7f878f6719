// ============================================================================
// hpf_segbuf.sv : ping-pong segment buffers with fill descriptors
// ============================================================================
module hpf_segbuf
  import hpf_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic                       seg_valid,
  output logic                       seg_ready,
  input  logic [255:0]               seg_data,
  input  logic [5:0]                 seg_bytes,
  input  logic                       seg_first,
  input  logic                       seg_last,
  input  logic [11:0]                seg_flow,
  input  logic [31:0]                seg_seq,
  input  logic [55:0]                seg_tail,
  input  logic [2:0]                 seg_tail_len,

  output logic                       desc_valid,
  output logic [11:0]                desc_length,
  output logic [11:0]                desc_flow,
  output logic [31:0]                desc_seq,
  output logic [55:0]                desc_tail,
  output logic [2:0]                 desc_tail_len,
  output logic [1:0][183:0]          desc_head,
  input  logic                       issue_start,
  input  logic                       issue_skip,
  input  logic                       segment_end,

  output logic [1:0]                 row_valid,
  output logic [1:0]                 row_last,
  output logic [1:0][255:0]          row_data,
  input  logic [1:0]                 row_take,
  input  logic                       row_buffer,
  input  logic                       row_empty
);

  // Input registers
  logic                   in_valid;
  logic [255:0]           in_data;
  logic [5:0]             in_bytes;
  logic                   in_first;
  logic                   in_last;
  logic [11:0]            in_flow;
  logic [31:0]            in_seq;
  logic [55:0]            in_tail;
  logic [2:0]             in_tail_len;

  // Fill side
  logic                   ready_q;
  logic                   accept;
  logic                   fill_buffer;
  logic                   fill_active;
  logic                   fill_active_next;
  logic                   fill_buffer_next;
  logic [5:0]             fill_row;
  logic [5:0]             beat_row;
  logic [1:0]             busy;
  logic [1:0]             busy_after;
  logic [1:0]             filled;
  logic [1:0]             started;
  logic [1:0]             beat_write;
  logic [1:0]             first_write;
  logic [1:0]             last_write;

  // Fill descriptors
  logic [1:0][11:0]       buf_flow;
  logic [1:0][31:0]       buf_seq;
  logic [1:0][55:0]       buf_tail;
  logic [1:0][2:0]        buf_tail_len;
  logic [1:0][11:0]       buf_length;
  logic [1:0][5:0]        buf_last_row;
  logic [1:0]             first_clk;
  logic [1:0]             last_clk;

  // Issue and read side
  logic                   issue_buffer;
  logic [1:0]             ended;
  logic [1:0]             read;
  logic [1:0]             read_final;
  logic [1:0]             read_all;
  logic [1:0]             in_flight;
  logic [1:0]             in_flight_last;
  logic [1:0][5:0]        read_row;
  logic [1:0]             ram_ce;
  logic [1:0][5:0]        ram_addr;
  logic [1:0][255:0]      ram_rdata;
  logic [1:0]             row_clk;

  always_ff @(posedge clk) begin
    in_valid    <= seg_valid;
    in_data     <= seg_data;
    in_bytes    <= seg_bytes;
    in_first    <= seg_first;
    in_last     <= seg_last;
    in_flow     <= seg_flow;
    in_seq      <= seg_seq;
    in_tail     <= seg_tail;
    in_tail_len <= seg_tail_len;
  end

  // A beat taken in the last cycle always has room, as seg_ready held it.
  assign accept   = in_valid & ready_q;
  assign beat_row = in_first ? 6'd0 : fill_row;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      beat_write[b]  = accept & (fill_buffer == 1'(b));
      first_write[b] = beat_write[b] & in_first;
      last_write[b]  = beat_write[b] & in_last;
    end
  end

  // seg_ready counts in the beat being written, so it is logic on registers.
  assign fill_active_next = accept ? ~in_last : fill_active;
  assign fill_buffer_next = fill_buffer ^ (accept & in_last);
  assign busy_after       = busy | first_write;
  assign seg_ready        = rst_n & (fill_active_next | ~busy_after[fill_buffer_next]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= seg_ready;
    end
  end

  // Fill state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_buffer <= 1'b0;
      fill_active <= 1'b0;
      fill_row    <= '0;
    end else begin
      fill_buffer <= fill_buffer_next;
      fill_active <= fill_active_next;
      if (accept) begin
        fill_row <= beat_row + 6'd1;
      end
    end
  end

  // Fill descriptors
  for (genvar b = 0; b < 2; b++) begin : gen_desc
    logic [11:0]  flow_q;
    logic [31:0]  seq_q;
    logic [55:0]  tail_q;
    logic [2:0]   tail_len_q;
    logic [183:0] head_q;
    logic [11:0]  length_q;
    logic [5:0]   last_row_q;

    hpf_clkgate u_first_gate (
      .clk     (clk),
      .enable  (first_write[b]),
      .test_en (scan_en),
      .gclk    (first_clk[b])
    );

    always_ff @(posedge first_clk[b]) begin
      flow_q     <= in_flow;
      seq_q      <= in_seq;
      tail_q     <= in_tail;
      tail_len_q <= in_tail_len;
      head_q     <= in_data[183:0];
    end

    hpf_clkgate u_last_gate (
      .clk     (clk),
      .enable  (last_write[b]),
      .test_en (scan_en),
      .gclk    (last_clk[b])
    );

    always_ff @(posedge last_clk[b]) begin
      length_q   <= {beat_row, 5'd0} + {6'd0, in_bytes};
      last_row_q <= beat_row;
    end

    assign buf_flow[b]     = flow_q;
    assign buf_seq[b]      = seq_q;
    assign buf_tail[b]     = tail_q;
    assign buf_tail_len[b] = tail_len_q;
    assign desc_head[b]    = head_q;
    assign buf_length[b]   = length_q;
    assign buf_last_row[b] = last_row_q;
  end

  // Buffers are filled, issued and read in strict alternation.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      ended[b] = segment_end & (row_buffer == 1'(b));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy         <= '0;
      filled       <= '0;
      started      <= '0;
      issue_buffer <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (ended[b]) begin
          busy[b]    <= 1'b0;
          filled[b]  <= 1'b0;
          started[b] <= 1'b0;
        end else begin
          if (first_write[b]) begin
            busy[b] <= 1'b1;
          end
          if (last_write[b]) begin
            filled[b] <= 1'b1;
          end
          if ((issue_start || issue_skip) && issue_buffer == 1'(b)) begin
            started[b] <= 1'b1;
          end
        end
      end
      if (issue_start || issue_skip) begin
        issue_buffer <= ~issue_buffer;
      end
    end
  end

  // Next segment to issue
  assign desc_valid    = filled[issue_buffer] & ~started[issue_buffer];
  assign desc_length   = buf_length[issue_buffer];
  assign desc_flow     = buf_flow[issue_buffer];
  assign desc_seq      = buf_seq[issue_buffer];
  assign desc_tail     = buf_tail[issue_buffer];
  assign desc_tail_len = buf_tail_len[issue_buffer];

  // A buffer has one read in flight at most, and reads only into a register
  // that is empty or is being emptied into the window's current row.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      read[b]       = filled[b] & ~read_all[b] & ~in_flight[b]
                    & (~row_valid[b] | (row_empty & (row_buffer == 1'(b))));
      read_final[b] = read_row[b] == buf_last_row[b];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_all  <= '0;
      read_row  <= '0;
      in_flight <= '0;
      row_valid <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (ended[b]) begin
          read_all[b]  <= 1'b0;
          read_row[b]  <= '0;
          in_flight[b] <= 1'b0;
          row_valid[b] <= 1'b0;
        end else begin
          in_flight[b] <= read[b];
          row_valid[b] <= in_flight[b] | (row_valid[b] & ~row_take[b]);
          if (read[b]) begin
            read_row[b] <= read_row[b] + 6'd1;
            if (read_final[b]) begin
              read_all[b] <= 1'b1;
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    in_flight_last <= read_final;
  end

  // Segment buffer RAMs
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      ram_ce[b]   = beat_write[b] | read[b];
      ram_addr[b] = beat_write[b] ? beat_row : read_row[b];
    end
  end

  hpf_sram_64x256 u_sram0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ram_ce[0]),
    .we      (beat_write[0]),
    .addr    (ram_addr[0]),
    .wdata   (in_data),
    .rdata   (ram_rdata[0])
  );

  hpf_sram_64x256 u_sram1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ram_ce[1]),
    .we      (beat_write[1]),
    .addr    (ram_addr[1]),
    .wdata   (in_data),
    .rdata   (ram_rdata[1])
  );

  // Read registers
  for (genvar b = 0; b < 2; b++) begin : gen_row
    logic [255:0] data_q;
    logic         last_q;

    hpf_clkgate u_row_gate (
      .clk     (clk),
      .enable  (in_flight[b]),
      .test_en (scan_en),
      .gclk    (row_clk[b])
    );

    always_ff @(posedge row_clk[b]) begin
      data_q <= ram_rdata[b];
      last_q <= in_flight_last[b];
    end

    assign row_data[b] = data_q;
    assign row_last[b] = last_q;
  end

endmodule
