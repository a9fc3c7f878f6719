# ============================================================================
# leaf_order_settings.tcl : settings for leaf_order_mini.v
# ============================================================================
# Read by leaf_order_run.tcl, and by flow/scan/chains.tcl through
# CHAINS_SETTINGS, in place of a level's setup.tcl and backend.tcl.
set design                 leaf_order_mini
set build_dir              build/leaf_order_mini
set scan_chains            1
set scan_blocks            {}
set scan_block_chains      ""
set scan_lockup_pattern    ""
set scan_other_phase_count 0
