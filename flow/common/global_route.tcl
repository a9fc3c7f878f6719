# ============================================================================
# global_route.tcl : global route and repair, for either level
# ============================================================================
# From the clock-tree database to global_route.odb, from which detailed
# routing starts.
set level $::env(FLOW_LEVEL)
source flow/$level/setup.tcl
source flow/$level/backend.tcl
source flow/common/stage.tcl
stage_start global_route

# Settings that a level's backend.tcl may give, and their stock values:
#   route_corners          corners loaded for the repairs
#   route_slew_margin      percent in hand on transition and capacitance
#   route_setup_margin_ps  setup slack that the setup repair works to
#   route_hold_margin_ps   hold slack that the hold repair works to
#   route_clock_edits      clock-pin edits before the hold repair
#                          (flow/common/route_edits.tcl), none by default
#   route_edit_settings    their settings over the ECO stage's defaults
#   route_hold_extra       register instance pattern -> ps: hold margin
#                          over route_hold_margin_ps at those registers,
#                          as a hold uncertainty on their clock pins for
#                          this stage's hold repair alone
#   route_sram_untrim_ps   the SRAM advance at FF under which the clock
#                          stage's trim cells of an SRAM are taken out
#                          (flow/common/sram_untrim.tcl); "" for none
#   route_hold_allow_setup 1: the hold repair may cross paths that fail
#                          setup (repair_timing -allow_setup_violations);
#                          0: it does not cross them nor make one fail
#   route_max_fanout       a fanout limit for this stage's repair_design,
#                          which then splits a net with more loads; "" for
#                          none (the session's limit only: the constraints
#                          files give none)
#   route_split_nets       {min_loads max_group cell}: signal nets with
#                          more than min_loads loads split by location into
#                          groups of at most max_group loads, one cell each,
#                          ahead of repair_design (flow/common/net_split.tcl);
#                          {} for none
#   route_prep_at_global_route
#                          1: the detailed route stage's preparation
#                          (flow/common/route_prep.tcl) runs ahead of this
#                          stage's global route, so that the repairs see
#                          the placement and grid that are routed
# Transition and capacitance are repaired with 10% in hand by default: on
# the global route's parasitics run lane-05 met the 320 ps limit, and its
# extracted routes left one pin at 322 ps.
foreach {name value} [list \
    route_corners         {SS FF} \
    route_slew_margin     10 \
    route_setup_margin_ps 0.0 \
    route_hold_margin_ps  $hold_margin_ps \
    route_clock_edits     {} \
    route_edit_settings   {} \
    route_hold_extra      {} \
    route_sram_untrim_ps  "" \
    route_max_fanout      "" \
    route_split_nets      {} \
    route_prep_at_global_route 0 \
    route_hold_allow_setup 1] {
  if {![info exists $name]} {
    set $name $value
  }
}

