// ============================================================================
// hpf_ahb.sv : AHB-Lite slave and register file
// ============================================================================
module hpf_ahb (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ahb_hsel,
  input  logic [4:0]  ahb_haddr,
  input  logic        ahb_transfer,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  output logic        command_issue,
  input  logic        command_ready,
  input  logic        core_reset,
  input  logic        core_busy,
  output logic        command_ctrl,
  output logic [3:0]  command_anchor_len,
  output logic        command_enable,
  output logic [1:0]  command_op,
  output logic [6:0]  command_row,
  output logic [3:0]  command_bank,
  output logic [1:0]  command_lane,
  output logic [1:0]  command_counter,
  output logic [63:0] command_wdata,
  input  logic [63:0] core_rdata
);

  typedef enum logic [2:0] {
    SLAVE_IDLE,
    SLAVE_HOLD,
    SLAVE_CHECK,
    SLAVE_WAIT,
    SLAVE_ERROR
  } slave_state_t;

  // Register offsets, haddr[4:2]
  localparam logic [2:0] OFFSET_CTRL     = 3'd0;
  localparam logic [2:0] OFFSET_STATUS   = 3'd1;
  localparam logic [2:0] OFFSET_FDATA_LO = 3'd2;
  localparam logic [2:0] OFFSET_FDATA_HI = 3'd3;
  localparam logic [2:0] OFFSET_FCMD     = 3'd4;
  localparam logic [2:0] OFFSET_RDATA_LO = 3'd5;
  localparam logic [2:0] OFFSET_RDATA_HI = 3'd6;

  // Port registers
  logic         sel_q;
  logic [4:0]   addr_q;
  logic         transfer_q;
  logic         write_q;
  logic [2:0]   size_q;
  logic         hready_q;
  logic [31:0]  wdata_q;

  // Transfer in its data phase
  logic [4:0]   held_addr;
  logic         held_write;
  logic [2:0]   held_size;
  logic         start;
  logic         reset_hold;
  logic [4:0]   access_addr;
  logic [2:0]   access_offset;
  logic         access_write;
  logic [2:0]   access_size;
  logic         access_legal;
  logic         access_command;
  logic         local_access;
  logic         word_legal;

  // Control
  slave_state_t state;
  slave_state_t next_state;
  logic         commit;
  logic         write_lo_q;
  logic         write_hi_q;

  // Registers
  logic [3:0]   ctrl_anchor_len;
  logic         ctrl_enable;
  logic [31:0]  fdata_lo;
  logic [31:0]  fdata_hi;
  logic [31:0]  fdata_lo_view;
  logic [31:0]  fdata_hi_view;
  logic [6:0]   fcmd_row;
  logic [3:0]   fcmd_bank;
  logic [1:0]   fcmd_lane;
  logic [1:0]   fcmd_counter;
  logic [1:0]   fcmd_op;
  logic [31:0]  rdata_lo;
  logic [31:0]  rdata_hi;

  // Port registers
  // No reset, so that an address phase in the first cycle after hresetn is
  // released is caught while the synchronized reset is still active.
  always_ff @(posedge clk) begin
    sel_q      <= ahb_hsel;
    addr_q     <= ahb_haddr;
    transfer_q <= ahb_transfer;
    write_q    <= ahb_hwrite;
    size_q     <= ahb_hsize;
    hready_q   <= ahb_hready;
    wdata_q    <= ahb_hwdata;
  end

  // Address phase hold
  // The bus holds hready low while our data phase waits, so these keep the
  // transfer for the wait states. No reset, for the same reason as above.
  always_ff @(posedge clk) begin
    if (hready_q) begin
      held_addr  <= addr_q;
      held_write <= write_q;
      held_size  <= size_q;
    end
  end

  assign start = sel_q & transfer_q & hready_q;

  // Transfer decode
  // A transfer held over reset is decoded from the held copy.
  assign access_addr    = (state == SLAVE_HOLD) ? held_addr : addr_q;
  assign access_write   = (state == SLAVE_HOLD) ? held_write : write_q;
  assign access_size    = (state == SLAVE_HOLD) ? held_size : size_q;
  assign access_offset  = access_addr[4:2];
  assign access_legal   = (access_size == 3'b010) & (access_addr[1:0] == 2'b00) & (access_offset != 3'd7);
  assign access_command = access_write & ((access_offset == OFFSET_CTRL) | (access_offset == OFFSET_FCMD));

  // Command word check
  assign word_legal = (held_addr[4:2] == OFFSET_CTRL) ? ((wdata_q[3:0] >= 4'd4) & (wdata_q[3:0] <= 4'd8)) : ~wdata_q[26];

  // Data phase
  always_comb begin
    next_state    = SLAVE_IDLE;
    ahb_hreadyout = 1'b1;
    ahb_hresp     = 1'b0;
    command_issue = 1'b0;
    commit        = 1'b0;
    local_access  = 1'b0;
    case (state)
      SLAVE_HOLD: begin
        if (!rst_n) begin
          // A held state with hready high was not entered from a transfer.
          if (!hready_q) begin
            ahb_hreadyout = 1'b0;
            next_state    = SLAVE_HOLD;
          end
        end else if (!access_legal) begin
          ahb_hreadyout = 1'b0;
          ahb_hresp     = 1'b1;
          next_state    = SLAVE_ERROR;
        end else if (access_command) begin
          ahb_hreadyout = 1'b0;
          next_state    = SLAVE_CHECK;
        end else begin
          local_access  = 1'b1;
        end
      end
      SLAVE_CHECK: begin
        if (rst_n) begin
          ahb_hreadyout = 1'b0;
          if (core_reset | ~word_legal) begin
            ahb_hresp  = 1'b1;
            next_state = SLAVE_ERROR;
          end else if (command_ready) begin
            command_issue = 1'b1;
            next_state    = SLAVE_WAIT;
          end else begin
            next_state    = SLAVE_CHECK;
          end
        end
      end
      SLAVE_WAIT: begin
        if (rst_n) begin
          if (core_reset) begin
            ahb_hreadyout = 1'b0;
            ahb_hresp     = 1'b1;
            next_state    = SLAVE_ERROR;
          end else if (command_ready) begin
            commit        = 1'b1;
          end else begin
            ahb_hreadyout = 1'b0;
            next_state    = SLAVE_WAIT;
          end
        end
      end
      SLAVE_ERROR: begin
        if (rst_n) begin
          ahb_hresp = 1'b1;
        end
      end
      default: begin
        // Idle, or the first cycle of a data phase
        if (start) begin
          if (!rst_n) begin
            ahb_hreadyout = 1'b0;
            next_state    = SLAVE_HOLD;
          end else if (!access_legal) begin
            ahb_hreadyout = 1'b0;
            ahb_hresp     = 1'b1;
            next_state    = SLAVE_ERROR;
          end else if (access_command) begin
            ahb_hreadyout = 1'b0;
            next_state    = SLAVE_CHECK;
          end else begin
            local_access  = 1'b1;
          end
        end
      end
    endcase
  end

  // In reset only the hold of a first-cycle transfer survives: a held
  // transfer while the bus holds hready low, or a transfer that starts in
  // idle. The reset branch reads these two terms alone, not the whole
  // next-state logic, so that a state unknown at power-up resolves in the
  // first reset cycle; through the next-state logic a four-state simulation
  // of run top-08's routed netlist kept it unknown after hresetn.
  assign reset_hold = ((state == SLAVE_HOLD) & ~hready_q) | ((state == SLAVE_IDLE) & start);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      if (reset_hold) begin
        state <= SLAVE_HOLD;
      end else begin
        state <= SLAVE_IDLE;
      end
    end else begin
      state <= next_state;
    end
  end

  // Local writes
  // Write data arrives at the end of the data phase and is written a cycle
  // later, so a read straight after a write is served from wdata_q.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_lo_q <= 1'b0;
      write_hi_q <= 1'b0;
    end else begin
      write_lo_q <= local_access & access_write & (access_offset == OFFSET_FDATA_LO);
      write_hi_q <= local_access & access_write & (access_offset == OFFSET_FDATA_HI);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fdata_lo <= 32'd0;
      fdata_hi <= 32'd0;
    end else begin
      if (write_lo_q) begin
        fdata_lo <= wdata_q;
      end
      if (write_hi_q) begin
        fdata_hi <= wdata_q;
      end
    end
  end

  assign fdata_lo_view = write_lo_q ? wdata_q : fdata_lo;
  assign fdata_hi_view = write_hi_q ? wdata_q : fdata_hi;

  // Command fields and filter word, loaded at the issue and held from the
  // toggle to the acknowledge. No reset, so that hresetn leaves a command
  // that the core side may still carry out as software wrote it.
  always_ff @(posedge clk) begin
    if (command_issue) begin
      command_ctrl       <= (held_addr[4:2] == OFFSET_CTRL);
      command_anchor_len <= wdata_q[3:0];
      command_enable     <= wdata_q[8];
      command_row        <= wdata_q[6:0];
      command_bank       <= wdata_q[11:8];
      command_lane       <= wdata_q[13:12];
      command_counter    <= wdata_q[17:16];
      command_op         <= wdata_q[25:24];
      command_wdata      <= {fdata_hi, fdata_lo};
    end
  end

  // Command results
  // The AHB copy of CTRL returns to its reset value on a core reset too.
  always_ff @(posedge clk) begin
    if (!rst_n | core_reset) begin
      ctrl_anchor_len <= 4'd8;
      ctrl_enable     <= 1'b0;
    end else if (commit & command_ctrl) begin
      ctrl_anchor_len <= command_anchor_len;
      ctrl_enable     <= command_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fcmd_row     <= 7'd0;
      fcmd_bank    <= 4'd0;
      fcmd_lane    <= 2'd0;
      fcmd_counter <= 2'd0;
      fcmd_op      <= 2'd0;
      rdata_lo     <= 32'd0;
      rdata_hi     <= 32'd0;
    end else if (commit & ~command_ctrl) begin
      fcmd_row     <= command_row;
      fcmd_bank    <= command_bank;
      fcmd_lane    <= command_lane;
      fcmd_counter <= command_counter;
      fcmd_op      <= command_op;
      if (command_op[0]) begin
        rdata_lo <= core_rdata[31:0];
        rdata_hi <= core_rdata[63:32];
      end
    end
  end

  // Read data
  always_comb begin
    case (access_offset)
      OFFSET_CTRL:     ahb_hrdata = {23'd0, ctrl_enable, 4'd0, ctrl_anchor_len};
      OFFSET_STATUS:   ahb_hrdata = {30'd0, core_reset, core_busy};
      OFFSET_FDATA_LO: ahb_hrdata = fdata_lo_view;
      OFFSET_FDATA_HI: ahb_hrdata = fdata_hi_view;
      OFFSET_FCMD:     ahb_hrdata = {5'd0, 1'b0, fcmd_op, 6'd0, fcmd_counter, 2'd0, fcmd_lane, fcmd_bank, 1'b0, fcmd_row};
      OFFSET_RDATA_LO: ahb_hrdata = rdata_lo;
      OFFSET_RDATA_HI: ahb_hrdata = rdata_hi;
      default:         ahb_hrdata = 32'd0;
    endcase
  end

endmodule
