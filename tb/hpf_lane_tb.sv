// ============================================================================
// hpf_lane_tb.sv : self-checking testbench of the lane partition
// ============================================================================
module hpf_lane_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import hpf_ref_pkg::*;

  // Specification figures
  localparam int SPLICE_DELAY    = 3;
  localparam int ISSUE_LATENCY   = 7;
  localparam int LATENCY_LIMIT   = 12;
  localparam int RESIDENCY_LIMIT = 581;

  // Last beat to the record of a window in group 0, less LAT
  localparam int FIXED_DELAY = SPLICE_DELAY + 1;

  // Command codes
  localparam logic [1:0] CFG_WRITE   = 2'd0;
  localparam logic [1:0] CFG_READ    = 2'd1;
  localparam logic [1:0] CFG_CLEAR   = 2'd2;
  localparam logic [1:0] CFG_COUNTER = 2'd3;

  // Counter numbers
  localparam int COUNTER_WINDOWS    = 0;
  localparam int COUNTER_STALLS     = 1;
  localparam int COUNTER_CANDIDATES = 2;
  localparam int COUNTER_ACTIVE     = 3;

  // Record monitor modes
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_SPELLS = 2;
  localparam int READY_SLOW   = 3;
  localparam int READY_NEVER  = 4;

  localparam string HASH_VECTORS = "tests/cases/hash_vectors.txt";

  // ==========================================================================
  // Clock, reset and run options
  // ==========================================================================

  string  test_name   = "workload";
  int     seed        = 1;
  real    period_ns   = 0.909;
  longint cycle       = 0;
  int     error_count = 0;

  logic clk   = 1'b0;
  logic rst_n = 1'b0;

  initial begin : clock_source
    real high_ns;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Lane under test
  // ==========================================================================

  logic         seg_valid      = 1'b0;
  logic         seg_ready;
  logic [255:0] seg_data       = '0;
  logic [5:0]   seg_bytes      = '0;
  logic         seg_first      = 1'b0;
  logic         seg_last       = 1'b0;
  logic [11:0]  seg_flow       = '0;
  logic [31:0]  seg_seq        = '0;
  logic [55:0]  seg_tail       = '0;
  logic [2:0]   seg_tail_len   = '0;
  logic         cand_valid;
  logic         cand_ready     = 1'b0;
  logic [63:0]  cand_data;
  logic [3:0]   cfg_anchor_len = 4'd8;
  logic         cfg_enable     = 1'b0;
  logic         cfg_valid      = 1'b0;
  logic [1:0]   cfg_op         = '0;
  logic [3:0]   cfg_bank       = '0;
  logic [6:0]   cfg_row        = '0;
  logic [63:0]  cfg_wdata      = '0;
  logic         cfg_busy;
  logic [63:0]  cfg_rdata;
  logic         scan_en        = 1'b0;
  logic [7:0]   scan_in        = '0;
  logic [7:0]   scan_out;

  hpf_lane dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .seg_valid      (seg_valid),
    .seg_ready      (seg_ready),
    .seg_data       (seg_data),
    .seg_bytes      (seg_bytes),
    .seg_first      (seg_first),
    .seg_last       (seg_last),
    .seg_flow       (seg_flow),
    .seg_seq        (seg_seq),
    .seg_tail       (seg_tail),
    .seg_tail_len   (seg_tail_len),
    .cand_valid     (cand_valid),
    .cand_ready     (cand_ready),
    .cand_data      (cand_data),
    .cfg_anchor_len (cfg_anchor_len),
    .cfg_enable     (cfg_enable),
    .cfg_valid      (cfg_valid),
    .cfg_op         (cfg_op),
    .cfg_bank       (cfg_bank),
    .cfg_row        (cfg_row),
    .cfg_wdata      (cfg_wdata),
    .cfg_busy       (cfg_busy),
    .cfg_rdata      (cfg_rdata),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Bench
  // ==========================================================================

  class lane_bench;

    // ========================================================================
    // Bench state
    // ========================================================================

    // Filter copy
    logic [63:0] filter_model [16][128];
    bit          filter_dirty [16][128];

    // Expected records
    int unsigned expected_count [logic [63:0]];
    int          expected_owner [logic [63:0]];
    longint      expected_issue [logic [63:0]];
    longint      expected_beat  [logic [63:0]];
    hpf_segment  segments       [int];
    int          next_segment_id   = 1;
    int          outstanding_exact = 0;
    longint      progress_cycle    = 0;
    longint      records_taken     = 0;

    // Counter copies
    longint      model_windows     = 0;
    longint      model_candidates  = 0;
    longint      model_active_base = 0;

    // Measurements
    bit          measure_latency   = 1'b0;
    bit          check_residency   = 1'b0;
    int          latency_values[$];
    bit          log_banks         = 1'b0;
    int          bank_log[$];

    // Ingress driver
    hpf_segment  send_queue[$];
    hpf_segment  current_segment   = null;
    int          beat_index        = 0;
    int          gap_percent       = 0;
    bit          filling           = 1'b0;
    int          last_issue_cycles = 0;
    int          prior_issue_cycles = 0;

    // Record monitor
    int          ready_mode        = READY_ALWAYS;
    int          ready_percent     = 100;
    int          spell_left        = 0;
    bit          spell_low         = 1'b0;
    bit          previous_waiting  = 1'b0;
    logic [63:0] previous_data     = '0;

    // Command driver
    typedef struct packed {
      logic [1:0]  op;
      logic [3:0]  bank;
      logic [6:0]  row;
      logic [63:0] wdata;
      logic        check;
      logic [63:0] expected;
      logic [63:0] mask;
    } command_t;

    localparam int COMMAND_IDLE    = 0;
    localparam int COMMAND_STROBED = 1;
    localparam int COMMAND_BUSY    = 2;

    command_t    command_queue[$];
    command_t    command_current;
    int          command_tickets   = 0;
    int          command_completed = 0;
    int          command_state     = COMMAND_IDLE;
    logic [63:0] command_result  [int];
    bit          command_aborted [int];

    // cfg_rdata is valid once cfg_busy falls and holds until the next command
    bit          rdata_watch       = 1'b0;
    logic [63:0] rdata_seen        = '0;

    // Reset control
    int          reset_request     = 0;
    int          reset_low_cycles  = 0;
    int          release_age       = 0;
    longint      release_cycle     = 0;

    // ========================================================================
    // Checks and bookkeeping
    // ========================================================================

    function void fail(input string text);
      $display("BENCH FAIL cycle %0d test %s: %s", cycle, test_name, text);
      error_count++;
      if (error_count >= 5) begin
        $display("BENCH FAIL: stopped after %0d errors", error_count);
        $finish;
      end
    endfunction

    // Expected records of a segment whose last beat has been taken
    function void expect_segment(input hpf_segment segment);
      window_t     windows[$];
      logic [31:0] hash;
      logic [63:0] record;
      int          beat;

      segment_windows(segment.tail, segment.data, segment.anchor_len, segment.seq, windows);
      segment.windows = windows.size();
      segment.expected = 0;
      if (segment.enable) begin
        model_windows     += windows.size();
        model_active_base += issue_cycles(segment.data.size(), segment.anchor_len);
        foreach (windows[i]) begin
          hash = window_hash(windows[i].bytes);
          if (bloom_hit(filter_model[hash_bank(hash)][hash_word(hash)], hash)) begin
            record = make_record(segment.flow, windows[i].seq, 2'd0, hash, windows[i].spliced);
            if (expected_count.exists(record) && expected_count[record] != 0) begin
              $display("note: record %h expected twice", record);
              expected_count[record]++;
            end else begin
              expected_count[record] = 1;
            end
            expected_owner[record] = segment.id;
            if (windows[i].spliced) begin
              expected_issue[record] = segment.last_cycle + SPLICE_DELAY;
              expected_beat[record]  = segment.first_cycle;
            end else begin
              expected_issue[record] = segment.last_cycle + SPLICE_DELAY + 1 + windows[i].offset / 8;
              beat = windows[i].offset / 32;
              expected_beat[record]  = segment.beat_cycle[beat];
            end
            segment.expected++;
            model_candidates++;
          end
        end
      end
      if (segment.mode != MODE_SUBSET) begin
        outstanding_exact += segment.expected;
      end
    endfunction

    function void take_record(input logic [63:0] record);
      hpf_segment segment;
      longint     latency;
      longint     issue;

      records_taken++;
      progress_cycle = cycle;
      if (record[19:18] != 2'b00) begin
        fail($sformatf("record %h has lane bits %0d, expected 0", record, record[19:18]));
      end
      if (!expected_count.exists(record) || expected_count[record] == 0) begin
        fail($sformatf("record %h is not expected or is repeated", record));
        return;
      end
      expected_count[record]--;
      segment = segments[expected_owner[record]];
      segment.received++;
      if (segment.mode != MODE_SUBSET) begin
        outstanding_exact--;
      end
      if (measure_latency) begin
        latency = cycle - expected_issue[record];
        latency_values.push_back(int'(latency));
      end
      if (log_banks) begin
        bank_log.push_back(int'(record[17:14]));
      end
      if (check_residency) begin
        issue = cycle - ISSUE_LATENCY;
        if (issue - expected_beat[record] > RESIDENCY_LIMIT) begin
          fail($sformatf("record %h: byte issued %0d cycles after its beat, limit %0d",
                         record, issue - expected_beat[record], RESIDENCY_LIMIT));
        end
      end
    endfunction

    // Records of segments caught by a reset may be lost, and none may come later
    function void purge_for_reset();
      foreach (segments[id]) begin
        if (segments[id].mode != MODE_SUBSET) begin
          segments[id].mode = MODE_SUBSET;
        end
      end
      expected_count.delete();
      expected_owner.delete();
      expected_issue.delete();
      expected_beat.delete();
      outstanding_exact = 0;
      model_windows     = 0;
      model_candidates  = 0;
      model_active_base = 0;
    endfunction

    // ========================================================================
    // Cycle process
    // ========================================================================

    function void drive_idle_beat();
      seg_valid    = 1'b0;
      seg_data     = random256();
      seg_bytes    = 6'(random32());
      seg_first    = random32() % 2 == 0;
      seg_last     = random32() % 2 == 0;
      seg_flow     = 12'(random32());
      seg_seq      = random32();
      seg_tail     = 56'(random64());
      seg_tail_len = 3'(random32());
    endfunction

    function void drive_beat(input hpf_segment segment, input int beat);
      int last_beat;
      int count;
      int tail_len;

      last_beat = segment.beats() - 1;
      count     = (beat == last_beat) ? segment.data.size() - 32 * beat : 32;
      seg_valid = 1'b1;
      seg_data  = random256();
      for (int i = 0; i < count; i++) begin
        seg_data[8*i +: 8] = segment.data[32 * beat + i];
      end
      seg_bytes = (beat == last_beat) ? 6'(count) : 6'(random32());
      seg_first = beat == 0;
      seg_last  = beat == last_beat;
      if (beat == 0) begin
        tail_len     = segment.tail.size();
        seg_flow     = segment.flow;
        seg_seq      = segment.seq;
        seg_tail     = 56'(random64());
        seg_tail_len = 3'(tail_len);
        for (int i = 0; i < tail_len; i++) begin
          seg_tail[8 * (7 - tail_len + i) +: 8] = segment.tail[i];
        end
      end else begin
        seg_flow     = 12'(random32());
        seg_seq      = random32();
        seg_tail     = 56'(random64());
        seg_tail_len = 3'(random32());
      end
    endfunction

    function void ingress_cycle();
      bit gap;

      if (!rst_n) begin
        if (current_segment != null) begin
          current_segment.mode = MODE_SUBSET;
          current_segment = null;
        end
        filling = 1'b0;
        drive_idle_beat();
        return;
      end

      if (filling && !seg_ready) begin
        fail("seg_ready is low while a segment is filling");
      end

      // A segment starts once the filter words planted so far are written
      if (current_segment == null && send_queue.size() != 0) begin
        if (send_queue[0].barrier < 0) begin
          filter_flush();
          send_queue[0].barrier = command_tickets;
        end
        if (command_completed >= send_queue[0].barrier) begin
          current_segment = send_queue.pop_front();
          beat_index      = 0;
        end
      end
      gap = random_percent(beat_index == 0 ? gap_percent : gap_percent / 4);
      if (current_segment == null || gap) begin
        drive_idle_beat();
        return;
      end

      drive_beat(current_segment, beat_index);
      if (seg_ready) begin
        current_segment.beat_cycle.push_back(cycle);
        progress_cycle = cycle;
        if (beat_index == 0) begin
          current_segment.first_cycle = cycle;
          segments[current_segment.id] = current_segment;
        end
        if (beat_index == current_segment.beats() - 1) begin
          current_segment.last_cycle = cycle;
          prior_issue_cycles = last_issue_cycles;
          last_issue_cycles  = issue_cycles(current_segment.data.size(), current_segment.anchor_len);
          expect_segment(current_segment);
          current_segment = null;
          filling = 1'b0;
        end else begin
          beat_index++;
          filling = 1'b1;
        end
      end
    endfunction

    function void record_cycle();
      bit ready;

      if (previous_waiting && rst_n && reset_low_cycles == 0) begin
        if (!cand_valid) begin
          fail("cand_valid fell before the record was taken");
        end else if (cand_data != previous_data) begin
          fail($sformatf("cand_data changed from %h to %h while waiting", previous_data, cand_data));
        end
      end

      case (ready_mode)
        READY_ALWAYS: ready = 1'b1;
        READY_RANDOM: ready = random_percent(ready_percent);
        READY_SLOW:   ready = random_range(0, 15) == 0;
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

      if (cand_valid && cand_ready && rst_n && reset_low_cycles == 0) begin
        take_record(cand_data);
      end
      previous_waiting = cand_valid && !cand_ready && rst_n;
      previous_data    = cand_data;
    endfunction

    function void drive_idle_command();
      cfg_valid = 1'b0;
      cfg_op    = 2'(random32());
      cfg_bank  = 4'(random32());
      cfg_row   = 7'(random32());
      cfg_wdata = random64();
    endfunction

    function void finish_command(input bit aborted);
      if (command_current.check && !aborted
          && (cfg_rdata & command_current.mask) !== (command_current.expected & command_current.mask)) begin
        fail($sformatf("command %0d bank %0d row %0d reads %h, expected %h under mask %h",
                       command_current.op, command_current.bank, command_current.row, cfg_rdata,
                       command_current.expected, command_current.mask));
      end
      command_result[command_completed]  = cfg_rdata;
      command_aborted[command_completed] = aborted;
      rdata_watch = !aborted;
      rdata_seen  = cfg_rdata;
      command_completed++;
      command_state  = COMMAND_IDLE;
      progress_cycle = cycle;
    endfunction

    function void command_cycle();
      command_t command;

      if (!rst_n) begin
        drive_idle_command();
        if (command_state != COMMAND_IDLE) begin
          finish_command(1'b1);
        end
        rdata_watch = 1'b0;
        return;
      end

      if (command_state == COMMAND_IDLE && rdata_watch && cfg_rdata !== rdata_seen) begin
        fail($sformatf("cfg_rdata changed from %h to %h with no command since cfg_busy fell",
                       rdata_seen, cfg_rdata));
        rdata_watch = 1'b0;
      end

      case (command_state)
        COMMAND_STROBED: begin
          if (!cfg_busy) begin
            fail("cfg_busy is low in the cycle after cfg_valid");
            finish_command(1'b0);
          end else begin
            command_state = COMMAND_BUSY;
          end
        end
        COMMAND_BUSY: begin
          if (!cfg_busy) begin
            finish_command(1'b0);
          end
        end
        default: begin
          if (cfg_busy && reset_low_cycles == 0) begin
            fail("cfg_busy is high with no command outstanding");
          end
        end
      endcase

      // A queued command goes out in the first cycle that cfg_busy is low
      if (command_state == COMMAND_IDLE && command_queue.size() != 0 && !cfg_busy) begin
        command         = command_queue.pop_front();
        command_current = command;
        cfg_valid     = 1'b1;
        cfg_op        = command.op;
        cfg_bank      = command.bank;
        cfg_row       = command.row;
        cfg_wdata     = command.wdata;
        command_state = COMMAND_STROBED;
        rdata_watch   = 1'b0;
      end else begin
        drive_idle_command();
      end
    endfunction

    function void reset_cycle();
      if (reset_request > 0) begin
        reset_request--;
        rst_n = 1'b0;
      end else begin
        rst_n = 1'b1;
      end
    endfunction

    task cycle_step();
      // Reset as the lane saw it at the last edge
      if (!rst_n) begin
        reset_low_cycles++;
        release_age = 0;
      end else begin
        reset_low_cycles = 0;
        if (release_age < 1000) begin
          release_age++;
        end
      end

      // One cycle is allowed for the lane to register its reset
      if (reset_low_cycles == 2) begin
        purge_for_reset();
      end
      if (reset_low_cycles >= 2) begin
        if (seg_ready) begin
          fail("seg_ready is high in reset");
        end
        if (cand_valid) begin
          fail("cand_valid is high in reset");
        end
      end
      if (release_age == 1 && !seg_ready) begin
        fail("seg_ready is low in the first cycle after reset");
      end

      reset_cycle();
      if (rst_n && release_age == 0) begin
        release_cycle = cycle;
      end
      ingress_cycle();
      record_cycle();
      command_cycle();
      scan_in = 8'(random32());  endtask

    // ========================================================================
    // Tasks for the test sequences
    // ========================================================================

    task wait_cycles(input int count);
      repeat (count) @(negedge clk);
    endtask

    // Reset for a number of cycles, dropping segments not yet started
    task apply_reset(input int count);
      send_queue    = {};
      reset_request = count;
      wait_cycles(count + 1);
    endtask

    function int queue_command(input logic [1:0]  op,
                               input logic [3:0]  bank,
                               input logic [6:0]  row,
                               input logic [63:0] wdata);
      command_t command;
      command.op       = op;
      command.bank     = bank;
      command.row      = row;
      command.wdata    = wdata;
      command.check    = 1'b0;
      command.expected = '0;
      command.mask     = '0;
      command_queue.push_back(command);
      command_tickets++;
      return command_tickets - 1;
    endfunction

    // A read whose data is checked when the command ends
    function int queue_check(input logic [1:0]  op,
                             input logic [3:0]  bank,
                             input logic [6:0]  row,
                             input logic [63:0] expected,
                             input logic [63:0] mask);
      command_t command;
      command.op       = op;
      command.bank     = bank;
      command.row      = row;
      command.wdata    = random64();
      command.check    = 1'b1;
      command.expected = expected;
      command.mask     = mask;
      command_queue.push_back(command);
      command_tickets++;
      return command_tickets - 1;
    endfunction

    task wait_command(input int ticket, output logic [63:0] rdata, output bit aborted);
      int waited;
      waited = 0;
      while (command_completed <= ticket) begin
        @(negedge clk);
        waited++;
        if (waited > 20000) begin
          fail($sformatf("command %0d did not finish in 20000 cycles", ticket));
          break;
        end
      end
      rdata   = command_result.exists(ticket) ? command_result[ticket] : '0;
      aborted = command_aborted.exists(ticket) ? command_aborted[ticket] : 1'b1;
    endtask

    task sync_commands();
      int waited;
      waited = 0;
      while (command_completed < command_tickets) begin
        @(negedge clk);
        waited++;
        if (waited > 100000) begin
          fail($sformatf("%0d commands did not finish", command_tickets - command_completed));
          break;
        end
      end
    endtask

    function void filter_write(input int bank, input int row, input logic [63:0] word);
      void'(queue_command(CFG_WRITE, 4'(bank), 7'(row), word));
      filter_model[bank][row] = word;
      filter_dirty[bank][row] = 1'b0;
    endfunction

    function void filter_check(input int bank, input int row);
      void'(queue_check(CFG_READ, 4'(bank), 7'(row), filter_model[bank][row], '1));
    endfunction

    function void filter_clear();
      void'(queue_command(CFG_CLEAR, 4'(random32()), 7'(random32()), random64()));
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

    // Set the bits of one masked window in the filter copy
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

    // Row bits above [1:0] and the bank do not select the counter
    function int queue_counter(input int counter);
      return queue_command(CFG_COUNTER, 4'(random32()), {5'(random32()), 2'(counter)}, random64());
    endfunction

    task counter_read(input int counter, output logic [31:0] value);
      logic [63:0] word;
      bit          aborted;
      wait_command(queue_counter(counter), word, aborted);
      value = word[31:0];
    endtask

    task check_counters(input bit active_exact);
      int          ticket;
      logic [31:0] windows;
      logic [31:0] stalls;
      logic [31:0] candidates;
      logic [31:0] active;

      ticket = queue_counter(COUNTER_WINDOWS);
      void'(queue_counter(COUNTER_STALLS));
      void'(queue_counter(COUNTER_CANDIDATES));
      void'(queue_counter(COUNTER_ACTIVE));
      sync_commands();
      windows    = command_result[ticket][31:0];
      stalls     = command_result[ticket + 1][31:0];
      candidates = command_result[ticket + 2][31:0];
      active     = command_result[ticket + 3][31:0];
      if (windows !== 32'(model_windows)) begin
        fail($sformatf("WINDOWS counter %0d, expected %0d", windows, 32'(model_windows)));
      end
      if (candidates !== 32'(model_candidates)) begin
        fail($sformatf("CANDIDATES counter %0d, expected %0d", candidates, 32'(model_candidates)));
      end
      if (active_exact && active !== 32'(model_active_base) + stalls) begin
        fail($sformatf("ACTIVE counter %0d, expected %0d issue cycles and %0d stall cycles",
                       active, 32'(model_active_base), stalls));
      end
      if (!active_exact && active < 32'(model_active_base) + stalls) begin
        fail($sformatf("ACTIVE counter %0d, below %0d issue cycles and %0d stall cycles",
                       active, 32'(model_active_base), stalls));
      end
    endtask

    // Whether a segment with lookup disabled counts active cycles is not
    // fixed, so the issue-cycle copy restarts from the counters
    task resync_active();
      logic [31:0] stalls;
      logic [31:0] active;
      counter_read(COUNTER_STALLS, stalls);
      counter_read(COUNTER_ACTIVE, active);
      model_active_base = longint'(active) - longint'(stalls);
    endtask

    task set_config(input int anchor_len, input bit enable);
      @(negedge clk);
      cfg_anchor_len = 4'(anchor_len);
      cfg_enable     = enable;
    endtask

    function hpf_segment new_segment(input int length, input int tail_len);
      hpf_segment segment;
      segment            = new(next_segment_id);
      next_segment_id++;
      segment.flow       = 12'(random32());
      segment.seq        = random32();
      segment.data       = random_bytes(length);
      segment.tail       = random_bytes(tail_len);
      segment.anchor_len = int'(cfg_anchor_len);
      segment.enable     = cfg_enable;
      return segment;
    endfunction

    function void segment_window_list(input hpf_segment segment, output window_t windows[$]);
      segment_windows(segment.tail, segment.data, segment.anchor_len, segment.seq, windows);
    endfunction

    // Plant a number of random windows of a segment
    function void plant_random(input hpf_segment segment, input int count);
      window_t windows[$];
      segment_window_list(segment, windows);
      if (windows.size() == 0) begin
        return;
      end
      for (int i = 0; i < count; i++) begin
        plant(windows[random_range(0, windows.size() - 1)].bytes);
      end
    endfunction

    // Plant the first window and the last windows of a segment
    function void plant_ends(input hpf_segment segment, input int last_count);
      window_t windows[$];
      segment_window_list(segment, windows);
      if (windows.size() == 0) begin
        return;
      end
      plant(windows[0].bytes);
      for (int i = 0; i < last_count && i < windows.size(); i++) begin
        plant(windows[windows.size() - 1 - i].bytes);
      end
    endfunction

    function void send(input hpf_segment segment);
      segment.barrier = -1;
      send_queue.push_back(segment);
    endfunction

    // A segment that need not wait for the commands queued after it
    function void send_ahead(input hpf_segment segment);
      segment.barrier = command_tickets;
      send_queue.push_back(segment);
    endfunction

    // Wait until every segment is taken, every expected record has left and
    // the last segments have had time to finish issue
    // A run that makes no progress for 6,000 cycles has hung: no beat, record or
    // command has ended in that time, which covers the 2,048-cycle sweep
    task wait_idle();
      int quiet;
      progress_cycle = cycle;
      while (send_queue.size() != 0 || current_segment != null || outstanding_exact > 0) begin
        @(negedge clk);
        if (cycle - progress_cycle > 6000) begin
          fail($sformatf("lane did not drain: %0d segments queued, %0d records outstanding",
                         send_queue.size(), outstanding_exact));
          report_missing();
          return;
        end
      end
      quiet = 2 * (last_issue_cycles + prior_issue_cycles) + ISSUE_LATENCY + 40;
      wait_cycles(quiet);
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

    // Segment whose windows never share a bank within one issue cycle
    function hpf_segment conflict_free_segment(input int length, input int tail_len);
      hpf_segment  segment;
      byte_queue_t stream;
      int          anchor_len;
      int          first;
      int          p;
      int          group;
      logic [63:0] window;
      logic [3:0]  bank;
      logic [15:0] used [int];
      byte unsigned value;

      segment    = new_segment(0, tail_len);
      anchor_len = segment.anchor_len;
      stream     = segment.tail;
      first      = tail_len - (anchor_len - 1);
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

    // Segment of whole windows, one after another, with no tail
    function hpf_segment window_segment(input logic [63:0] windows[$]);
      hpf_segment segment;
      segment = new_segment(0, 0);
      foreach (windows[w]) begin
        for (int i = 0; i < 8; i++) begin
          segment.data.push_back(windows[w][8*i +: 8]);
        end
      end
      return segment;
    endfunction

    // Number of windows of a segment that hit the filter copy
    function int hit_count(input hpf_segment segment);
      window_t     windows[$];
      logic [31:0] hash;
      int          count;
      segment_window_list(segment, windows);
      count = 0;
      foreach (windows[i]) begin
        hash = window_hash(windows[i].bytes);
        if (bloom_hit(filter_model[hash_bank(hash)][hash_word(hash)], hash)) begin
          count++;
        end
      end
      return count;
    endfunction

    // Whether a segment is unspliced and each of its groups reaches as many
    // banks as it has windows, with exactly one window in bank hot_bank
    function bit one_bank_groups(input hpf_segment segment, input int hot_bank);
      window_t     windows[$];
      logic [15:0] used;
      logic [3:0]  bank;
      int          hot;
      segment_window_list(segment, windows);
      for (int g = 0; 8 * g < windows.size(); g++) begin
        used = '0;
        hot  = 0;
        for (int i = 8 * g; i < 8 * g + 8 && i < windows.size(); i++) begin
          bank = hash_bank(window_hash(windows[i].bytes));
          if (windows[i].spliced || windows[i].offset != 16'(i) || used[bank]) begin
            return 1'b0;
          end
          used[bank] = 1'b1;
          hot += bank == 4'(hot_bank);
        end
        if (hot != 1) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    // Unspliced segment in which every group of eight windows reaches eight
    // different banks and exactly one window of each group reaches bank
    // hot_bank. The last byte of each window is chosen from all 256 values,
    // starting at a random one, so a bank is found whenever one is reachable.
    function hpf_segment one_bank_segment(input int length, input int hot_bank);
      hpf_segment  segment;
      int          anchor_len;
      int          window_count;
      int          p;
      int          group;
      int          start;
      bit          found;
      byte unsigned value;
      logic [63:0] window;
      logic [3:0]  bank;
      logic [15:0] used;
      int          hot_slot;

      segment      = new_segment(0, 0);
      anchor_len   = segment.anchor_len;
      window_count = length - anchor_len + 1;
      used         = '0;
      hot_slot     = 0;
      for (int j = 0; j < length; j++) begin
        p     = j - anchor_len + 1;
        value = 8'(random32());
        if (p >= 0) begin
          group = p / 8;
          if (p % 8 == 0) begin
            used     = '0;
            hot_slot = random_range(0, (window_count - 8 * group < 8 ? window_count - 8 * group : 8) - 1);
          end
          start = random_range(0, 255);
          found = 1'b0;
          for (int attempt = 0; attempt < 256 && !found; attempt++) begin
            value  = 8'(start + attempt);
            window = '0;
            for (int i = 0; i < anchor_len - 1; i++) begin
              window[8*i +: 8] = segment.data[p + i];
            end
            window[8 * (anchor_len - 1) +: 8] = value;
            bank = hash_bank(window_hash(window));
            if (p % 8 == hot_slot) begin
              found = bank == 4'(hot_bank);
            end else begin
              found = bank != 4'(hot_bank) && !used[bank];
            end
          end
          if (!found) begin
            fail($sformatf("no last byte puts window %0d of group %0d in the bank asked", p, group));
          end
          used[bank] = 1'b1;
        end
        segment.data.push_back(value);
      end
      return segment;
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
    // Test sequences
    // ========================================================================

    task start_lane();
      ready_mode = READY_ALWAYS;
      gap_percent = 0;
      apply_reset(4);
      wait_cycles(2);
      filter_clear();
    endtask

    // Lane latency on an idle lane, measured at the ports
    task measure_idle_latency(input bit exact, output int latency);
      hpf_segment segment;
      window_t    windows[$];
      int         choice;
      int         tail_len;
      int         spliced_count;

      wait_idle();
      latency_values  = {};
      measure_latency = 1'b1;
      for (int n = 0; n < 8; n++) begin
        set_config(n % 4 == 3 ? 4 : 8, 1'b1);
        tail_len = (n % 3 == 0) ? 7 : random_range(0, 6);
        do begin
          segment = conflict_free_segment(random_range(16, 96), tail_len);
          segment_window_list(segment, windows);
          // Alternate windows in the tail and windows in later groups
          spliced_count = 0;
          foreach (windows[i]) begin
            spliced_count += windows[i].spliced;
          end
          if (n % 2 == 0 && spliced_count > 0) begin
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

      latency = -1;
      foreach (latency_values[i]) begin
        if (latency < 0) begin
          latency = latency_values[i];
        end else if (latency_values[i] != latency) begin
          fail($sformatf("idle-lane latency %0d differs from %0d", latency_values[i], latency));
        end
      end
      if (latency_values.size() != 8) begin
        fail($sformatf("latency run gave %0d records, expected 8", latency_values.size()));
      end
      if (latency > LATENCY_LIMIT) begin
        fail($sformatf("lane latency %0d cycles, limit %0d", latency, LATENCY_LIMIT));
      end
      // Through the ports only the sum D + 1 + LAT is seen
      if (exact && latency != ISSUE_LATENCY) begin
        fail($sformatf("group-0 record %0d cycles after the last beat, specification gives %0d (D %0d, LAT %0d)",
                       latency + FIXED_DELAY, ISSUE_LATENCY + FIXED_DELAY, SPLICE_DELAY, ISSUE_LATENCY));
      end
    endtask

    // One segment with a single hit into an idle lane for each of the 16
    // banks, the bank taken from the bench's hash of the hit window. So each
    // bank's hit buffer takes a hit while empty and with no pop, and each
    // record must leave LAT cycles after its window's issue cycle.
    task measure_bank_latency();
      hpf_segment segment;
      window_t    windows[$];
      int         bank_windows[$];
      int         choice;
      int         tail_len;

      wait_idle();
      measure_latency = 1'b1;
      log_banks       = 1'b1;
      for (int bank = 0; bank < 16; bank++) begin
        set_config(bank % 4 == 3 ? 4 : 8, 1'b1);
        tail_len = (bank % 3 == 0) ? 7 : random_range(0, 6);
        do begin
          segment = conflict_free_segment(random_range(16, 96), tail_len);
          segment_window_list(segment, windows);
          bank_windows = {};
          foreach (windows[i]) begin
            if (hash_bank(window_hash(windows[i].bytes)) == 4'(bank)) begin
              bank_windows.push_back(i);
            end
          end
          if (bank_windows.size() != 0) begin
            choice = bank_windows[random_range(0, bank_windows.size() - 1)];
            plant(windows[choice].bytes);
          end
        end while (bank_windows.size() == 0 || hit_count(segment) != 1);
        filter_flush();
        latency_values = {};
        bank_log       = {};
        send(segment);
        wait_idle();
        if (latency_values.size() != 1) begin
          fail($sformatf("bank %0d: single-hit segment gave %0d records, expected 1",
                         bank, latency_values.size()));
        end else if (bank_log[0] != bank) begin
          fail($sformatf("bank %0d: record names bank %0d", bank, bank_log[0]));
        end else if (latency_values[0] != ISSUE_LATENCY) begin
          fail($sformatf("bank %0d: record %0d cycles after its window's issue cycle, specification gives %0d",
                         bank, latency_values[0], ISSUE_LATENCY));
        end
      end
      measure_latency = 1'b0;
      log_banks       = 1'b0;
    endtask

    task test_workload();
      hpf_segment  batch[$];
      hpf_segment  segment;
      int          latency;
      logic [31:0] stalls_before;
      logic [31:0] active_before;
      logic [31:0] stalls_after;
      logic [31:0] active_after;
      real         stalls_per_kcycle;

      start_lane();
      check_counters(1'b1);
      measure_idle_latency(1'b0, latency);
      check_counters(1'b1);
      $display("FIGURE lane_latency_cycles %0d", latency);

      // Random payload, 128-byte segments back to back
      set_config(8, 1'b1);
      for (int n = 0; n < 240; n++) begin
        segment = new_segment(128, random_range(0, 7));
        if (random_percent(50)) begin
          plant_random(segment, 1);
        end
        batch.push_back(segment);
      end
      filter_flush();
      counter_read(COUNTER_STALLS, stalls_before);
      counter_read(COUNTER_ACTIVE, active_before);
      foreach (batch[i]) begin
        send(batch[i]);
      end
      wait_idle();
      counter_read(COUNTER_STALLS, stalls_after);
      counter_read(COUNTER_ACTIVE, active_after);
      check_counters(1'b1);
      stalls_per_kcycle = 1000.0 * real'(stalls_after - stalls_before) / real'(active_after - active_before);
      $display("workload: %0d stall cycles in %0d active cycles", stalls_after - stalls_before,
               active_after - active_before);
      $display("FIGURE conflict_stalls_per_kcycle %0.1f", stalls_per_kcycle);
    endtask

    // The specification's D and LAT, through the ports of an idle lane
    task test_latency();
      int latency;
      start_lane();
      measure_idle_latency(1'b1, latency);
      $display("idle-lane latency %0d cycles from issue, taking D as %0d", latency, SPLICE_DELAY);
      check_counters(1'b1);
      measure_bank_latency();
      check_counters(1'b1);
    endtask

    // One bank read in every issue cycle, into an idle lane with cand_ready
    // high. Each segment is unspliced, and each group of eight windows
    // reaches eight different banks, one window of each group reaching the
    // hot bank. Every other bank's words are zero. With hit_every 1 every
    // word of the hot bank is all ones, so every group has one hit; with
    // hit_every 4 the hot bank's words hold only the bits of the windows of
    // every fourth group, so the bank is probed in every group and every
    // fourth probe hits. The bank queue gives one read a cycle
    // ("Barramundi-HPF specification", section 2.5), so no group conflicts:
    // every record must leave LAT cycles after its window's issue cycle, that
    // is D + 1 + c + LAT cycles after the last beat for a window of group c
    // ("Barramundi-HPF ports, registers and timing", section 6.1), and no
    // stall cycle may be counted. Returns a line of figures, empty when every
    // check held.
    task bank_rate_run(input int hot_bank, input int hit_every, input int lengths[$],
                       inout int anchor_step, output string result);
      hpf_segment  segment;
      window_t     windows[$];
      logic [31:0] stalls_before;
      logic [31:0] stalls_after;
      int          phase;
      int          hits;
      int          tries;
      int          first;
      int          excess;
      int          late;
      int          worst;
      int          segment_late;
      int          segment_worst;
      int          records;
      string       pattern;
      string       label;

      label = hit_every == 1 ? "a hit in every group" : $sformatf("a hit in every %0dth group", hit_every);
      wait_idle();
      counter_read(COUNTER_STALLS, stalls_before);
      latency_values  = {};
      measure_latency = 1'b1;
      records = 0;
      late    = 0;
      worst   = 0;
      foreach (lengths[n]) begin
        set_config(4 + anchor_step % 5, 1'b1);
        anchor_step++;
        tries = 0;
        do begin
          if (hit_every > 1) begin
            for (int row = 0; row < 128; row++) begin
              if (filter_model[hot_bank][row] != '0) begin
                filter_model[hot_bank][row] = '0;
                filter_dirty[hot_bank][row] = 1'b1;
              end
            end
          end
          segment = one_bank_segment(lengths[n], hot_bank);
          segment_window_list(segment, windows);
          phase = random_range(0, hit_every - 1);
          hits  = 0;
          foreach (windows[i]) begin
            if (hash_bank(window_hash(windows[i].bytes)) == 4'(hot_bank)
                && (i / 8) % hit_every == phase) begin
              if (hit_every > 1) begin
                plant(windows[i].bytes);
              end
              hits++;
            end
          end
          tries++;
        end while (hit_count(segment) != hits && tries < 20);
        if (hit_count(segment) != hits) begin
          fail($sformatf("bank %0d: no segment of %0d bytes with %0d hits in 20 tries",
                         hot_bank, lengths[n], hits));
        end
        if (!one_bank_groups(segment, hot_bank)) begin
          fail($sformatf("bank %0d: a group of the %0d-byte segment shares a bank or has no window or two in the bank",
                         hot_bank, lengths[n]));
        end
        filter_flush();
        first = latency_values.size();
        send(segment);
        wait_idle();
        records += hits;
        segment_late  = 0;
        segment_worst = 0;
        pattern       = "";
        for (int i = first; i < latency_values.size(); i++) begin
          excess = latency_values[i] - ISSUE_LATENCY;
          if (excess != 0) begin
            segment_late++;
          end
          if (excess > segment_worst) begin
            segment_worst = excess;
          end
          if (excess < -worst || excess > worst) begin
            worst = excess < 0 ? -excess : excess;
          end
          if (i - first < 12) begin
            pattern = $sformatf("%s %0d", pattern, excess);
          end
        end
        late += segment_late;
        $display("bank_rate: bank %0d, %s, L %0d, %0d bytes: %0d records, %0d off LAT, the latest by %0d cycles, the last by %0d; delay beyond LAT of the first 12 records:%s",
                 hot_bank, label, segment.anchor_len, lengths[n], latency_values.size() - first,
                 segment_late, segment_worst,
                 latency_values.size() > first ? latency_values[latency_values.size() - 1] - ISSUE_LATENCY : 0,
                 pattern);
      end
      measure_latency = 1'b0;
      counter_read(COUNTER_STALLS, stalls_after);
      $display("bank_rate: bank %0d, %s: %0d records, %0d off LAT by up to %0d cycles, %0d stall cycles",
               hot_bank, label, records, late, worst, stalls_after - stalls_before);
      result = "";
      if (latency_values.size() != records || late != 0 || stalls_after != stalls_before) begin
        result = $sformatf("%s: %0d of %0d records off LAT by up to %0d cycles, %0d stall cycles",
                           label, late, latency_values.size(), worst, stalls_after - stalls_before);
        if (latency_values.size() != records) begin
          result = $sformatf("%s, %0d records expected", result, records);
        end
      end
    endtask

    // A bank read in every issue cycle, whose probes all hit or every fourth
    // one hits, for eight banks: records at LAT from issue and no stall cycle
    task test_bank_rate();
      int    banks[$];
      int    bank;
      int    lengths[$];
      int    anchor_step;
      string every_group;
      string fourth_group;

      start_lane();
      for (int b = 0; b < 16; b++) begin
        banks.push_back(b);
      end
      for (int i = 15; i > 0; i--) begin
        int j;
        j        = random_range(0, i);
        bank     = banks[i];
        banks[i] = banks[j];
        banks[j] = bank;
      end
      anchor_step = random_range(0, 4);
      for (int k = 0; k < 8; k++) begin
        bank = banks[k];
        lengths = {random_range(40, 400), random_range(40, 400), random_range(40, 400)};
        if (k == 0) begin
          lengths.push_back(2048);
        end

        // Every word of the hot bank all ones, every other word zero
        foreach (filter_model[b, row]) begin
          if (filter_model[b][row] != (b == bank ? '1 : '0)) begin
            filter_model[b][row] = (b == bank) ? '1 : '0;
            filter_dirty[b][row] = 1'b1;
          end
        end
        bank_rate_run(bank, 1, lengths, anchor_step, every_group);
        bank_rate_run(bank, 4, lengths, anchor_step, fourth_group);
        if (every_group != "" || fourth_group != "") begin
          fail($sformatf("bank %0d: %s%s%s", bank, every_group,
                         (every_group != "" && fourth_group != "") ? "; " : "", fourth_group));
        end
      end
      check_counters(1'b1);
    endtask

    task test_lengths();
      int          lengths[8] = '{1, 7, 32, 128, 129, 132, 136, 2048};
      hpf_segment  segment;
      logic [31:0] stalls_before;
      logic [31:0] stalls_after;

      start_lane();
      foreach (lengths[k]) begin
        for (int anchor = 4; anchor <= 8; anchor += 4) begin
          set_config(anchor, 1'b1);
          for (int tail_len = 0; tail_len < 8; tail_len++) begin
            segment = new_segment(lengths[k], tail_len);
            plant_ends(segment, 3);
            plant_random(segment, 2);
            filter_flush();
            send(segment);
          end
          wait_idle();
        end
      end
      check_counters(1'b1);

      // Residency bound on conflict-free 2,048-byte segments back to back
      set_config(8, 1'b1);
      counter_read(COUNTER_STALLS, stalls_before);
      check_residency = 1'b1;
      for (int n = 0; n < 3; n++) begin
        segment = conflict_free_segment(2048, 7);
        plant_ends(segment, 2);
        filter_flush();
        send(segment);
      end
      wait_idle();
      check_residency = 1'b0;
      counter_read(COUNTER_STALLS, stalls_after);
      if (stalls_after != stalls_before) begin
        fail($sformatf("%0d stall cycles on conflict-free segments", stalls_after - stalls_before));
      end
      check_counters(1'b1);
    endtask

    task test_backpressure();
      hpf_segment  segment;
      hpf_segment  hot_batch[$];
      logic [63:0] window;
      byte unsigned value;
      logic [31:0] stalls_before;
      logic [31:0] stalls_after;
      int          full_groups;

      start_lane();
      set_config(8, 1'b1);
      value  = 8'(random32());
      window = {8{value}};
      plant(window);
      filter_flush();

      // Every window hits one bank, records taken at once
      counter_read(COUNTER_STALLS, stalls_before);
      full_groups = 0;
      for (int n = 0; n < 4; n++) begin
        segment = new_segment(0, 7);
        for (int i = 0; i < 7; i++) begin
          segment.tail[i] = value;
        end
        for (int i = 0; i < 160; i++) begin
          segment.data.push_back(value);
        end
        full_groups += (160 - 8 + 1) / 8;
        send(segment);
      end
      wait_idle();
      counter_read(COUNTER_STALLS, stalls_after);
      // A bank queue holds at most six probes, so each group of eight
      // probes to one bank stalls at least once
      if (stalls_after - stalls_before < 32'(full_groups)) begin
        fail($sformatf("%0d stall cycles for %0d groups of eight probes to one bank",
                       stalls_after - stalls_before, full_groups));
      end
      check_counters(1'b0);

      // Same payload behind long spells of cand_ready low
      ready_mode = READY_SPELLS;
      for (int n = 0; n < 8; n++) begin
        segment = new_segment(0, random_range(0, 7));
        for (int i = 0; i < segment.tail.size(); i++) begin
          segment.tail[i] = value;
        end
        for (int i = 0, length = random_range(40, 300); i < length; i++) begin
          segment.data.push_back(random_percent(97) ? value : 8'(random32()));
        end
        send(segment);
      end
      wait_idle();

      // Sparse hits behind random back-pressure
      ready_mode    = READY_RANDOM;
      ready_percent = 30;
      gap_percent   = 20;
      for (int n = 0; n < 40; n++) begin
        segment = new_segment(random_range(1, 400), random_range(0, 7));
        plant_random(segment, random_range(0, 6));
        filter_flush();
        send(segment);
      end
      wait_idle();

      // Record held with cand_ready low for a long time
      ready_mode = READY_NEVER;
      segment = new_segment(0, 0);
      for (int i = 0; i < 64; i++) begin
        segment.data.push_back(value);
      end
      send(segment);
      wait_cycles(1500);
      ready_mode = READY_ALWAYS;
      wait_idle();

      // Each bank hot in turn. All windows of a segment of one repeated byte
      // look up one bank and hit, so its hit buffer fills and empties while
      // more probes of that bank are read. Records are taken in half the
      // cycles.
      ready_mode    = READY_RANDOM;
      ready_percent = 50;
      gap_percent   = 0;
      for (int bank = 0; bank < 16; bank++) begin
        value = bank_byte(bank);
        plant({8{value}});
        for (int n = 0; n < 2; n++) begin
          segment = new_segment(0, 0);
          for (int i = 0; i < 40; i++) begin
            segment.data.push_back(value);
          end
          hot_batch.push_back(segment);
        end
      end
      filter_flush();
      foreach (hot_batch[i]) begin
        send(hot_batch[i]);
      end
      wait_idle();
      ready_mode = READY_ALWAYS;
      check_counters(1'b0);

      // Hits leave their hit buffers by round robin. With cand_ready low,
      // one hit in each of banks 0 to 3 fills the candidate FIFO, and two
      // hits in each of two other banks wait in their hit buffers. Once
      // cand_ready rises those two banks take turns: no bank gives two
      // records in a row while another still holds a hit.
      for (int round = 0; round < 4; round++) begin
        round_robin_order();
      end
      check_counters(1'b0);
    endtask

    task round_robin_order();
      hpf_segment  segment;
      logic [63:0] windows[$];
      int          bank_a;
      int          bank_b;

      bank_a = random_range(4, 15);
      do begin
        bank_b = random_range(4, 15);
      end while (bank_b == bank_a);
      filter_clear();
      set_config(8, 1'b1);
      do begin
        windows = {};
        for (int bank = 0; bank < 4; bank++) begin
          windows.push_back(bank_window(bank));
        end
        windows.push_back(bank_window(bank_a));
        windows.push_back(bank_window(bank_b));
        windows.push_back(bank_window(bank_a));
        windows.push_back(bank_window(bank_b));
        foreach (filter_model[b, r]) begin
          filter_model[b][r] = '0;
        end
        foreach (windows[i]) begin
          plant(windows[i]);
        end
        segment = window_segment(windows);
      end while (hit_count(segment) != 8);
      filter_flush();
      ready_mode = READY_NEVER;
      send(segment);
      while (send_queue.size() != 0 || current_segment != null) begin
        @(negedge clk);
      end
      wait_cycles(200);
      bank_log  = {};
      log_banks = 1'b1;
      ready_mode = READY_ALWAYS;
      wait_idle();
      log_banks = 1'b0;
      if (bank_log.size() != 8) begin
        fail($sformatf("round-robin segment gave %0d records, expected 8", bank_log.size()));
        return;
      end
      // The first four records were taken into the FIFO before cand_ready fell
      for (int k = 4; k < 7; k++) begin
        if (bank_log[k] == bank_log[k + 1]) begin
          for (int j = k + 2; j < 8; j++) begin
            if (bank_log[j] != bank_log[k]) begin
              fail($sformatf("records %0d and %0d from bank %0d while bank %0d held a hit (banks %p)",
                             k, k + 1, bank_log[k], bank_log[j], bank_log));
              break;
            end
          end
        end
      end
    endtask

    task test_short();
      hpf_segment segment;
      int         anchor;

      start_lane();
      for (int round = 0; round < 3; round++) begin
        anchor = 5 + round;
        set_config(anchor, 1'b1);
        for (int n = 0; n < 40; n++) begin
          segment = new_segment(random_range(1, anchor - 1), random_range(0, 7));
          plant_random(segment, 1);
          filter_flush();
          send(segment);
        end
        for (int n = 0; n < 36; n++) begin
          send(new_segment(random_range(1, anchor - 1), 0));
        end
        for (int n = 0; n < 12; n++) begin
          segment = new_segment(128, random_range(0, 7));
          plant_ends(segment, 2);
          filter_flush();
          send(segment);
        end
        wait_idle();
        check_counters(1'b1);
      end
    endtask

    task test_reuse();
      hpf_segment  segment;
      hpf_segment  held_batch[$];
      logic [63:0] window;
      logic [63:0] held_windows[$];

      start_lane();
      set_config(8, 1'b1);

      // Short and long segments of different flows, hits in their last bytes
      for (int n = 0; n < 60; n++) begin
        segment = new_segment(n % 2 == 0 ? 32 : 128, random_range(0, 7));
        plant_ends(segment, 8);
        filter_flush();
        send(segment);
      end
      wait_idle();
      check_counters(1'b1);

      // Sparse hits behind a slow cand_ready
      ready_mode = READY_SLOW;
      for (int n = 0; n < 60; n++) begin
        segment = new_segment(random_range(1, 3) * 32, random_range(0, 7));
        plant_ends(segment, 1);
        filter_flush();
        send(segment);
      end
      wait_idle();

      // Every table entry in use. With cand_ready low, one segment fills the
      // hit buffers of all banks, and then one-window segments of different
      // flows leave their probes waiting in the bank queues.
      ready_mode = READY_NEVER;
      segment    = new_segment(0, 0);
      for (int bank = 0; bank < 16; bank++) begin
        for (int k = 0; k < 4; k++) begin
          do begin
            window = random64();
          end while (hash_bank(window_hash(window)) != 4'(bank));
          plant(window);
          for (int i = 0; i < 8; i++) begin
            segment.data.push_back(window[8*i +: 8]);
          end
        end
      end
      send(segment);
      for (int n = 0; n < 16; n++) begin
        segment = new_segment(1, 7);
        window  = '0;
        for (int i = 0; i < 7; i++) begin
          window[8*i +: 8] = segment.tail[i];
        end
        window[63:56] = segment.data[0];
        plant(window);
        send(segment);
      end
      wait_cycles(600);
      ready_mode = READY_ALWAYS;
      wait_idle();

      // Table entries held by records behind cand_ready low. No segment has a
      // tail, so its splice cycle issues no window. The first segment's twelve
      // hits, one a bank, fill the candidate FIFO. Each of the nine after it
      // has one hit, in its last window and in another bank for each. A hit
      // buffer then holds two waiting hits at most, so no bank stops. Each
      // segment then starts issue while those before it still have records to
      // make, and every record must carry its own segment's flow and sequence
      // number.
      filter_clear();
      ready_mode   = READY_NEVER;
      held_windows = {};
      for (int bank = 0; bank < 12; bank++) begin
        held_windows.push_back(bank_window(bank));
        plant(held_windows[bank]);
      end
      held_batch = {window_segment(held_windows)};
      for (int n = 0; n < 9; n++) begin
        held_windows = {random64(), bank_window((12 + n) % 16)};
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
        @(negedge clk);
      end
      wait_cycles(100);
      ready_mode = READY_ALWAYS;
      wait_idle();

      // Tiny spliced segments, each with probes in flight
      ready_mode = READY_RANDOM;
      ready_percent = 50;
      for (int n = 0; n < 60; n++) begin
        segment = new_segment(random_range(1, 4), 7);
        plant_random(segment, 2);
        filter_flush();
        send(segment);
      end
      wait_idle();
      ready_mode = READY_ALWAYS;
      check_counters(1'b0);

      // All eight table entries held, in two rounds, so that an entry not
      // freed after the first round shows in the second
      for (int round = 0; round < 2; round++) begin
        table_capacity();
      end
      check_counters(1'b0);
    endtask

    // With cand_ready low, a first segment's twelve hits, one a bank in
    // banks 0 to 11, fill the candidate FIFO and leave hits waiting in their
    // hit buffers. Each of the eight segments after it has a miss in every
    // bank and one hit, in banks 12 to 15 in turn, which waits in its hit
    // buffer and keeps the segment's entry. So the first segment and seven
    // more hold the eight entries, and the last waits for an entry, with its
    // windows not issued, until cand_ready rises.
    task table_capacity();
      hpf_segment  batch[$];
      hpf_segment  segment;
      logic [63:0] windows[$];
      window_t     listed[$];
      logic [31:0] issued_before;
      logic [31:0] issued_after;
      longint      expected;
      int          hits;

      filter_clear();
      set_config(8, 1'b1);
      do begin
        foreach (filter_model[b, r]) begin
          filter_model[b][r] = '0;
        end
        batch   = {};
        windows = {};
        for (int bank = 0; bank < 12; bank++) begin
          windows.push_back(bank_window(bank));
          plant(windows[bank]);
        end
        batch.push_back(window_segment(windows));
        for (int n = 0; n < 8; n++) begin
          windows = {};
          for (int bank = 0; bank < 16; bank++) begin
            windows.push_back(bank_window(bank));
          end
          windows.push_back(bank_window(12 + n % 4));
          plant(windows[16]);
          batch.push_back(window_segment(windows));
        end
        hits = 0;
        foreach (batch[i]) begin
          hits += (hit_count(batch[i]) == (i == 0 ? 12 : 1));
        end
      end while (hits != 9);
      filter_flush();
      counter_read(COUNTER_WINDOWS, issued_before);
      expected = 0;
      for (int i = 0; i < 8; i++) begin
        segment_window_list(batch[i], listed);
        expected += listed.size();
      end
      ready_mode = READY_NEVER;
      foreach (batch[i]) begin
        send(batch[i]);
      end
      while (send_queue.size() != 0 || current_segment != null) begin
        @(negedge clk);
      end
      wait_cycles(1500);
      counter_read(COUNTER_WINDOWS, issued_after);
      if (longint'(issued_after - issued_before) != expected) begin
        fail($sformatf("%0d windows issued with cand_ready low, expected %0d: eight segments hold the eight table entries",
                       issued_after - issued_before, expected));
      end
      ready_mode = READY_ALWAYS;
      wait_idle();
    endtask

    task test_config();
      hpf_segment  segment;
      hpf_segment  first_segment;
      hpf_segment  second_segment;
      hpf_segment  batch[$];
      logic [63:0] word;
      logic [31:0] value;
      logic [63:0] target_window [12];
      bit          target_found [12];
      int          banks[4] = '{0, 5, 10, 15};
      int          rows[3]  = '{0, 64, 127};
      int          found;
      int          index;
      logic [31:0] hash;
      bit          used [16][128];
      int          bank;
      int          row;
      int          ticket;
      bit          aborted;

      start_lane();
      set_config(8, 1'b1);
      check_counters(1'b1);

      // Write and read back
      for (int n = 0; n < 64; n++) begin
        filter_write(random_range(0, 15), random_range(0, 127), random64());
      end
      foreach (banks[b]) begin
        foreach (rows[r]) begin
          filter_write(banks[b], rows[r], random64());
        end
      end
      for (int b = 0; b < 16; b++) begin
        for (int r = 0; r < 128; r += 9) begin
          filter_check(b, r);
        end
        filter_check(b, 127);
      end

      // A read-back of a word of ones, then of zeros, stays on cfg_rdata
      // from cfg_busy falling to the next command
      bank = random_range(0, 15);
      row  = random_range(0, 127);
      filter_write(bank, row, '1);
      filter_check(bank, row);
      sync_commands();
      wait_cycles(4);
      filter_write(bank, row, '0);
      filter_check(bank, row);
      sync_commands();
      wait_cycles(4);

      // Clear, then at once writes to rows 0, 64 and 127 of several banks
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
      // The first write goes out in the first cycle that cfg_busy is low
      ticket = queue_command(CFG_CLEAR, 4'(random32()), 7'(random32()), random64());
      foreach (filter_model[b, r]) begin
        filter_model[b][r] = '0;
        filter_dirty[b][r] = 1'b0;
      end
      foreach (target_window[i]) begin
        hash = window_hash(target_window[i]);
        filter_model[hash_bank(hash)][hash_word(hash)] = hash_bits(hash) | (random64() & random64());
        ticket = queue_command(CFG_WRITE, hash_bank(hash), hash_word(hash),
                               filter_model[hash_bank(hash)][hash_word(hash)]);
      end
      wait_command(ticket, word, aborted);
      filter_check(3, 9);
      filter_check(15, 64);
      segment = new_segment(0, 0);
      foreach (target_window[i]) begin
        for (int j = 0; j < 8; j++) begin
          segment.data.push_back(target_window[i][8*j +: 8]);
        end
        segment.data.push_back(8'(random32()));
      end
      send(segment);
      wait_idle();
      if (segment.received < 12) begin
        fail($sformatf("%0d records after the clear and rewrite, expected at least 12", segment.received));
      end
      check_counters(1'b1);

      // Each anchor length
      for (int anchor = 4; anchor <= 8; anchor++) begin
        set_config(anchor, 1'b1);
        for (int n = 0; n < 6; n++) begin
          segment = new_segment(random_range(1, 200), random_range(0, 7));
          plant_random(segment, 3);
          plant_ends(segment, 1);
          filter_flush();
          send(segment);
        end
        wait_idle();
      end
      check_counters(1'b1);

      // Lookup disabled, so no record and no window counted
      set_config(8, 1'b0);
      for (int n = 0; n < 10; n++) begin
        segment = new_segment(random_range(1, 300), random_range(0, 7));
        segment.enable = 1'b1;
        plant_random(segment, 3);
        segment.enable = 1'b0;
        filter_flush();
        send(segment);
      end
      wait_idle();
      check_counters(1'b0);
      resync_active();

      // Anchor length and enable change while a segment is in issue
      set_config(8, 1'b1);
      first_segment  = new_segment(2048, 3);
      second_segment = new_segment(512, 5);
      second_segment.anchor_len = 4;
      plant_random(first_segment, 6);
      plant_random(second_segment, 6);
      filter_flush();
      send(first_segment);
      send(second_segment);
      while (first_segment.last_cycle < 0) begin
        @(negedge clk);
      end
      wait_cycles(40);
      cfg_anchor_len = 4'd4;
      wait_idle();
      check_counters(1'b1);

      first_segment  = new_segment(2048, 0);
      second_segment = new_segment(256, 7);
      second_segment.enable = 1'b0;
      plant_random(first_segment, 6);
      plant_random(second_segment, 6);
      filter_flush();
      send(first_segment);
      send(second_segment);
      while (first_segment.last_cycle < 0) begin
        @(negedge clk);
      end
      wait_cycles(40);
      cfg_enable = 1'b0;
      wait_idle();
      check_counters(1'b0);
      resync_active();

      // Filter writes to the banks that traffic is probing
      set_config(6, 1'b1);
      foreach (used[b, r]) begin
        used[b][r] = 1'b0;
      end
      for (int n = 0; n < 16; n++) begin
        window_t windows[$];
        segment = new_segment(256, random_range(0, 7));
        plant_random(segment, 2);
        segment_window_list(segment, windows);
        foreach (windows[i]) begin
          hash = window_hash(windows[i].bytes);
          used[hash_bank(hash)][hash_word(hash)] = 1'b1;
        end
        batch.push_back(segment);
      end
      filter_flush();
      foreach (batch[i]) begin
        send_ahead(batch[i]);
      end
      for (int n = 0; n < 40; n++) begin
        do begin
          bank = random_range(0, 15);
          row  = random_range(0, 127);
        end while (used[bank][row]);
        if (n % 2 == 0) begin
          filter_write(bank, row, random64());
        end else begin
          filter_check(bank, row);
        end
      end
      wait_idle();
      for (int b = 0; b < 16; b++) begin
        filter_check(b, random_range(0, 127));
      end
      check_counters(1'b1);
    endtask

    task test_reset();
      hpf_segment  segment;
      logic [31:0] value;
      logic [63:0] word;
      bit          aborted;
      int          ticket;

      // Beat and command offered in the cycle in which reset ends
      ready_mode = READY_ALWAYS;
      segment    = new_segment(40, 0);
      send_ahead(segment);
      ticket        = queue_command(CFG_COUNTER, 4'd0, 7'(COUNTER_WINDOWS), 64'd0);
      reset_request = 4;
      wait_command(ticket, word, aborted);
      if (aborted) begin
        fail("counter read offered as reset ended was cut short");
      end else if (word[31:0] !== 32'd0) begin
        fail($sformatf("WINDOWS counter reads %0d after reset", word[31:0]));
      end
      wait_cycles(4);
      if (segment.first_cycle < 0 || segment.first_cycle > release_cycle + 1) begin
        fail($sformatf("beat offered in cycle %0d as reset ended was taken in cycle %0d",
                       release_cycle, segment.first_cycle));
      end
      wait_idle();
      filter_clear();
      set_config(8, 1'b1);

      // Reset in mid-traffic, with words written before it to read back after
      for (int b = 0; b < 16; b++) begin
        filter_write(b, random_range(0, 127), random64());
      end
      for (int n = 0; n < 30; n++) begin
        segment = new_segment(random_range(64, 512), random_range(0, 7));
        plant_random(segment, 4);
        filter_flush();
        send(segment);
      end
      sync_commands();
      wait_cycles(random_range(200, 400));
      apply_reset(3);
      send_queue = {};
      wait_idle();
      for (int counter = 0; counter < 4; counter++) begin
        counter_read(counter, value);
        if (value !== 0) begin
          fail($sformatf("counter %0d reads %0d after reset", counter, value));
        end
      end

      // Filters keep their contents through a reset
      for (int b = 0; b < 16; b++) begin
        for (int r = 0; r < 128; r += 17) begin
          filter_check(b, r);
        end
      end
      for (int n = 0; n < 20; n++) begin
        segment = new_segment(random_range(1, 300), random_range(0, 7));
        plant_random(segment, 2);
        filter_flush();
        send(segment);
      end
      wait_idle();
      check_counters(1'b1);

      // Reset with records held back by cand_ready
      ready_mode = READY_NEVER;
      for (int n = 0; n < 6; n++) begin
        segment = new_segment(256, 7);
        plant_random(segment, 20);
        filter_flush();
        send(segment);
      end
      wait_cycles(800);
      apply_reset(2);
      send_queue = {};
      ready_mode = READY_ALWAYS;
      wait_cycles(50);
      for (int n = 0; n < 10; n++) begin
        segment = new_segment(random_range(1, 300), random_range(0, 7));
        plant_random(segment, 2);
        filter_flush();
        send(segment);
      end
      wait_idle();
      check_counters(1'b1);

      // Reset during a clear sweep, then clear again
      ticket = queue_command(CFG_CLEAR, 4'd0, 7'd0, 64'd0);
      wait_cycles(30);
      apply_reset(3);
      wait_command(ticket, word, aborted);
      if (!aborted) begin
        fail("clear finished although a reset came 30 cycles after it started");
      end
      wait_cycles(2);
      filter_clear();
      for (int b = 0; b < 16; b++) begin
        filter_check(b, random_range(0, 127));
      end
      for (int n = 0; n < 10; n++) begin
        segment = new_segment(random_range(1, 300), random_range(0, 7));
        plant_random(segment, 2);
        filter_flush();
        send(segment);
      end
      wait_idle();
      check_counters(1'b1);
    endtask

    task test_random();
      hpf_segment segment;
      int         phase_count;
      int         length;

      start_lane();
      phase_count = 6;
      for (int phase = 0; phase < phase_count; phase++) begin
        set_config(random_range(4, 8), 1'b1);
        ready_mode    = random_range(READY_ALWAYS, READY_SLOW);
        ready_percent = random_range(20, 90);
        gap_percent   = random_range(0, 40);
        for (int n = 0; n < 30; n++) begin
          length = random_percent(20) ? 1 : 9;
          length = random_range(length, length == 1 ? 8 : 600);
          segment = new_segment(length, random_range(0, 7));
          plant_random(segment, random_range(0, 4));
          filter_flush();
          send(segment);
        end
        wait_idle();
        ready_mode = READY_ALWAYS;
        check_counters(1'b0);
      end
    endtask

    // Whole run
    task run();
      random_seed(seed);
      foreach (filter_model[bank, row]) begin
        filter_model[bank][row] = '0;
        filter_dirty[bank][row] = 1'b0;
      end
      check_reference();

      case (test_name)
        "workload":     test_workload();
        "latency":      test_latency();
        "bank_rate":    test_bank_rate();
        "lengths":      test_lengths();
        "backpressure": test_backpressure();
        "short":        test_short();
        "reuse":        test_reuse();
        "config":       test_config();
        "reset":        test_reset();
        "random":       test_random();
        default:        fail({"unknown test ", test_name});
      endcase

      sync_commands();
      if (records_taken == 0) begin
        fail("no record was taken in the run");
      end
      $display("records %0d, cycles %0d", records_taken, cycle);
      if (error_count == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL: %0d errors", error_count);
      end
      $finish;
    endtask

  endclass

  lane_bench bench = new();

  always @(negedge clk) begin
    bench.cycle_step();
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
    wait (cycle == 400000);
    bench.fail("watchdog: run exceeded 400000 cycles");
    $finish;
  end

endmodule
