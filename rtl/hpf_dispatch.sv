// ============================================================================
// hpf_dispatch.sv : whole-segment lane choice and segment port register
// ============================================================================
module hpf_dispatch (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         head_first,
  input  logic         head_take,
  output logic         lane_ok,

  input  logic         beat_valid,
  input  logic         beat_first,
  input  logic         beat_last,
  input  logic [255:0] beat_data,
  input  logic [5:0]   beat_bytes,
  input  logic [11:0]  beat_flow,
  input  logic [31:0]  beat_seq,
  input  logic [55:0]  beat_tail,
  input  logic [2:0]   beat_tail_len,

  output logic [3:0]   seg_valid,
  input  logic [3:0]   seg_ready,
  output logic [255:0] seg_data,
  output logic [5:0]   seg_bytes,
  output logic         seg_first,
  output logic         seg_last,
  output logic [11:0]  seg_flow,
  output logic [31:0]  seg_seq,
  output logic [55:0]  seg_tail,
  output logic [2:0]   seg_tail_len
);

  logic [3:0] ready_q;
  logic [3:0] reserved;
  logic [3:0] release_q;
  logic [3:0] free;
  logic [1:0] last_grant;
  logic [1:0] pick;
  logic [1:0] segment_lane;
  logic [1:0] head_lane;
  logic [1:0] lane_s2;
  logic [1:0] lane_s3;

  // Lane state
  always_ff @(posedge clk) begin
    ready_q <= seg_ready;
  end

  // A lane is chosen only while it has no beat of ours on the way and its
  // registered seg_ready shows the state after our last beat. The lane then
  // holds seg_ready high until the segment's last beat, so the segment port
  // never waits and the pipeline behind it needs no stall.
  assign free    = ready_q & ~reserved;
  assign lane_ok = |free;

  // Round robin
  always_comb begin
    pick = last_grant;
    for (int offset = 4; offset >= 1; offset--) begin
      if (free[2'(last_grant + 2'(offset))]) begin
        pick = 2'(last_grant + 2'(offset));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= 2'd3;
    end else if (head_take & head_first) begin
      last_grant <= pick;
    end
  end

  always_ff @(posedge clk) begin
    if (head_take & head_first) begin
      segment_lane <= pick;
    end
  end

  assign head_lane = head_first ? pick : segment_lane;

  // Reservation
  // Set when a segment's first beat is taken, cleared two cycles after its
  // last beat is on the lane port, when ready_q has seen the lane take it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved  <= 4'd0;
      release_q <= 4'd0;
    end else begin
      release_q <= seg_valid & {4{seg_last}};
      for (int lane = 0; lane < 4; lane++) begin
        if (head_take & head_first & (pick == 2'(lane))) begin
          reserved[lane] <= 1'b1;
        end else if (release_q[lane]) begin
          reserved[lane] <= 1'b0;
        end
      end
    end
  end

  // Lane delay, matched to the tail store
  always_ff @(posedge clk) begin
    lane_s2 <= head_lane;
    lane_s3 <= lane_s2;
  end

  // Segment port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seg_valid <= 4'd0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        seg_valid[lane] <= beat_valid & (lane_s3 == 2'(lane));
      end
    end
  end

  always_ff @(posedge clk) begin
    seg_data     <= beat_data;
    seg_bytes    <= beat_bytes;
    seg_first    <= beat_first;
    seg_last     <= beat_last;
    seg_flow     <= beat_flow;
    seg_seq      <= beat_seq;
    seg_tail     <= beat_tail;
    seg_tail_len <= beat_tail_len;
  end

endmodule
