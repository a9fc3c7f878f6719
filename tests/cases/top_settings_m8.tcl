# ============================================================================
# top_settings_m8.tcl : top flow settings that route signals on M8
# ============================================================================
set_routing_layers -signal M2-M8 -clock M4-M7
