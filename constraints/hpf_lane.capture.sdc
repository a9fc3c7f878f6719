# ============================================================================
# hpf_lane.capture.sdc : lane constraints in scan capture mode
# ============================================================================

# Clock
# The lane's clock port carries one pulse of its phase, timed as the shift
# phase (a 10 ns period high for 4 ns). Lane k is clocked at 2k ns, the
# top's own registers at 8 ns.
create_clock -name clk -period 10000 -waveform {0 4000} [get_ports clk]
set_clock_uncertainty -setup 300.0 [get_clocks clk]
set_clock_uncertainty -hold  8.0   [get_clocks clk]

# Mode
# Scan enable is held low in capture mode, as the mode table gives it.
set_case_analysis 0 [get_ports scan_en]

# Drivers
# BUFx4 of the flow's primary threshold flavour (L), on the clock port too.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

source constraints/hpf_lane.common.sdc
source /opt/signoff/sdc.tcl
set lane_clock [at_mean_arrival clk]

# Core ports
# Every lane port faces a top register on shift_clk4, which rises 8 ns after
# lane 0's phase and 2 ns before lane 3's next one. Both cases leave 2 ns
# where the functional mode has 909 ps, so the top keeps its functional share
# (545 ps) on top of the 8 ns offset.
set core_inputs  [get_ports -filter "direction == input"  {rst_n seg_* cand_* cfg_*}]
set core_outputs [get_ports -filter "direction == output" {seg_* cand_* cfg_*}]
set_input_delay  {*}$lane_clock -max 8545 $core_inputs
set_input_delay  {*}$lane_clock -min 0    $core_inputs
set_output_delay {*}$lane_clock -max 8545 $core_outputs
set_output_delay {*}$lane_clock -min 0    $core_outputs

# Scan ports
# Lane k's lockup latch opens at 4 ns and lane k+1 captures at 12 ns on lane
# k's time, 2 ns after lane k's next rise. Of the 7.7 ns between, each lane
# gets 2.5 ns and the route between them 2.7 ns. So scan_out carries 3.2 ns
# of outside delay (2.7 + 2.5 - 2), and scan_in arrives at 7.2 ns (the
# previous latch opens 2 ns after this lane's rise, then 2.5 + 2.7).
set_input_delay  {*}$lane_clock -max 7200 [get_ports scan_in*]
set_input_delay  {*}$lane_clock -min 0    [get_ports scan_in*]
set_output_delay {*}$lane_clock -max 3200 [get_ports scan_out*]
set_output_delay {*}$lane_clock -min 0    [get_ports scan_out*]
