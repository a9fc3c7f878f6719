# ============================================================================
# hpf_top.common.sdc : top loads and derates for every mode
# ============================================================================
# Times are in ps and loads in fF, as in the kit's Liberty.

# Loads
set_load 5 [all_outputs]

# Transition limit
# The lanes' timing views carry no transition limit, so a net between two
# lanes' pins (one lane's scan_out to the next lane's scan_in) was left
# unbuffered, with 622 ps of transition at SS (run top-06, after the clock
# tree). The kit's cells carry a default limit of 320 ps; the whole design
# takes the same limit, lane pins included.
set_max_transition 320 [current_design]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# SRAM derates
# The fakeram macros have only a typical view, so their delays carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_*]
