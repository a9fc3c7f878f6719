// ============================================================================
// hpf_top_tb.sv : self-checking testbench of the top level
// ============================================================================
module hpf_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import hpf_ref_pkg::*;

  // Specification figures
  localparam int  INGRESS_DELAY   = 4;
  localparam int  SPLICE_DELAY    = 3;
  localparam int  ISSUE_LATENCY   = 7;
  localparam int  MERGE_DELAY     = 2;
  localparam int  LATENCY_LIMIT   = 12;
  localparam int  SWEEP_CYCLES    = 2048;
  localparam int  LINE_RATE       = 22728;
  localparam real HCLK_PERIOD     = 1.818;
  localparam real TEST_CLK_PERIOD = 2.0;
  localparam real SHIFT_PERIOD    = 10.0;
  localparam real RESET_HOLD      = 12.0;
  localparam real STEP5_DRIVE     = 4.5;

  // Last beat to the record of a window in group 0, less LAT
  localparam int  FIXED_DELAY     = INGRESS_DELAY + SPLICE_DELAY + 1 + MERGE_DELAY;

  // Register offsets
  localparam logic [4:0] REG_CTRL     = 5'h00;
  localparam logic [4:0] REG_STATUS   = 5'h04;
  localparam logic [4:0] REG_FDATA_LO = 5'h08;
  localparam logic [4:0] REG_FDATA_HI = 5'h0C;
  localparam logic [4:0] REG_FCMD     = 5'h10;
  localparam logic [4:0] REG_RDATA_LO = 5'h14;
  localparam logic [4:0] REG_RDATA_HI = 5'h18;

  // FCMD operations
  localparam int OP_FILTER_WRITE = 0;
  localparam int OP_FILTER_READ  = 1;
  localparam int OP_CLEAR        = 2;
  localparam int OP_COUNTER_READ = 3;

  // Counter numbers
  localparam int COUNTER_WINDOWS    = 0;
  localparam int COUNTER_STALLS     = 1;
  localparam int COUNTER_CANDIDATES = 2;
  localparam int COUNTER_ACTIVE     = 3;

  // Expected AHB outcomes
  localparam int EXPECT_LOCAL   = 0;
  localparam int EXPECT_COMMAND = 1;
  localparam int EXPECT_ERROR   = 2;
  localparam int EXPECT_EITHER  = 3;

  // Record monitor modes
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_SPELLS = 2;
  localparam int READY_NEVER  = 3;

  localparam string HASH_VECTORS = "tests/cases/hash_vectors.txt";

  // ==========================================================================
  // Clocks and run options
  // ==========================================================================

  string  test_name   = "workload";
  int     seed        = 1;
  real    period_ns   = 0.909;
  bit     phase_mode  = 1'b0;
  longint cycle       = 0;
  longint bus_cycle   = 0;
  int     error_count = 0;

  logic clk         = 1'b0;
  logic hclk        = 1'b0;
  logic test_clk    = 1'b0;
  logic phase_clock = 1'b0;
  bit   test_clk_on = 1'b0;
  logic core_tick;
  logic bus_tick;

  initial begin : core_clock
    real high_ns;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    phase_mode = test_name == "scan" || test_name == "phase";
    high_ns    = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // The fabric clock starts out of phase with the core clock
  initial begin : bus_clock
    #0.3;
    forever begin
      #(HCLK_PERIOD / 2.0) hclk = 1'b1;
      #(HCLK_PERIOD / 2.0) hclk = 1'b0;
    end
  end

  // The tester holds test_clk low after a fall until test_clk_release.
  // From the ring's load with 11000, edge 0 is the first rising edge with
  // test_mode at 1, and shift_clk4 rises at edges 5c + 4.
  realtime test_clk_release = 0.0;
  int      test_edge        = -1;
  realtime top_rise_time    = -1.0;

  initial begin : test_clock
    wait (test_clk_on);
    forever begin
      #(TEST_CLK_PERIOD / 2.0);
      if (test_mode) begin
        test_edge++;
        if (test_edge % 5 == 4) begin
          top_rise_time = $realtime;
        end
      end
      test_clk = 1'b1;
      #(TEST_CLK_PERIOD / 2.0) test_clk = 1'b0;
      if (test_clk_release > $realtime + TEST_CLK_PERIOD / 2.0) begin
        #(test_clk_release - $realtime - TEST_CLK_PERIOD / 2.0);
      end
    end
  end

  // Bench clock of the test modes
  // Once step5_ticks is set, phase_clock rises with each rise of shift_clk4
  // and falls STEP5_DRIVE (4.5 ns) after it, and the tester holds test_clk
  // low from the fall after that rise until 12 ns after it: the bench
  // drives every input in step 5 of the tester's sequence, inside the
  // window of 4 ns to 5 ns after shift_clk4's mean arrival at the
  // registers, which in the RTL bench is the port edge. With the same hold,
  // +bad_input_step=at_fall drives them at the fall of test_clk 1 ns after
  // the rise and +bad_input_step=late 6 ns after it; +bad_input_step=at_rise
  // drives them at the rise itself, with test_clk running.
  bit    step5_ticks    = 1'b0;
  string bad_input_step = "";

  initial begin : step5_tick
    forever begin
      @(posedge test_clk);
      if (step5_ticks && bad_input_step == "at_rise" && test_mode && test_edge % 5 == 3) begin
        @(negedge test_clk);
        phase_clock = 1'b1;
        @(posedge test_clk);
        phase_clock = 1'b0;
      end else if (step5_ticks && bad_input_step != "at_rise" && top_rise_time == $realtime) begin
        phase_clock = 1'b1;
        test_clk_release = $realtime + RESET_HOLD;
        if (bad_input_step == "at_fall") begin
          @(negedge test_clk);
        end else if (bad_input_step == "late") begin
          #6.0;
        end else begin
          #(STEP5_DRIVE);
        end
        phase_clock = 1'b0;
      end
    end
  end

  // In test mode the bench works on the phase of the top's own registers
  assign core_tick = phase_mode ? phase_clock : clk;
  assign bus_tick  = phase_mode ? phase_clock : hclk;

  always @(posedge core_tick) begin
    cycle <= cycle + 1;
  end

  always @(posedge bus_tick) begin
    bus_cycle <= bus_cycle + 1;
  end

  // Time of the last bus clock edge, for resets that fall within a cycle
  realtime bus_edge_time = 0.0;

  always @(posedge bus_tick) begin
    bus_edge_time = $realtime;
  end

  // ==========================================================================
  // Top under test
  // ==========================================================================

  logic         rst_n         = 1'b0;
  logic         in_valid      = 1'b0;
  logic         in_ready;
  logic [255:0] in_data       = '0;
  logic [5:0]   in_bytes      = '0;
  logic         in_last       = 1'b0;
  logic         in_fin        = 1'b0;
  logic [11:0]  in_flow       = '0;
  logic [31:0]  in_seq        = '0;
  logic         cand_valid;
  logic         cand_ready    = 1'b0;
  logic [63:0]  cand_data;
  logic         hresetn       = 1'b0;
  logic         ahb_hsel      = 1'b0;
  logic [31:0]  ahb_haddr     = '0;
  logic [1:0]   ahb_htrans    = '0;
  logic         ahb_hwrite    = 1'b0;
  logic [2:0]   ahb_hsize     = 3'b010;
  logic [2:0]   ahb_hburst    = '0;
  logic [3:0]   ahb_hprot     = '0;
  logic [31:0]  ahb_hwdata    = '0;
  logic         ahb_hready    = 1'b1;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         test_mode     = 1'b0;
  logic         test_mode_set = 1'b0;
  logic         scan_en       = 1'b0;
  logic [7:0]   scan_in       = '0;
  logic [7:0]   scan_out;

  // Another slave on the bus may hold hready low in its own data phase.
  // The bench drives hready itself each cycle, because Verilator does not
  // re-evaluate a continuous assignment of variables written by a class.
  bit   other_active    = 1'b0;
  logic other_hreadyout = 1'b1;

  // The class sets test_mode through a module process on the falling edge
  // of test_clk. Verilator 5.046 did not settle the ring counter's next state
  // after a write from the class itself, and the ring then started one
  // test_clk edge late.
  always @(negedge test_clk) begin
    test_mode <= test_mode_set;
  end

  hpf_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .in_bytes      (in_bytes),
    .in_last       (in_last),
    .in_fin        (in_fin),
    .in_flow       (in_flow),
    .in_seq        (in_seq),
    .cand_valid    (cand_valid),
    .cand_ready    (cand_ready),
    .cand_data     (cand_data),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .test_clk      (test_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // rst_n against the multicycle path to the lane reset registers
  int     rstn_changes;
  int     rstn_rises;
  int     rstn_measured;
  longint rstn_least_margin_ps;

  hpf_rstn_multicycle_check rstn_check (
    .test_clk        (test_clk),
    .test_mode       (test_mode),
    .rst_n           (rst_n),
    .changes         (rstn_changes),
    .rises           (rstn_rises),
    .measured        (rstn_measured),
    .least_margin_ps (rstn_least_margin_ps)
  );

  // Functional inputs and hresetn against their test-mode input delays
  int     input_changes;
  int     input_ports_changed;
  longint input_least_delay_ps;
  longint input_most_delay_ps;

  hpf_test_input_check input_check (
    .test_clk       (test_clk),
    .test_mode      (test_mode),
    .in_valid       (in_valid),
    .in_data        (in_data),
    .in_bytes       (in_bytes),
    .in_last        (in_last),
    .in_fin         (in_fin),
    .in_flow        (in_flow),
    .in_seq         (in_seq),
    .cand_ready     (cand_ready),
    .hresetn        (hresetn),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hburst     (ahb_hburst),
    .ahb_hprot      (ahb_hprot),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .changes        (input_changes),
    .ports_changed  (input_ports_changed),
    .least_delay_ps (input_least_delay_ps),
    .most_delay_ps  (input_most_delay_ps)
  );

  // ==========================================================================
  // AHB transfer
  // ==========================================================================

  class ahb_transfer;
    bit          select;
    bit          write;
    logic [31:0] address;
    logic [2:0]  size;
    logic [1:0]  trans;
    logic [31:0] wdata;
    int          outcome;
    bit          check_read;
    logic [31:0] read_value;
    logic [31:0] read_mask;

    bit          done;
    bit          aborted;
    bit          error;
    bit          near_reset;
    logic [31:0] rdata;
    int          wait_cycles;

    function new();
      select      = 1'b1;
      write       = 1'b0;
      address     = '0;
      size        = 3'b010;
      trans       = 2'b10;
      wdata       = '0;
      outcome     = EXPECT_LOCAL;
      check_read  = 1'b0;
      read_value  = '0;
      read_mask   = '1;
      done        = 1'b0;
      aborted     = 1'b0;
      error       = 1'b0;
      near_reset  = 1'b0;
      rdata       = '0;
      wait_cycles = 0;
    endfunction
  endclass

  // Test-mode checks
  bit      phase_check     = 1'b0;
  int      phase_changes   = 0;
  bit      ready_rise_seen = 1'b0;
  realtime ready_rise_time = 0.0;

  // ==========================================================================
  // Bench
  // ==========================================================================

  class top_bench;

    // ========================================================================
    // Bench state
    // ========================================================================

    // Filter copy, the same in every lane
    logic [63:0] filter_model [16][128];
    bit          filter_dirty [16][128];

    // Tail-store copy
    bit          tail_valid [4096];
    logic [15:0] tail_seq   [4096];
    logic [55:0] tail_value [4096];
    int          tail_count [4096];

    // Register copies
    int          ctrl_anchor_len = 8;
    bit          ctrl_enable     = 1'b0;
    logic [31:0] fdata_lo_model  = '0;
    logic [31:0] fdata_hi_model  = '0;
    logic [31:0] fcmd_model      = '0;

    // Expected records, lane field cleared
    int unsigned expected_count [logic [63:0]];
    int          expected_owner [logic [63:0]];
    longint      expected_issue [logic [63:0]];
    hpf_segment  segments       [int];
    int          next_segment_id   = 1;
    int          outstanding_exact = 0;
    longint      progress_cycle    = 0;
    longint      records_taken     = 0;
    longint      lane_records [4];

    // Counter copies
    longint      model_windows     = 0;
    longint      model_candidates  = 0;
    longint      model_active_base = 0;

    // Measurements
    bit          measure_latency   = 1'b0;
    int          latency_values[$];

    // Ingress driver
    hpf_segment  send_queue[$];
    hpf_segment  current_segment   = null;
    int          beat_index        = 0;
    int          gap_percent       = 0;
    int          withdraw_percent  = 0;
    bit          offered_last      = 1'b0;
    int          last_issue_cycles = 0;

    // Record monitor
    int          ready_mode        = READY_ALWAYS;
    int          ready_percent     = 100;
    int          spell_left        = 0;
    bit          spell_low         = 1'b0;
    bit          previous_waiting  = 1'b0;
    logic [63:0] previous_data     = '0;

    // Core reset control
    int          reset_request     = 0;
    // Set while a step drives rst_n at a time of its own within a cycle
    bit          reset_timed       = 1'b0;
    int          reset_low_cycles  = 0;
    // No release is seen before the first cycle: the bench starts in reset.
    int          release_age       = 0;
    // Records are judged only once a core reset has acted (four cycles low,
    // through the two-flop synchronizer): before it the registers hold
    // their start state, all ones in sign-off's gate-level runs.
    bit          reset_acted       = 1'b0;
    bit          ready_after_reset = 1'b1;

    // AHB master
    ahb_transfer ahb_queue[$];
    int          ahb_posted        = 0;
    int          ahb_finished      = 0;
    ahb_transfer address_phase     = null;
    ahb_transfer data_phase        = null;
    bit          error_first       = 1'b0;
    int          other_wait_left   = 0;
    int          bus_gap_percent   = 0;
    int          hreset_request    = 0;
    // Set while a step drives hresetn at a time of its own within a cycle
    bit          hreset_timed      = 1'b0;
    realtime     hreset_fall_time  = 0.0;
    int          hreset_low_cycles = 0;
    int          hrelease_age      = 1000000;
    bit          bus_reset_seen    = 1'b0;

    // ========================================================================
    // Checks and bookkeeping
    // ========================================================================

    function void fail(input string text);
      $display("BENCH FAIL cycle %0d time %0t test %s: %s", cycle, $realtime, test_name, text);
      error_count++;
      if (error_count >= 5) begin
        $display("BENCH FAIL: stopped after %0d errors", error_count);
        $finish;
      end
    endfunction

    function byte_queue_t tail_bytes(input int flow);
      byte_queue_t result;
      for (int i = 0; i < tail_count[flow]; i++) begin
        result.push_back(tail_value[flow][8*i +: 8]);
      end
      return result;
    endfunction

    function void invalidate_tails();
      for (int flow = 0; flow < 4096; flow++) begin
        tail_valid[flow] = 1'b0;
        tail_seq[flow]   = '0;
        tail_value[flow] = '0;
        tail_count[flow] = 0;
      end
    endfunction

    // Splice, windows and lookup of a segment whose last beat has been taken
    function void expect_segment(input hpf_segment segment);
      window_t     windows[$];
      byte_queue_t tail;
      byte_queue_t next;
      logic [31:0] hash;
      logic [63:0] record;
      int          flow;

      flow = int'(segment.flow);
      if (tail_valid[flow] && tail_seq[flow] == segment.seq[15:0]) begin
        segment.tail = tail_bytes(flow);
      end else begin
        segment.tail = {};
      end
      segment.anchor_len = ctrl_anchor_len;
      segment.enable     = ctrl_enable;

      segment_windows(segment.tail, segment.data, segment.anchor_len, segment.seq, windows);
      segment.windows  = windows.size();
      segment.expected = 0;
      if (segment.enable) begin
        if (segment.mode == MODE_EXACT) begin
          model_windows     += windows.size();
          model_active_base += issue_cycles(segment.data.size(), segment.anchor_len);
        end
        foreach (windows[i]) begin
          hash = window_hash(windows[i].bytes);
          if (bloom_hit(filter_model[hash_bank(hash)][hash_word(hash)], hash)) begin
            record = make_record(segment.flow, windows[i].seq, 2'd0, hash, windows[i].spliced);
            if (expected_count.exists(record) && expected_count[record] != 0) begin
              expected_count[record]++;
            end else begin
              expected_count[record] = 1;
            end
            expected_owner[record] = segment.id;
            expected_issue[record] = segment.last_cycle + INGRESS_DELAY + SPLICE_DELAY + MERGE_DELAY
                                     + (windows[i].spliced ? 0 : 1 + windows[i].offset / 8);
            segment.expected++;
            if (segment.mode == MODE_EXACT) begin
              model_candidates++;
            end
          end
        end
      end
      if (segment.mode == MODE_EXACT) begin
        outstanding_exact += segment.expected;
      end

      // Write-back
      next = next_tail(segment.tail, segment.data);
      tail_valid[flow] = !segment.fin;
      tail_seq[flow]   = 16'(segment.seq + 32'(segment.data.size()));
      tail_count[flow] = next.size();
      tail_value[flow] = '0;
      foreach (next[i]) begin
        tail_value[flow][8*i +: 8] = next[i];
      end
    endfunction

    function void take_record(input logic [63:0] data);
      hpf_segment  segment;
      logic [63:0] record;
      int          lane;

      records_taken++;
      progress_cycle = cycle;
      lane   = int'(data[19:18]);
      record = data & ~RECORD_LANE_MASK;
      lane_records[lane]++;
      if (!expected_count.exists(record) || expected_count[record] == 0) begin
        fail($sformatf("record %h is not expected or is repeated", data));
        return;
      end
      expected_count[record]--;
      segment = segments[expected_owner[record]];
      segment.received++;
      if (segment.mode == MODE_EXACT) begin
        outstanding_exact--;
      end
      if (segment.lane < 0) begin
        segment.lane = lane;
      end else if (segment.lane != lane) begin
        fail($sformatf("record %h from lane %0d, earlier records of its segment from lane %0d",
                       data, lane, segment.lane));
      end
      if (measure_latency) begin
        latency_values.push_back(int'(cycle - expected_issue[record]));
      end
    endfunction

    // Records of segments caught by a core reset may be lost, and none may come later
    function void purge_for_reset();
      foreach (segments[id]) begin
        segments[id].mode = MODE_SUBSET;
      end
      expected_count.delete();
      expected_owner.delete();
      expected_issue.delete();
      outstanding_exact = 0;
      model_windows     = 0;
      model_candidates  = 0;
      model_active_base = 0;
      foreach (lane_records[i]) begin
        lane_records[i] = 0;
      end
    endfunction

    // ========================================================================
    // Core-side cycle process
    // ========================================================================

    function void drive_idle_beat();
      in_valid = 1'b0;
      in_data  = random256();
      in_bytes = 6'(random32());
      in_last  = random32() % 2 == 0;
      in_fin   = random32() % 2 == 0;
      in_flow  = 12'(random32());
      in_seq   = random32();
    endfunction

    function void drive_beat(input hpf_segment segment, input int beat);
      int last_beat;
      int count;

      last_beat = segment.beats() - 1;
      count     = (beat == last_beat) ? segment.data.size() - 32 * beat : 32;
      in_valid  = 1'b1;
      in_data   = random256();
      for (int i = 0; i < count; i++) begin
        in_data[8*i +: 8] = segment.data[32 * beat + i];
      end
      in_bytes = (beat == last_beat) ? 6'(count) : 6'(random32());
      in_last  = beat == last_beat;
      in_fin   = (beat == last_beat) ? segment.fin : random32() % 2 == 0;
      in_flow  = segment.flow;
      in_seq   = segment.seq + 32'(32 * beat);
    endfunction

    function void ingress_cycle();
      bit offer;
      bit gap;
      bit withdraw;

      if (reset_low_cycles != 0 || !rst_n) begin
        if (current_segment != null) begin
          if (beat_index != 0) begin
            current_segment.mode = MODE_SUBSET;
            current_segment = null;
          end
        end
        offered_last = 1'b0;
        drive_idle_beat();
        return;
      end

      // A segment starts once the filter words planted for it are written
      if (current_segment == null && send_queue.size() != 0) begin
        if (send_queue[0].barrier < 0) begin
          filter_flush();
          send_queue[0].barrier = ahb_posted;
        end
        if (ahb_finished >= send_queue[0].barrier) begin
          current_segment = send_queue.pop_front();
          beat_index      = 0;
        end
      end
      // Gaps, and a refused beat taken back, as a sender may do
      gap      = random_percent(beat_index == 0 ? gap_percent : gap_percent / 4);
      withdraw = random_percent(withdraw_percent);
      withdraw = withdraw && offered_last;
      offer    = current_segment != null && !gap && !withdraw;
      if (!offer) begin
        offered_last = 1'b0;
        drive_idle_beat();
        return;
      end

      drive_beat(current_segment, beat_index);
      offered_last = !in_ready;
      if (in_ready) begin
        current_segment.beat_cycle.push_back(cycle);
        progress_cycle = cycle;
        if (beat_index == 0) begin
          current_segment.first_cycle = cycle;
          segments[current_segment.id] = current_segment;
        end
        if (beat_index == current_segment.beats() - 1) begin
          current_segment.last_cycle = cycle;
          last_issue_cycles = issue_cycles(current_segment.data.size(), ctrl_anchor_len);
          expect_segment(current_segment);
          current_segment = null;
        end else begin
          beat_index++;
        end
      end
    endfunction

    function void record_cycle();
      bit ready;

      if (previous_waiting && reset_acted && rst_n && reset_low_cycles == 0) begin
        if (!cand_valid) begin
          fail("cand_valid fell before the record was taken");
        end else if (cand_data != previous_data) begin
          fail($sformatf("cand_data changed from %h to %h while waiting", previous_data, cand_data));
        end
      end

      case (ready_mode)
        READY_ALWAYS: ready = 1'b1;
        READY_RANDOM: ready = random_percent(ready_percent);
        READY_NEVER:  ready = 1'b0;
        default: begin
          if (spell_left == 0) begin
            spell_low  = !spell_low;
            if (spell_low) begin
              spell_left = random_range(40, 400);
            end else begin
              spell_left = random_range(1, 60);
            end
          end
          spell_left--;
          ready = !spell_low;
        end
      endcase
      cand_ready = ready;

      if (cand_valid && cand_ready && reset_acted && rst_n && reset_low_cycles == 0 && release_age > 0) begin
        take_record(cand_data);
      end
      previous_waiting = cand_valid && !cand_ready && rst_n && reset_low_cycles == 0;
      previous_data    = cand_data;
    endfunction

    task core_step();
      // Core reset as driven in the previous cycles
      if (!rst_n) begin
        reset_low_cycles++;
        release_age = 0;
      end else begin
        reset_low_cycles = 0;
        if (release_age < 1000000) begin
          release_age++;
        end
      end

      // The reset passes a two-flop synchronizer before it acts
      if (reset_low_cycles == 4) begin
        purge_for_reset();
        reset_acted = 1'b1;
      end
      if (reset_low_cycles >= 4) begin
        if (in_ready) begin
          fail("in_ready is high in core reset");
        end
        if (cand_valid) begin
          fail("cand_valid is high in core reset");
        end
      end
      if (rst_n && !phase_mode) begin
        if (release_age <= SWEEP_CYCLES && in_ready && !ready_after_reset) begin
          fail($sformatf("in_ready is high %0d cycles after reset, during the %0d-cycle sweep",
                         release_age, SWEEP_CYCLES));
          ready_after_reset = 1'b1;
        end
        if (release_age > SWEEP_CYCLES && in_ready) begin
          ready_after_reset = 1'b1;
        end
        if (release_age == SWEEP_CYCLES + 16 && !ready_after_reset) begin
          fail("in_ready is still low 16 cycles after the tail-store sweep");
        end
      end

      if (reset_request > 0) begin
        reset_request--;
        rst_n = 1'b0;
        ready_after_reset = 1'b0;
      end else if (!reset_timed) begin
        rst_n = 1'b1;
      end

      ingress_cycle();
      record_cycle();  endtask

    // ========================================================================
    // Bus-side cycle process
    // ========================================================================

    function void drive_idle_address();
      ahb_hsel   = random32() % 2 == 0;
      ahb_haddr  = random32();
      ahb_htrans = (random32() % 4 == 0) ? 2'b01 : 2'b00;
      ahb_hwrite = random32() % 2 == 0;
      ahb_hsize  = 3'(random32());
      ahb_hburst = 3'(random32());
      ahb_hprot  = 4'(random32());
    endfunction

    function void drive_address(input ahb_transfer transfer);
      ahb_hsel   = transfer.select;
      ahb_haddr  = transfer.address;
      ahb_htrans = transfer.trans;
      ahb_hwrite = transfer.write;
      ahb_hsize  = transfer.size;
      ahb_hburst = 3'(random32());
      ahb_hprot  = 4'(random32());
    endfunction

    function void finish_transfer(input ahb_transfer transfer, input bit error);
      transfer.error = error;
      transfer.rdata = ahb_hrdata;
      transfer.done  = 1'b1;
      ahb_finished++;
      progress_cycle = cycle;
      if (!transfer.select) begin
        return;
      end
      case (transfer.outcome)
        EXPECT_LOCAL: begin
          if (error) begin
            fail($sformatf("ERROR on a %s of offset %h", transfer.write ? "write" : "read",
                           transfer.address[4:0]));
          end else if (transfer.wait_cycles != 0 && !transfer.near_reset) begin
            fail($sformatf("%0d wait states on a local register access to offset %h",
                           transfer.wait_cycles, transfer.address[4:0]));
          end
        end
        EXPECT_COMMAND: begin
          if (error) begin
            fail($sformatf("ERROR on a command write to offset %h data %h", transfer.address[4:0],
                           transfer.wdata));
          end
        end
        EXPECT_ERROR: begin
          if (!error) begin
            fail($sformatf("OKAY on a transfer that must get ERROR: %s offset %h size %0d data %h",
                           transfer.write ? "write" : "read", transfer.address[4:0], transfer.size,
                           transfer.wdata));
          end
        end
        default: begin
        end
      endcase
      if (!error && !transfer.write && transfer.check_read
          && (transfer.rdata & transfer.read_mask) !== (transfer.read_value & transfer.read_mask)) begin
        fail($sformatf("offset %h reads %h, expected %h under mask %h", transfer.address[4:0],
                       transfer.rdata, transfer.read_value, transfer.read_mask));
      end
    endfunction

    function void abort_transfers();
      if (address_phase != null) begin
        address_phase.aborted = 1'b1;
        address_phase.done    = 1'b1;
        ahb_finished++;
        address_phase         = null;
      end
      if (data_phase != null) begin
        data_phase.aborted = 1'b1;
        data_phase.done    = 1'b1;
        ahb_finished++;
        data_phase         = null;
      end
      error_first  = 1'b0;
      other_active = 1'b0;
    endfunction

    function void bus_cycle_step();
      bit bus_ready;
      bit ours;
      bit bus_gap;
      bit taken;

      // Data phase of this cycle
      other_active = 1'b0;
      if (data_phase != null) begin
        other_active = !data_phase.select;
      end
      if (other_active) begin
        other_hreadyout = other_wait_left == 0;
        if (other_wait_left > 0) begin
          other_wait_left--;
        end
      end else begin
        other_hreadyout = 1'b1;
      end
      bus_ready  = other_active ? other_hreadyout : ahb_hreadyout;
      ahb_hready = bus_ready;
      ahb_hwdata = random32();
      ours       = 1'b0;
      if (data_phase != null) begin
        ours = data_phase.select;
        if (data_phase.write) begin
          ahb_hwdata = data_phase.wdata;
        end
      end

      if (ours) begin
        if (ahb_hresp) begin
          if (!ahb_hreadyout) begin
            if (error_first) begin
              fail("ERROR response held for more than one cycle with hreadyout low");
            end
            error_first = 1'b1;
          end else begin
            if (!error_first) begin
              fail("ERROR response without its first cycle");
            end
            finish_transfer(data_phase, 1'b1);
            data_phase  = null;
            error_first = 1'b0;
          end
        end else begin
          if (error_first) begin
            fail("second cycle of an ERROR response missing");
            error_first = 1'b0;
          end
          if (ahb_hreadyout) begin
            finish_transfer(data_phase, 1'b0);
            data_phase = null;
          end else begin
            data_phase.wait_cycles++;
          end
        end
      end else begin
        if (bus_reset_seen && hrelease_age > 0 && (!ahb_hreadyout || ahb_hresp)) begin
          fail($sformatf("slave drives hreadyout %0d hresp %0d with no transfer of its own",
                         ahb_hreadyout, ahb_hresp));
        end
        if (other_active && bus_ready) begin
          data_phase.done = 1'b1;
          ahb_finished++;
          data_phase      = null;
        end
      end

      // Address phase of this cycle
      // The null test stands alone, because Verilator 5.046 drops it from
      // an if and else-if pair that both test it
      bus_gap = random_percent(bus_gap_percent);
      if (address_phase == null) begin
        if (ahb_queue.size() != 0 && !bus_gap) begin
          address_phase = ahb_queue.pop_front();
          address_phase.near_reset = hrelease_age < 8;
          drive_address(address_phase);
        end else begin
          drive_idle_address();
        end
      end
      if (address_phase != null) begin
        taken = bus_ready;
      end else begin
        taken = 1'b0;
      end
      if (taken) begin
        data_phase    = address_phase;
        address_phase = null;
        if (!data_phase.select) begin
          other_wait_left = random_range(0, 3);
        end
      end
    endfunction

    task bus_step();
      if (!hresetn) begin
        hreset_low_cycles++;
        hrelease_age = 0;
      end else begin
        hreset_low_cycles = 0;
        if (hrelease_age < 1000000) begin
          hrelease_age++;
        end
      end

      // The slave's reset passes a two-flop synchronizer
      if (hreset_low_cycles >= 3) begin
        bus_reset_seen = 1'b1;
        if (!ahb_hreadyout || ahb_hresp) begin
          fail($sformatf("hreadyout %0d hresp %0d in AHB reset", ahb_hreadyout, ahb_hresp));
        end
      end

      if (hreset_request > 0) begin
        hreset_request--;
        hresetn = 1'b0;
      end else if (!hreset_timed) begin
        hresetn = 1'b1;
      end

      // The master's outputs change at hclk edges. Those launched at the
      // edge before a timed fall of hresetn stand until the next edge, so a
      // data phase keeps its write data through the cycle in which the
      // reset falls.
      if (!hresetn && !(hreset_timed && hreset_fall_time > bus_edge_time)) begin
        abort_transfers();
        drive_idle_address();
        ahb_hwdata = random32();
        ahb_hready = ahb_hreadyout;
      end else begin
        bus_cycle_step();
      end
    endtask

    // ========================================================================
    // AHB tasks
    // ========================================================================

    task wait_cycles(input int count);
      repeat (count) @(negedge core_tick);
    endtask

    task wait_bus_cycles(input int count);
      repeat (count) @(negedge bus_tick);
    endtask

    task wait_transfer(input ahb_transfer transfer);
      int waited;
      waited = 0;
      while (!transfer.done) begin
        @(negedge bus_tick);
        waited++;
        if (waited > 40000) begin
          fail($sformatf("AHB transfer to offset %h did not end in 40000 cycles", transfer.address[4:0]));
          break;
        end
      end
    endtask

    function ahb_transfer make_transfer(input bit write, input logic [4:0] offset,
                                        input logic [31:0] wdata, input int outcome);
      ahb_transfer transfer;
      transfer         = new();
      transfer.write   = write;
      // Address bits [31:5] are ignored by the slave
      transfer.address = {27'(random32()), offset};
      transfer.wdata   = wdata;
      transfer.outcome = outcome;
      transfer.trans   = random_percent(25) ? 2'b11 : 2'b10;
      return transfer;
    endfunction

    function ahb_transfer post(input ahb_transfer transfer);
      ahb_queue.push_back(transfer);
      ahb_posted++;
      return transfer;
    endfunction

    task bus_write(input logic [4:0] offset, input logic [31:0] wdata, input int outcome,
                   output ahb_transfer transfer);
      transfer = post(make_transfer(1'b1, offset, wdata, outcome));
      wait_transfer(transfer);
    endtask

    task bus_read(input logic [4:0] offset, output logic [31:0] value);
      ahb_transfer transfer;
      transfer = post(make_transfer(1'b0, offset, '0, EXPECT_LOCAL));
      wait_transfer(transfer);
      value = transfer.rdata;
    endtask

    function void bus_check(input logic [4:0] offset, input logic [31:0] expected, input logic [31:0] mask);
      ahb_transfer transfer;
      transfer            = make_transfer(1'b0, offset, '0, EXPECT_LOCAL);
      transfer.check_read = 1'b1;
      transfer.read_value = expected;
      transfer.read_mask  = mask;
      void'(post(transfer));
    endfunction

    function logic [31:0] fcmd_word(input int op, input int bank, input int row,
                                    input int lane, input int counter);
      logic [31:0] word;
      word        = '0;
      word[6:0]   = 7'(row);
      word[11:8]  = 4'(bank);
      word[13:12] = 2'(lane);
      word[17:16] = 2'(counter);
      word[26:24] = 3'(op);
      return word;
    endfunction

    localparam logic [31:0] FCMD_MASK = 32'h0703_3F7F;
    localparam logic [31:0] CTRL_MASK = 32'h0000_010F;

    task command(input logic [31:0] word, output ahb_transfer transfer);
      bus_write(REG_FCMD, word, EXPECT_COMMAND, transfer);
      if (!transfer.error && !transfer.aborted) begin
        fcmd_model = word;
      end
    endtask

    task bus_sync();
      int waited;
      waited = 0;
      while (ahb_finished < ahb_posted) begin
        @(negedge bus_tick);
        waited++;
        if (waited > 200000) begin
          fail($sformatf("%0d AHB transfers did not end", ahb_posted - ahb_finished));
          break;
        end
      end
    endtask

    // Filter write to all lanes, the three transfers back to back
    function void filter_write(input int bank, input int row, input logic [63:0] word);
      void'(post(make_transfer(1'b1, REG_FDATA_LO, word[31:0], EXPECT_LOCAL)));
      void'(post(make_transfer(1'b1, REG_FDATA_HI, word[63:32], EXPECT_LOCAL)));
      // Lane and counter fields do not matter to a filter write
      fcmd_model = fcmd_word(OP_FILTER_WRITE, bank, row, random_range(0, 3), random_range(0, 3));
      void'(post(make_transfer(1'b1, REG_FCMD, fcmd_model, EXPECT_COMMAND)));
      fdata_lo_model          = word[31:0];
      fdata_hi_model          = word[63:32];
      filter_model[bank][row] = word;
      filter_dirty[bank][row] = 1'b0;
    endfunction

    task filter_read(input int lane, input int bank, input int row, output logic [63:0] word);
      ahb_transfer transfer;
      logic [31:0] low;
      logic [31:0] high;
      command(fcmd_word(OP_FILTER_READ, bank, row, lane, random_range(0, 3)), transfer);
      bus_read(REG_RDATA_LO, low);
      bus_read(REG_RDATA_HI, high);
      word = {high, low};
    endtask

    // Read-back of every lane's copy, checked as each read ends
    function void filter_check(input int bank, input int row);
      for (int lane = 0; lane < 4; lane++) begin
        fcmd_model = fcmd_word(OP_FILTER_READ, bank, row, lane, random_range(0, 3));
        void'(post(make_transfer(1'b1, REG_FCMD, fcmd_model, EXPECT_COMMAND)));
        bus_check(REG_RDATA_LO, filter_model[bank][row][31:0], '1);
        bus_check(REG_RDATA_HI, filter_model[bank][row][63:32], '1);
      end
    endfunction

    function void filter_clear();
      fcmd_model = fcmd_word(OP_CLEAR, random_range(0, 15), random_range(0, 127), random_range(0, 3),
                             random_range(0, 3));
      void'(post(make_transfer(1'b1, REG_FCMD, fcmd_model, EXPECT_COMMAND)));
      foreach (filter_model[bank, row]) begin
        filter_model[bank][row] = '0;
        filter_dirty[bank][row] = 1'b0;
      end
    endfunction

    function void filter_flush();
      foreach (filter_dirty[bank, row]) begin
        if (filter_dirty[bank][row]) begin
          filter_write(bank, row, filter_model[bank][row]);
        end
      end
    endfunction

    function void plant(input logic [63:0] window);
      logic [31:0] hash;
      int          bank;
      int          row;
      hash = window_hash(window);
      bank = int'(hash_bank(hash));
      row  = int'(hash_word(hash));
      filter_model[bank][row] = filter_model[bank][row] | hash_bits(hash);
      filter_dirty[bank][row] = 1'b1;
    endfunction

    task counter_read(input int lane, input int counter, output logic [31:0] value);
      ahb_transfer transfer;
      command(fcmd_word(OP_COUNTER_READ, random_range(0, 15), random_range(0, 127), lane, counter),
              transfer);
      bus_read(REG_RDATA_LO, value);
      bus_check(REG_RDATA_HI, 32'd0, '1);
    endtask

    task set_ctrl(input int anchor_len, input bit enable);
      ahb_transfer transfer;
      logic [31:0] word;
      word      = '0;
      word[3:0] = 4'(anchor_len);
      word[8]   = enable;
      bus_write(REG_CTRL, word, EXPECT_COMMAND, transfer);
      if (!transfer.error && !transfer.aborted) begin
        ctrl_anchor_len = anchor_len;
        ctrl_enable     = enable;
      end
      bus_check(REG_CTRL, {23'd0, ctrl_enable, 4'd0, 4'(ctrl_anchor_len)}, CTRL_MASK);
    endtask

    // Take the counters as they stand after an event of uncertain timing
    task resync_counters();
      read_all_counters();
      model_windows     = counter_sum(COUNTER_WINDOWS);
      model_active_base = counter_sum(COUNTER_ACTIVE) - counter_sum(COUNTER_STALLS);
      for (int lane = 0; lane < 4; lane++) begin
        lane_records[lane] = counter_values[lane][COUNTER_CANDIDATES];
      end
    endtask

    // All sixteen counters against the bench's copies
    // Counter readings are summed after all reads, because Verilator 5.046
    // folds a sum that starts from a constant and grows across a wait back
    // to its start value
    logic [31:0] counter_values [4][4];

    function longint counter_sum(input int counter);
      longint sum;
      sum = 0;
      for (int lane = 0; lane < 4; lane++) begin
        sum += counter_values[lane][counter];
      end
      return sum;
    endfunction

    task read_all_counters();
      for (int lane = 0; lane < 4; lane++) begin
        for (int counter = 0; counter < 4; counter++) begin
          counter_read(lane, counter, counter_values[lane][counter]);
        end
      end
    endtask

    task check_counters(input bit active_exact);
      longint windows;
      longint stalls;
      longint active;

      read_all_counters();
      windows = counter_sum(COUNTER_WINDOWS);
      stalls  = counter_sum(COUNTER_STALLS);
      active  = counter_sum(COUNTER_ACTIVE);
      for (int lane = 0; lane < 4; lane++) begin
        if (counter_values[lane][COUNTER_CANDIDATES] !== 32'(lane_records[lane])) begin
          fail($sformatf("lane %0d CANDIDATES counter %0d, records from the lane %0d",
                         lane, counter_values[lane][COUNTER_CANDIDATES], lane_records[lane]));
        end
      end
      if (windows != model_windows) begin
        fail($sformatf("WINDOWS counters add to %0d, expected %0d", windows, model_windows));
      end
      if (active_exact && active != model_active_base + stalls) begin
        fail($sformatf("ACTIVE counters add to %0d, expected %0d issue cycles and %0d stall cycles",
                       active, model_active_base, stalls));
      end
      if (!active_exact && active < model_active_base + stalls) begin
        fail($sformatf("ACTIVE counters add to %0d, below %0d issue cycles and %0d stall cycles",
                       active, model_active_base, stalls));
      end
    endtask

    // ========================================================================
    // Traffic tasks
    // ========================================================================

    // Flows with running sequence numbers, so that segments splice
    logic [31:0] flow_next_seq [4096];
    bit          flow_started  [4096];
    int          next_fresh_flow = 0;

    // A flow not used before in the run
    function int fresh_flow();
      next_fresh_flow = (next_fresh_flow + 397) % 4096;
      return 4095 - next_fresh_flow;
    endfunction

    function hpf_segment new_segment(input int length, input int flow);
      hpf_segment segment;
      segment      = new(next_segment_id);
      next_segment_id++;
      segment.flow = 12'(flow);
      if (!flow_started[flow]) begin
        flow_next_seq[flow] = random32();
        flow_started[flow]  = 1'b1;
      end
      segment.seq  = flow_next_seq[flow];
      segment.data = random_bytes(length);
      flow_next_seq[flow] = flow_next_seq[flow] + 32'(length);
      return segment;
    endfunction

    function void end_flow(input hpf_segment segment);
      segment.fin = 1'b1;
      flow_started[int'(segment.flow)] = 1'b0;
    endfunction

    // Windows of a segment as the reference will splice it, for planting
    function void planned_windows(input hpf_segment segment, input int anchor_len,
                                  output window_t windows[$]);
      byte_queue_t tail;
      int          flow;
      flow = int'(segment.flow);
      tail = {};
      if (tail_valid[flow] && tail_seq[flow] == segment.seq[15:0]) begin
        tail = tail_bytes(flow);
      end
      segment_windows(tail, segment.data, anchor_len, segment.seq, windows);
    endfunction

    function void plant_random(input hpf_segment segment, input int count);
      byte_queue_t tail;
      window_t     windows[$];
      segment_windows(tail, segment.data, ctrl_anchor_len, segment.seq, windows);
      if (windows.size() == 0) begin
        return;
      end
      for (int i = 0; i < count; i++) begin
        plant(windows[random_range(0, windows.size() - 1)].bytes);
      end
    endfunction

    function void plant_last(input hpf_segment segment, input int count);
      byte_queue_t tail;
      window_t     windows[$];
      segment_windows(tail, segment.data, ctrl_anchor_len, segment.seq, windows);
      for (int i = 0; i < count && i < windows.size(); i++) begin
        plant(windows[windows.size() - 1 - i].bytes);
      end
    endfunction

    // Windows that span the boundary between a flow's tail and its next segment
    function void plant_boundary(input byte_queue_t tail, input hpf_segment segment,
                                 input int anchor_len);
      byte_queue_t stream;
      logic [63:0] window;
      stream = tail;
      foreach (segment.data[i]) begin
        stream.push_back(segment.data[i]);
      end
      for (int p = 0; p < tail.size(); p++) begin
        if (p + anchor_len <= stream.size() && p >= tail.size() - (anchor_len - 1)) begin
          window = '0;
          for (int i = 0; i < anchor_len; i++) begin
            window[8*i +: 8] = stream[p + i];
          end
          plant(window);
        end
      end
    endfunction

    // A run that makes no progress for 6,000 cycles has hung: no beat, record or
    // command has ended in that time, which covers the 2,048-cycle sweep
    task wait_idle();
      progress_cycle = cycle;
      while (send_queue.size() != 0 || current_segment != null || outstanding_exact > 0) begin
        @(negedge core_tick);
        if (cycle - progress_cycle > 6000) begin
          fail($sformatf("block did not drain: %0d segments queued, %0d records outstanding",
                         send_queue.size(), outstanding_exact));
          report_missing();
          return;
        end
      end
      wait_cycles(4 * last_issue_cycles + 80);
    endtask

    function void report_missing();
      int shown;
      shown = 0;
      foreach (expected_count[record]) begin
        if (expected_count[record] != 0 && segments[expected_owner[record]].mode != MODE_SUBSET
            && shown < 8) begin
          $display("  missing record %h of segment %0d", record, expected_owner[record]);
          shown++;
        end
      end
    endfunction

    // A segment caught by an event of uncertain timing gives all its records or none
    function void make_uncertain(input hpf_segment segment);
      if (segment.mode == MODE_EXACT && segment.last_cycle >= 0) begin
        outstanding_exact -= segment.expected - segment.received;
      end
      segment.mode = MODE_ALL_OR_NONE;
    endfunction

    function void settle_uncertain();
      foreach (segments[id]) begin
        if (segments[id].mode == MODE_ALL_OR_NONE) begin
          if (segments[id].received != 0 && segments[id].received != segments[id].expected) begin
            fail($sformatf("segment %0d gave %0d of its %0d records", id, segments[id].received,
                           segments[id].expected));
          end
          segments[id].mode = MODE_SUBSET;
        end
      end
    endfunction

    function void check_exact_segments();
      foreach (segments[id]) begin
        if (segments[id].mode == MODE_EXACT && segments[id].received != segments[id].expected) begin
          fail($sformatf("segment %0d gave %0d records, expected %0d", id, segments[id].received,
                         segments[id].expected));
        end
      end
    endfunction

    // Segment whose windows never share a bank within one issue cycle
    function hpf_segment conflict_free_segment(input int length, input int flow);
      hpf_segment  segment;
      byte_queue_t stream;
      int          anchor_len;
      int          tail_len;
      int          first;
      int          p;
      int          group;
      logic [63:0] window;
      logic [3:0]  bank;
      logic [15:0] used [int];
      byte unsigned value;

      segment    = new_segment(0, flow);
      flow_next_seq[flow] = segment.seq + 32'(length);
      anchor_len = ctrl_anchor_len;
      stream     = {};
      if (tail_valid[flow] && tail_seq[flow] == segment.seq[15:0]) begin
        stream = tail_bytes(flow);
      end
      tail_len = stream.size();
      first    = tail_len - (anchor_len - 1);
      if (first < 0) begin
        first = 0;
      end
      for (int j = 0; j < length; j++) begin
        p = tail_len + j - anchor_len + 1;
        value = 8'(random32());
        if (p >= first) begin
          group = (p < tail_len) ? -1 : (p - tail_len) / 8;
          if (!used.exists(group)) begin
            used[group] = '0;
          end
          for (int attempt = 0; attempt < 256; attempt++) begin
            value  = 8'(random32());
            window = '0;
            for (int i = 0; i < anchor_len - 1; i++) begin
              window[8*i +: 8] = stream[p + i];
            end
            window[8 * (anchor_len - 1) +: 8] = value;
            bank = hash_bank(window_hash(window));
            if (!used[group][bank]) begin
              break;
            end
          end
          used[group][bank] = 1'b1;
        end
        stream.push_back(value);
        segment.data.push_back(value);
      end
      return segment;
    endfunction

    // Eight bytes whose window at anchor length 8 looks up one bank
    function logic [63:0] bank_window(input int bank);
      logic [63:0] window;
      do begin
        window = random64();
      end while (hash_bank(window_hash(window)) != 4'(bank));
      return window;
    endfunction

    // Byte whose window of eight copies looks up one bank
    function byte unsigned bank_byte(input int bank);
      byte unsigned values[$];
      for (int value = 0; value < 256; value++) begin
        if (hash_bank(window_hash({8{8'(value)}})) == 4'(bank)) begin
          values.push_back(8'(value));
        end
      end
      if (values.size() == 0) begin
        fail($sformatf("no byte value repeated eight times looks up bank %0d", bank));
        return 8'd0;
      end
      return values[random_range(0, values.size() - 1)];
    endfunction

    // Empty segment of a flow not used before, with a new sequence number
    // so that a tail left by an earlier segment of the flow is not spliced
    function hpf_segment fresh_segment();
      int flow;
      flow = fresh_flow();
      flow_started[flow] = 1'b0;
      return new_segment(0, flow);
    endfunction

    // Segment of whole windows, one after another, in a flow not used before
    function hpf_segment window_segment(input logic [63:0] windows[$]);
      hpf_segment segment;
      segment = fresh_segment();
      foreach (windows[w]) begin
        for (int i = 0; i < 8; i++) begin
          segment.data.push_back(windows[w][8*i +: 8]);
        end
      end
      flow_next_seq[int'(segment.flow)] = segment.seq + 32'(segment.data.size());
      return segment;
    endfunction

    function int hit_count(input hpf_segment segment);
      window_t     windows[$];
      logic [31:0] hash;
      int          count;
      planned_windows(segment, ctrl_anchor_len, windows);
      count = 0;
      foreach (windows[i]) begin
        hash = window_hash(windows[i].bytes);
        if (bloom_hit(filter_model[hash_bank(hash)][hash_word(hash)], hash)) begin
          count++;
        end
      end
      return count;
    endfunction

    // ========================================================================
    // Reference self-checks
    // ========================================================================

    task check_reference();
      logic [95:0] vectors [0:255];
      int          file;
      int          count;

      if (crc32c_string("123456789") !== CRC_CHECK) begin
        fail($sformatf("bench CRC-32C check value %h, expected %h", crc32c_string("123456789"), CRC_CHECK));
      end
      file = $fopen(HASH_VECTORS, "r");
      if (file == 0) begin
        fail({"hash vector table missing: ", HASH_VECTORS});
        return;
      end
      $fclose(file);
      foreach (vectors[i]) begin
        vectors[i] = {96{1'b1}};
      end
      $readmemh(HASH_VECTORS, vectors);
      count = 0;
      foreach (vectors[i]) begin
        if (vectors[i] !== {96{1'b1}}) begin
          count++;
          if (window_hash(vectors[i][95:32]) !== vectors[i][31:0]) begin
            fail($sformatf("bench CRC of window %h is %h, table gives %h",
                           vectors[i][95:32], window_hash(vectors[i][95:32]), vectors[i][31:0]));
          end
        end
      end
      if (count < 16) begin
        fail($sformatf("hash vector table gave %0d vectors", count));
      end
    endtask

    // ========================================================================
    // Start-up
    // ========================================================================

    task wait_ingress_ready();
      int waited;
      waited = 0;
      while (!in_ready) begin
        @(negedge core_tick);
        waited++;
        if (waited > SWEEP_CYCLES + 100) begin
          fail("in_ready did not rise after the tail-store sweep");
          return;
        end
      end
    endtask

    task start_block();
      ready_mode     = READY_ALWAYS;
      reset_request  = 6;
      hreset_request = 6;
      wait_bus_cycles(8);
      invalidate_tails();
      ctrl_anchor_len = 8;
      ctrl_enable     = 1'b0;
      fdata_lo_model  = '0;
      fdata_hi_model  = '0;
      fcmd_model      = '0;
      wait_ingress_ready();
      check_reset_values();
      filter_clear();
    endtask

    // Register values after reset
    task check_reset_values();
      bus_check(REG_CTRL,     32'h0000_0008, CTRL_MASK);
      bus_check(REG_STATUS,   32'h0000_0000, 32'h3);
      bus_check(REG_FDATA_LO, 32'h0000_0000, '1);
      bus_check(REG_FDATA_HI, 32'h0000_0000, '1);
      bus_check(REG_FCMD,     32'h0000_0000, FCMD_MASK);
      bus_check(REG_RDATA_LO, 32'h0000_0000, '1);
      bus_check(REG_RDATA_HI, 32'h0000_0000, '1);
    endtask

    // ========================================================================
    // Test sequences
    // ========================================================================

    // Lane latency on an idle block, from the top's ports
    task measure_idle_latency(input bit exact, output int latency);
      hpf_segment  segment;
      hpf_segment  lead;
      window_t     windows[$];
      int          flow;
      int          choice;
      int          spliced_count;
      logic [31:0] base_seq;

      wait_idle();
      latency_values  = {};
      measure_latency = 1'b1;
      for (int n = 0; n < 6; n++) begin
        flow = fresh_flow();
        if (n % 2 == 1) begin
          // A leading segment gives the flow a tail
          lead = new_segment(random_range(8, 40), flow);
          send(lead);
          wait_idle();
        end
        if (!flow_started[flow]) begin
          flow_next_seq[flow] = random32();
          flow_started[flow]  = 1'b1;
        end
        base_seq = flow_next_seq[flow];
        do begin
          flow_next_seq[flow] = base_seq;
          segment = conflict_free_segment(random_range(24, 96), flow);
          planned_windows(segment, ctrl_anchor_len, windows);
          spliced_count = 0;
          foreach (windows[i]) begin
            spliced_count += windows[i].spliced;
          end
          if (n % 2 == 1 && spliced_count > 0) begin
            choice = random_range(0, spliced_count - 1);
          end else begin
            choice = random_range(windows.size() / 2, windows.size() - 1);
          end
          plant(windows[choice].bytes);
        end while (hit_count(segment) != 1);
        filter_flush();
        send(segment);
        wait_idle();
      end
      measure_latency = 1'b0;

      // Each value is port to port less A, D, B, one and the window's group
      latency = -1;
      foreach (latency_values[i]) begin
        if (latency < 0) begin
          latency = latency_values[i];
        end else if (latency_values[i] != latency) begin
          fail($sformatf("idle-block lane latency %0d differs from %0d", latency_values[i], latency));
        end
      end
      if (latency_values.size() != 6) begin
        fail($sformatf("latency run gave %0d records, expected 6", latency_values.size()));
      end
      if (latency > LATENCY_LIMIT) begin
        fail($sformatf("lane latency %0d cycles, limit %0d", latency, LATENCY_LIMIT));
      end
      // Through the ports only the sum D + 1 + LAT is seen
      if (exact && latency != ISSUE_LATENCY) begin
        fail($sformatf("group-0 record %0d cycles after the last beat, specification gives %0d (A %0d, D %0d, LAT %0d, B %0d)",
                       latency + FIXED_DELAY, ISSUE_LATENCY + FIXED_DELAY, INGRESS_DELAY, SPLICE_DELAY,
                       ISSUE_LATENCY, MERGE_DELAY));
      end
    endtask

    function void send(input hpf_segment segment);
      segment.barrier = -1;
      send_queue.push_back(segment);
    endfunction

    // Segments of one length offered back to back, with the bytes carried
    task stream_segments(input int length, input int count, input int flows,
                         input int plants, output int bytes_per_kcycle);
      hpf_segment batch[$];
      hpf_segment segment;
      int         flow_base;
      longint     bytes;
      int         measure_from;
      bit         planted;

      flow_base = random_range(0, 4095 - flows);
      for (int n = 0; n < count; n++) begin
        segment = new_segment(length, flow_base + random_range(0, flows - 1));
        if (random_percent(3)) begin
          end_flow(segment);
        end
        planted = random_percent(plants);
        if (planted) begin
          plant_random(segment, 1);
        end
        batch.push_back(segment);
      end
      filter_flush();
      wait_idle();

      gap_percent      = 0;
      withdraw_percent = 0;
      foreach (batch[i]) begin
        send(batch[i]);
      end
      wait_idle();

      // Steady state, from the first beat of the segment a quarter in to the last beat
      measure_from = count / 4;
      bytes        = 0;
      for (int n = measure_from; n < count; n++) begin
        bytes += batch[n].data.size();
      end
      bytes_per_kcycle = int'(bytes * 1000 / (batch[count - 1].last_cycle - batch[measure_from].first_cycle + 1));
    endtask

    task test_workload();
      int          latency;
      int          bytes_per_kcycle;
      logic [31:0] stalls_before [4];
      logic [31:0] active_before [4];
      logic [31:0] value;
      real         worst;
      real         ratio;

      start_block();
      set_ctrl(8, 1'b1);
      measure_idle_latency(1'b0, latency);
      $display("FIGURE lane_latency_cycles %0d", latency);

      for (int lane = 0; lane < 4; lane++) begin
        counter_read(lane, COUNTER_STALLS, stalls_before[lane]);
        counter_read(lane, COUNTER_ACTIVE, active_before[lane]);
      end
      stream_segments(128, 640, 512, 40, bytes_per_kcycle);
      $display("FIGURE bytes_per_kcycle %0d", bytes_per_kcycle);
      if (bytes_per_kcycle < LINE_RATE) begin
        fail($sformatf("%0d bytes per 1,000 cycles on 128-byte segments, line rate %0d",
                       bytes_per_kcycle, LINE_RATE));
      end

      worst = 0.0;
      for (int lane = 0; lane < 4; lane++) begin
        logic [31:0] stalls;
        counter_read(lane, COUNTER_STALLS, stalls);
        counter_read(lane, COUNTER_ACTIVE, value);
        ratio = 1000.0 * real'(stalls - stalls_before[lane]) / real'(value - active_before[lane]);
        $display("lane %0d: %0d stall cycles in %0d active cycles", lane, stalls - stalls_before[lane],
                 value - active_before[lane]);
        if (ratio > worst) begin
          worst = ratio;
        end
      end
      $display("FIGURE conflict_stalls_per_kcycle %0.1f", worst);
      check_exact_segments();
      check_counters(1'b1);
    endtask

    // The specification's A, D, LAT and B, through the ports of an idle block
    task test_latency();
      int latency;
      start_block();
      set_ctrl(8, 1'b1);
      measure_idle_latency(1'b1, latency);
      $display("idle-block lane latency %0d cycles from issue", latency);
      check_counters(1'b1);

      // Segments of one repeated byte, one at a time, which the round robin
      // sends to each lane in turn. All their windows look up one bank. 47 bytes give 40 windows at
      // anchor length 8, so the last group holds eight windows, more than a
      // bank queue, and waits at the crossbar with no group behind it.
      // ACTIVE counts the issue and stall cycles and no other cycle.
      for (int n = 0; n < 4; n++) begin
        send(repeat_segment(bank_byte(random_range(0, 15)), 47));
        wait_idle();
      end
      check_counters(1'b1);
    endtask

    task test_lengths();
      int lengths[8] = '{1, 7, 32, 128, 129, 132, 136, 2048};
      int counts[8]  = '{40, 40, 60, 120, 120, 120, 120, 40};
      int bytes_per_kcycle;

      start_block();
      foreach (lengths[k]) begin
        for (int anchor = 4; anchor <= 8; anchor += 4) begin
          set_ctrl(anchor, 1'b1);
          stream_segments(lengths[k], counts[k], lengths[k] < 128 ? 8 : 64, 25, bytes_per_kcycle);
          $display("length %0d anchor %0d: %0d bytes per 1,000 cycles", lengths[k], anchor, bytes_per_kcycle);
          if (lengths[k] >= 128 && bytes_per_kcycle < LINE_RATE) begin
            fail($sformatf("%0d bytes per 1,000 cycles on %0d-byte segments at anchor length %0d, line rate %0d",
                           bytes_per_kcycle, lengths[k], anchor, LINE_RATE));
          end
        end
      end
      check_exact_segments();
      check_counters(1'b0);
    endtask

    task test_splice();
      hpf_segment  first_segment;
      hpf_segment  second_segment;
      hpf_segment  segment;
      hpf_segment  batch[$];
      byte_queue_t tail;
      byte_queue_t empty_tail;
      int          flow;
      int          other;

      start_block();
      for (int anchor = 4; anchor <= 8; anchor++) begin
        set_ctrl(anchor, 1'b1);
        gap_percent      = 30;
        withdraw_percent = 30;

        // Anchors across boundaries, spliced, with sequence mismatch, above bit 15 and after fin
        for (int n = 0; n < 24; n++) begin
          flow           = fresh_flow();
          first_segment  = new_segment(random_range(1, 100), flow);
          second_segment = new_segment(random_range(1, 100), flow);
          case (n % 4)
            1: second_segment.seq = second_segment.seq + 32'(random_range(1, 9));
            2: second_segment.seq = second_segment.seq + 32'h0001_0000 * 32'(random_range(1, 60000));
            3: end_flow(first_segment);
            default: begin
            end
          endcase
          empty_tail = {};
          plant_boundary(next_tail(empty_tail, first_segment.data), second_segment, anchor);
          plant_last(first_segment, 1);
          filter_flush();
          send(first_segment);
          send(second_segment);
          if (n % 3 == 0) begin
            wait_idle();
          end
        end
        wait_idle();

        // One-beat segments of one flow back to back
        gap_percent      = 0;
        withdraw_percent = 0;
        flow = fresh_flow();
        tail = {};
        for (int n = 0; n < 12; n++) begin
          segment = new_segment(random_range(1, 9), flow);
          plant_random(segment, 1);
          plant_boundary(tail, segment, anchor);
          tail = next_tail(tail, segment.data);
          send(segment);
        end
        filter_flush();
        wait_idle();

        // Two flows of one tail-store pair, then of both pairs, alternating
        flow  = 2 * random_range(0, 2047);
        other = (flow + 2 * random_range(1, 2000)) % 4096;
        for (int round = 0; round < 2; round++) begin
          for (int n = 0; n < 16; n++) begin
            segment = new_segment(random_range(1, 12), n % 2 == 0 ? flow : other);
            plant_random(segment, 2);
            send(segment);
          end
          other = other ^ 1;
        end
        filter_flush();
        wait_idle();

        // Segments shorter than the anchor, spliced one to the next
        flow = fresh_flow();
        tail = {};
        for (int n = 0; n < 30; n++) begin
          segment = new_segment(random_range(1, anchor - 1), flow);
          plant_boundary(tail, segment, anchor);
          tail = next_tail(tail, segment.data);
          send(segment);
        end
        filter_flush();
        wait_idle();
      end

      // Four-beat segments of one flow offered in every cycle. Each first
      // beat waits 4 cycles at the head for its flow's write-back, while
      // the skid buffer fills with it and the second beat. in_ready, which
      // leaves room for the beat in the port register and one more, rises
      // in the cycle after the first beat leaves the head, so the third and
      // fourth beats follow the first two without a gap. The last beats are
      // therefore accepted 8 cycles apart: 4 beats and the 4-cycle wait.
      set_ctrl(8, 1'b1);
      gap_percent      = 0;
      withdraw_percent = 0;
      flow  = fresh_flow();
      batch = {};
      for (int n = 0; n < 8; n++) begin
        segment = new_segment(128, flow);
        plant_random(segment, 1);
        batch.push_back(segment);
      end
      filter_flush();
      bus_sync();
      foreach (batch[i]) begin
        send(batch[i]);
      end
      wait_idle();
      for (int n = 1; n < 8; n++) begin
        if (batch[n].last_cycle - batch[n - 1].last_cycle != 8) begin
          fail($sformatf("last beats of four-beat segments of one flow accepted %0d cycles apart, expected 8",
                         batch[n].last_cycle - batch[n - 1].last_cycle));
        end
      end
      check_exact_segments();
      check_counters(1'b0);
    endtask

    task test_backpressure();
      hpf_segment  segment;
      hpf_segment  hot_batch[$];
      hpf_segment  held_batch[$];
      byte unsigned value;
      logic [63:0] window;
      logic [63:0] held_windows[$];

      start_block();
      set_ctrl(8, 1'b1);
      value  = 8'(random32());
      window = {8{value}};
      plant(window);
      filter_flush();

      // Every window hits one bank, records held back in long spells
      ready_mode = READY_SPELLS;
      for (int n = 0; n < 12; n++) begin
        segment = new_segment(0, random_range(0, 4095));
        for (int i = 0, length = random_range(16, 200); i < length; i++) begin
          segment.data.push_back(random_percent(95) ? value : 8'(random32()));
        end
        flow_next_seq[int'(segment.flow)] = segment.seq + 32'(segment.data.size());
        send(segment);
      end
      wait_idle();

      // Sparse hits behind random back-pressure, with gaps and withdrawn beats
      ready_mode       = READY_RANDOM;
      ready_percent    = 25;
      gap_percent      = 20;
      withdraw_percent = 50;
      for (int n = 0; n < 60; n++) begin
        segment = new_segment(random_range(1, 300), random_range(0, 63));
        plant_random(segment, random_range(0, 4));
        send(segment);
      end
      filter_flush();
      wait_idle();

      // A record held for a long time
      ready_mode = READY_NEVER;
      segment = new_segment(0, 100);
      for (int i = 0; i < 64; i++) begin
        segment.data.push_back(value);
      end
      flow_next_seq[100] = segment.seq + 64;
      send(segment);
      wait_cycles(2000);
      ready_mode = READY_ALWAYS;
      wait_idle();

      // Each bank hot in turn. All windows of a segment of one repeated byte
      // look up one bank and hit, so its hit buffer fills and empties while
      // more probes of that bank are read. Eight segments a bank spread it
      // over the lanes, and records are taken in half the cycles.
      ready_mode    = READY_RANDOM;
      ready_percent = 50;
      for (int bank = 0; bank < 16; bank++) begin
        value = bank_byte(bank);
        plant({8{value}});
        for (int n = 0; n < 8; n++) begin
          segment = fresh_segment();
          for (int i = 0; i < 40; i++) begin
            segment.data.push_back(value);
          end
          flow_next_seq[int'(segment.flow)] = segment.seq + 32'(segment.data.size());
          hot_batch.push_back(segment);
        end
      end
      filter_flush();
      foreach (hot_batch[i]) begin
        send(hot_batch[i]);
      end
      wait_idle();
      ready_mode = READY_ALWAYS;

      // Table entries held by records behind cand_ready low, in every lane.
      // Forty segments of fresh flows, so with no tail and no splice window,
      // give each lane ten when they are spread evenly. Each of the first four
      // has twelve hits, one a bank, and fills a lane's candidate FIFO and
      // merge buffer. Each of the 36 after them has one hit, in its last
      // window, and the four of a round share a bank, another for each round.
      // A hit buffer then holds two waiting hits at most, so no bank stops.
      // Each segment then starts issue while those before it in its lane still
      // have records to make, and every record must carry its own segment's
      // flow and sequence number.
      ready_mode   = READY_NEVER;
      held_windows = {};
      for (int bank = 0; bank < 12; bank++) begin
        held_windows.push_back(bank_window(bank));
        plant(held_windows[bank]);
      end
      for (int lane = 0; lane < 4; lane++) begin
        held_batch.push_back(window_segment(held_windows));
      end
      for (int n = 0; n < 36; n++) begin
        held_windows = {random64(), bank_window((12 + n / 4) % 16)};
        plant(held_windows[1]);
        held_batch.push_back(window_segment(held_windows));
      end
      filter_flush();
      foreach (held_batch[i]) begin
        send(held_batch[i]);
      end
      for (int waited = 0; waited < 4000; waited++) begin
        if (send_queue.size() == 0 && current_segment == null) begin
          break;
        end
        @(negedge core_tick);
      end
      wait_cycles(100);
      ready_mode = READY_ALWAYS;
      wait_idle();
      check_exact_segments();
      check_counters(1'b0);
    endtask

    task test_config();
      ahb_transfer transfer;
      ahb_transfer held;
      ahb_transfer batch[$];
      hpf_segment  segment;
      logic [31:0] value;
      logic [63:0] word;
      logic [63:0] target_window [12];
      bit          target_found [12];
      int          banks[4] = '{0, 5, 10, 15};
      int          rows[3]  = '{0, 64, 127};
      int          found;
      int          index;
      logic [31:0] hash;
      int          bad_lengths[11] = '{0, 1, 2, 3, 9, 10, 11, 12, 13, 14, 15};

      start_block();

      // Local registers
      for (int n = 0; n < 8; n++) begin
        value = random32();
        bus_write(REG_FDATA_LO, value, EXPECT_LOCAL, transfer);
        bus_check(REG_FDATA_LO, value, '1);
        fdata_lo_model = value;
        value = random32();
        bus_write(REG_FDATA_HI, value, EXPECT_LOCAL, transfer);
        bus_check(REG_FDATA_HI, value, '1);
        fdata_hi_model = value;
      end

      // A read in the data phase that follows a write of the same register,
      // before the write has reached the register, returns the new value
      for (int n = 0; n < 4; n++) begin
        value = random32();
        void'(post(make_transfer(1'b1, REG_FDATA_LO, value, EXPECT_LOCAL)));
        bus_check(REG_FDATA_LO, value, '1);
        fdata_lo_model = value;
        value = random32();
        void'(post(make_transfer(1'b1, REG_FDATA_HI, value, EXPECT_LOCAL)));
        bus_check(REG_FDATA_HI, value, '1);
        fdata_hi_model = value;
      end
      bus_sync();
      bus_check(REG_STATUS, 32'd0, 32'h3);

      // Transfers that must get ERROR and change nothing
      for (int size = 0; size < 8; size++) begin
        if (size != 2) begin
          transfer = make_transfer(1'b1, REG_FDATA_LO, random32(), EXPECT_ERROR);
          transfer.size = 3'(size);
          void'(post(transfer));
          transfer = make_transfer(1'b0, REG_FDATA_HI, '0, EXPECT_ERROR);
          transfer.size = 3'(size);
          void'(post(transfer));
          transfer = make_transfer(1'b1, REG_FCMD, fcmd_word(OP_FILTER_WRITE, 1, 1, 0, 0), EXPECT_ERROR);
          transfer.size = 3'(size);
          void'(post(transfer));
        end
      end
      for (int low = 1; low < 4; low++) begin
        transfer = make_transfer(1'b1, REG_FDATA_LO | 5'(low), random32(), EXPECT_ERROR);
        void'(post(transfer));
        transfer = make_transfer(1'b0, REG_CTRL | 5'(low), '0, EXPECT_ERROR);
        void'(post(transfer));
        transfer = make_transfer(1'b1, REG_CTRL | 5'(low), 32'h104, EXPECT_ERROR);
        void'(post(transfer));
      end
      transfer = post(make_transfer(1'b1, 5'h1C, random32(), EXPECT_ERROR));
      transfer = post(make_transfer(1'b0, 5'h1C, '0, EXPECT_ERROR));
      wait_transfer(transfer);
      for (int op = 4; op < 8; op++) begin
        bus_write(REG_FCMD, fcmd_word(op, random_range(0, 15), random_range(0, 127), 0, 0), EXPECT_ERROR,
                  transfer);
      end
      foreach (bad_lengths[i]) begin
        bus_write(REG_CTRL, {23'd0, 1'b1, 4'd0, 4'(bad_lengths[i])}, EXPECT_ERROR, transfer);
      end
      bus_check(REG_FDATA_LO, fdata_lo_model, '1);
      bus_check(REG_FDATA_HI, fdata_hi_model, '1);
      bus_check(REG_FCMD,     fcmd_model, FCMD_MASK);
      bus_check(REG_CTRL,     32'h0000_0008, CTRL_MASK);

      // A transfer presented while another slave holds hready low
      transfer        = make_transfer(1'b0, REG_STATUS, '0, EXPECT_LOCAL);
      transfer.select = 1'b0;
      void'(post(transfer));
      held = post(make_transfer(1'b1, REG_FCMD, fcmd_word(OP_COUNTER_READ, 0, 0, 1, COUNTER_WINDOWS),
                                EXPECT_COMMAND));
      wait_transfer(held);
      fcmd_model = held.wdata;
      bus_check(REG_RDATA_LO, 32'd0, '1);

      // Filter write and read-back in every lane
      set_ctrl(8, 1'b1);
      for (int n = 0; n < 24; n++) begin
        filter_write(random_range(0, 15), random_range(0, 127), random64());
      end
      foreach (banks[b]) begin
        foreach (rows[r]) begin
          filter_write(banks[b], rows[r], random64());
          filter_check(banks[b], rows[r]);
        end
      end
      for (int n = 0; n < 6; n++) begin
        filter_check(random_range(0, 15), random_range(0, 127));
      end

      // Clear, with the writes' address phases waiting behind it
      found = 0;
      foreach (target_found[i]) begin
        target_found[i] = 1'b0;
      end
      while (found < 12) begin
        word = random64();
        hash = window_hash(word);
        for (int b = 0; b < 4; b++) begin
          for (int r = 0; r < 3; r++) begin
            index = 3 * b + r;
            if (hash_bank(hash) == banks[b] && hash_word(hash) == rows[r] && !target_found[index]) begin
              target_found[index]  = 1'b1;
              target_window[index] = word;
              found++;
            end
          end
        end
      end
      transfer = post(make_transfer(1'b1, REG_FCMD, fcmd_word(OP_CLEAR, 0, 0, 0, 0), EXPECT_COMMAND));
      foreach (filter_model[b, r]) begin
        filter_model[b][r] = '0;
        filter_dirty[b][r] = 1'b0;
      end
      foreach (target_window[i]) begin
        hash = window_hash(target_window[i]);
        word = hash_bits(hash) | (random64() & random64());
        filter_model[hash_bank(hash)][hash_word(hash)] = word;
        void'(post(make_transfer(1'b1, REG_FDATA_LO, word[31:0], EXPECT_LOCAL)));
        void'(post(make_transfer(1'b1, REG_FDATA_HI, word[63:32], EXPECT_LOCAL)));
        transfer = post(make_transfer(1'b1, REG_FCMD,
                                      fcmd_word(OP_FILTER_WRITE, hash_bank(hash), hash_word(hash), 0, 0),
                                      EXPECT_COMMAND));
      end
      wait_transfer(transfer);
      fcmd_model = transfer.wdata;
      filter_check(0, 64);
      filter_check(15, 127);
      filter_check(7, 3);
      segment = new_segment(0, 77);
      foreach (target_window[i]) begin
        for (int j = 0; j < 8; j++) begin
          segment.data.push_back(target_window[i][8*j +: 8]);
        end
        segment.data.push_back(8'(random32()));
      end
      flow_next_seq[77] = segment.seq + 32'(segment.data.size());
      send(segment);
      wait_idle();
      if (segment.received < 12) begin
        fail($sformatf("%0d records after the clear and rewrite, expected at least 12", segment.received));
      end

      // Each anchor length, and lookup disabled
      for (int anchor = 4; anchor <= 8; anchor++) begin
        set_ctrl(anchor, 1'b1);
        for (int n = 0; n < 8; n++) begin
          segment = new_segment(random_range(1, 200), random_range(0, 4095));
          plant_random(segment, 3);
          send(segment);
        end
        filter_flush();
        wait_idle();
      end
      set_ctrl(6, 1'b0);
      for (int n = 0; n < 8; n++) begin
        segment = new_segment(random_range(1, 200), random_range(0, 4095));
        plant_random(segment, 3);
        send(segment);
      end
      filter_flush();
      wait_idle();
      set_ctrl(6, 1'b1);
      bus_check(REG_STATUS, 32'd0, 32'h3);

      named_read_stalls();

      // CTRL written while a 2,048-byte segment is in issue in every lane:
      // each segment keeps the anchor length and enable that it started with
      for (int round = 0; round < 2; round++) begin
        set_ctrl(8, 1'b1);
        for (int n = 0; n < 4; n++) begin
          segment = new_segment(2048, fresh_flow());
          plant_random(segment, 12);
          plant_last(segment, 4);
          send(segment);
        end
        while (segment.last_cycle < 0) begin
          @(negedge core_tick);
        end
        wait_cycles(30);
        set_ctrl(round == 0 ? 4 : 8, round == 1 ? 1'b0 : 1'b1);
        wait_idle();
        check_exact_segments();
      end
      set_ctrl(6, 1'b1);
      check_exact_segments();
      check_counters(1'b0);
    endtask

    // Segment of one repeated byte, in a flow not used before
    function hpf_segment repeat_segment(input byte unsigned value, input int length);
      hpf_segment segment;
      segment = fresh_segment();
      for (int i = 0; i < length; i++) begin
        segment.data.push_back(value);
      end
      flow_next_seq[int'(segment.flow)] = segment.seq + 32'(length);
      return segment;
    endfunction

    // A read-back goes to the lane named alone. Every window of a segment of
    // one repeated byte looks up one bank, so its issue is paced by that
    // bank's reads, and the segment gives the same number of stall cycles in
    // any idle lane. Read-backs of that bank in lane 0, while one such
    // segment is in issue in each lane, leave the stall counts of the other
    // lanes at the count of the segment alone.
    task named_read_stalls();
      localparam int LENGTH = 1024;
      hpf_segment   batch[$];
      byte unsigned value;
      logic [31:0]  hash;
      logic [31:0]  windows_before [4];
      logic [31:0]  stalls_before [4];
      longint       reference_windows;
      longint       reference_stalls;
      longint       windows;
      longint       stalls;
      int           bank;
      int           checked;

      set_ctrl(8, 1'b1);
      bank  = random_range(0, 15);
      value = bank_byte(bank);
      hash  = window_hash({8{value}});
      // Every window misses, so the hit path adds no wait
      filter_write(int'(hash_bank(hash)), int'(hash_word(hash)), 64'd0);
      bus_sync();
      wait_idle();

      // One segment alone, with no command
      read_all_counters();
      for (int lane = 0; lane < 4; lane++) begin
        windows_before[lane] = counter_values[lane][COUNTER_WINDOWS];
        stalls_before[lane]  = counter_values[lane][COUNTER_STALLS];
      end
      send(repeat_segment(value, LENGTH));
      wait_idle();
      // The bank takes one probe a cycle, so issue lasts about a cycle a byte
      wait_cycles(LENGTH + 100);
      read_all_counters();
      reference_windows = 0;
      reference_stalls  = 0;
      for (int lane = 0; lane < 4; lane++) begin
        reference_windows += longint'(counter_values[lane][COUNTER_WINDOWS] - windows_before[lane]);
        reference_stalls  += longint'(counter_values[lane][COUNTER_STALLS] - stalls_before[lane]);
        windows_before[lane] = counter_values[lane][COUNTER_WINDOWS];
        stalls_before[lane]  = counter_values[lane][COUNTER_STALLS];
      end
      if (reference_stalls == 0) begin
        fail("a segment of one repeated byte gave no stall cycle");
      end

      // One segment a lane, and read-backs of the bank in lane 0 while they issue
      for (int n = 0; n < 4; n++) begin
        batch.push_back(repeat_segment(value, LENGTH));
        send(batch[n]);
      end
      while (batch[3].last_cycle < 0) begin
        @(negedge core_tick);
      end
      for (int n = 0; n < 12; n++) begin
        fcmd_model = fcmd_word(OP_FILTER_READ, bank, random_range(0, 127), 0, random_range(0, 3));
        void'(post(make_transfer(1'b1, REG_FCMD, fcmd_model, EXPECT_COMMAND)));
      end
      bus_sync();
      wait_idle();
      wait_cycles(LENGTH + 100);
      read_all_counters();
      checked = 0;
      for (int lane = 1; lane < 4; lane++) begin
        windows = longint'(counter_values[lane][COUNTER_WINDOWS] - windows_before[lane]);
        stalls  = longint'(counter_values[lane][COUNTER_STALLS] - stalls_before[lane]);
        if (windows == reference_windows) begin
          checked++;
          if (stalls != reference_stalls) begin
            fail($sformatf("lane %0d counted %0d stall cycles with read-backs of lane 0, %0d without",
                           lane, stalls, reference_stalls));
          end
        end
      end
      if (checked == 0) begin
        fail("no lane but lane 0 issued one of the segments read back against");
      end
    endtask

    // ========================================================================
    // Resets at a given time within a command
    // ========================================================================

    // The hclk edge that samples the address phase of a posted transfer
    realtime address_edge_time = 0.0;

    task wait_address_edge(input ahb_transfer transfer);
      int waited;
      waited = 0;
      @(posedge hclk);
      address_edge_time = $realtime;
      while (data_phase != transfer) begin
        @(posedge hclk);
        address_edge_time = $realtime;
        waited++;
        if (waited > 1000) begin
          fail($sformatf("transfer to offset %h did not start in 1000 cycles", transfer.address[4:0]));
          break;
        end
      end
    endtask

    // Time of a timed reset's fall after the address phase edge
    longint reset_fall_ps = 0;

    // hresetn low from delay after now, for the given number of hclk periods
    task pulse_hresetn(input realtime delay, input int periods);
      hreset_timed = 1'b1;
      #(delay);
      hresetn = 1'b0;
      hreset_fall_time = $realtime;
      reset_fall_ps    = longint'((hreset_fall_time - address_edge_time) * 1000.0);
      #(periods * HCLK_PERIOD);
      hresetn = 1'b1;
      hreset_timed = 1'b0;
    endtask

    // rst_n low from delay after now, for the given number of clk periods
    task pulse_rst_n(input realtime delay, input int periods);
      reset_timed = 1'b1;
      #(delay);
      rst_n = 1'b0;
      reset_fall_ps = longint'(($realtime - address_edge_time) * 1000.0);
      ready_after_reset = 1'b0;
      #(periods * period_ns);
      rst_n = 1'b1;
      reset_timed = 1'b0;
    endtask

    // hresetn in the data phase of a FILTER_WRITE command. A write that is
    // carried out writes {FDATA_HI, FDATA_LO} as software wrote them, and
    // one that is not leaves the word as it was ("Barramundi-HPF ports,
    // registers and timing", section 4.1). hresetn falls at 24 times over
    // the first two data cycles, 1 ps to 3,486 ps after the edge that
    // samples the address phase, and is held low for 3 hclk cycles. Each
    // lane then holds the old or the new word, the same in all four.
    task step_hresetn_filter_write();
      ahb_transfer transfer;
      logic [63:0] old_word;
      logic [63:0] new_word;
      logic [63:0] lane_word [4];
      realtime     delay;
      int          bank;
      int          row;
      int          zero_times;
      int          wrong_times;
      int          new_times;
      bit          wrong;

      zero_times  = 0;
      wrong_times = 0;
      new_times   = 0;
      for (int k = 0; k < 24; k++) begin
        bank     = k % 16;
        row      = random_range(0, 127);
        old_word = random64() | 64'h1;
        new_word = random64() | 64'h2;
        if (new_word == old_word) begin
          new_word = ~old_word;
        end
        filter_write(bank, row, old_word);
        bus_sync();
        void'(post(make_transfer(1'b1, REG_FDATA_LO, new_word[31:0], EXPECT_LOCAL)));
        void'(post(make_transfer(1'b1, REG_FDATA_HI, new_word[63:32], EXPECT_LOCAL)));
        transfer = post(make_transfer(1'b1, REG_FCMD, fcmd_word(OP_FILTER_WRITE, bank, row, 0, 0),
                                      EXPECT_EITHER));
        wait_address_edge(transfer);
        delay = 0.001 + k * HCLK_PERIOD / 12.0;
        pulse_hresetn(delay, 3);
        wait_transfer(transfer);
        wait_bus_cycles(30);
        ctrl_anchor_len = 8;
        ctrl_enable     = 1'b0;
        fdata_lo_model  = '0;
        fdata_hi_model  = '0;
        fcmd_model      = '0;
        bus_check(REG_FDATA_LO, 32'd0, '1);
        bus_check(REG_FDATA_HI, 32'd0, '1);
        wrong = 1'b0;
        for (int lane = 0; lane < 4; lane++) begin
          filter_read(lane, bank, row, lane_word[lane]);
          if (lane_word[lane] !== old_word && lane_word[lane] !== new_word) begin
            wrong = 1'b1;
          end
          if (lane_word[lane] !== lane_word[0]) begin
            wrong = 1'b1;
          end
        end
        if (wrong) begin
          wrong_times++;
          if (lane_word[0] === '0 && lane_word[1] === '0 && lane_word[2] === '0 && lane_word[3] === '0) begin
            zero_times++;
          end
        end else if (lane_word[0] === new_word) begin
          new_times++;
        end
        $display("hresetn %0d ps after the FCMD address phase: lanes read %h %h %h %h, old %h, new %h",
                 reset_fall_ps, lane_word[0], lane_word[1], lane_word[2], lane_word[3],
                 old_word, new_word);
        filter_model[bank][row] = lane_word[0];
      end
      $display("hresetn in a FILTER_WRITE data phase: %0d of 24 reset times read neither word (%0d zero in every lane), %0d the new word",
               wrong_times, zero_times, new_times);
      if (wrong_times != 0) begin
        fail($sformatf("hresetn in a FILTER_WRITE data phase: %0d of 24 reset times read neither the old nor the new word (%0d zero in every lane)",
                       wrong_times, zero_times));
      end
    endtask

    // A core reset before the request toggle of a command. A command that
    // sees the core domain enter reset while it waits ends with ERROR and is
    // not carried out ("Barramundi-HPF ports, registers and timing", sections
    // 3.1 and 4.1). rst_n falls 1 ps to 1,400 ps after the edge that samples
    // the address phase of a FILTER_WRITE of a new word over an old one, or
    // of a CLEAR, and is held low for 3 clk cycles. 300 hclk cycles later
    // every lane holds the old word: no write and no sweep has run.
    task step_core_reset_refused();
      ahb_transfer transfer;
      logic [31:0] word;
      logic [63:0] old_word;
      logic [63:0] new_word;
      logic [63:0] lane_word [4];
      realtime     delay;
      int          bank;
      int          row;
      int          okay_count;
      int          done_count;
      int          wrong_count;
      bit          clear;
      string       command_name;
      bit          kept;
      bit          done;

      okay_count  = 0;
      done_count  = 0;
      wrong_count = 0;
      for (int n = 0; n < 16; n++) begin
        clear    = n >= 8;
        command_name = clear ? "CLEAR" : "FILTER_WRITE";
        delay    = (n % 8 == 0) ? 0.001 : (n % 8) * 0.2;
        bank     = random_range(0, 15);
        row      = random_range(0, 127);
        old_word = random64() | 64'h1;
        new_word = random64() | 64'h2;
        if (new_word == old_word) begin
          new_word = ~old_word;
        end
        filter_write(bank, row, old_word);
        bus_sync();
        if (clear) begin
          word = fcmd_word(OP_CLEAR, random_range(0, 15), random_range(0, 127), 0, 0);
        end else begin
          void'(post(make_transfer(1'b1, REG_FDATA_LO, new_word[31:0], EXPECT_LOCAL)));
          void'(post(make_transfer(1'b1, REG_FDATA_HI, new_word[63:32], EXPECT_LOCAL)));
          fdata_lo_model = new_word[31:0];
          fdata_hi_model = new_word[63:32];
          word = fcmd_word(OP_FILTER_WRITE, bank, row, 0, 0);
        end
        transfer = post(make_transfer(1'b1, REG_FCMD, word, EXPECT_ERROR));
        wait_address_edge(transfer);
        pulse_rst_n(delay, 3);
        purge_for_reset();
        invalidate_tails();
        ctrl_anchor_len = 8;
        ctrl_enable     = 1'b0;
        wait_transfer(transfer);
        if (!transfer.error) begin
          okay_count++;
        end
        wait_bus_cycles(300);
        kept = 1'b1;
        done = 1'b1;
        for (int lane = 0; lane < 4; lane++) begin
          filter_read(lane, bank, row, lane_word[lane]);
          if (lane_word[lane] !== old_word) begin
            kept = 1'b0;
          end
          if (lane_word[lane] !== (clear ? 64'd0 : new_word)) begin
            done = 1'b0;
          end
        end
        if (!kept && done) begin
          done_count++;
        end else if (!kept) begin
          wrong_count++;
        end
        $display("rst_n %0d ps after the address phase of a %s: %s, lanes read %h %h %h %h, old %h",
                 reset_fall_ps, command_name,
                 transfer.error ? "ERROR" : "OKAY", lane_word[0], lane_word[1], lane_word[2], lane_word[3],
                 old_word);
        // The image follows the lanes, so that a failure here is counted once
        if (clear && done) begin
          foreach (filter_model[b, r]) begin
            filter_model[b][r] = '0;
          end
        end else begin
          filter_model[bank][row] = lane_word[0];
        end
      end
      wait_ingress_ready();
      $display("core reset before the request toggle: %0d of 16 commands ended with OKAY, %0d were carried out, %0d left another word",
               okay_count, done_count, wrong_count);
      if (done_count + wrong_count != 0) begin
        fail($sformatf("core reset before the request toggle: %0d of 16 commands that must not be carried out were carried out, %0d left another word",
                       done_count, wrong_count));
      end
    endtask

    task test_core_reset();
      hpf_segment  segment;
      hpf_segment  first_segment;
      ahb_transfer transfer;
      ahb_transfer clear;
      logic [31:0] value;
      logic [63:0] word;
      logic [63:0] old_word;
      byte_queue_t empty_tail;
      int          flow;

      start_block();
      set_ctrl(8, 1'b1);
      for (int n = 0; n < 16; n++) begin
        filter_write(random_range(0, 15), random_range(0, 127), random64());
      end

      // Reset in mid-traffic, after which the tail store forgets every flow
      flow = fresh_flow();
      for (int n = 0; n < 40; n++) begin
        segment = new_segment(random_range(32, 400), n % 4 == 0 ? flow : random_range(0, 4095));
        plant_random(segment, 3);
        send(segment);
      end
      filter_flush();
      bus_sync();
      wait_cycles(random_range(300, 600));
      send_queue = {};
      reset_request = 40;
      wait_cycles(16);
      bus_check(REG_STATUS, 32'h2, 32'h3);
      bus_sync();

      // Beat offered from the first cycle after reset; it must not splice,
      // or the short tail it writes back would carry older bytes
      invalidate_tails();
      ctrl_anchor_len = 8;
      ctrl_enable     = 1'b0;
      first_segment = new_segment(random_range(1, 6), flow);
      send(first_segment);
      wait (rst_n);
      wait_bus_cycles(12);
      bus_check(REG_STATUS, 32'h0, 32'h3);
      bus_check(REG_CTRL, 32'h0000_0008, CTRL_MASK);
      wait_idle();
      if (first_segment.first_cycle < 0) begin
        fail("beat offered after reset was not taken");
      end
      for (int lane = 0; lane < 4; lane++) begin
        for (int counter = 0; counter < 4; counter++) begin
          counter_read(lane, counter, value);
          if (value !== 0 && counter != COUNTER_ACTIVE) begin
            fail($sformatf("lane %0d counter %0d reads %0d after reset", lane, counter, value));
          end
        end
      end
      check_counters(1'b0);

      // Filters keep their contents
      for (int b = 0; b < 16; b += 3) begin
        filter_check(b, random_range(0, 127));
      end
      set_ctrl(8, 1'b1);
      segment = new_segment(random_range(20, 100), flow);
      plant_random(segment, 3);
      empty_tail = {};
      plant_boundary(next_tail(empty_tail, first_segment.data), segment, 8);
      filter_flush();
      send(segment);
      wait_idle();

      // A command while the core is in reset gets ERROR and is not carried out
      bus_sync();
      old_word = filter_model[4][44];
      reset_request = 400;
      wait_cycles(20);
      word = ~old_word;
      void'(post(make_transfer(1'b1, REG_FDATA_LO, word[31:0], EXPECT_LOCAL)));
      void'(post(make_transfer(1'b1, REG_FDATA_HI, word[63:32], EXPECT_LOCAL)));
      bus_write(REG_FCMD, fcmd_word(OP_FILTER_WRITE, 4, 44, 0, 0), EXPECT_ERROR, transfer);
      bus_write(REG_CTRL, 32'h0000_0105, EXPECT_ERROR, transfer);
      wait (rst_n);
      invalidate_tails();
      ctrl_anchor_len = 8;
      ctrl_enable     = 1'b0;

      // Command in the first fabric cycle after the reset ends
      wait_ingress_ready();
      word = random64();
      transfer = post(make_transfer(1'b1, REG_FDATA_LO, word[31:0], EXPECT_LOCAL));
      transfer = post(make_transfer(1'b1, REG_FDATA_HI, word[63:32], EXPECT_LOCAL));
      wait_transfer(transfer);
      reset_request = 30;
      @(negedge rst_n);
      @(posedge rst_n);
      transfer = post(make_transfer(1'b1, REG_FCMD, fcmd_word(OP_FILTER_WRITE, 9, 99, 0, 0), EXPECT_EITHER));
      wait_transfer(transfer);
      if (!transfer.error) begin
        filter_model[9][99] = word;
      end
      $display("command in the first fabric cycle after core reset: %s", transfer.error ? "ERROR" : "OKAY");
      wait_ingress_ready();
      filter_check(4, 44);
      filter_check(9, 99);
      bus_check(REG_CTRL, 32'h0000_0008, CTRL_MASK);

      // A core reset before the request toggle refuses the command
      step_core_reset_refused();

      // Reset during a clear sweep gives ERROR, and software clears again
      clear = post(make_transfer(1'b1, REG_FCMD, fcmd_word(OP_CLEAR, 0, 0, 0, 0), EXPECT_ERROR));
      while (clear.wait_cycles < 10 && !clear.done) begin
        @(negedge bus_tick);
      end
      reset_request = 10;
      wait_transfer(clear);
      if (clear.done && !clear.error) begin
        fail("clear cut short by a core reset ended with OKAY");
      end
      wait_cycles(12);
      wait_ingress_ready();
      filter_clear();
      for (int b = 0; b < 16; b += 5) begin
        filter_check(b, random_range(0, 127));
      end
      set_ctrl(8, 1'b1);
      for (int n = 0; n < 20; n++) begin
        segment = new_segment(random_range(1, 300), random_range(0, 4095));
        plant_random(segment, 2);
        send(segment);
      end
      filter_flush();
      wait_idle();
      check_exact_segments();
      check_counters(1'b1);
    endtask

    task test_ahb_reset();
      hpf_segment  segment;
      ahb_transfer transfer;
      ahb_transfer clear;
      ahb_transfer first;
      logic [63:0] word;
      logic [63:0] old_word;
      logic [63:0] read_word;
      logic [63:0] keep_word;
      longint      reset_cycle;

      start_block();
      set_ctrl(8, 1'b1);

      // An odd number of commands, then hresetn alone, after which no command may follow
      keep_word = random64() | 64'h1;
      filter_write(0, 0, keep_word);
      filter_write(3, 17, random64());
      filter_write(11, 90, random64());
      bus_sync();
      hreset_request = 5;
      wait_bus_cycles(7);
      check_reset_values();
      ctrl_anchor_len = 8;
      ctrl_enable     = 1'b0;
      wait_bus_cycles(20);
      filter_check(0, 0);
      filter_check(3, 17);

      // hresetn alone in mid-traffic, with records still flowing
      set_ctrl(8, 1'b1);
      gap_percent = 70;
      for (int n = 0; n < 50; n++) begin
        segment = new_segment(random_range(16, 200), random_range(0, 4095));
        plant_random(segment, 2);
        send(segment);
      end
      filter_flush();
      while (send_queue.size() > 30) begin
        @(negedge core_tick);
      end
      bus_sync();
      hreset_request = 4;
      reset_cycle = cycle;
      // Segments near the reset see the old or the reset enable as a whole
      foreach (segments[id]) begin
        if (segments[id].mode == MODE_EXACT && segments[id].last_cycle > reset_cycle - 800) begin
          make_uncertain(segments[id]);
        end
      end
      foreach (send_queue[i]) begin
        make_uncertain(send_queue[i]);
      end
      if (current_segment != null) begin
        make_uncertain(current_segment);
      end
      wait_idle();
      settle_uncertain();
      foreach (segments[id]) begin
        if (segments[id].first_cycle > reset_cycle + 800 && segments[id].received != 0) begin
          fail($sformatf("segment %0d gave records although CTRL was reset before it", id));
        end
      end
      ctrl_anchor_len = 8;
      ctrl_enable     = 1'b0;
      gap_percent     = 0;
      bus_check(REG_CTRL, 32'h0000_0008, CTRL_MASK);
      resync_counters();

      // Transfer in the first fabric cycle after hresetn, with a clear sweep running
      for (int r = 0; r < 128; r += 8) begin
        filter_write(random_range(0, 15), r, random64());
      end
      clear = post(make_transfer(1'b1, REG_FCMD, fcmd_word(OP_CLEAR, 0, 0, 0, 0), EXPECT_EITHER));
      while (clear.wait_cycles < 12 && !clear.done) begin
        @(negedge bus_tick);
      end
      if (clear.done) begin
        fail("clear ended before the sweep could be interrupted");
      end
      hreset_request = 3;
      wait_bus_cycles(1);
      word  = random64();
      first = post(make_transfer(1'b1, REG_FDATA_LO, word[31:0], EXPECT_LOCAL));
      void'(post(make_transfer(1'b1, REG_FDATA_HI, word[63:32], EXPECT_LOCAL)));
      transfer = post(make_transfer(1'b1, REG_FCMD, fcmd_word(OP_FILTER_WRITE, 6, 64, 0, 0), EXPECT_COMMAND));
      wait_transfer(transfer);
      if (first.aborted || !first.near_reset) begin
        fail("transfer queued for the first cycle after hresetn did not start then");
      end
      foreach (filter_model[b, r]) begin
        filter_model[b][r] = '0;
      end
      filter_model[6][64] = word;
      fdata_lo_model = word[31:0];
      fdata_hi_model = word[63:32];
      fcmd_model     = transfer.wdata;
      bus_check(REG_FDATA_LO, word[31:0], '1);
      filter_check(6, 64);
      for (int r = 0; r < 128; r += 16) begin
        filter_check(random_range(0, 15), r);
      end

      // Writes after the sweep survive and traffic hits them
      set_ctrl(8, 1'b1);
      segment = new_segment(0, 1234);
      for (int n = 0; n < 8; n++) begin
        logic [63:0] window;
        window = random64();
        plant(window);
        for (int j = 0; j < 8; j++) begin
          segment.data.push_back(window[8*j +: 8]);
        end
      end
      flow_next_seq[1234] = segment.seq + 32'(segment.data.size());
      filter_flush();
      send(segment);
      wait_idle();
      if (segment.received < 8) begin
        fail($sformatf("%0d records from words written after hresetn, expected at least 8", segment.received));
      end

      // hresetn while a filter write waits leaves the old or the new word
      old_word = filter_model[2][2];
      word     = ~old_word;
      void'(post(make_transfer(1'b1, REG_FDATA_LO, word[31:0], EXPECT_LOCAL)));
      void'(post(make_transfer(1'b1, REG_FDATA_HI, word[63:32], EXPECT_LOCAL)));
      transfer = post(make_transfer(1'b1, REG_FCMD, fcmd_word(OP_FILTER_WRITE, 2, 2, 0, 0), EXPECT_EITHER));
      while (!transfer.done && data_phase != transfer) begin
        @(negedge bus_tick);
      end
      hreset_request = 3;
      wait_bus_cycles(30);
      ctrl_anchor_len = 8;
      ctrl_enable     = 1'b0;
      fdata_lo_model  = '0;
      fdata_hi_model  = '0;
      fcmd_model      = '0;
      filter_read(0, 2, 2, read_word);
      if (read_word !== old_word && read_word !== word) begin
        fail($sformatf("filter word %h after a write cut short, expected %h or %h", read_word, old_word, word));
      end
      filter_model[2][2] = read_word;
      filter_check(2, 2);

      // hresetn at times over the first two data cycles of a filter write
      step_hresetn_filter_write();

      // A command, then an illegal transfer, in the first fabric cycle after hresetn
      for (int round = 0; round < 2; round++) begin
        bus_sync();
        hreset_request = 3;
        wait_bus_cycles(1);
        if (round == 0) begin
          // FDATA is back at zero, so the command writes a zero word
          first = post(make_transfer(1'b1, REG_FCMD, fcmd_word(OP_FILTER_WRITE, 12, 12, 0, 0), EXPECT_COMMAND));
        end else begin
          first      = make_transfer(1'b1, REG_FDATA_LO, random32(), EXPECT_ERROR);
          first.size = 3'b001;
          void'(post(first));
        end
        wait_transfer(first);
        if (first.aborted || !first.near_reset) begin
          fail("transfer queued for the first cycle after hresetn did not start then");
        end
      end
      // The second hresetn cleared FCMD again
      filter_model[12][12] = '0;
      fcmd_model           = '0;
      bus_check(REG_FCMD, fcmd_model, FCMD_MASK);
      bus_check(REG_FDATA_LO, 32'd0, '1);
      filter_check(12, 12);
      set_ctrl(8, 1'b1);
      for (int n = 0; n < 10; n++) begin
        segment = new_segment(random_range(1, 300), random_range(0, 4095));
        plant_random(segment, 2);
        send(segment);
      end
      filter_flush();
      wait_idle();
      check_exact_segments();
      check_counters(1'b0);
    endtask

    task test_random();
      hpf_segment segment;
      int         length;

      start_block();
      for (int phase = 0; phase < 6; phase++) begin
        set_ctrl(random_range(4, 8), 1'b1);
        ready_mode       = random_range(READY_ALWAYS, READY_SPELLS);
        ready_percent    = random_range(20, 90);
        gap_percent      = random_range(0, 40);
        withdraw_percent = random_range(0, 60);
        bus_gap_percent  = random_range(0, 50);
        for (int n = 0; n < 40; n++) begin
          length = random_percent(20) ? 1 : 9;
          length = random_range(length, length == 1 ? 8 : 700);
          segment = new_segment(length, random_range(0, 31));
          if (random_percent(10)) begin
            end_flow(segment);
          end
          plant_random(segment, random_range(0, 4));
          send(segment);
        end
        filter_flush();
        wait_idle();
        ready_mode = READY_ALWAYS;
      end
      check_exact_segments();
      check_counters(1'b0);
    endtask

    // Test mode with scan_en low, entered from function mode, with every
    // top register on shift_clk4. test_clk runs at 500 MHz through the
    // sweep, and is held in step 5 of every shift period once traffic starts,
    // so each period then lasts 20 ns. The absolute phase of the top's
    // outputs is checked only on request.
    task test_scan(input bit absolute);
      realtime     rise_time;
      realtime     first_edge;
      realtime     offset;
      hpf_segment  segment;
      ahb_transfer transfer;
      int          waited;
      string       bad_step;

      // test_clk in function mode loads the ring with 11000
      test_mode_set = 1'b0;
      scan_en     = 1'b0;
      rst_n       = 1'b0;
      hresetn     = 1'b0;
      test_clk_on = 1'b1;
      repeat (3) @(posedge test_clk);

      // From 11000, shift clock 0 rises at the next test_clk edge and
      // shift_clk4 8 ns later, in each 10 ns period. test_mode follows the
      // request at the falling edge, so it is steady at the rising edge.
      test_mode_set = 1'b1;
      @(negedge test_clk);
      @(posedge test_clk);
      first_edge = $realtime;

      // Ten test_clk cycles before anything else, then resets from the ports
      // as in step 5 of the tester's sequence: edge 24 is a rise of
      // shift_clk4, test_clk is held low from the fall after it until 12 ns
      // after it, and the resets change STEP5_DRIVE (4.5 ns) after it. The
      // multicycle path from rst_n to the lane reset registers rests on
      // that hold. +bad_rstn_step=short_hold holds test_clk only until
      // 11 ns after the rise, +bad_rstn_step=at_rise changes the resets at
      // the rise itself, +bad_rstn_step=at_fall at the fall of test_clk
      // 1 ns after it and +bad_rstn_step=late 6 ns after it.
      bad_step = "";
      void'($value$plusargs("bad_rstn_step=%s", bad_step));
      if (bad_step != "" && bad_step != "short_hold" && bad_step != "at_rise"
          && bad_step != "at_fall" && bad_step != "late") begin
        fail({"unknown bad_rstn_step ", bad_step});
        return;
      end
      void'($value$plusargs("bad_input_step=%s", bad_input_step));
      if (bad_input_step != "" && bad_input_step != "late" && bad_input_step != "at_rise"
          && bad_input_step != "at_fall") begin
        fail({"unknown bad_input_step ", bad_input_step});
        return;
      end
      repeat (24) @(posedge test_clk);
      if (bad_step == "short_hold") begin
        test_clk_release = $realtime + RESET_HOLD - 1.0;
      end else begin
        test_clk_release = $realtime + RESET_HOLD;
      end
      if (bad_step == "at_fall") begin
        @(negedge test_clk);
      end else if (bad_step == "late") begin
        #6.0;
      end else if (bad_step != "at_rise") begin
        #(STEP5_DRIVE);
      end
      ready_rise_seen = 1'b0;
      rst_n   = 1'b1;
      hresetn = 1'b1;
      // The ports' reset has been low for at least 27 test_clk cycles here.
      reset_acted = 1'b1;

      // The first rise of in_ready is a shift_clk4 edge
      waited = 0;
      while (!ready_rise_seen && waited < SWEEP_CYCLES * 6 + 200) begin
        @(posedge test_clk);
        waited++;
      end
      if (!ready_rise_seen) begin
        fail("in_ready did not rise in test mode");
        return;
      end
      rise_time = ready_rise_time;
      offset    = rise_time - first_edge;
      offset    = offset - SHIFT_PERIOD * $floor(offset / SHIFT_PERIOD + 0.0001);
      $display("test mode: in_ready rose at %0.3f ns, %0.3f ns into the 10 ns period, %0d test_clk cycles after reset",
               rise_time, offset, waited);
      if (absolute && (offset < 7.999 || offset > 8.001)) begin
        fail($sformatf("in_ready rose %0.3f ns into the 10 ns shift period, shift_clk4 rises at 8 ns", offset));
      end
      offset = offset - TEST_CLK_PERIOD * $floor(offset / TEST_CLK_PERIOD + 0.0001);
      if (offset > 0.001) begin
        fail($sformatf("in_ready rose %0.3f ns after a test_clk rising edge", offset));
      end
      if (absolute) begin
        return;
      end
      if (waited < SWEEP_CYCLES * 5) begin
        fail($sformatf("in_ready rose after %0d test_clk cycles, the sweep needs %0d shift cycles",
                       waited, SWEEP_CYCLES));
      end

      // Bench clock on the shift_clk4 edges from here on, with the inputs
      // driven in step 5 of every shift period
      phase_check = 1'b1;
      step5_ticks = 1'b1;

      invalidate_tails();
      wait_bus_cycles(4);
      check_reset_values();
      filter_clear();
      set_ctrl(8, 1'b1);
      for (int n = 0; n < 12; n++) begin
        segment = new_segment(random_range(1, 160), random_range(0, 4095));
        plant_random(segment, 3);
        send(segment);
      end
      filter_flush();
      wait_idle();
      filter_check(3, 3);
      check_exact_segments();
      check_counters(1'b0);
      $display("test mode: %0d output changes, each at a rise of shift_clk4", phase_changes);
      if (phase_changes < 20) begin
        fail($sformatf("only %0d output changes seen in test mode", phase_changes));
      end

      // hresetn alone in test mode, with the bus idle, resets the slave
      // straight from the port: the registers read their reset values
      bus_write(REG_FDATA_LO, random32() | 32'h1, EXPECT_LOCAL, transfer);
      bus_write(REG_FDATA_HI, random32() | 32'h1, EXPECT_LOCAL, transfer);
      set_ctrl(5, 1'b1);
      bus_sync();
      hreset_request = 4;
      wait_bus_cycles(6);
      ctrl_anchor_len = 8;
      ctrl_enable     = 1'b0;
      fdata_lo_model  = '0;
      fdata_hi_model  = '0;
      fcmd_model      = '0;
      check_reset_values();
      bus_sync();
      phase_check = 1'b0;
    endtask


    // Whole run
    task run();
      random_seed(seed);
      foreach (filter_model[bank, row]) begin
        filter_model[bank][row] = '0;
        filter_dirty[bank][row] = 1'b0;
      end
      foreach (flow_started[i]) begin
        flow_started[i]  = 1'b0;
        flow_next_seq[i] = '0;
      end
      foreach (lane_records[i]) begin
        lane_records[i] = 0;
      end
      invalidate_tails();
      check_reference();

      case (test_name)
        "workload":     test_workload();
        "latency":      test_latency();
        "lengths":      test_lengths();
        "splice":       test_splice();
        "backpressure": test_backpressure();
        "config":       test_config();
        "core_reset":   test_core_reset();
        "ahb_reset":    test_ahb_reset();
        "random":       test_random();
        "scan":         test_scan(1'b0);
        "phase":        test_scan(1'b1);
        default:        fail({"unknown test ", test_name});
      endcase

      if (records_taken == 0 && test_name != "phase") begin
        fail("no record was taken in the run");
      end
      $display("records %0d, cycles %0d", records_taken, cycle);
      $display("rst_n in test mode: %0d changes, %0d rises of shift_clk0 to shift_clk3, %0d after a change, least margin %0d ps",
               rstn_changes, rstn_rises, rstn_measured, rstn_least_margin_ps);
      $display("functional inputs and hresetn in test mode: %0d changes on %0d of 18 ports, %0d to %0d ps after a rise of shift_clk4",
               input_changes, input_ports_changed, input_least_delay_ps, input_most_delay_ps);
      if (error_count == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL: %0d errors", error_count);
      end
      $finish;
    endtask
  endclass

  top_bench bench = new();

  always @(negedge core_tick) begin
    bench.core_step();
  end

  always @(negedge bus_tick) begin
    bench.bus_step();
  end

  // ==========================================================================
  // Test-mode output phase check
  // ==========================================================================

  always @(in_ready or cand_valid or cand_data or ahb_hreadyout or ahb_hrdata or ahb_hresp) begin
    realtime offset;
    if (phase_check) begin
      offset = $realtime - top_rise_time;
      if (offset > 0.001) begin
        bench.fail($sformatf("top output changed %0.3f ns after a shift_clk4 rising edge", offset));
      end
      phase_changes++;
    end
  end

  always @(posedge in_ready) begin
    if (!ready_rise_seen) begin
      ready_rise_seen = 1'b1;
      ready_rise_time = $realtime;
    end
  end

  // ==========================================================================
  // Main sequence and watchdog
  // ==========================================================================

  initial begin : main_sequence
    #1;
    bench.run();
  end

  initial begin : watchdog
    #1;
    wait (cycle == 600000);
    bench.fail("watchdog: run exceeded 600000 cycles");
    $finish;
  end

endmodule
