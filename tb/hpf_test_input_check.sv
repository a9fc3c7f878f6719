// ============================================================================
// hpf_test_input_check.sv : test-mode change window of the functional inputs
// ============================================================================
module hpf_test_input_check (
  input  logic         test_clk,
  input  logic         test_mode,
  input  logic         in_valid,
  input  logic [255:0] in_data,
  input  logic [5:0]   in_bytes,
  input  logic         in_last,
  input  logic         in_fin,
  input  logic [11:0]  in_flow,
  input  logic [31:0]  in_seq,
  input  logic         cand_ready,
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
  output int           changes,
  output int           ports_changed,
  output longint       least_delay_ps,
  output longint       most_delay_ps
);

  timeunit 1ns;
  timeprecision 1ps;

  // Specification figures
  // The shift and capture constraints give these inputs a least input
  // delay of 4,000 ps and a most of 5,000 ps from shift_clk4's mean arrival
  // at the registers: in step 5 the tester changes them only 4 ns to 5 ns
  // after a rise of shift_clk4, with test_clk held low since the fall after
  // that rise. The RTL bench has no clock tree, so the mean arrival is the
  // edge at the test_clk port. rst_n has the same window in
  // hpf_rstn_multicycle_check.
  localparam realtime WINDOW_EARLIEST_NS = 4.0;
  localparam realtime WINDOW_LATEST_NS   = 5.0;
  localparam realtime TOLERANCE_NS       = 0.001;
  localparam int      PORTS              = 18;

  localparam logic [4:0] RING_LOAD = 5'b11000;

  // Ring model
  // The bench's copy of hpf_testclk's ring, driven from the ports alone, as
  // in hpf_rstn_multicycle_check.
  logic [4:0] ring       = 5'b00000;
  realtime    clock_rise = 0.0;
  realtime    top_rise   = 0.0;
  bit         top_seen   = 1'b0;

  // Results
  int         change_count = 0;
  int         port_count   = 0;
  bit         port_seen [PORTS];
  realtime    least_delay  = 0.0;
  realtime    most_delay   = 0.0;

  assign changes        = change_count;
  assign ports_changed  = port_count;
  assign least_delay_ps = longint'(least_delay * 1000.0);
  assign most_delay_ps  = longint'(most_delay * 1000.0);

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
    if (test_mode && next[4] && !ring[4]) begin
      top_rise = $realtime;
      top_seen = 1'b1;
    end
    ring = next;
  end

  // Change window
  // In test mode an input changes only in step 5 of the tester's sequence,
  // 4 ns to 5 ns after a rise of shift_clk4 with test_clk low and no rise
  // of test_clk since, so that its delay from that rise lies within the
  // constraints' least and most input delay.
  function automatic void check_change(input int port, input string name);
    realtime since_top;
    bit      in_window;

    if (!test_mode) begin
      return;
    end
    since_top = $realtime - top_rise;
    in_window = top_seen
             && !test_clk
             && clock_rise == top_rise
             && since_top > WINDOW_EARLIEST_NS - TOLERANCE_NS
             && since_top < WINDOW_LATEST_NS + TOLERANCE_NS;
    if (change_count == 0 || since_top < least_delay) begin
      least_delay = since_top;
    end
    if (change_count == 0 || since_top > most_delay) begin
      most_delay = since_top;
    end
    change_count++;
    if (!port_seen[port]) begin
      port_seen[port] = 1'b1;
      port_count++;
    end
    test_input_step5_window: assert (in_window)
      else $error("test_input_step5_window: %s changed at %0.3f ns with test_clk at %b, %0.3f ns after the last rise of shift_clk4 at %0.3f ns; in test mode it may change only %0.3f ns to %0.3f ns after a rise of shift_clk4 with test_clk held low, the least and most input delay of the constraints",
                  name, $realtime, test_clk, since_top, top_rise, WINDOW_EARLIEST_NS, WINDOW_LATEST_NS);
  endfunction

  // Inputs
  always @(in_valid)   check_change(0, "in_valid");
  always @(in_data)    check_change(1, "in_data");
  always @(in_bytes)   check_change(2, "in_bytes");
  always @(in_last)    check_change(3, "in_last");
  always @(in_fin)     check_change(4, "in_fin");
  always @(in_flow)    check_change(5, "in_flow");
  always @(in_seq)     check_change(6, "in_seq");
  always @(cand_ready) check_change(7, "cand_ready");
  always @(hresetn)    check_change(8, "hresetn");
  always @(ahb_hsel)   check_change(9, "ahb_hsel");
  always @(ahb_haddr)  check_change(10, "ahb_haddr");
  always @(ahb_htrans) check_change(11, "ahb_htrans");
  always @(ahb_hwrite) check_change(12, "ahb_hwrite");
  always @(ahb_hsize)  check_change(13, "ahb_hsize");
  always @(ahb_hburst) check_change(14, "ahb_hburst");
  always @(ahb_hprot)  check_change(15, "ahb_hprot");
  always @(ahb_hwdata) check_change(16, "ahb_hwdata");
  always @(ahb_hready) check_change(17, "ahb_hready");

endmodule
