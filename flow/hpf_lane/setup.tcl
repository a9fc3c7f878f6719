# ============================================================================
# setup.tcl : hpf_lane settings for every stage
# ============================================================================
set design       hpf_lane
set build_dir    build/hpf_lane
set sdc_file     [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : ""}]
set extra_lefs   {}
set extra_libs   {}
file mkdir $build_dir/reports

# Clock
set clock_name   clk
set period_ps    909

# Outline
# The core is fixed as numbers, so that a netlist change does not move the
# outline that the top's floorplan and the die-area goal take. The numbers
# are the outline of 53% utilization at 1.4 : 1 with the hold-buffer budget
# (the specification's cap of 10% of the standard-cell area), computed from
# the scan netlist of run lane-05: 7,657.2 um2 of cells, 765.7 um2 of hold
# budget, 137.4 um2 of taps and 8,890.6 um2 of macros. Die 216.86 x 155.52
# um, 33,726 um2, against the goal of 33,730 um2. The floorplan stage still
# reports the utilization that the netlist gives in this core.
set core_width_um      214.70
set core_height_um     153.36
set utilization        0.53
set hold_budget        0.10
set core_margin        1.08

# Macro layout
set bank_channel_min   12.0
set buffer_channel     16.0
set macro_halo         1.0

# Pins
# Lane signals stay on M4 and M5, below the top's M7 crossings.
set pin_layer_horizontal M4
set pin_layer_vertical   M5
# Pins every third track. On every second track (0.096 um apart on M4) the
# 340 west-edge pins left the top's router no track beside a pin to turn
# on, and it reached the pins by via stacks inside the lane's outline: 131
# router markers at the lanes' west edges (run top-07). Every third track
# (0.144 um) still fits all 371 west-edge pins in the edge's two free spans
# of about 30 um each beside the edge SRAMs; every fourth track on M4 does
# not (a trial of place_pins on run lane-05's floorplan database).
set pin_min_tracks       3
set pin_groups {
  west  {seg_* clk rst_n}
  east  {cand_*}
  south {cfg_* scan_*}
}

# Scan
set scan_required_left_out {}

# Placement
# Static test inputs that the functional SDC holds by case analysis. The
# placement stage frees them so that their nets are buffered.
set free_ports         {scan_en}
set place_density      0.60
set routability_driven 1
set top_routing_layer  M6
