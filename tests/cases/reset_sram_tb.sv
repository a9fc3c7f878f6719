// ============================================================================
// reset_sram_tb.sv : the reset simulation's SRAM model on unknown inputs
// ============================================================================
// Test bench of tests/test_reset_sim.py, written by hand. It drives
// sim/reset/fakeram7_128x64.v and prints one line per check,
// "check NAME PASS" or "check NAME FAIL ...", then "done".
`timescale 1ps/1fs

module reset_sram_tb;

  reg         clk     = 1'b0;
  reg         ce_in   = 1'b0;
  reg         we_in   = 1'b0;
  reg  [6:0]  addr_in = 7'd0;
  reg  [63:0] wd_in   = 64'd0;
  wire [63:0] rd_out;

  fakeram7_128x64 u_mem (
    .clk     (clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in),
    .rd_out  (rd_out)
  );

  task cycle;
    begin
      #500 clk = 1'b1;
      #500 clk = 1'b0;
    end
  endtask

  task check(input [8*24-1:0] name, input [63:0] expected);
    begin
      if (rd_out === expected) begin
        $display("check %0s PASS", name);
      end else begin
        $display("check %0s FAIL rd_out %b expected %b", name, rd_out, expected);
      end
    end
  endtask

  initial begin
    // An unwritten word reads X
    ce_in = 1'b1;
    addr_in = 7'd3;
    cycle;
    check("unwritten_word", {64{1'bx}});
    // A known write and read
    we_in = 1'b1;
    wd_in = 64'h0123_4567_89ab_cdef;
    cycle;
    we_in = 1'b0;
    cycle;
    check("written_word", 64'h0123_4567_89ab_cdef);
    // Chip enable at X: the output bits that a read would change become X
    addr_in = 7'd4;
    ce_in = 1'bx;
    cycle;
    check("enable_x_read", {64{1'bx}});
    // Idle: the output holds
    ce_in = 1'b1;
    addr_in = 7'd3;
    cycle;
    ce_in = 1'b0;
    addr_in = 7'd4;
    cycle;
    check("idle_holds", 64'h0123_4567_89ab_cdef);
    // Write enable at X: the word is X where the new data differs
    ce_in = 1'b1;
    we_in = 1'bx;
    wd_in = 64'h0123_4567_89ab_cde0;
    addr_in = 7'd3;
    cycle;
    we_in = 1'b0;
    cycle;
    check("write_enable_x", 64'h0123_4567_89ab_cdex);
    // Address at X on a write: every word takes X where the new data
    // differs, bit by bit (word 3's low bits 1100 1101 1110 xxxx against 0)
    we_in = 1'b1;
    addr_in = 7'bxxx_xxxx;
    wd_in = 64'h0123_4567_89ab_0000;
    cycle;
    we_in = 1'b0;
    addr_in = 7'd3;
    cycle;
    check("address_x_write", {48'h0123_4567_89ab, 16'bxx00_xx0x_xxx0_xxxx});
    $display("done");
    $finish;
  end

endmodule
