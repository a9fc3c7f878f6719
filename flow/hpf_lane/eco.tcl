# ============================================================================
# eco.tcl : hpf_lane ECO edits on the routed database
# ============================================================================
# Sourced by flow/common/final.tcl with route.odb loaded, both corners and
# the functional constraints read.

# Power fill cut off from the grid in front of the SRAM pin edges
# (power_fill.tcl says why). Run lane-05 removed 320 patches on each net.
source flow/common/power_fill.tcl
puts "FLOW ECO: [remove_cut_power_fill $sram_pin_via_clear_um] power fill patches without their via stack removed"

# Timing is not edited in this pass: every violation of the routed lane is
# listed with its cause in the run record before an edit is written here.
