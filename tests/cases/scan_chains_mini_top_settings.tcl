# ============================================================================
# scan_chains_mini_top_settings.tcl : chain-walk settings for scan_chains_mini_top.v
# ============================================================================
# Read by flow/scan/chains.tcl through CHAINS_SETTINGS in place of a level's
# setup.tcl and backend.tcl. The walk reads the block's description from
# CHAINS_BLOCK.
set design                 scan_chains_mini_top
set build_dir              build/scan_chains_mini_top
set scan_chains            1
set scan_blocks            {u_lane0}
set scan_block_chains      tests/cases/scan_chains_block_chains.txt
# The block's reset register, on the block's phase, is left out as at the top
set scan_other_phase_count 1
