# ============================================================================
# eco.tcl : hpf_lane ECO edits on the routed database
# ============================================================================
# Sourced by flow/common/final.tcl with route.odb loaded, both corners and
# the functional constraints read.

# Power fill cut off from the grid in front of the SRAM pin edges
# (power_fill.tcl says why). Run lane-05 removed 320 patches on each net.
source flow/common/power_fill.tcl
puts "FLOW ECO: [remove_cut_power_fill $sram_pin_via_clear_um] power fill patches without their via stack removed"

# The timing edits are made in the detailed router's session
# (flow/common/route_eco.tcl), where the router routes again only the nets
# that they touch.
