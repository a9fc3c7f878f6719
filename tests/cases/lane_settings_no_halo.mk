# ============================================================================
# lane_settings_no_halo.mk : lane flow settings without a macro keep-out
# ============================================================================
export MAX_ROUTING_LAYER = M6
