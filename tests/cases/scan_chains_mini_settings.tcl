# ============================================================================
# scan_chains_mini_settings.tcl : chain-walk settings for scan_flush_mini.v
# ============================================================================
# Read by flow/scan/chains.tcl through CHAINS_SETTINGS in place of a level's
# setup.tcl and backend.tcl. The database, descriptions and output are
# given by CHAINS_DB, CHAINS_STITCH and CHAINS_OUT.
set design                 scan_flush_mini
set build_dir              build/scan_chains_mini
set scan_chains            2
set scan_blocks            {}
set scan_other_phase_count 0
