// ============================================================================
// hpf_ingress.sv : ingress port register and two-entry skid buffer
// ============================================================================
module hpf_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         open,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  input  logic [5:0]   in_bytes,
  input  logic         in_last,
  input  logic         in_fin,
  input  logic [11:0]  in_flow,
  input  logic [31:0]  in_seq,

  output logic         head_valid,
  output logic         head_first,
  output logic [5:0]   head_bytes,
  output logic         head_last,
  output logic         head_fin,
  output logic [11:0]  head_flow,
  output logic [31:0]  head_seq,
  input  logic         first_ok,
  output logic         head_take,
  output logic [255:0] taken_data
);

  localparam int BEAT_WIDTH = 308;

  logic                  port_valid;
  logic                  port_ready;
  logic [BEAT_WIDTH-1:0] port_beat;
  logic                  arrive;

  logic [BEAT_WIDTH-1:0] slot [2];
  logic                  write_ptr;
  logic                  read_ptr;
  logic                  read_ptr_next;
  logic [1:0]            count;
  logic [1:0]            count_next;
  logic                  from_slot;
  logic                  push;
  logic                  pop;
  logic                  in_segment;
  logic                  flow_from_port;
  logic                  flow_from_slot0;
  logic                  flow_from_slot1;
  logic                  taken_slot;

  // Port register
  always_ff @(posedge clk) begin
    port_valid <= in_valid;
    port_beat  <= {in_seq, in_flow, in_fin, in_last, in_bytes, in_data};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_ready <= 1'b0;
    end else begin
      port_ready <= in_ready;
    end
  end

  assign arrive = port_valid & port_ready;

  // Head selection
  assign from_slot  = (count != 2'd0);
  assign head_valid = from_slot | arrive;
  assign head_first = ~in_segment;

  assign head_bytes = from_slot ? slot[read_ptr][261:256] : port_beat[261:256];
  assign head_last  = from_slot ? slot[read_ptr][262] : port_beat[262];
  assign head_fin   = from_slot ? slot[read_ptr][263] : port_beat[263];
  assign head_seq   = from_slot ? slot[read_ptr][307:276] : port_beat[307:276];

  // Flow selection
  // The flow reaches the tail-store enables, address and hold compare in the
  // same cycle, so it has its own one-hot selects with a small fanout.
  assign head_flow  = ({12{flow_from_port}} & port_beat[275:264])
                    | ({12{flow_from_slot0}} & slot[0][275:264])
                    | ({12{flow_from_slot1}} & slot[1][275:264]);

  assign head_take  = head_valid & (in_segment | first_ok);

  // Skid buffer
  assign push          = arrive & (from_slot | ~head_take);
  assign pop           = head_take & from_slot;
  assign count_next    = count + {1'b0, push} - {1'b0, pop};
  assign read_ptr_next = read_ptr ^ pop;

  // Every arriving beat is written to the slot at write_ptr, taken or not.
  // That slot is always free then, because in_ready admits a beat only with
  // room for it and the one before it.
  always_ff @(posedge clk) begin
    if (arrive) begin
      slot[write_ptr] <= port_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr       <= 1'b0;
      read_ptr        <= 1'b0;
      count           <= 2'd0;
      flow_from_port  <= 1'b1;
      flow_from_slot0 <= 1'b0;
      flow_from_slot1 <= 1'b0;
    end else begin
      if (push) begin
        write_ptr <= ~write_ptr;
      end
      read_ptr        <= read_ptr_next;
      count           <= count_next;
      flow_from_port  <= (count_next == 2'd0);
      flow_from_slot0 <= (count_next != 2'd0) & ~read_ptr_next;
      flow_from_slot1 <= (count_next != 2'd0) & read_ptr_next;
    end
  end

  // Taken data
  // The data of a beat taken in one cycle is still in its slot in the next,
  // so it is read from there a cycle late and needs no stage register.
  always_ff @(posedge clk) begin
    taken_slot <= from_slot ? read_ptr : write_ptr;
  end

  assign taken_data = slot[taken_slot][255:0];

  // Registered ready
  // in_valid is seen a cycle late, so the present ready counts as a beat on
  // its way and ready leaves room for it and one more.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= open & ({1'b0, count_next} + {2'b00, in_ready} <= 3'd1);
    end
  end

  // Segment framing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_segment <= 1'b0;
    end else if (head_take) begin
      in_segment <= ~head_last;
    end
  end

endmodule
