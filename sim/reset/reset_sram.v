// ============================================================================
// reset_sram.v : four-state SRAM macro model for the reset simulation
// ============================================================================
// The function of sim/fakeram7_*.sv (one port, a read returns the word
// before a write, the output holds while the macro is idle), with unknown
// inputs kept unknown instead of read as 0:
//   - a clock edge that is not a clean 0 to 1 step (0 to X, X to 1) may or
//     may not have happened, so it is taken like a chip enable at X;
//   - with chip enable at X, every output bit that a read would change
//     becomes X, and a write that may happen makes the word X where the new
//     data differs from the old;
//   - with write enable at X, the same for the addressed word;
//   - with an address bit at X or Z, a read gives X on every output bit, and
//     a write that may happen makes every bit of every word X where the new
//     data differs from the old.
// Every word and the output start at X, Icarus's initial value. The output
// changes CLK_TO_Q_PS after the clock edge, like the kit flop models in the
// reset simulation, so that no register of the netlist sees the new value on
// the same edge in a zero-delay run.
`timescale 1ps/1fs

module reset_sram #(
  parameter WORDS      = 128,
  parameter BITS       = 64,
  parameter ADDR       = 7,
  parameter CLK_TO_Q_PS = 10
) (
  input  wire            clk,
  input  wire            ce_in,
  input  wire            we_in,
  input  wire [ADDR-1:0] addr_in,
  input  wire [BITS-1:0] wd_in,
  output reg  [BITS-1:0] rd_out
);

  reg [BITS-1:0] mem [0:WORDS-1];
  reg            clk_before;
  reg            edge_certain;
  reg            read_may;
  reg            read_sure;
  reg            write_may;
  reg            write_sure;
  reg            addr_known;
  reg [BITS-1:0] read_word;
  reg            untouched;
  integer        word;

  // Every word is X until the first write of a known word
  initial begin
    untouched = 1'b1;
  end

  // Bits equal in both words keep their value, the others become X:
  // a ^ b is 0 where they are equal and known, and ANDed with X it leaves
  // those bits and makes every other bit X
  function [BITS-1:0] merge;
    input [BITS-1:0] a;
    input [BITS-1:0] b;
    begin
      merge = a ^ ((a ^ b) & {BITS{1'bx}});
    end
  endfunction

  always @(clk) begin
    clk_before <= clk;
  end

  always @(posedge clk) begin
    edge_certain = (clk_before === 1'b0) && (clk === 1'b1);
    addr_known   = (^addr_in !== 1'bx);
    read_sure    = edge_certain && (ce_in === 1'b1);
    read_may     = (ce_in !== 1'b0);
    write_sure   = read_sure && (we_in === 1'b1);
    write_may    = read_may && (we_in !== 1'b0);

    // Read, from the words before this edge's write
    if (!addr_known) begin
      read_word = {BITS{1'bx}};
    end else if (addr_in < WORDS) begin
      read_word = mem[addr_in];
    end else begin
      read_word = {BITS{1'bx}};
    end
    if (read_sure) begin
      rd_out <= #(CLK_TO_Q_PS) read_word;
    end else if (read_may) begin
      rd_out <= #(CLK_TO_Q_PS) merge(rd_out, read_word);
    end

    // Write
    if (write_may) begin
      if (!addr_known) begin
        // While every word is X, a write anywhere leaves them X
        if (!untouched) begin
          for (word = 0; word < WORDS; word = word + 1) begin
            mem[word] = merge(mem[word], wd_in);
          end
        end
      end else if (addr_in < WORDS) begin
        if (write_sure) begin
          mem[addr_in] = wd_in;
          untouched    = 1'b0;
        end else begin
          // An all-X word stays all X, so untouched holds
          mem[addr_in] = merge(mem[addr_in], wd_in);
        end
      end
    end
  end

endmodule
