# ============================================================================
# clock.tcl : hpf_lane clock tree, not yet part of the flow
# ============================================================================
# This stage will start from place.odb and do the following:
# - take the SRAM clock pins off the net before the tree is built, so that
#   the tree builder does not put them on a macro tree of their own
# - build the register tree with clock wires estimated on M5
# - hang each SRAM clock pin back on the tree at least 40 ps (at FF) ahead
#   of the registers that drive its inputs, so that the SRAMs' 50 ps input
#   hold does not use up the hold-buffer cap
# - source the SDC again once the tree is built, then repair setup at SS and
#   hold at SS and FF, with one corner loaded at a time for the reports
source flow/hpf_lane/setup.tcl
error "the clock tree stage of $design is not written yet"
