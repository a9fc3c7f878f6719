# ============================================================================
# lane_place.tcl : lane router layers from the setup's variable
# ============================================================================
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
