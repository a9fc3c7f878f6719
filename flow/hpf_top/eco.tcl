# ============================================================================
# eco.tcl : hpf_top changes on the routed database, not yet written
# ============================================================================
# This stage will apply a change to the routed top as a script on its
# database, in the same way as the lane's ECO stage.
source flow/hpf_top/setup.tcl
error "the ECO stage of $design is not written yet"
