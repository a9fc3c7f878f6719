# ============================================================================
# lane_setup.tcl : lane settings in the flow's Tcl form
# ============================================================================
set top_routing_layer  M6
set macro_halo         2.0
