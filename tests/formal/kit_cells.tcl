# ============================================================================
# kit_cells.tcl : reads kit cell functions from the ASAP7 Liberty in place
# ============================================================================
# The divider's phase gates are kit cells, whose logic comes from the kit's
# Liberty, read where the platform keeps it.
set liberty [file join $::env(FLOW_HOME) platforms asap7 lib NLDM asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz]
yosys read_liberty -ignore_miss_func $liberty
