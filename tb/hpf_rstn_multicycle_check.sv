// ============================================================================
// hpf_rstn_multicycle_check.sv : rst_n timing behind the test-mode multicycle
// ============================================================================
module hpf_rstn_multicycle_check (
  input  logic   test_clk,
  input  logic   test_mode,
  input  logic   rst_n,
  output int     changes,
  output int     rises,
  output int     measured,
  output longint least_margin_ps
);

  timeunit 1ns;
  timeprecision 1ps;

  // Specification figures
  // rst_n changes 4 ns to 5 ns after a rise of shift_clk4, with test_clk
  // held low from the fall after that rise until at least 12 ns after it,
  // so phase k rises at least 12 + 2k ns after it. The window counts from
  // shift_clk4's mean arrival at the registers, which in the RTL bench is
  // the edge at the test_clk port.
  localparam realtime WINDOW_EARLIEST_NS = 4.0;
  localparam realtime WINDOW_LATEST_NS   = 5.0;
  localparam realtime HELD_LOW_NS        = 12.0;
  localparam realtime PHASE_STEP_NS      = 2.0;
  localparam realtime TOLERANCE_NS       = 0.001;

  localparam logic [4:0] RING_LOAD = 5'b11000;

  // Ring model
  // The bench's copy of hpf_testclk's ring, driven from the ports alone.
  // The bench raises test_mode only at a fall of test_clk, after a rising
  // edge with test_mode at 0 has loaded both rings with 11000.
  logic [4:0] ring        = 5'b00000;
  realtime    clock_rise  = 0.0;
  realtime    top_rise    = 0.0;
  bit         top_seen    = 1'b0;

  // Last change of rst_n
  realtime    change_time = 0.0;
  bit         changed     = 1'b0;

  // Results
  int         change_count   = 0;
  int         rise_count     = 0;
  int         measured_count = 0;
  realtime    least_margin   = 0.0;

  assign changes         = change_count;
  assign rises           = rise_count;
  assign measured        = measured_count;
  assign least_margin_ps = longint'(least_margin * 1000.0);

  // Setup premise at a rise of phase k
  // The constraints launch rst_n at most 5,000 ps after shift_clk4's rise
  // at 8 ns and capture it at phase k's second rise after that, at
  // 20 + 2k ns, so at least 7 + 2k ns after the change. The tester's hold
  // gives at least that time.
  function automatic void check_rise(input int phase);
    realtime required;
    realtime since;
    realtime margin;

    required = HELD_LOW_NS + PHASE_STEP_NS * phase - WINDOW_LATEST_NS;
    rise_count++;
    if (!changed) begin
      return;
    end
    since  = $realtime - change_time;
    margin = since - required;
    if (measured_count == 0 || margin < least_margin) begin
      least_margin = margin;
    end
    measured_count++;
    rst_n_lane_setup: assert (margin > -TOLERANCE_NS)
      else $error("rst_n_lane_setup: shift_clk%0d rose at %0.3f ns, %0.3f ns after rst_n changed; the multicycle path needs %0.3f ns, the specification's %0.3f ns from the rise of shift_clk4 to this rise less the latest %0.3f ns from that rise to the change",
                  phase, $realtime, since, required, HELD_LOW_NS + PHASE_STEP_NS * phase,
                  WINDOW_LATEST_NS);
  endfunction

  // Phases at each test_clk edge
  // A phase rises only at a test_clk edge with test_mode at 1; the rise of
  // phases 3 and 4 at the rise of test_mode itself is not a shift-clock edge
  // of the constraints and is not checked.
  always @(posedge test_clk) begin
    logic       legal;
    logic [4:0] next;

    legal = (ring == 5'b11000)
          | (ring == 5'b10001)
          | (ring == 5'b00011)
          | (ring == 5'b00110)
          | (ring == 5'b01100);
    next  = (test_mode && legal) ? {ring[3:0], ring[4]} : RING_LOAD;
    clock_rise = $realtime;
    if (test_mode) begin
      for (int phase = 0; phase < 4; phase++) begin
        if (next[phase] && !ring[phase]) begin
          check_rise(phase);
        end
      end
      if (next[4] && !ring[4]) begin
        top_rise = $realtime;
        top_seen = 1'b1;
      end
    end
    ring = next;
  end

  // Change window
  // In test mode rst_n changes only in step 5 of the tester's sequence,
  // 4 ns to 5 ns after a rise of shift_clk4 with test_clk low and no rise
  // of test_clk since. The value at time 0 is the bench's initial value,
  // not a change.
  always @(rst_n) begin
    realtime since_top;
    bit      in_window;

    if ($realtime > 0.0) begin
      if (test_mode) begin
        since_top = $realtime - top_rise;
        in_window = top_seen
                 && !test_clk
                 && clock_rise == top_rise
                 && since_top > WINDOW_EARLIEST_NS - TOLERANCE_NS
                 && since_top < WINDOW_LATEST_NS + TOLERANCE_NS;
        change_count++;
        rst_n_step5_window: assert (in_window)
          else $error("rst_n_step5_window: rst_n changed to %b at %0.3f ns with test_clk at %b, %0.3f ns after the last rise of shift_clk4 at %0.3f ns; in test mode it may change only %0.3f ns to %0.3f ns after a rise of shift_clk4 with test_clk held low",
                      rst_n, $realtime, test_clk, since_top, top_rise, WINDOW_EARLIEST_NS, WINDOW_LATEST_NS);
      end
      change_time = $realtime;
      changed     = 1'b1;
    end
  end

endmodule
