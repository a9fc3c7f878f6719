# ============================================================================
# lane_settings_no_layer.mk : lane flow settings without a routing layer
# ============================================================================
export MACRO_PLACE_HALO  = 2 2
