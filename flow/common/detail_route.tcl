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

set_global_routing_layer_adjustment M2-$top_routing_layer 0.25
global_route -congestion_iterations 50 -verbose \
  -grid_origin [list [to_dbu [lindex $route_grid_origin_um 0]] [to_dbu [lindex $route_grid_origin_um 1]]]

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
