# ============================================================================
# place.tcl : hpf_lane global and detailed placement with repair
# ============================================================================
source flow/hpf_lane/setup.tcl
source flow/common/place.tcl
