# ============================================================================
# leaf_order_run.tcl : the leaf order step of the clock stage on a test case
# ============================================================================
# Opens LEAF_DB, runs leaf_order::run with leaf_order_settings.tcl, as
# clock.tcl does after the balance, writes LEAF_DB_OUT and then the
# descriptions into LEAF_OUT (leaf_order::publish), as clock.tcl does after
# saving its database.
source tests/cases/leaf_order_settings.tcl
source flow/scan/leaf_order.tcl
set out_dir $::env(LEAF_OUT)
file mkdir $out_dir
read_db $::env(LEAF_DB)
leaf_order::run $design $scan_chains $scan_blocks $scan_block_chains $scan_lockup_pattern \
  $out_dir $out_dir/scan_order.txt
write_db $::env(LEAF_DB_OUT)
leaf_order::publish
