# ============================================================================
# lane_settings.mk : lane flow settings within the M6 limit
# ============================================================================
export MAX_ROUTING_LAYER = M6
export MACRO_PLACE_HALO  = 2 2
