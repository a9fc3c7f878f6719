# ============================================================================
# clock.tcl : hpf_top clock trees, not yet part of the flow
# ============================================================================
# This stage will start from place.odb and do the following:
# - take the tail-store SRAM clock pins off the net before the tree is built
#   and hang them on the register tree afterwards, so that they are not
#   clocked on a macro tree far ahead of the top's flops
# - balance the top's tree to the lanes' clock latency from their placed
#   and routed timing views
# - remove the buffers that placement put on test_clk and on the shift-clock
#   nets, which are data nets in the functional constraints, so that each
#   shift clock gets one tree
# - create the shift clocks' generated clocks once the tree is built, since
#   two generated clocks on one clock mux stop the tree builder
# - source the SDC again, then repair setup at SS and hold at SS and FF
source flow/hpf_top/setup.tcl
error "the clock tree stage of $design is not written yet"
