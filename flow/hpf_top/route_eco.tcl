# ============================================================================
# route_eco.tcl : hpf_top settings of the timing ECO in the router's session
# ============================================================================
# Read by the route stage alone (flow/common/detail_route.tcl), so that a
# change here redoes the route and no earlier stage.

# Timing ECO in the router's session (route_eco.tcl): off at the top until
# its routed misses are read on the new lane's views.
set route_eco            0
