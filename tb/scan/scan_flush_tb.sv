// ============================================================================
// scan_flush_tb.sv : scan chain flush of a gate-level netlist
// ============================================================================
// Zero-delay shift of a pseudo-random pattern through every chain, with
// scan_en at 1 from time 0 to the end. In each 10 ns shift cycle the bench
// strobes scan_out and then drives the cycle's scan_in bits, both before the
// cycle's first shift clock edge. It strobes scan_out once more 1 ns after
// that edge, while the clock is high, and writes one record line:
//   CYCLE SCAN_IN SCAN_OUT HELD      (binary, bit CHAINS-1 first)
// so that SCAN_OUT of cycle c is the chain's last element after cycle c - 1,
// and HELD equals SCAN_OUT where a lockup latch holds the chain's end while
// the clock is high.
// scripts/scan_flush.py finds each chain's length and polarity from the
// records. The DUT instance, its port ties and the SRAM enable watchers come
// from scan_flush_dut.svh, and the level's settings from
// scan_flush_config.svh; scripts/scan_flush.py writes both from the netlist.
//
// Clocks, in shift cycle c:
//   lane: clk rises at 10c + 2 ns and falls at 10c + 6 ns, the waveform of a
//         shift phase. Strobe and drive at 10c + 1 ns.
//   top:  test_clk (500 MHz) rises at 2n + 1 ns. test_mode rises at 6 ns,
//         after three test_clk edges have loaded the ring with 11000, so
//         shift_clk0 rises at 10c + 7 ns and shift_clk4 at 10c + 15 ns
//         ("Barramundi-HPF ports, registers and timing", section 4.2).
//         Strobe and drive at 10c + 6.5 ns, between test_clk edges.
// scan_in stays 0 for the first two cycles, the ten test_clk cycles that
// the ring needs before the first shift, and carries the pattern after.
//
// Run options:
//   +cycles=N        shift cycles to run
//   +record=FILE     record file
//   +pattern=N       pattern seed (default 1)
//   +vcd=FILE        dump one shift slot instead of the flush record:
//   +vcd_cycle=C     the slot opens at the rising edge of shift clock
//   +vcd_phase=K     K (top; 0 at the lane) in shift cycle C, and lasts
//                    2 ns. The dump opens 1 ps before the edge so that the
//                    edge's own transitions are recorded as changes.
`timescale 1ps/1ps

module scan_flush_tb;

  `include "scan_flush_config.svh"

  localparam longint SHIFT_PERIOD_PS = 10000;
  localparam longint PHASE_STEP_PS   = 2000;
  localparam longint SLOT_PS         = 2000;
  localparam longint STROBE_PS       = TOP_MODE ? 6500 : 1000;
  localparam longint FIRST_EDGE_PS   = TOP_MODE ? 7000 : 2000;
  localparam longint QUIET_CYCLES    = 2;
  localparam longint HELD_PS         = FIRST_EDGE_PS - STROBE_PS + 1000;

  logic              clk       = 1'b0;
  logic              test_clk  = 1'b0;
  logic              test_mode = 1'b0;
  logic              scan_en   = 1'b1;
  logic [CHAINS-1:0] scan_in   = '0;
  wire  [CHAINS-1:0] scan_out;

  longint cycles       = 0;
  int     pattern_seed = 1;
  string  record_path  = "";
  string  vcd_path     = "";
  longint vcd_cycle    = 25;
  int     vcd_phase    = 0;
  int     record_file  = 0;
  longint cycle        = 0;

  // DR-07 bookkeeping, filled by the watchers of scan_flush_dut.svh
  longint dr07_violations = 0;
  longint dr07_samples    = 0;
  longint macro_edges [MACROS > 0 ? MACROS : 1];

  `include "scan_flush_dut.svh"

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Lane: the shift phase on clk, 4 ns high in a 10 ns cycle
  initial begin : lane_clock
    if (!TOP_MODE) begin
      #(FIRST_EDGE_PS);
      forever begin
        clk = 1'b1;
        #(4000);
        clk = 1'b0;
        #(SHIFT_PERIOD_PS - 4000);
      end
    end
  end

  // Top: test_clk at 500 MHz, rising at 2n + 1 ns
  initial begin : test_clock
    if (TOP_MODE) begin
      #(1000);
      forever begin
        test_clk = 1'b1;
        #(1000);
        test_clk = 1'b0;
        #(1000);
      end
    end
  end

  // Top: test_mode rises on the falling edge after the ring is loaded
  initial begin : mode
    if (TOP_MODE) begin
      #(6000);
      test_mode = 1'b1;
    end
  end

  // ==========================================================================
  // SRAM enables in shift (DR-07)
  // ==========================================================================

  // Called at every rising edge of each macro's clock pin and once in every
  // shift cycle at the strobe, for every macro.
  function automatic void dr07_check(int index, logic ce, logic we, bit at_edge);
    if (at_edge) begin
      macro_edges[index]++;
    end
    dr07_samples++;
    if (scan_en !== 1'b0 && (ce !== 1'b0 || we !== 1'b0)) begin
      dr07_violations++;
      if (dr07_violations <= 20) begin
        $display("dr07 violation: %s ce_in %b we_in %b at %0d ps",
                 macro_path[index], ce, we, $time);
      end
    end
  endfunction

  // ==========================================================================
  // Pattern
  // ==========================================================================

  // One xorshift32 generator a chain, each from its own seed
  logic [31:0] pattern_state [CHAINS];

  function automatic logic [31:0] xorshift32(input logic [31:0] x);
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic void pattern_start();
    for (int k = 0; k < CHAINS; k++) begin
      pattern_state[k] = 32'h9e37_79b9 * (k + 1) + 32'h7f4a_7c15 * pattern_seed;
      if (pattern_state[k] == 32'd0) begin
        pattern_state[k] = 32'h1;
      end
      pattern_state[k] = xorshift32(pattern_state[k]);
    end
  endfunction

  function automatic logic [CHAINS-1:0] pattern_next();
    logic [CHAINS-1:0] bits;
    for (int k = 0; k < CHAINS; k++) begin
      pattern_state[k] = xorshift32(pattern_state[k]);
      bits[k] = pattern_state[k][31];
    end
    return bits;
  endfunction

  // ==========================================================================
  // Flush
  // ==========================================================================

  initial begin : flush
    logic [CHAINS-1:0] strobed;
    logic [CHAINS-1:0] held;
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("pattern=%d", pattern_seed));
    void'($value$plusargs("record=%s", record_path));
    void'($value$plusargs("vcd_cycle=%d", vcd_cycle));
    void'($value$plusargs("vcd_phase=%d", vcd_phase));
    if ($value$plusargs("vcd=%s", vcd_path)) begin
      cycles = vcd_cycle + 2;
    end else begin
      if (cycles <= 0 || record_path == "") begin
        $display("flush error: +cycles and +record are required");
        $finish;
      end
      record_file = $fopen(record_path, "w");
      if (record_file == 0) begin
        $display("flush error: cannot open %s", record_path);
        $finish;
      end
    end
    $display("flush start: chains %0d, macros %0d, top mode %0d, cycles %0d",
             CHAINS, MACROS, TOP_MODE, cycles);
    pattern_start();
    #(STROBE_PS);
    for (cycle = 0; cycle < cycles; cycle++) begin
      strobed = scan_out;
      dr07_sample();
      if (cycle >= QUIET_CYCLES) begin
        scan_in = pattern_next();
      end
      #(HELD_PS);
      held = scan_out;
      if (record_file != 0) begin
        $fwrite(record_file, "%0d %b %b %b\n", cycle, scan_in, strobed, held);
      end
      #(SHIFT_PERIOD_PS - HELD_PS);
    end
    if (record_file != 0) begin
      $fclose(record_file);
    end
    dr07_summary();
    $display("flush end: %0d cycles at %0d ps", cycles, $time);
    $finish;
  end

  function automatic void dr07_summary();
    longint least;
    longint most;
    least = -1;
    most  = 0;
    for (int index = 0; index < MACROS; index++) begin
      if (least < 0 || macro_edges[index] < least) begin
        least = macro_edges[index];
      end
      if (macro_edges[index] > most) begin
        most = macro_edges[index];
      end
    end
    $display("dr07 summary: macros %0d watched, samples %0d, clock edges per macro %0d to %0d, violations %0d",
             MACROS, dr07_samples, least < 0 ? 0 : least, most, dr07_violations);
  endfunction

  // ==========================================================================
  // Shift slot dump
  // ==========================================================================

  initial begin : shift_slot
    longint start_ps;
    string  path;
    if ($value$plusargs("vcd=%s", path)) begin
      void'($value$plusargs("vcd_cycle=%d", vcd_cycle));
      void'($value$plusargs("vcd_phase=%d", vcd_phase));
      start_ps = FIRST_EDGE_PS + vcd_cycle * SHIFT_PERIOD_PS + vcd_phase * PHASE_STEP_PS;
      #(start_ps - 1);
      $dumpfile(path);
      $dumpvars(0, dut);
      #(1 + SLOT_PS);
      $display("shift slot: cycle %0d phase %0d, window %0d ps to %0d ps, dump opened at %0d ps",
               vcd_cycle, vcd_phase, start_ps, start_ps + SLOT_PS, start_ps - 1);
      $finish;
    end
  end

endmodule
