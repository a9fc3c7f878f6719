// ============================================================================
// hpf_cdc.sv : command handshake from hclk to clk and lane commands
// ============================================================================
module hpf_cdc (
  input  logic            hclk,
  input  logic            hrst_n,
  input  logic            command_issue,
  output logic            command_ready,
  output logic            core_reset,
  output logic            core_busy,
  input  logic            command_ctrl,
  input  logic [3:0]      command_anchor_len,
  input  logic            command_enable,
  input  logic [1:0]      command_op,
  input  logic [6:0]      command_row,
  input  logic [3:0]      command_bank,
  input  logic [1:0]      command_lane,
  input  logic [1:0]      command_counter,
  input  logic [63:0]     command_wdata,
  output logic [63:0]     core_rdata,

  input  logic            clk,
  input  logic            rst_n,
  output logic [3:0]      cfg_anchor_len,
  output logic            cfg_enable,
  output logic [3:0]      cfg_valid,
  output logic [3:0]      cfg_select,
  output logic [1:0]      cfg_op,
  output logic [3:0]      cfg_bank,
  output logic [6:0]      cfg_row,
  output logic [63:0]     cfg_wdata,
  input  logic [3:0]      cfg_busy,
  input  logic [3:0][63:0] cfg_rdata
);

  import hpf_pkg::*;

  typedef enum logic [1:0] {
    ENGINE_IDLE,
    ENGINE_LANES,
    ENGINE_BUSY
  } engine_state_t;

  // AHB side
  logic          core_reset_h;
  logic          ahb_reset_q;
  logic          request;
  logic          acknowledge_h;
  logic          core_busy_h;

  // Core side
  logic          core_reset_q;
  logic          ahb_reset_c;
  logic          request_c;
  logic          acknowledge;
  logic          engine_reset;
  engine_state_t state;
  logic          new_command;
  logic          issue;
  logic          finish;
  logic [3:0]    busy_q;
  logic [2:0]    valid_d;
  logic          lanes_idle;
  logic [1:0]    read_lane;
  logic [3:0]    lane_mask;
  logic [63:0]   lane_rdata;
  logic          core_busy_q;

  // Reset crossing
  // Each side's reset is passed to the other side, and the handshake on each
  // side is reset by both. The core reset is held until the AHB side has
  // answered it, so even a one-cycle core reset reaches the AHB side.
  always_ff @(posedge clk) begin
    core_reset_q <= ~rst_n | (core_reset_q & ~ahb_reset_c);
  end

  hpf_sync u_sync_core_reset (
    .clk (hclk),
    .d   (core_reset_q),
    .q   (core_reset_h)
  );

  always_ff @(posedge hclk) begin
    ahb_reset_q <= ~hrst_n | core_reset_h;
  end

  hpf_sync u_sync_ahb_reset (
    .clk (clk),
    .d   (ahb_reset_q),
    .q   (ahb_reset_c)
  );

  // The command engine stays in reset from a core reset until the AHB side
  // has answered it, so it leaves reset only once both toggles have been
  // reset and takes no command that the slave ends with ERROR.
  assign engine_reset = ~rst_n | core_reset_q | ahb_reset_c;

  // Request toggle
  // Reset by the registered ahb_reset_q, so the core side sees its reset at
  // least one clk cycle before it can see the toggle fall.
  always_ff @(posedge hclk) begin
    if (ahb_reset_q) begin
      request <= 1'b0;
    end else if (command_issue) begin
      request <= ~request;
    end
  end

  hpf_sync u_sync_request (
    .clk (clk),
    .d   (request),
    .q   (request_c)
  );

  // Acknowledge toggle
  // Reset only through the AHB side, which has then reset the request too.
  // A core reset alone leaves it, so no finished command is run again.
  always_ff @(posedge clk) begin
    if (ahb_reset_c) begin
      acknowledge <= 1'b0;
    end else if (finish) begin
      acknowledge <= ~acknowledge;
    end
  end

  hpf_sync u_sync_acknowledge (
    .clk (hclk),
    .d   (acknowledge),
    .q   (acknowledge_h)
  );

  assign command_ready = ~ahb_reset_q & (request == acknowledge_h);
  assign core_reset    = core_reset_h;

  // Busy status
  always_ff @(posedge clk) begin
    core_busy_q <= (state != ENGINE_IDLE) | (|busy_q);
  end

  hpf_sync u_sync_core_busy (
    .clk (hclk),
    .d   (core_busy_q),
    .q   (core_busy_h)
  );

  assign core_busy = core_busy_h | (request != acknowledge_h);

  // Command capture
  // The fields are held on the AHB side until the acknowledge. Lane fields
  // are taken only when the command is issued, with every lane idle, so they
  // never change under a running lane command.
  assign new_command = (state == ENGINE_IDLE) & (request_c != acknowledge);
  assign issue       = (state == ENGINE_LANES) & lanes_idle;

  always_ff @(posedge clk) begin
    if (issue) begin
      cfg_op    <= command_op;
      cfg_bank  <= command_bank;
      cfg_wdata <= command_wdata;
      read_lane <= command_lane;
      if (command_op == CFG_COUNTER) begin
        cfg_row <= {5'd0, command_counter};
      end else begin
        cfg_row <= command_row;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (engine_reset) begin
      cfg_anchor_len <= 4'd8;
      cfg_enable     <= 1'b0;
    end else if (new_command & command_ctrl) begin
      cfg_anchor_len <= command_anchor_len;
      cfg_enable     <= command_enable;
    end
  end

  // Lane state
  // Each lane's configuration stage adds a register in both directions, so
  // cfg_busy rises three cycles after cfg_valid and is seen a cycle later
  // through busy_q. The strobe and the three cycles after it count as busy.
  always_ff @(posedge clk) begin
    busy_q  <= cfg_busy;
    valid_d <= {valid_d[1:0], |cfg_valid};
  end

  assign lanes_idle = ~(|busy_q) & ~(|cfg_valid) & ~(|valid_d);

  // Write and clear go to every lane, reads to the lane named
  assign lane_mask = ((command_op == CFG_WRITE) | (command_op == CFG_CLEAR)) ? 4'b1111 : (4'b0001 << command_lane);

  // Command engine
  always_ff @(posedge clk) begin
    if (engine_reset) begin
      state     <= ENGINE_IDLE;
      cfg_valid <= 4'd0;
    end else begin
      cfg_valid <= 4'd0;
      case (state)
        ENGINE_LANES: begin
          if (issue) begin
            cfg_valid <= lane_mask;
            state     <= ENGINE_BUSY;
          end
        end
        ENGINE_BUSY: begin
          if (lanes_idle) begin
            state <= ENGINE_IDLE;
          end
        end
        default: begin
          if (new_command & ~command_ctrl) begin
            state <= ENGINE_LANES;
          end
        end
      endcase
    end
  end

  assign finish = ~engine_reset & ((new_command & command_ctrl) | ((state == ENGINE_BUSY) & lanes_idle));

  // Read data, held until the next read
  // Each stage registers the one-hot select of its own lane and holds zero
  // when not selected, so the word read is the OR of the four stages. The
  // lane select no longer crosses the die twice within one cycle, which gave
  // -721.0 ps setup at SS on core_rdata[49] in the global route of run
  // top-08. read_lane is loaded only at an issue and holds until the next.
  // The stages gate their words with it from the third cycle after the
  // issue, and the engine takes the word in the fifth at the earliest, since
  // the strobe and the three cycles after it count as busy (specification,
  // section 2.7).
  assign cfg_select = 4'b0001 << read_lane;
  assign lane_rdata = cfg_rdata[0] | cfg_rdata[1] | cfg_rdata[2] | cfg_rdata[3];

  always_ff @(posedge clk) begin
    if ((state == ENGINE_BUSY) & lanes_idle & cfg_op[0]) begin
      if (cfg_op == CFG_COUNTER) begin
        core_rdata <= {32'd0, lane_rdata[31:0]};
      end else begin
        core_rdata <= lane_rdata;
      end
    end
  end

endmodule
