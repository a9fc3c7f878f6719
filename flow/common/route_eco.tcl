# ============================================================================
# route_eco.tcl : timing ECO in the detailed router's own session
# ============================================================================
# Sourced by detail_route.tcl after the detailed route, when the level's
# backend.tcl sets route_eco. Why in that session: a detailed route started
# from a saved routed database tracks every net again. On run lane-05's
# routed lane the ECO's second route began track assignment of all 295,774
# vertical wires at the first route's pace (2.5 hours, 28 GB). In the session
# that routed, the router keeps its state and routes again only the nets
# that the edits touch.
#
# The edits (eco_timing.tcl) find their pins by query on the extracted
# parasitics, in the functional constraints with the test ports free, so
# that shift paths behind SI are timed too:
#   1. port registers: a delay cell ahead of the clock pin of each port
#      register clocked more than eco_port_early_ps before the mean, in up
#      to three rounds;
#   2. hold: a delay cell ahead of each endpoint under the level's hold
#      margin at FF, in up to three rounds;
#   3. transition: a stronger driver for each net whose pins pass the
#      limit, in up to two rounds.
# Reports: reports/route_eco.txt (the edits), route_eco_slack.txt (worst
# slack before and after), route_eco_drc.rpt (the second route's markers).
source flow/common/eco_timing.tcl
source flow/common/clock_balance.tcl

load_corners {SS FF} $extra_libs
set ::clock_tree_built 1
read_flow_constraints $sdc_file
unset_case_analysis [get_ports $free_ports]
set_propagated_clock [all_clocks]

set eco_report   $build_dir/reports/route_eco.txt
set slack_report $build_dir/reports/route_eco_slack.txt

proc route_eco_slack {file heading} {
  set channel [open $file a]
  puts $channel "== $heading"
  close $channel
  report_worst_slack -max >> $file
  report_worst_slack -min >> $file
  report_tns >> $file
  set channel [open $file a]
  puts $channel "pins over the transition limit: [sta::max_slew_violation_count]"
  close $channel
}

file delete $slack_report
eco::extract $build_dir/route_eco.spef
route_eco_slack $slack_report "routed, before the ECO (extracted)"

# Fill out, so that the new cells find sites; the global router follows
# the nets that the edits touch.
remove_fillers
global_route -start_incremental

# Port-register clocks first, so that the hold cells see the clocks as they
# end: a delay on a register's clock pin takes hold slack from the paths
# into that register.
# Clock ports and the free test inputs have no port registers.
set skip [lmap port [get_ports $free_ports] {get_full_name $port}]
set data_inputs [lmap port [all_inputs -no_clocks] {get_full_name $port}]
foreach port [all_inputs] {
  if {[get_full_name $port] ni $data_inputs} {
    lappend skip [get_full_name $port]
  }
}
set lines {}
foreach line [eco::port_register_clocks $clock_name $skip $eco_port_early_ps $eco_clock_delay_cell 3] {
  lappend lines "port register clock: $line"
}
foreach line [eco::hold_buffers $eco_hold_cell $hold_margin_ps $eco_setup_keep_ps 3] {
  lappend lines "hold: $line"
}
foreach line [eco::slew_upsizes 2] {
  lappend lines "transition: $line"
}
set channel [open $eco_report w]
puts $channel "# Timing ECO on the routed database (flow/common/route_eco.tcl)"
foreach line $lines {
  puts $channel $line
  puts "FLOW ECO $line"
}
close $channel

eco::route $fill_cells $build_dir/reports/route_eco_drc.rpt

eco::extract $build_dir/route_eco.spef
route_eco_slack $slack_report "after the ECO and its route (extracted)"
puts [exec cat $slack_report]
