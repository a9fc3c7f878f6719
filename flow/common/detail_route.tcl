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
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer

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
# The layers are those of set_routing_layers above.
detailed_route \
  -output_drc $build_dir/reports/route_drc.rpt \
  -verbose 1
global_connect
save_stage_database $build_dir/route.odb
stage_end
