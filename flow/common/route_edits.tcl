# ============================================================================
# route_edits.tcl : clock-pin edits on the global route's parasitics
# ============================================================================
# Sourced by global_route.tcl for a level that names steps in
# route_clock_edits, after the setup repair and before the hold repair.
# The steps are the cell-adding ECO stage's clock edits
# (flow/common/eco_cells.tcl), made here before the detailed route, so that
# the one full route of the level takes their wires with all the others:
#
#   port_clocks  a port register clocked more than port_tolerance_ps after
#                its clock's mean at port_corner has its clock pin moved
#                from its leaf net to the input net of its leaf buffer
#                (eco_cells::port_clocks)
#   clock_slew   the driver of a clock pin over clock_slew_fix_ps at
#                clock_slew_corner goes to the SL flavour, a swap of the same
#                footprint (eco_cells::clock_slew_swaps)
#   launch       a setup endpoint under 0 at setup_corner whose worst path
#                is launched by a register clocked launch_late_ps or more
#                after the mean has that register's clock pin moved up one
#                buffer, as port_clocks does (eco_cells::launch_moves)
#
# Why here: on run lane-07's routed lane the same edits, with the hold
# cells, took one route of 5,022 s and a mend of 5,943 s and still left 2
# router markers, since the router could not take untouched wires out of
# the way of new ones (runs/hpf_lane/lane-07.rst, section 13). The clock
# pin moves add no cell, so before the detailed route they cost nothing but
# the incremental global route of the nets whose pins change.
#
# The settings are the ECO stage's (eco_cells::defaults) with the level's
# route_edit_settings over them. The report lists each edit and what was
# left, as the ECO stage's report does.

source flow/common/eco_cells.tcl
source flow/common/eco_swap.tcl

namespace eval route_edits {}

# Runs the steps in order. The caller holds the incremental global route
# open, so that it follows the clock nets that the moves change. Returns
# the report lines.
proc route_edits::run {steps settings report} {
  set eco_cells::lines {}
  set counts {}
  foreach step $steps {
    switch -- $step {
      port_clocks {
        lassign [eco_cells::port_clocks $settings] delayed moved
        lappend counts "$delayed port-register delay cells, $moved port-register clock pins moved"
      }
      clock_slew {
        set swapped [eco_cells::clock_slew_swaps $settings]
        lappend counts "$swapped clock buffers swapped to SL"
      }
      launch {
        set moved [eco_cells::launch_moves $settings]
        lappend counts "$moved launch clock pins moved"
      }
      default {
        error "route_edits: unknown step $step"
      }
    }
  }
  set lines $eco_cells::lines
  lappend lines "edits: [join $counts {, }]"
  set channel [open $report w]
  puts $channel "# Clock-pin edits on the global route's parasitics (flow/common/route_edits.tcl)"
  puts $channel "# steps: [join $steps {, }]"
  foreach line $lines {
    puts $channel $line
  }
  close $channel
  foreach line $lines {
    puts "FLOW ROUTE-EDITS $line"
  }
  return $lines
}
