# ============================================================================
# mode_hold.tcl : hold repair of one mode on the global route database
# ============================================================================
# Run by each level's global route stage (Makefile, groute-lane and
# groute-top) after global_route.tcl, once a mode and each in its own
# session: func, shift, then capture. The top's stage then reports the
# functional timing of the saved database with case_timing.tcl.
#
#   FLOW_LEVEL=hpf_top FLOW_SDC=constraints/hpf_top.shift.sdc HOLD_MODE=shift \
#   openroad -no_init -exit -threads 8 flow/common/mode_hold.tcl
#
# HOLD_DB names another database to repair in place of the stage's
# global_route.odb (a trial on a copy); the pass's report then goes beside
# it.
#
# Why, in the functional mode: the stage's hold repair meets its margin on
# the parasitics of the open incremental route, and the detailed placement
# and the end of the incremental route after it move the slack. In run
# top-12 the repair ended at +6.0 ps and the saved database missed
# functional hold at FF by 19.5 ps on 119 endpoints, all of them between
# registers of one clock mux, u_clkmux_core.u_mux (u_tailstore.s2_seq to
# beat_seq, chain links between clk registers). The pass repairs them again
# on the saved database, first, so that the shift and capture passes find
# only what the test modes add.
#
# Why, in the test modes: in shift and capture the core registers and the
# AHB registers are both clocked by shift_clk4, each through its own clock
# mux and tree ("Barramundi-HPF specification", section 5.1). The
# functional constraints make hold between clk and hclk false, since the
# two clocks are asynchronous there, so no functional repair sees the
# crossings between the two trees; the test modes time them as paths of
# one clock. In run top-12's global route database the hold check from
# u_cdc.core_busy_q, on the core mux copy clone_1_u_clkmux_core.u_mux, to
# u_cdc.u_sync_core_busy.stage1 on the AHB tree saw the capture clock
# 189.8 ps after the launch clock at SS, and the check from
# u_cdc.ahb_reset_q on the AHB tree to u_cdc.u_sync_ahb_reset.stage1 on the
# core copy saw it 69.5 ps after at FF (capture latency less launch
# latency less the reconvergence pessimism removed, derates included). The
# AHB mux's test input is behind 17 BUFx2 cells of the test input balance;
# from SS to FF its leg from the phase gate shrank 1.89 times, the core
# copy's leg of long wires and BUFx16f repair buffers 1.61 times (derates
# taken out), so one balance of the two test inputs leaves the AHB tree
# late at SS or the core copy late at FF. The first check missed by
# 63.2 ps at SS and the second by 31.8 ps at FF, in shift and in capture.
#
# One session holds one set of constraints: read_sdc -mode put the shift
# constraints into the functional ones and stopped at an input delay with
# a reference pin, which OpenSTA cannot replace (trial on run top-12's
# global route database), so each mode has its own session.
#
# What: the mode's constraints are read as the stage reads them, and in
# the functional mode the free ports are unset, as for the stage's hold
# repair. The hold misses of the mode at each corner are reported, the
# repair runs in an incremental global route, and the repaired cells are
# legalized and routed. The functional pass also reports the functional
# setup slack at SS before and after it.
#
# Setup during the repair
# The repair here does not cross failing setup paths, unlike the stage's
# (repair_hold_capped): with it a functional pass took the worst
# functional setup slack at SS from -189.4 to -202.1 ps, with 72 cells for
# 10 hold endpoints (trial on run top-12's global route database after
# the test passes). In the test sessions the setup checks are those of the
# test modes, so the functional setup is measured by the stage's
# case_timing report after the last pass.
#
# D of a scan flop in shift mode
# In shift mode scan_en is 1 by case analysis. The kit's scan flops
# (SDFHx1 to SDFHx4, asap7sc7p5t_SEQ_*VT_*_nldm_220123.lib) carry on D a
# hold_rising check without a condition beside the two conditioned on !SE,
# and case analysis on SE removes only the conditioned ones. The flop's
# next_state is (!D * !SE) + (!D * !SI) + (SE * !SI): with SE at 1 it takes
# SI alone, so in shift mode D is not sampled and a hold check on it is not
# a path of the mode. tests/formal/scan_si.sby proves it for every SDFH
# master of the flow's threshold flavours: with SE high the state is the
# inverse of SI whatever D. The shift pass makes hold to those D pins false
# in its own session, for the flops whose SE the timer holds at 1, so that
# the repair adds no cell for a check that no path makes; the same paths
# are timed on D in the functional and capture passes. The constraints
# files are not changed, and sign-off times those checks as before.
#
# SI of a scan flop in capture mode
# With SE at 0 a scan flop takes D alone, and the SI check left by the
# unconditioned arc is not a path of capture mode. It is kept here: in
# shift mode the timer times no hold path to or from the 1,418 scan flops
# behind clock gates. Their SI and D pins have no hold slack, nor have the
# SI pins of the 166 ungated flops whose chain link starts at a gated one,
# and the timer finds no setup path to command_enable/SI either; capture
# mode times every scan flop's SI (run top-12, global route). The cause in
# the timer is not known. The capture check has the clock paths and the data path
# of the shift check, and the unconditioned arc's hold values are the
# larger of the two conditioned on SE (command_enable at SS and FF), so it
# is the only timing of those chain links: u_cdc.core_busy_q to
# command_enable/SI, a chain link into a gated AHB register, misses by
# 107.9 ps at SS in capture and is not timed in shift.
set level $::env(FLOW_LEVEL)
source flow/$level/setup.tcl
source flow/$level/backend.tcl
source flow/common/stage.tcl
source flow/common/scan_d_pins.tcl

