# ============================================================================
# lane_settings_m7.mk : lane flow settings that route on M7
# ============================================================================
export MAX_ROUTING_LAYER = M7
export MACRO_PLACE_HALO  = 2 2
