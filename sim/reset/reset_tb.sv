// ============================================================================
// reset_tb.sv : four-state reset simulation of a gate-level netlist
// ============================================================================
// Icarus bench of scripts/reset_sim.py. The level's ports, clocks, resets,
// held inputs and watched outputs come from reset_level.svh, which the
// script writes from the netlist. The run tests one reset port alone:
//   - at time 0 every input takes its held value, every reset port goes to
//     1 (inactive) and the reset under test goes to 0. Every register and
//     SRAM word of the netlist starts at X, Icarus's initial value;
//   - the clocks run from time 0, each from its own first rising edge, so
//     that no two clocks of different periods share an edge;
//   - the reset under test is held low over +hold rising edges of its own
//     clock and is released RELEASE_FRACTION of a period after the last;
//   - the run ends +run rising edges of that clock after the release.
// Each watched output is sampled 3/4 of its own clock's period after each
// rising edge of that clock, from time 0 to the end of the run, and every
// output once more at the end.
//
// Record lines (times in ps, values in binary, bit 0 last):
//   start RESET HOLD RUN
//   sample CLOCK EDGES TIME NAME=VALUE ...   EDGES counts CLOCK's rising edges
//   release TIME EDGES_0 ... EDGES_{CLOCKS-1}
//   final TIME NAME=VALUE ...
//   done
//
// Run options:
//   +reset=NAME      the reset port under test
//   +hold=N          rising edges of its clock while it is low (default 3)
//   +run=N           rising edges of its clock after the release
//   +record=FILE     record file
//   +vcd=FILE        also dump every net of the level's own module (not of
//                    the modules it instantiates), to trace an unknown back
`timescale 1ps/1fs

module reset_tb;

  `include "reset_level.svh"

  localparam real RELEASE_FRACTION = 0.3;
  localparam real SAMPLE_FRACTION  = 0.75;
  localparam real FINAL_FRACTION   = 0.9;

  string  reset_name  = "";
  string  record_path = "";
  string  vcd_path    = "";
  integer hold_cycles = 3;
  integer run_cycles  = 0;
  integer under_test  = -1;
  integer record      = 0;
  integer index;
  integer edges [0:CLOCKS-1];

  // ==========================================================================
  // Clocks and samples
  // ==========================================================================

  genvar k;
  generate
    for (k = 0; k < CLOCKS; k = k + 1) begin : g_clock
      initial begin
        edges[k] = 0;
        clock[k] = 1'b0;
        #(clock_first_edge_ps(k));
        forever begin
          clock[k] = 1'b1;
          #(clock_period_ps(k) / 2.0);
          clock[k] = 1'b0;
          #(clock_period_ps(k) / 2.0);
        end
      end

      always @(posedge clock[k]) begin
        edges[k] = edges[k] + 1;
      end

      initial begin
        forever begin
          @(posedge clock[k]);
          #(SAMPLE_FRACTION * clock_period_ps(k));
          if (record != 0) begin
            $fwrite(record, "sample %0d %0d %0.3f", k, edges[k], $realtime);
            write_watched(record, k);
            $fwrite(record, "\n");
          end
        end
      end
    end
  endgenerate

  // ==========================================================================
  // Reset sequence
  // ==========================================================================

  initial begin
    if (!$value$plusargs("reset=%s", reset_name)) begin
      $display("reset_tb: ERROR no +reset=NAME");
      $finish;
    end
    under_test = reset_index(reset_name);
    if (under_test < 0) begin
      $display("reset_tb: ERROR %s is not a reset port of the level", reset_name);
      $finish;
    end
    if ($value$plusargs("hold=%d", hold_cycles) && hold_cycles < 1) begin
      $display("reset_tb: ERROR +hold must be 1 or more");
      $finish;
    end
    if (!$value$plusargs("run=%d", run_cycles) || run_cycles < 1) begin
      $display("reset_tb: ERROR no +run=N of 1 or more");
      $finish;
    end
    if (!$value$plusargs("record=%s", record_path)) begin
      $display("reset_tb: ERROR no +record=FILE");
      $finish;
    end
    record = $fopen(record_path, "w");
    if (record == 0) begin
      $display("reset_tb: ERROR cannot write %s", record_path);
      $finish;
    end

    if ($value$plusargs("vcd=%s", vcd_path)) begin
      $dumpfile(vcd_path);
      $dumpvars(1, dut);
    end

    hold_inputs();
    set_reset(under_test, 1'b0);
    $fwrite(record, "start %s %0d %0d\n", reset_name, hold_cycles, run_cycles);

    repeat (hold_cycles) begin
      wait_rising(reset_clock(under_test));
    end
    #(RELEASE_FRACTION * clock_period_ps(reset_clock(under_test)));
    set_reset(under_test, 1'b1);
    $fwrite(record, "release %0.3f", $realtime);
    for (index = 0; index < CLOCKS; index = index + 1) begin
      $fwrite(record, " %0d", edges[index]);
    end
    $fwrite(record, "\n");

    repeat (run_cycles) begin
      wait_rising(reset_clock(under_test));
    end
    #(FINAL_FRACTION * clock_period_ps(reset_clock(under_test)));
    $fwrite(record, "final %0.3f", $realtime);
    write_outputs(record);
    $fwrite(record, "\ndone\n");
    $fclose(record);
    record = 0;
    $finish;
  end

endmodule