foreach name {HOLD_MODE FLOW_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "mode_hold: $name is not set"
  }
}
set hold_mode $::env(HOLD_MODE)
if {$hold_mode ni {func shift capture}} {
  error "mode_hold: unknown mode $hold_mode"
}
set hold_db [expr {[info exists ::env(HOLD_DB)] ? $::env(HOLD_DB) : "$build_dir/global_route.odb"}]
set hold_report $build_dir/reports/route_hold_$hold_mode.txt
if {[info exists ::env(HOLD_DB)]} {
  set hold_report [file rootname $hold_db]_hold_$hold_mode.txt
}

# D pins of the scan flops whose SE the timer holds at 1
# (flow/common/scan_d_pins.tcl).
proc mode_hold_unused_scan_pins {} {
  lassign [unsampled_scan_d_pins] pins free
  puts "FLOW mode hold: [llength $pins] scan flops with SE held at 1, $free not"
  # Shift mode holds scan_en at 1, so a design with scan flops and none
  # held has other constraints or a broken scan enable.
  if {![llength $pins] && $free} {
    error "mode_hold: no scan flop has SE held at 1 ($free scan flops)"
  }
  return $pins
}


# Hold misses at one corner, as a count and the worst slack in ps.
proc mode_hold_misses {corner} {
  set paths [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]
  set worst 0.0
  foreach path $paths {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return [list [llength $paths] $worst]
}

proc mode_hold_report {channel label} {
  global hold_mode
  foreach corner {SS FF} {
    lassign [mode_hold_misses $corner] count worst
    set line [format "%s hold %s %s: %d endpoints under 0, worst %.1f ps" $label $hold_mode $corner $count $worst]
    puts $channel $line
    puts "FLOW $line"
  }
}

proc mode_hold_setup {channel label} {
  global setup_repair_case
  dict for {port value} $setup_repair_case {
    set_case_analysis $value [get_ports $port]
  }
  set worst 0.0
  set count 0
  foreach path [find_timing_paths -path_delay max -corner SS -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max 0] {
    set worst [expr {min($worst, [get_property $path slack])}]
    incr count
  }
  set line [format "%s functional setup SS: %d endpoints under 0, worst %.1f ps" $label $count $worst]
  puts $channel $line
  puts "FLOW $line"
  if {[dict size $setup_repair_case]} {
    unset_case_analysis [get_ports [dict keys $setup_repair_case]]
  }
}

stage_start mode_hold_$hold_mode
open_stage_database $hold_db
load_corners {SS FF} $extra_libs
set ::clock_tree_built 1
read_flow_constraints $sdc_file
if {$hold_mode eq "func"} {
  unset_case_analysis [get_ports $free_ports]
} elseif {$hold_mode eq "shift"} {
  set unused [mode_hold_unused_scan_pins]
  if {[llength $unused]} {
    set_false_path -hold -to $unused
  }
}
set_propagated_clock [all_clocks]
set_flow_rc
set_dont_use $dont_use_place
set_routing_layers -signal M2-$top_routing_layer -clock $clock_bottom_layer-$top_routing_layer
set_global_routing_layer_adjustment M2-$top_routing_layer 0.25
estimate_parasitics -global_routing

set channel [open $hold_report w]
puts $channel "Hold repair of mode $hold_mode on $hold_db (flow/common/mode_hold.tcl), global-route parasitics"
set cells_before [llength [get_cells *]]
mode_hold_report $channel before
if {$hold_mode eq "func"} {
  mode_hold_setup $channel before
}

global_route -start_incremental
# Under the stage's cap and to its margin, not crossing failing setup paths
repair_hold_capped 0
detailed_placement
global_route -end_incremental
global_connect
estimate_parasitics -global_routing

set added [expr {[llength [get_cells *]] - $cells_before}]
puts $channel "cells added: $added"
puts "FLOW mode hold $hold_mode: $added cells added"
mode_hold_report $channel after
if {$hold_mode eq "func"} {
  mode_hold_setup $channel after
}
close $channel
save_stage_database $hold_db
stage_end
