# ============================================================================
# setup.tcl : hpf_top settings for every stage
# ============================================================================
set design       hpf_top
set build_dir    build/hpf_top
set sdc_file     [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : ""}]
file mkdir $build_dir/reports

# Hardened lane
# The placed lane's abstract and one timing view a corner.
set lane_views   build/hpf_lane/abstract
set extra_lefs   [list $lane_views/hpf_lane.lef]
set extra_libs   [dict create SS [list $lane_views/hpf_lane_SS.lib]]

# Clock
set clock_name   clk
set period_ps    909

# Column of lanes
set lane_channel       8.0
set tailstore_channel  6.0
set dispatch_channel   20.0
set east_band          20.0
set north_band_min     20.0
set core_margin        1.08
set macro_halo         1.0

# Bumps
# VDD bumps at (25 + 50i, 25 + 50j) um and VSS bumps at (50 + 50i, 50 + 50j)
# um from the die origin, each a 16 um pad.
set bump_pitch         50.0
set vdd_bump_offset    25.0
set vss_bump_offset    50.0
set bump_size          16.0

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical   M5
# Pins every second track, the placer's stock spacing.
set pin_min_tracks       2
set pin_groups {
  west  {in_* clk rst_n}
  east  {cand_*}
  south {ahb_* hclk hresetn test_* scan_*}
}

# Scan
set scan_required_left_out {synchronizer ring_counter}

# Placement
# Static test inputs that the functional SDC holds by case analysis. The
# placement stage frees them so that their nets are buffered.
set free_ports         {scan_en test_mode test_clk}
set place_density      0.60

# The placer's congestion estimate spreads each net over its bounding box,
# and over the lanes only M7 is free. It finds 45% of the die overflowed,
# inflates the top's cells many times over and does not settle. The top's
# congestion is judged by the global route of the placed database instead.
set routability_driven 0
set top_routing_layer  M7
