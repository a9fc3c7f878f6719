# ============================================================================
# route_eco.tcl : hpf_lane settings of the timing ECO in the router's session
# ============================================================================
# Read by the route stage alone (flow/common/detail_route.tcl), so that a
# change here redoes the route and no earlier stage.

# Timing ECO in the router's session (route_eco.tcl)
# Run lane-05's routed lane missed hold by up to 7.4 ps at FF on 54 SI
# pins, had one pin at 322 ps of transition against 320 ps, and one port
# register clocked 69.7 ps before the mean against sign-off's 45.45 ps (5%
# of the period). The ECO mends such misses by query. A hold cell is the
# R flavour's BUFx2, slower than the flow's primary L flavour, so that one
# cell covers the few ps that routed hold misses by; an endpoint with under
# 40 ps of setup slack gets none. A port register more than 35 ps early
# (10 ps inside sign-off's bar) gets an L flavour BUFx2 ahead of its clock
# pin, one more in each of up to three rounds while it is still early.
# Off: in run lane-06 the router's second call after the edits did not
# route only the touched nets. It assigned tracks to all 302,719 vertical
# wires again and its first pass ended with 12,623 markers after 17 minutes,
# at the first route's pace (whose pass 0 took 30 minutes from 66,706
# markers); the call was stopped and the lane's final database was made from
# the router's own result. The edits themselves ran: 962 hold cells, four
# stronger drivers, no early port register.
set route_eco            0
set eco_hold_cell        BUFx2_ASAP7_75t_R
set eco_setup_keep_ps    40.0
set eco_port_early_ps    35.0
set eco_clock_delay_cell BUFx2_ASAP7_75t_L
