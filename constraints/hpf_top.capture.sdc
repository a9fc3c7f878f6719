# ============================================================================
# hpf_top.capture.sdc : top constraints in scan capture mode
# ============================================================================

# Test clock
create_clock -name test_clk -period 2000 [get_ports test_clk]
set_clock_uncertainty -setup 60.0 [get_clocks test_clk]
set_clock_uncertainty -hold  8.0  [get_clocks test_clk]

# Shift clocks
# Each phase is the AND gate after its ring register. Phase k rises at 2k ns
# and falls at 2k + 4 ns in a 10 ns period, on test_clk edges 1 + 2k,
# 5 + 2k and 11 + 2k. Phases 0 to 3 clock lanes 0 to 3, phase 4 the top.
foreach phase {0 1 2 3 4} {
  set edges [list [expr {1 + 2 * $phase}] [expr {5 + 2 * $phase}] [expr {11 + 2 * $phase}]]
  create_generated_clock -name shift_clk$phase -source [get_ports test_clk] -edges $edges \
    [get_pins u_testclk.u_phase$phase/Y]
}
set_clock_uncertainty -setup 300.0 [get_clocks shift_clk*]
set_clock_uncertainty -hold  8.0   [get_clocks shift_clk*]

# Mode
# Test mode is high and scan enable low in capture mode, as the mode table
# gives them, so every clock mux passes its phase for its one pulse.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Drivers
# BUFx4 of the flow's primary threshold flavour (L), on the clock ports too.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

source constraints/hpf_top.common.sdc
source /opt/signoff/sdc.tcl

# Test port budgets
# The tester places each input edge and output strobe within 1 ns of the
# phase that launches or captures it. scan_in feeds lane 0 on shift_clk0.
# Every other port meets a top register on shift_clk4, and rst_n also feeds
# the lanes' reset registers on phases 0 to 3 (the multicycle path below).
set lane0_clock  [at_mean_arrival shift_clk0]
set top_clock    [at_mean_arrival shift_clk4]
set test_inputs  [get_ports -filter "direction == input"  {in_* cand_* ahb_* rst_n hresetn}]
set test_outputs [get_ports -filter "direction == output" {in_* cand_* ahb_*}]

set_input_delay  {*}$lane0_clock -max 1000 [get_ports scan_in*]
set_input_delay  {*}$lane0_clock -min 0    [get_ports scan_in*]
set_output_delay {*}$top_clock   -max 1000 [get_ports scan_out*]
set_output_delay {*}$top_clock   -min 0    [get_ports scan_out*]

set_input_delay  {*}$top_clock -max 1000 $test_inputs
# The functional inputs and the resets change only in step 5 of the
# tester's sequence ("Barramundi-HPF specification", section 5.1): after
# the fall of test_clk that follows the last load period's rise of
# shift_clk4, with test_clk held low. That fall comes 1,000 ps (half the
# test_clk period) after the rise, so no input changes earlier than
# 1,000 ps after the rise: the least input delay is 1,000 ps. A 0 ps
# least delay timed hold from hresetn to its synchronizer against an
# edge that the tester never drives it at (run top-08: -301.0 ps at SS).
# Proof: the assertion test_input_step5_window of the top testbench's
# checker (tb/hpf_test_input_check.sv) fails any change of these inputs
# but rst_n in test mode away from that fall, and rst_n_step5_window below
# fails one of rst_n.
set_input_delay  {*}$top_clock -min 1000 $test_inputs

# rst_n to the top's lane reset registers on phases 0 to 3: one shift
# period more for setup, hold at the first edge.
# Why: in step 5 the tester sets the inputs at the fall of test_clk after
# the rise of shift_clk4 and holds test_clk low until at least 12 ns after
# that rise, so the capture's first rise, of shift_clk0, comes 12 ns or more
# after it, not 2 ns ("Barramundi-HPF specification", section 5.1); each
# later phase follows it by 2 ns as in the waveform. These registers take
# rst_n only at a capture edge: with scan_en at 1 their scan input is their
# own inverted output. Lane 0's register is clocked with lane 0's inner
# registers, 455 ps ahead of the phase-4 registers' mean that the input
# delay counts from, and missed setup by 422.3 ps in one waveform period
# (run top-12, global route). The hold edge stays where it was: the
# previous rise of each phase, 3 ns (phase 3) to 9 ns (phase 0) before the
# change, which comes 1 ns after shift_clk4's rise.
# Proof: the assertions rst_n_step5_window and rst_n_lane_setup of the top
# testbench's checker (tb/hpf_rstn_multicycle_check.sv) fail any change of
# rst_n in test mode away from that test_clk fall, or less than 11 + 2k ns
# before a rise of phase k.
set lane_reset_clocks [get_clocks {shift_clk0 shift_clk1 shift_clk2 shift_clk3}]
set_multicycle_path -setup 2 -from [get_ports rst_n] -to $lane_reset_clocks
set_multicycle_path -hold 1  -from [get_ports rst_n] -to $lane_reset_clocks
set_output_delay {*}$top_clock -max 1000 $test_outputs
set_output_delay {*}$top_clock -min 0    $test_outputs
