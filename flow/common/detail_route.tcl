# ============================================================================
# detail_route.tcl : fill and detailed route, for either level
# ============================================================================
# From the global-route database to route.odb.
set level $::env(FLOW_LEVEL)
source flow/$level/setup.tcl
source flow/$level/backend.tcl
source flow/common/stage.tcl
stage_start detail_route

open_stage_database $build_dir/global_route.odb
set_routing_layers -signal M2-$top_routing_layer -clock $clock_bottom_layer-$top_routing_layer

# ----------------------------------------------------------------------------
# Global routes: routed again or kept
# ----------------------------------------------------------------------------
# route_keep_global_routes, from the level's backend.tcl (0 by default):
#   0  every net is routed again after the preparation below, with the
#      grid's origin at route_grid_origin_um.
#   1  the global route stage's routes, saved as guides in
#      global_route.odb, are kept: the router follows the preparation's
#      cell moves incrementally and routes again only the nets that they
#      touch. These are the routes on whose parasitics the global route
#      stage's repairs and hold passes were timed. The incremental route
#      stops on congestion (GRT-0116) as a full route does. It keeps the
#      global route stage's grid, whose origin is the die's, so the level's
#      route_grid_origin_um must be {0.0 0.0}; and it does not hold nets
#      out, so sram_unrouted_macros must be empty.
if {![info exists route_keep_global_routes]} {
  set route_keep_global_routes 0
}
set_global_routing_layer_adjustment M2-$top_routing_layer 0.25
if {$route_keep_global_routes} {
  foreach value $route_grid_origin_um {
    if {$value != 0.0} {
      error "route_keep_global_routes: route_grid_origin_um is {$route_grid_origin_um}, not the die's origin"
    }
  }
  if {[llength $sram_unrouted_macros]} {
    error "route_keep_global_routes: sram_unrouted_macros is not empty"
  }
  # Nets that the hold trim left with guides short of their pins are
  # routed again too (flow/common/route_keep.tcl says how).
  source flow/common/route_keep.tcl
  set stale [route_keep::uncovered_nets [ord::get_db_block]]
  set moves [route_keep::shift [ord::get_db_block] $stale]
  # Loads the saved guides; false when global_route.odb holds none.
  if {![grt::have_routes]} {
    error "route_keep_global_routes: $build_dir/global_route.odb holds no global routes"
  }
  global_route -start_incremental
  route_keep::restore $moves
  puts "FLOW [llength $stale] nets whose saved guides miss a pin, routed again ([llength $moves] cells set aside and back)"
}

# ----------------------------------------------------------------------------
# SRAMs on the tracks, keep-outs and via clearance (flow/common/route_prep.tcl)
# ----------------------------------------------------------------------------
source flow/common/route_prep.tcl
# ----------------------------------------------------------------------------
# Nets left to a later pass
# ----------------------------------------------------------------------------
# The router stops on the first net it finds no path for. The signal nets
# of the SRAMs named in sram_unrouted_macros are held out of global and
# detailed routing, as special nets, and given back afterwards unrouted, so
# that the rest of the level is routed and every check can run; sign-off
# then lists them as opens.
set held {}
foreach name $sram_unrouted_macros {
  set inst [$block findInst $name]
  if {$inst == "NULL"} {
    error "no SRAM $name"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    $net setSpecial
    lappend held $net
  }
}
puts "FLOW [llength $held] nets held out of detailed routing"

if {$route_keep_global_routes} {
  global_route -end_incremental -congestion_report_file $build_dir/reports/route_stage_congestion.rpt
  set left [route_keep::uncovered_nets [ord::get_db_block]]
  if {[llength $left]} {
    error "route_keep_global_routes: [llength $left] nets with guides that miss a pin after the incremental route, first [[lindex $left 0 0] getName]"
  }
} else {
  global_route -congestion_iterations 50 -verbose \
    -grid_origin [list [to_dbu [lindex $route_grid_origin_um 0]] [to_dbu [lindex $route_grid_origin_um 1]]]
}

# The global router routes special nets too; their guides are dropped, as
# the detailed router refuses guides of a net whose pins it does not route
# (DRT-0218).
foreach net $held {
  $net clearGuides
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Decap and filler cells go in before detailed routing, so that the router
# sees their shapes; decaps added after routing can break spacing to wires.
filler_placement $fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# ASAP7's technology LEF has no antenna rules, so no antenna repair is run.
# The layers are those of set_routing_layers above. A marker report is
# written every fifth pass as well as at the end, so that the places of the
# markers that stay through the late passes can be read while the router
# still runs (the top's route of run top-06 stood at 58 to 66 markers from
# pass 30 on, with no report until the end).
# A level may end the router at a pass of its own (route_end_iteration);
# empty keeps the router's own end.
set end_args {}
if {$route_end_iteration ne ""} {
  set end_args [list -droute_end_iter $route_end_iteration]
}
detailed_route \
  -output_drc $build_dir/reports/route_drc.rpt \
  -drc_report_iter_step 5 \
  {*}$end_args \
  -verbose 1
foreach net $held {
  $net clearSpecial
}
set channel [open $build_dir/reports/route_held_nets.txt w]
puts $channel "# Signal nets held out of detailed routing, unrouted (flow/common/detail_route.tcl)"
foreach net $held {
  puts $channel [$net getName]
}
close $channel
global_connect

# ----------------------------------------------------------------------------
# Timing ECO
# ----------------------------------------------------------------------------
# A level that sets route_eco edits its routed timing in this session
# (route_eco.tcl says why). The router's result is saved first as
# route_drt.odb, so that its figures can be read beside the ECO's.
source flow/$level/route_eco.tcl
if {$route_eco} {
  save_stage_database $build_dir/route_drt.odb
  source flow/common/route_eco.tcl
}
save_stage_database $build_dir/route.odb
stage_end
