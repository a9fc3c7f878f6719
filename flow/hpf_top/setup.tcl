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

# Port spans
# Over the whole west edge the ingress ports lay from y = 183 to 550 um and
# their registers from 190 to 548 um, in the tail store's channels (run
# top-08, placement); over the whole south edge the AHB ports lay from
# x = 1 to 270 um and the slave's registers and read multiplexer from y = 4
# to 211 um, and ahb_hrdata missed setup by -391.2 ps at sign-off. Each
# group is kept to a span of its edge, with pin_span_spare times the slots
# that its ports need at pin_min_tracks: the ingress ports on the west edge
# ending at the tail store's south edge, beside the ingress and the tail
# store; the AHB ports on the south edge, centred under the lane column. The
# floorplan places each group's registers beside its span (floorplan.tcl).
set pin_span_spare 1.25

proc pin_span_length {pattern layer} {
  global pin_min_tracks pin_span_spare
  set count 0
  foreach term [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$term getName]]} {
      incr count
    }
  }
  set pitch [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getPitch]]
  return [expr {$count * $pin_min_tracks * $pitch * $pin_span_spare}]
}

# Called by place_edge_pins (flow/common/pins.tcl) on the floorplanned
# database: {patterns side low high} with the bounds in microns.
proc pin_spans {} {
  global pin_layer_horizontal pin_layer_vertical macro_halo
  set block [ord::get_db_block]
  set store_y0 ""
  set column_x0 ""
  set column_x1 ""
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[string match u_tailstore.* [$inst getName]]} {
      set y [ord::dbu_to_microns [$box yMin]]
      set store_y0 [expr {$store_y0 eq "" ? $y : min($store_y0, $y)}]
    } elseif {[[$inst getMaster] getName] eq "hpf_lane"} {
      set xa [ord::dbu_to_microns [$box xMin]]
      set xb [ord::dbu_to_microns [$box xMax]]
      set column_x0 [expr {$column_x0 eq "" ? $xa : min($column_x0, $xa)}]
      set column_x1 [expr {$column_x1 eq "" ? $xb : max($column_x1, $xb)}]
    }
  }
  if {$store_y0 eq "" || $column_x0 eq ""} {
    error "pin_spans: tail store or lanes not placed"
  }
  set core [$block getCoreArea]
  set ingress_high [expr {$store_y0 - $macro_halo}]
  set ingress_low  [expr {$ingress_high - [pin_span_length in_* $pin_layer_horizontal]}]
  if {$ingress_low < [ord::dbu_to_microns [$core yMin]]} {
    error "pin_spans: the ingress ports do not fit below the tail store"
  }
  set bus_centre [expr {($column_x0 + $column_x1) / 2.0}]
  set bus_half   [expr {[pin_span_length ahb_* $pin_layer_vertical] / 2.0}]
  return [list \
    [list {in_*}  west  $ingress_low $ingress_high] \
    [list {ahb_*} south [expr {$bus_centre - $bus_half}] [expr {$bus_centre + $bus_half}]]]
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

# East end of the channel between lanes 1 and 2 kept free of cells
# (flow/common/channel_ends.tcl says how). On run top-16's placement the
# logic that the command engine, lane 2's stage and the merge unit share
# with the east band beside the column's middle spilled into that end of
# the channel, so that their nets cross its 8 um wide mouth, which the
# clock stage's global-route check found congested (record "Congestion at
# lane 1's north-east corner and lane 3's seg_data paths", section 2).
# 40 um takes in the cells of those nets found there: read-back logic at
# x 255.2 to 279.0 um and merge registers at 279.7 to 283.9 um, west of
# the lanes' east edge at 284.6 um. One run with it (same record, section
# 5): no congested region at the check's route (trial 6), setup -232.12 ps
# at its estimate (trial -874.08 ps), but the check fails on a balance net
# in the dispatch channel and the stage's setup after its repair is
# -69.29 ps (trial -14.54 ps).
# Off: with it the clock stage's setup after its repair fell from -14.54
# to -69.29 ps (in_data inputs into the ingress registers) and its check
# still failed, on a balance net in the dispatch channel; the dispatch
# channel's long seg_data routes are the next cause to mend (same record,
# sections 3 and 6).
set channel_end_master   hpf_lane
set channel_end_um       ""
set channel_end_channels {1}
set top_routing_layer  M7
