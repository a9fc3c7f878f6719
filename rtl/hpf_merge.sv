// ============================================================================
// hpf_merge.sv : four-lane candidate merge with output skid buffer
// ============================================================================
module hpf_merge (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [3:0]       lane_valid,
  output logic [3:0]       lane_ready,
  input  logic [3:0][63:0] lane_data,

  output logic             cand_valid,
  input  logic             cand_ready,
  output logic [63:0]      cand_data
);

  import hpf_pkg::*;

  // Lane buffers
  logic [63:0] slot [4][2];
  logic [3:0]  write_ptr;
  logic [3:0]  read_ptr;
  logic [1:0]  count [4];
  logic [1:0]  count_next [4];
  logic [3:0]  push;
  logic [3:0]  pop;
  logic [3:0]  waiting;

  // Arbiter
  logic [1:0]  last_grant;
  logic [1:0]  grant;
  logic        grant_valid;
  logic [63:0] grant_data;

  // Output
  logic        ready_q;
  logic        use_next;
  logic        current_valid;
  logic [63:0] current_data;
  logic        next_valid;
  logic [63:0] next_data;
  logic        shown_valid;
  logic [63:0] shown_data;

  // Lane buffers
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      push[lane]       = lane_valid[lane] & lane_ready[lane];
      waiting[lane]    = (count[lane] != 2'd0);
      pop[lane]        = use_next & grant_valid & (grant == 2'(lane));
      count_next[lane] = count[lane] + {1'b0, push[lane]} - {1'b0, pop[lane]};
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (push[lane]) begin
        slot[lane][write_ptr[lane]] <= lane_data[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr  <= 4'd0;
      read_ptr   <= 4'd0;
      lane_ready <= 4'd0;
      for (int lane = 0; lane < 4; lane++) begin
        count[lane] <= 2'd0;
      end
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (push[lane]) begin
          write_ptr[lane] <= ~write_ptr[lane];
        end
        if (pop[lane]) begin
          read_ptr[lane] <= ~read_ptr[lane];
        end
        count[lane]      <= count_next[lane];
        lane_ready[lane] <= (count_next[lane] != 2'd2);
      end
    end
  end

  // Round robin
  always_comb begin
    grant = last_grant;
    for (int offset = 4; offset >= 1; offset--) begin
      if (waiting[2'(last_grant + 2'(offset))]) begin
        grant = 2'(last_grant + 2'(offset));
      end
    end
  end

  assign grant_valid = |waiting;

  // Lane field from the granted port
  always_comb begin
    grant_data = slot[grant][read_ptr[grant]];
    grant_data[REC_LANE_LSB +: 2] = grant;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= 2'd3;
    end else if (use_next & grant_valid) begin
      last_grant <= grant;
    end
  end

  // Output skid buffer
  // cand_ready is seen one cycle late through ready_q. The record shown in a
  // cycle is kept in the current register, and the port moves on to the next
  // record only once ready_q says that the current one was taken.
  always_ff @(posedge clk) begin
    ready_q <= cand_ready;
  end

  assign use_next    = ~current_valid | ready_q;
  assign shown_valid = use_next ? next_valid : current_valid;
  assign shown_data  = use_next ? next_data : current_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      next_valid    <= 1'b0;
    end else begin
      current_valid <= shown_valid;
      if (use_next) begin
        next_valid <= grant_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    current_data <= shown_data;
    if (use_next) begin
      next_data <= grant_data;
    end
  end

  assign cand_valid = shown_valid;
  assign cand_data  = shown_data;

endmodule
