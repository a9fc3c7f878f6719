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
# Each window counts from its phase's mean arrival at the registers. The
# tester changes scan_in within 1 ns after phase 0's and strobes the
# outputs within 1 ns before phase 4's; the functional inputs and the
# resets change in step 5, below. scan_in feeds lane 0 on shift_clk0.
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

set_input_delay  {*}$top_clock -max 5000 $test_inputs
# The functional inputs and the resets change only in step 5 of the
# tester's sequence ("Barramundi-HPF specification", section 5.1): test_clk
# is held low after the fall that follows the last load period's rise of
# shift_clk4 until at least 12 ns after that rise at the port, and the
# tester changes these inputs between 4 ns and 5 ns after shift_clk4's mean
# arrival at the registers, the frame of the scan_in window. So the least
# input delay is 4,000 ps and the most 5,000 ps, both from that mean.
# Proof: the assertion test_input_step5_window of the top testbench's
# checker (tb/hpf_test_input_check.sv) fails any change of these inputs
# but rst_n in test mode outside 4 ns to 5 ns after a rise of shift_clk4
# with test_clk held low since, and rst_n_step5_window below fails one of
# rst_n. The bench has no clock tree, so its mean arrival is the port edge.
set_input_delay  {*}$top_clock -min 4000 $test_inputs

# rst_n to the top's lane reset registers on phases 0 to 3: one shift
# period more for setup, hold at the first edge.
# Why: in step 5 the tester changes rst_n 4 ns to 5 ns after the rise of
# shift_clk4 and holds test_clk low until at least 12 ns after that rise,
# so the capture's first rise, of shift_clk0, comes 12 ns or more after
# it, not 2 ns ("Barramundi-HPF specification", section 5.1); each later
# phase follows it by 2 ns as in the waveform. So phase k's capture edge
# comes at least 12 + 2k - 5 = 7 + 2k ns after the latest change. Timed in
# one waveform period, phase 0 would rise 2 ns after shift_clk4, 3 ns
# before the latest change, and setup would fail by more than 3 ns.
# These registers take rst_n only at a capture edge: with scan_en at 1
# their scan input is their own inverted output. Lane 0's register is
# clocked with lane 0's inner registers, 455 ps at SS ahead of the phase-4
# registers' mean that the input delay counts from (run top-12, global
# route). The hold edge is the previous rise of each phase, 2 ns (phase 3)
# to 8 ns (phase 0) before shift_clk4's rise, so 6 ns (phase 3) to 12 ns
# (phase 0) before the change at the earliest.
# Proof: the assertions rst_n_step5_window and rst_n_lane_setup of the top
# testbench's checker (tb/hpf_rstn_multicycle_check.sv) fail any change of
# rst_n in test mode outside 4 ns to 5 ns after a rise of shift_clk4 with
# test_clk held low since, or less than 7 + 2k ns before a rise of
# phase k.
set lane_reset_clocks [get_clocks {shift_clk0 shift_clk1 shift_clk2 shift_clk3}]
set_multicycle_path -setup 2 -from [get_ports rst_n] -to $lane_reset_clocks
set_multicycle_path -hold 1  -from [get_ports rst_n] -to $lane_reset_clocks
set_output_delay {*}$top_clock -max 1000 $test_outputs
set_output_delay {*}$top_clock -min 0    $test_outputs
