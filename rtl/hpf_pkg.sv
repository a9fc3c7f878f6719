// ============================================================================
// hpf_pkg.sv : Barramundi-HPF sizes and record fields
// ============================================================================
package hpf_pkg;

  // Sizing
  localparam int HPF_QDEPTH  = 4;
  localparam int HPF_LANES   = 4;
  localparam int HPF_BANKS   = 16;
  localparam int HPF_WINDOWS = 8;
  localparam int HPF_SEGTAB  = 8;

  // Lane queues and buffers
  localparam int HPF_HITDEPTH  = 4;
  localparam int HPF_CANDDEPTH = 4;

  // Lane probe and hit layouts
  // A probe holds entry, offset, word and bits A, B and C, first field highest.
  // A hit holds entry, offset, word and bit A.
  localparam int ENTRY_BITS  = 3;
  localparam int OFFSET_BITS = 12;
  localparam int PROBE_BITS  = 40;
  localparam int HIT_BITS    = 28;

  // Candidate record fields
  localparam int REC_FLOW_LSB    = 52;
  localparam int REC_SEQ_LSB     = 20;
  localparam int REC_LANE_LSB    = 18;
  localparam int REC_BANK_LSB    = 14;
  localparam int REC_WORD_LSB    = 7;
  localparam int REC_BIT_LSB     = 1;
  localparam int REC_SPLICED_BIT = 0;

  // Lane command codes
  localparam logic [1:0] CFG_WRITE   = 2'd0;
  localparam logic [1:0] CFG_READ    = 2'd1;
  localparam logic [1:0] CFG_CLEAR   = 2'd2;
  localparam logic [1:0] CFG_COUNTER = 2'd3;

endpackage
