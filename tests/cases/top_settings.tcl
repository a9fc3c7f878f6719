# ============================================================================
# top_settings.tcl : top flow settings within the M7 limit
# ============================================================================
set_routing_layers -signal M2-M7 -clock M4-M7
