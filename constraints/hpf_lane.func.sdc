# ============================================================================
# hpf_lane.func.sdc : lane constraints in functional mode
# ============================================================================

# Clock
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27.3 [get_clocks clk]
set_clock_uncertainty -hold  8.0  [get_clocks clk]

# Mode
# Scan enable is held low in functional mode, as the mode table gives it.
set_case_analysis 0 [get_ports scan_en]

# Scan data
# With scan_en low every scan flop takes D, so no value at an SI pin reaches
# a flop in this mode. The kit's scan-flop Liberty gives SI a setup and hold
# check conditioned on SE and a second pair with no condition, which case
# analysis on scan_en does not remove, so without this line the functional
# clock times every chain link and the scan_in ports at 909 ps (run lane-05:
# -81.9 ps from scan_in to SI, behind hold buffers). Setup to SI is false
# here; tests/formal/scan_si.sby proves that a scan flop with SE low ignores
# SI. Shift mode times these paths at its own clock. Hold to SI stays: it is
# the same-edge check that shift mode makes on the same tree.
set_false_path -setup -to [get_pins -hierarchical */SI]

# Drivers
# BUFx4 of the flow's primary threshold flavour (L), on the clock port too.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

source constraints/hpf_lane.common.sdc
source /opt/signoff/sdc.tcl
set lane_clock [at_mean_arrival clk]

# Core ports
# The top launches every lane input from a register and captures every lane
# output in a register, and the lane does the same on its side. One period
# (909 ps) less setup uncertainty (27.3 ps) holds each such path. The top's
# share is its clock-to-output or setup time and up to about 520 um of
# buffered route between its units and lane 3, so it gets 60% of the period
# (545 ps). The lane keeps 336 ps for its own pin-to-register or
# register-to-pin path.
set core_inputs  [get_ports -filter "direction == input"  {rst_n seg_* cand_* cfg_*}]
set core_outputs [get_ports -filter "direction == output" {seg_* cand_* cfg_*}]
set_input_delay  {*}$lane_clock -max 545 $core_inputs
set_input_delay  {*}$lane_clock -min 0   $core_inputs
set_output_delay {*}$lane_clock -max 545 $core_outputs
set_output_delay {*}$lane_clock -min 0   $core_outputs

# Scan ports
# A lane's chain ends in a lockup latch that opens on the falling edge
# (454.5 ps), and the next lane's first scan flop captures on the next rising
# edge. Of the 427.2 ps between, the route from one lane's south edge to the
# next lane's (about 140 um) gets 100 ps and each lane gets 163 ps, so
# scan_out carries 264 ps of outside delay and scan_in arrives at 718 ps.
set_input_delay  {*}$lane_clock -max 718 [get_ports scan_in*]
set_input_delay  {*}$lane_clock -min 0   [get_ports scan_in*]
set_output_delay {*}$lane_clock -max 264 [get_ports scan_out*]
set_output_delay {*}$lane_clock -min 0   [get_ports scan_out*]