# SRAM trim taken back in a session of its own, which runs this script to
# its first estimate, takes the trim cells out (flow/common/sram_untrim.tcl)
# and saves clock_untrim.odb, from which this session starts. Why: taken
# out in this session, in an incremental route of the repairs or of their
# own, the next repair_design stopped with EST-0104 (inconsistent
# parasitics state), with the nets deleted or not, by the timer's commands
# or by odb's (run lane-10's first two global routes, and three trials on
# run lane-09's clock database).
set route_source $build_dir/clock.odb
set untrim_pass [expr {[info exists ::env(FLOW_ROUTE_PASS)] && $::env(FLOW_ROUTE_PASS) eq "untrim"}]
if {$route_sram_untrim_ps ne "" && !$untrim_pass} {
  set untrim_log $build_dir/logs/global_route_untrim.log
  file mkdir [file dirname $untrim_log]
  file delete $build_dir/clock_untrim.odb
  set ::env(FLOW_ROUTE_PASS) untrim
  if {[catch {exec [info nameofexecutable] -no_init -exit flow/common/global_route.tcl >& $untrim_log} message]} {
    error "global_route: the SRAM untrim session failed ($message), see $untrim_log"
  }
  unset ::env(FLOW_ROUTE_PASS)
  set route_source $build_dir/clock_untrim.odb
  if {![file exists $route_source]} {
    error "global_route: the SRAM untrim session wrote no $route_source, see $untrim_log"
  }
}
open_stage_database $route_source
load_corners $route_corners $extra_libs
set ::clock_tree_built 1
read_flow_constraints $sdc_file
unset_case_analysis [get_ports $free_ports]
set_propagated_clock [all_clocks]
set_flow_rc
set_dont_use $dont_use_place
if {$route_prep_at_global_route} {
  source flow/common/route_prep.tcl
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Signals from M2 and clocks from the level's clock_bottom_layer, up to the
# level's top layer. The platform's layer adjustment of 0.25 is kept.
set_routing_layers -signal M2-$top_routing_layer -clock $clock_bottom_layer-$top_routing_layer
set_global_routing_layer_adjustment M2-$top_routing_layer 0.25
global_route \
  -congestion_iterations 50 \
  -congestion_report_file $build_dir/reports/route_congestion.rpt \
  -verbose

# Repair on global-route parasitics. The incremental router follows the
# cells that the repairs add or move.
estimate_parasitics -global_routing
if {$untrim_pass} {
  source flow/common/sram_untrim.tcl
  sram_untrim::run $route_sram_untrim_ps $build_dir/reports/route_sram_untrim.txt
  save_stage_database $build_dir/clock_untrim.odb
  stage_end
  exit
}
report_worst_slack -max > $build_dir/reports/route_slack.txt
report_worst_slack -min >> $build_dir/reports/route_slack.txt
# A level that balances its tree by delay chains balances it again on the
# global route's parasitics, since the routed clock nets differ from the
# estimate that the clock stage balanced on (clock_balance.tcl), and the
# level is routed again with the chains before the repairs.
if {[llength $clock_balance_roots] && $clock_balance_at_global_route} {
  source flow/common/clock_balance.tcl
  set clock_balance::estimate -global_routing
  set clock_balance::prefix   clkbalgr
  set offsets [clock_balance::offsets [expr {[info exists lane_views] ? $lane_views : ""}] \
    $macro_names $clock_balance_sram_lead_ps $sram_advance_ps]
  clock_balance::run $clock_balance_roots $clock_balance_tolerance_ps {*}$clock_balance_cells \
    $offsets $build_dir/reports/route_clock_balance.txt
  detailed_placement
  global_route -congestion_iterations 50 -verbose
  estimate_parasitics -global_routing
  report_worst_slack -max >> $build_dir/reports/route_slack.txt
  report_worst_slack -min >> $build_dir/reports/route_slack.txt
}
global_route -start_incremental
if {[llength $route_split_nets]} {
  source flow/common/net_split.tcl
  net_split::run {*}$route_split_nets $build_dir/reports/route_net_split.txt
}
if {$route_max_fanout ne ""} {
  set_max_fanout $route_max_fanout [current_design]
}
repair_design -slew_margin $route_slew_margin -cap_margin $route_slew_margin
# Ports named in setup_repair_case are held for the setup repair only, as
# after the tree.
dict for {port value} $setup_repair_case {
  set_case_analysis $value [get_ports $port]
}
# No buffer removal and no gate cloning here: at the global route of run
# lane-06 the repair's first ten moves (two buffers removed, one gate
# cloned) took bank 9's write data from -103.6 to -663.1 ps, and the repair
# ended at -472.4 ps against -63.4 ps after the clock stage. The moves that
# size and buffer stay.
repair_timing -setup -setup_margin $route_setup_margin_ps -repair_tns $repair_tns_percent \
  -max_iterations $repair_max_iterations \
  -skip_buffer_removal -skip_gate_cloning {*}$repair_setup_args -verbose
if {[dict size $setup_repair_case]} {
  unset_case_analysis [get_ports [dict keys $setup_repair_case]]
}
# Clock-pin edits after the setup repair, so that they work on what the
# repair left, and before the hold repair, which then mends the hold that
# they take.
if {[llength $route_clock_edits]} {
  source flow/common/route_edits.tcl
  route_edits::run $route_clock_edits \
    [dict merge [eco_cells::defaults] $route_edit_settings] \
    $build_dir/reports/route_clock_edits.txt
}
# A clock uncertainty set on a pin replaces the clock's own for that pin
# (OpenSTA; a trial on run lane-08's global route database: 17 ps on one
# clock pin took 9 ps from its register's hold slack under the SDC's 8 ps),
# so the extra margin is set over the hold uncertainty that the SDC gives,
# read from its one set_clock_uncertainty -hold line.
set extra_pins {}
if {[llength $route_hold_extra]} {
  set channel [open $sdc_file r]
  set found [regexp -all -inline -line {^\s*set_clock_uncertainty\s+-hold\s+([0-9.]+)\s} [read $channel]]
  close $channel
  if {[llength $found] != 2} {
    error "route_hold_extra: $sdc_file has not one set_clock_uncertainty -hold line"
  }
  set base [lindex $found 1]
}
foreach {pattern ps} $route_hold_extra {
  set pins [get_pins -quiet $pattern/CLK]
  if {![llength $pins]} {
    error "route_hold_extra: no register clock pin matches $pattern/CLK"
  }
  set_clock_uncertainty -hold [expr {$base + $ps}] $pins
  lappend extra_pins {*}$pins
  puts "FLOW hold margin $ps ps over the stage's at [llength $pins] clock pins of $pattern"
}
set stage_hold_margin_ps $hold_margin_ps
set hold_margin_ps $route_hold_margin_ps
repair_hold_capped $route_hold_allow_setup
set hold_margin_ps $stage_hold_margin_ps
if {[llength $extra_pins]} {
  unset_clock_uncertainty -hold $extra_pins
}
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/route_congestion_repaired.rpt
global_connect

estimate_parasitics -global_routing
puts "FLOW after repair at global route"
report_worst_slack -max >> $build_dir/reports/route_slack.txt
report_worst_slack -min >> $build_dir/reports/route_slack.txt
report_tns >> $build_dir/reports/route_slack.txt
puts [exec cat $build_dir/reports/route_slack.txt]
if {$route_sram_untrim_ps ne ""} {
  source flow/common/sram_untrim.tcl
  sram_untrim::report $route_sram_untrim_ps $build_dir/reports/route_sram_untrim.txt
}
save_stage_database $build_dir/global_route.odb
stage_end
