// ============================================================================
// hpf_top.sv : Barramundi-HPF top level, four lanes and shared units
// ============================================================================
module hpf_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  input  logic [5:0]   in_bytes,
  input  logic         in_last,
  input  logic         in_fin,
  input  logic [11:0]  in_flow,
  input  logic [31:0]  in_seq,
  output logic         cand_valid,
  input  logic         cand_ready,
  output logic [63:0]  cand_data,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         ahb_hsel,
  input  logic [31:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,
  input  logic         test_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Clocks
  logic [4:0]          shift_clk;
  logic                core_clk;
  logic                ahb_clk;
  logic                lane0_clk;
  logic                lane1_clk;
  logic                lane2_clk;
  logic                lane3_clk;

  // Resets
  logic                rst_n_sync;
  logic                hresetn_sync;
  logic                core_rst_n;
  logic                ahb_rst_n;
  logic                lane0_rst_n;
  logic                lane1_rst_n;
  logic                lane2_rst_n;
  logic                lane3_rst_n;

  // Ingress head
  logic                open;
  logic                head_valid;
  logic                head_first;
  logic [5:0]          head_bytes;
  logic                head_last;
  logic                head_fin;
  logic [11:0]         head_flow;
  logic [31:0]         head_seq;
  logic                head_take;
  logic [255:0]        taken_data;
  logic                read_ok;
  logic                lane_ok;
  logic                first_ok;

  // Joined beat
  logic                beat_valid;
  logic                beat_first;
  logic                beat_last;
  logic [255:0]        beat_data;
  logic [5:0]          beat_bytes;
  logic [11:0]         beat_flow;
  logic [31:0]         beat_seq;
  logic [55:0]         beat_tail;
  logic [2:0]          beat_tail_len;

  // Lane segment ports
  logic [3:0]          seg_valid;
  logic [3:0]          seg_ready;
  logic [255:0]        seg_data;
  logic [5:0]          seg_bytes;
  logic                seg_first;
  logic                seg_last;
  logic [11:0]         seg_flow;
  logic [31:0]         seg_seq;
  logic [55:0]         seg_tail;
  logic [2:0]          seg_tail_len;

  // Lane candidate ports
  logic [3:0]          lane_cand_valid;
  logic [3:0]          lane_cand_ready;
  logic [3:0][63:0]    lane_cand_data;

  // Scan chain joins: scan_in to lane 0, lane 0 to lane 1, lane 1 to
  // lane 2, lane 2 to lane 3, lane 3 to scan_out. Scan insertion puts the
  // top's own segments between lane 3 and scan_out.
  logic [7:0]          lane0_scan_out;
  logic [7:0]          lane1_scan_out;
  logic [7:0]          lane2_scan_out;
  logic [7:0]          lane3_scan_out;

  // Lane commands from the command engine
  logic [3:0]          cfg_anchor_len;
  logic                cfg_enable;
  logic [3:0]          cfg_valid;
  logic [3:0]          cfg_select;
  logic [1:0]          cfg_op;
  logic [3:0]          cfg_bank;
  logic [6:0]          cfg_row;
  logic [63:0]         cfg_wdata;
  logic [3:0]          cfg_busy;
  logic [3:0][63:0]    cfg_rdata;

  // Lane commands after each lane's configuration stage
  logic [3:0][3:0]     lane_cfg_anchor_len;
  logic [3:0]          lane_cfg_enable;
  logic [3:0]          lane_cfg_valid;
  logic [3:0][1:0]     lane_cfg_op;
  logic [3:0][3:0]     lane_cfg_bank;
  logic [3:0][6:0]     lane_cfg_row;
  logic [3:0][63:0]    lane_cfg_wdata;
  logic [3:0]          lane_cfg_busy;
  logic [3:0][63:0]    lane_cfg_rdata;

  // AHB commands
  logic                command_issue;
  logic                command_ready;
  logic                core_reset;
  logic                core_busy;
  logic                command_ctrl;
  logic [3:0]          command_anchor_len;
  logic                command_enable;
  logic [1:0]          command_op;
  logic [6:0]          command_row;
  logic [3:0]          command_bank;
  logic [1:0]          command_lane;
  logic [1:0]          command_counter;
  logic [63:0]         command_wdata;
  logic [63:0]         core_rdata;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  hpf_testclk u_testclk (
    .test_clk  (test_clk),
    .test_mode (test_mode),
    .shift_clk (shift_clk)
  );

  hpf_clkmux u_clkmux_lane0 (
    .func_clk  (clk),
    .test_clk  (shift_clk[0]),
    .test_mode (test_mode),
    .clk_out   (lane0_clk)
  );

  hpf_clkmux u_clkmux_lane1 (
    .func_clk  (clk),
    .test_clk  (shift_clk[1]),
    .test_mode (test_mode),
    .clk_out   (lane1_clk)
  );

  hpf_clkmux u_clkmux_lane2 (
    .func_clk  (clk),
    .test_clk  (shift_clk[2]),
    .test_mode (test_mode),
    .clk_out   (lane2_clk)
  );

  hpf_clkmux u_clkmux_lane3 (
    .func_clk  (clk),
    .test_clk  (shift_clk[3]),
    .test_mode (test_mode),
    .clk_out   (lane3_clk)
  );

  hpf_clkmux u_clkmux_core (
    .func_clk  (clk),
    .test_clk  (shift_clk[4]),
    .test_mode (test_mode),
    .clk_out   (core_clk)
  );

  hpf_clkmux u_clkmux_ahb (
    .func_clk  (hclk),
    .test_clk  (shift_clk[4]),
    .test_mode (test_mode),
    .clk_out   (ahb_clk)
  );

  // ==========================================================================
  // Resets
  // ==========================================================================

  hpf_sync u_sync_rst (
    .clk (core_clk),
    .d   (rst_n),
    .q   (rst_n_sync)
  );

  hpf_sync u_sync_hrst (
    .clk (ahb_clk),
    .d   (hresetn),
    .q   (hresetn_sync)
  );

  // Test mode takes the reset ports straight
  assign core_rst_n = test_mode ? rst_n : rst_n_sync;
  assign ahb_rst_n  = test_mode ? hresetn : hresetn_sync;

  // Lane resets, each on its own lane clock
  always_ff @(posedge lane0_clk) begin
    lane0_rst_n <= core_rst_n;
  end

  always_ff @(posedge lane1_clk) begin
    lane1_rst_n <= core_rst_n;
  end

  always_ff @(posedge lane2_clk) begin
    lane2_rst_n <= core_rst_n;
  end

  always_ff @(posedge lane3_clk) begin
    lane3_rst_n <= core_rst_n;
  end

  // ==========================================================================
  // Ingress, tail store and dispatch
  // ==========================================================================

  hpf_ingress u_ingress (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .open       (open),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_data    (in_data),
    .in_bytes   (in_bytes),
    .in_last    (in_last),
    .in_fin     (in_fin),
    .in_flow    (in_flow),
    .in_seq     (in_seq),
    .head_valid (head_valid),
    .head_first (head_first),
    .head_bytes (head_bytes),
    .head_last  (head_last),
    .head_fin   (head_fin),
    .head_flow  (head_flow),
    .head_seq   (head_seq),
    .first_ok   (first_ok),
    .head_take  (head_take),
    .taken_data (taken_data)
  );

  // A first beat leaves when a lane is free and its flow's entry may be read
  assign first_ok = lane_ok & read_ok;

  hpf_tailstore u_tailstore (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .open          (open),
    .head_valid    (head_valid),
    .head_first    (head_first),
    .head_take     (head_take),
    .head_bytes    (head_bytes),
    .head_last     (head_last),
    .head_fin      (head_fin),
    .head_flow     (head_flow),
    .head_seq      (head_seq),
    .taken_data    (taken_data),
    .read_ok       (read_ok),
    .beat_valid    (beat_valid),
    .beat_first    (beat_first),
    .beat_last     (beat_last),
    .beat_data     (beat_data),
    .beat_bytes    (beat_bytes),
    .beat_flow     (beat_flow),
    .beat_seq      (beat_seq),
    .beat_tail     (beat_tail),
    .beat_tail_len (beat_tail_len)
  );

  hpf_dispatch u_dispatch (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .head_first    (head_first),
    .head_take     (head_take),
    .lane_ok       (lane_ok),
    .beat_valid    (beat_valid),
    .beat_first    (beat_first),
    .beat_last     (beat_last),
    .beat_data     (beat_data),
    .beat_bytes    (beat_bytes),
    .beat_flow     (beat_flow),
    .beat_seq      (beat_seq),
    .beat_tail     (beat_tail),
    .beat_tail_len (beat_tail_len),
    .seg_valid     (seg_valid),
    .seg_ready     (seg_ready),
    .seg_data      (seg_data),
    .seg_bytes     (seg_bytes),
    .seg_first     (seg_first),
    .seg_last      (seg_last),
    .seg_flow      (seg_flow),
    .seg_seq       (seg_seq),
    .seg_tail      (seg_tail),
    .seg_tail_len  (seg_tail_len)
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================

  // Each scan chain enters lane 0 from its scan_in port and passes through
  // lanes 0 to 3 in order (specification, section on scan chains).
  hpf_lane u_lane0 (
    .clk            (lane0_clk),
    .rst_n          (lane0_rst_n),
    .seg_valid      (seg_valid[0]),
    .seg_ready      (seg_ready[0]),
    .seg_data       (seg_data),
    .seg_bytes      (seg_bytes),
    .seg_first      (seg_first),
    .seg_last       (seg_last),
    .seg_flow       (seg_flow),
    .seg_seq        (seg_seq),
    .seg_tail       (seg_tail),
    .seg_tail_len   (seg_tail_len),
    .cand_valid     (lane_cand_valid[0]),
    .cand_ready     (lane_cand_ready[0]),
    .cand_data      (lane_cand_data[0]),
    .cfg_anchor_len (lane_cfg_anchor_len[0]),
    .cfg_enable     (lane_cfg_enable[0]),
    .cfg_valid      (lane_cfg_valid[0]),
    .cfg_op         (lane_cfg_op[0]),
    .cfg_bank       (lane_cfg_bank[0]),
    .cfg_row        (lane_cfg_row[0]),
    .cfg_wdata      (lane_cfg_wdata[0]),
    .cfg_busy       (lane_cfg_busy[0]),
    .cfg_rdata      (lane_cfg_rdata[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (lane0_scan_out)
  );

  hpf_lane u_lane1 (
    .clk            (lane1_clk),
    .rst_n          (lane1_rst_n),
    .seg_valid      (seg_valid[1]),
    .seg_ready      (seg_ready[1]),
    .seg_data       (seg_data),
    .seg_bytes      (seg_bytes),
    .seg_first      (seg_first),
    .seg_last       (seg_last),
    .seg_flow       (seg_flow),
    .seg_seq        (seg_seq),
    .seg_tail       (seg_tail),
    .seg_tail_len   (seg_tail_len),
    .cand_valid     (lane_cand_valid[1]),
    .cand_ready     (lane_cand_ready[1]),
    .cand_data      (lane_cand_data[1]),
    .cfg_anchor_len (lane_cfg_anchor_len[1]),
    .cfg_enable     (lane_cfg_enable[1]),
    .cfg_valid      (lane_cfg_valid[1]),
    .cfg_op         (lane_cfg_op[1]),
    .cfg_bank       (lane_cfg_bank[1]),
    .cfg_row        (lane_cfg_row[1]),
    .cfg_wdata      (lane_cfg_wdata[1]),
    .cfg_busy       (lane_cfg_busy[1]),
    .cfg_rdata      (lane_cfg_rdata[1]),
    .scan_en        (scan_en),
    .scan_in        (lane0_scan_out),
    .scan_out       (lane1_scan_out)
  );

  hpf_lane u_lane2 (
    .clk            (lane2_clk),
    .rst_n          (lane2_rst_n),
    .seg_valid      (seg_valid[2]),
    .seg_ready      (seg_ready[2]),
    .seg_data       (seg_data),
    .seg_bytes      (seg_bytes),
    .seg_first      (seg_first),
    .seg_last       (seg_last),
    .seg_flow       (seg_flow),
    .seg_seq        (seg_seq),
    .seg_tail       (seg_tail),
    .seg_tail_len   (seg_tail_len),
    .cand_valid     (lane_cand_valid[2]),
    .cand_ready     (lane_cand_ready[2]),
    .cand_data      (lane_cand_data[2]),
    .cfg_anchor_len (lane_cfg_anchor_len[2]),
    .cfg_enable     (lane_cfg_enable[2]),
    .cfg_valid      (lane_cfg_valid[2]),
    .cfg_op         (lane_cfg_op[2]),
    .cfg_bank       (lane_cfg_bank[2]),
    .cfg_row        (lane_cfg_row[2]),
    .cfg_wdata      (lane_cfg_wdata[2]),
    .cfg_busy       (lane_cfg_busy[2]),
    .cfg_rdata      (lane_cfg_rdata[2]),
    .scan_en        (scan_en),
    .scan_in        (lane1_scan_out),
    .scan_out       (lane2_scan_out)
  );

  hpf_lane u_lane3 (
    .clk            (lane3_clk),
    .rst_n          (lane3_rst_n),
    .seg_valid      (seg_valid[3]),
    .seg_ready      (seg_ready[3]),
    .seg_data       (seg_data),
    .seg_bytes      (seg_bytes),
    .seg_first      (seg_first),
    .seg_last       (seg_last),
    .seg_flow       (seg_flow),
    .seg_seq        (seg_seq),
    .seg_tail       (seg_tail),
    .seg_tail_len   (seg_tail_len),
    .cand_valid     (lane_cand_valid[3]),
    .cand_ready     (lane_cand_ready[3]),
    .cand_data      (lane_cand_data[3]),
    .cfg_anchor_len (lane_cfg_anchor_len[3]),
    .cfg_enable     (lane_cfg_enable[3]),
    .cfg_valid      (lane_cfg_valid[3]),
    .cfg_op         (lane_cfg_op[3]),
    .cfg_bank       (lane_cfg_bank[3]),
    .cfg_row        (lane_cfg_row[3]),
    .cfg_wdata      (lane_cfg_wdata[3]),
    .cfg_busy       (lane_cfg_busy[3]),
    .cfg_rdata      (lane_cfg_rdata[3]),
    .scan_en        (scan_en),
    .scan_in        (lane2_scan_out),
    .scan_out       (lane3_scan_out)
  );

  // ==========================================================================
  // Configuration stages
  // ==========================================================================

  // One register stage in each direction between the command engine and each
  // lane, to be placed beside the lane's cfg_ pins. The engine drives all four
  // lanes across the die, which one cycle did not cover (run top-06).
  // Each stage also registers its bit of the engine's one-hot read select
  // and returns zero unless selected, so the engine ORs the four words.
  // Before, the lane select crossed the die twice within one cycle and
  // missed setup at SS by -721.0 ps on core_rdata[49] (run top-08, global
  // route).

  hpf_cfgstage u_cfgstage0 (
    .clk             (core_clk),
    .cfg_anchor_len  (cfg_anchor_len),
    .cfg_enable      (cfg_enable),
    .cfg_valid       (cfg_valid[0]),
    .cfg_select      (cfg_select[0]),
    .cfg_op          (cfg_op),
    .cfg_bank        (cfg_bank),
    .cfg_row         (cfg_row),
    .cfg_wdata       (cfg_wdata),
    .cfg_busy        (cfg_busy[0]),
    .cfg_rdata       (cfg_rdata[0]),
    .lane_anchor_len (lane_cfg_anchor_len[0]),
    .lane_enable     (lane_cfg_enable[0]),
    .lane_valid      (lane_cfg_valid[0]),
    .lane_op         (lane_cfg_op[0]),
    .lane_bank       (lane_cfg_bank[0]),
    .lane_row        (lane_cfg_row[0]),
    .lane_wdata      (lane_cfg_wdata[0]),
    .lane_busy       (lane_cfg_busy[0]),
    .lane_rdata      (lane_cfg_rdata[0])
  );

  hpf_cfgstage u_cfgstage1 (
    .clk             (core_clk),
    .cfg_anchor_len  (cfg_anchor_len),
    .cfg_enable      (cfg_enable),
    .cfg_valid       (cfg_valid[1]),
    .cfg_select      (cfg_select[1]),
    .cfg_op          (cfg_op),
    .cfg_bank        (cfg_bank),
    .cfg_row         (cfg_row),
    .cfg_wdata       (cfg_wdata),
    .cfg_busy        (cfg_busy[1]),
    .cfg_rdata       (cfg_rdata[1]),
    .lane_anchor_len (lane_cfg_anchor_len[1]),
    .lane_enable     (lane_cfg_enable[1]),
    .lane_valid      (lane_cfg_valid[1]),
    .lane_op         (lane_cfg_op[1]),
    .lane_bank       (lane_cfg_bank[1]),
    .lane_row        (lane_cfg_row[1]),
    .lane_wdata      (lane_cfg_wdata[1]),
    .lane_busy       (lane_cfg_busy[1]),
    .lane_rdata      (lane_cfg_rdata[1])
  );

  hpf_cfgstage u_cfgstage2 (
    .clk             (core_clk),
    .cfg_anchor_len  (cfg_anchor_len),
    .cfg_enable      (cfg_enable),
    .cfg_valid       (cfg_valid[2]),
    .cfg_select      (cfg_select[2]),
    .cfg_op          (cfg_op),
    .cfg_bank        (cfg_bank),
    .cfg_row         (cfg_row),
    .cfg_wdata       (cfg_wdata),
    .cfg_busy        (cfg_busy[2]),
    .cfg_rdata       (cfg_rdata[2]),
    .lane_anchor_len (lane_cfg_anchor_len[2]),
    .lane_enable     (lane_cfg_enable[2]),
    .lane_valid      (lane_cfg_valid[2]),
    .lane_op         (lane_cfg_op[2]),
    .lane_bank       (lane_cfg_bank[2]),
    .lane_row        (lane_cfg_row[2]),
    .lane_wdata      (lane_cfg_wdata[2]),
    .lane_busy       (lane_cfg_busy[2]),
    .lane_rdata      (lane_cfg_rdata[2])
  );

  hpf_cfgstage u_cfgstage3 (
    .clk             (core_clk),
    .cfg_anchor_len  (cfg_anchor_len),
    .cfg_enable      (cfg_enable),
    .cfg_valid       (cfg_valid[3]),
    .cfg_select      (cfg_select[3]),
    .cfg_op          (cfg_op),
    .cfg_bank        (cfg_bank),
    .cfg_row         (cfg_row),
    .cfg_wdata       (cfg_wdata),
    .cfg_busy        (cfg_busy[3]),
    .cfg_rdata       (cfg_rdata[3]),
    .lane_anchor_len (lane_cfg_anchor_len[3]),
    .lane_enable     (lane_cfg_enable[3]),
    .lane_valid      (lane_cfg_valid[3]),
    .lane_op         (lane_cfg_op[3]),
    .lane_bank       (lane_cfg_bank[3]),
    .lane_row        (lane_cfg_row[3]),
    .lane_wdata      (lane_cfg_wdata[3]),
    .lane_busy       (lane_cfg_busy[3]),
    .lane_rdata      (lane_cfg_rdata[3])
  );

  // ==========================================================================
  // Candidate merge
  // ==========================================================================

  hpf_merge u_merge (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .lane_valid (lane_cand_valid),
    .lane_ready (lane_cand_ready),
    .lane_data  (lane_cand_data),
    .cand_valid (cand_valid),
    .cand_ready (cand_ready),
    .cand_data  (cand_data)
  );

  // ==========================================================================
  // AHB-Lite slave and command crossing
  // ==========================================================================

  hpf_ahb u_ahb (
    .clk                (ahb_clk),
    .rst_n              (ahb_rst_n),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr[4:0]),
    .ahb_transfer       (ahb_htrans[1]),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_hresp          (ahb_hresp),
    .command_issue      (command_issue),
    .command_ready      (command_ready),
    .core_reset         (core_reset),
    .core_busy          (core_busy),
    .command_ctrl       (command_ctrl),
    .command_anchor_len (command_anchor_len),
    .command_enable     (command_enable),
    .command_op         (command_op),
    .command_row        (command_row),
    .command_bank       (command_bank),
    .command_lane       (command_lane),
    .command_counter    (command_counter),
    .command_wdata      (command_wdata),
    .core_rdata         (core_rdata)
  );

  hpf_cdc u_cdc (
    .hclk               (ahb_clk),
    .hrst_n             (ahb_rst_n),
    .command_issue      (command_issue),
    .command_ready      (command_ready),
    .core_reset         (core_reset),
    .core_busy          (core_busy),
    .command_ctrl       (command_ctrl),
    .command_anchor_len (command_anchor_len),
    .command_enable     (command_enable),
    .command_op         (command_op),
    .command_row        (command_row),
    .command_bank       (command_bank),
    .command_lane       (command_lane),
    .command_counter    (command_counter),
    .command_wdata      (command_wdata),
    .core_rdata         (core_rdata),
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .cfg_anchor_len     (cfg_anchor_len),
    .cfg_enable         (cfg_enable),
    .cfg_valid          (cfg_valid),
    .cfg_select         (cfg_select),
    .cfg_op             (cfg_op),
    .cfg_bank           (cfg_bank),
    .cfg_row            (cfg_row),
    .cfg_wdata          (cfg_wdata),
    .cfg_busy           (cfg_busy),
    .cfg_rdata          (cfg_rdata)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // Lane 3's chain ends drive the scan outputs until scan insertion puts
  // the top's own segments in between.
  assign scan_out = lane3_scan_out;

endmodule
