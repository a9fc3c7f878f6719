# ============================================================================
# clock.tcl : clock tree, SRAM clock advance, setup and hold repair
# ============================================================================
# For either level, from the stitched database. The level's setup.tcl gives
# the tree's buffers and the SRAM clock advance.
set level $::env(FLOW_LEVEL)
source flow/$level/setup.tcl
source flow/$level/backend.tcl
source flow/common/stage.tcl
stage_start clock

open_stage_database $build_dir/stitch.odb
set block [ord::get_db_block]

# SS for the tree and setup, FF for hold and the SRAM clock advance
load_corners {SS FF} $extra_libs
read_flow_constraints $sdc_file
set_flow_rc
set_dont_use $dont_use_place

# Static test inputs are freed as in placement, so that shift paths (SI
# pins behind scan_en) are timed and get hold repair.
unset_case_analysis [get_ports $free_ports]

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
# How each SRAM gets its clock lead (level option clock_sram_lead,
# clock_balance.tcl says why):
#   chains  the SRAM clock pins stay on the clock net, and the balance
#           below holds every register branch clock_balance_sram_lead_ps
#           behind them at SS
#   taps    the SRAM clock pins leave the clock net before the tree, and are
#           joined after the balance to tree nets early enough for the
#           advance (clock_balance::sram_taps)
# The advance is measured below.
source flow/common/clock_balance.tcl
set sram_lead_way [expr {[info exists clock_sram_lead] ? $clock_sram_lead : "chains"}]
if {$sram_lead_way ni {chains taps}} {
  error "clock_sram_lead is $sram_lead_way, not chains or taps"
}
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $macro_names} {
    lappend sram_clocks $inst
  }
}
if {$sram_lead_way eq "taps"} {
  # The taps are joined after the balance and kept by the trim's figure.
  if {![llength $clock_balance_roots] || $clock_balance_sram_keep_ps eq ""} {
    error "clock_sram_lead taps needs clock_balance_roots and clock_balance_sram_keep_ps"
  }
  set sram_detached [clock_balance::sram_detach $sram_clocks]
}

# ----------------------------------------------------------------------------
# Clock mux flavour
# ----------------------------------------------------------------------------
# Where the level names clock_mux_cell, every clock mux (an AO22 whose A1
# input a root of clock_balance_roots reaches through buffers) takes that
# master before the tree is built, so that the tree builder's copies of the
# muxes take it too. Both inputs of a mux change alike, so the functional
# and the test leg of each mux keep their relation (clock_balance.tcl says
# why; backend.tcl of the level says why the master).
proc clock_mux_swap {roots master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master == "NULL"} {
    error "clock_mux_swap: no master $master_name"
  }
  set swapped {}
  foreach root $roots {
    set term [$block findBTerm $root]
    if {$term == "NULL" || [$term getNet] == "NULL"} {
      error "clock_mux_swap: no net on port $root"
    }
    set todo [list [$term getNet]]
    while {[llength $todo]} {
      set todo [lassign $todo net]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set inst_master [[$inst getMaster] getName]
        set mterm [[$iterm getMTerm] getName]
        if {[regexp {^(BUF|HB)} $inst_master] && $mterm eq "A"} {
          lappend todo [[$inst getFirstOutput] getNet]
        } elseif {[string match AO22* $inst_master] && $mterm eq "A1"} {
          if {$inst_master ne $master_name} {
            if {![$inst swapMaster $master]} {
              error "clock_mux_swap: [$inst getName] does not take $master_name"
            }
          }
          lappend swapped "[$inst getName] $inst_master"
        }
      }
    }
  }
  if {![llength $swapped]} {
    error "clock_mux_swap: no clock mux below $roots"
  }
  puts "clock_mux_swap: [llength $swapped] clock muxes to $master_name: [join $swapped {, }]"
}
if {[info exists clock_mux_cell] && $clock_mux_cell ne ""} {
  clock_mux_swap $clock_balance_roots $clock_mux_cell
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
# Buffers of the primary flavour, estimated on M5 where the tree is routed
# (set_flow_rc). Clock wires are routed on M4 to the level's top layer.
# The builder's dummy loads are left out: it looks for an inverter whose
# layout it does not find (CTS-0118), and the tree is balanced by buffers.
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
clock_tree_synthesis \
  -root_buf  $cts_root_buffer \
  -buf_list  $cts_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -dont_use_dummy_load \
  {*}$cts_extra_args
repair_clock_nets

# ----------------------------------------------------------------------------
# Root nets without the tree builder's H-tree
# ----------------------------------------------------------------------------
# Where the level names ports in clock_root_nets, the tree that the builder
# made on each port's own net (from the port to its first cells that are
# not buffers: at the top, the clock muxes) is taken out again: every
# buffer that the port reaches through buffers alone is removed with its
# output net, the loads so found go on the port's net, and
# repair_clock_nets buffers its long wires, as for test_clk below. The
# balance then delays the earlier loads with chains, as it does the other
# branches (backend.tcl of the level says why).
proc clock_root_unbuild {port_name} {
  set block [ord::get_db_block]
  set term [$block findBTerm $port_name]
  if {$term == "NULL" || [$term getNet] == "NULL"} {
    error "clock_root_unbuild: no net on port $port_name"
  }
  set port_net [$term getNet]
  set loads {}
  set buffers {}
  set todo [list $port_net]
  while {[llength $todo]} {
    set todo [lassign $todo net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(INV|CKINV)} [[$inst getMaster] getName]]} {
        error "clock_root_unbuild: inverter [$inst getName] on $port_name's net"
      }
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend todo [[$inst getFirstOutput] getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  if {![llength $loads]} {
    error "clock_root_unbuild: $port_name reaches no load through buffers"
  }
  set names [lmap inst $buffers {$inst getName}]
  foreach inst $buffers {
    set output_net [[$inst getFirstOutput] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
  }
  foreach iterm $loads {
    if {[$iterm getNet] != "NULL"} {
      $iterm disconnect
    }
    $iterm connect $port_net
  }
  $port_net setSigType CLOCK
  puts [format "clock_root_unbuild: %s, %d tree buffers removed (%s), %d loads on the port's net: %s" \
    $port_name [llength $buffers] [join $names {, }] [llength $loads] \
    [join [lmap iterm $loads {format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName]}] {, }]]
}
if {[info exists clock_root_nets] && [llength $clock_root_nets]} {
  foreach port $clock_root_nets {
    clock_root_unbuild $port
  }
  estimate_parasitics -placement
  repair_clock_nets
}

# ----------------------------------------------------------------------------
# Test clocks
# ----------------------------------------------------------------------------
# Why: the functional constraints hold a test clock port at 0, so the tree
# builder finds no clock there, and placement buffered the port's net as
# data. At the top, test_clk reached the test clock divider's five ring
# registers through a BUFx16f and two BUFx3 over 315 um, and sign-off found
# their clock pins at up to 157.3 ps of slew at TT in shift mode, against
# 60 ps (run top-08).
# What: the buffers between each port named and its loads (every buffer
# that the port reaches through buffers alone) are removed. The loads, found
# so, get one clock buffer at their centroid, on the port's net, which
# becomes a clock net; repair_clock_nets then buffers the wire from the
# port to that buffer. A trial on run top-08's stitch database gave the
# ring's clock pins 16.4 ps of slew at TT and the buffer's input 122.7 ps,
# behind two repair buffers (placement parasitics). The repair sees
# the port as a clock only through a clock that is created here for it and
# removed again; its period does not matter to the repair. The stock
# builder is not called a second time: its wire unit, kept from the first
# call, is scaled again on the next one, and the characterization stops
# with CTS-0065 (OpenROAD 26Q2). The loads must lie within one cluster of
# the tree (cts_cluster_size, cts_cluster_diameter), since one buffer
# drives them all.
proc buffer_test_clock {port_name master_name} {
  global cts_cluster_size cts_cluster_diameter
  set block [ord::get_db_block]
  set term [$block findBTerm $port_name]
  if {$term == "NULL" || [$term getNet] == "NULL"} {
    error "buffer_test_clock: no net on port $port_name"
  }
  set port_net [$term getNet]
  set loads {}
  set buffers {}
  set todo [list $port_net]
  while {[llength $todo]} {
    set todo [lassign $todo net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(INV|CKINV)} [[$inst getMaster] getName]]} {
        error "buffer_test_clock: inverter [$inst getName] on $port_name's net"
      }
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend todo [[$inst getFirstOutput] getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  if {![llength $loads] || [llength $loads] > $cts_cluster_size} {
    error "buffer_test_clock: $port_name has [llength $loads] loads, not 1 to $cts_cluster_size"
  }
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  foreach iterm $loads {
    set box [[$iterm getInst] getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  set diameter [ord::dbu_to_microns [expr {max($x1 - $x0, $y1 - $y0)}]]
  if {$diameter > $cts_cluster_diameter} {
    error "buffer_test_clock: $port_name's loads span $diameter um, over $cts_cluster_diameter um"
  }
  # The placement buffers come out, their nets with them.
  foreach inst $buffers {
    set output_net [[$inst getFirstOutput] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
  }
  # One clock buffer at the loads' centroid; the stage's detailed placement
  # legalizes it.
  set master [[ord::get_db] findMaster $master_name]
  if {$master == "NULL"} {
    error "buffer_test_clock: no master $master_name"
  }
  set name "clktest_$port_name"
  set cell [odb::dbInst_create $block $master $name]
  $cell setLocation [expr {round(($x0 + $x1) / 2.0)}] [expr {round(($y0 + $y1) / 2.0)}]
  $cell setPlacementStatus PLACED
  set leaf_net [odb::dbNet_create $block "${name}_net"]
  $leaf_net setSigType CLOCK
  foreach iterm $loads {
    if {[$iterm getNet] != "NULL"} {
      $iterm disconnect
    }
    $iterm connect $leaf_net
  }
  foreach iterm [$cell getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $port_net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $leaf_net
    }
  }
  $port_net setSigType CLOCK
  puts [format "buffer_test_clock: %s, %d placement buffers removed, %d loads within %.1f um on %s" \
    $port_name [llength $buffers] [llength $loads] $diameter $name]
}

foreach port $clock_test_ports {
  buffer_test_clock $port [lindex $cts_buffers 0]
  create_clock -name clock_tree_$port -period $period_ps [get_ports $port]
  repair_clock_nets
  delete_clock [get_clocks clock_tree_$port]
}

# ----------------------------------------------------------------------------
# Clock nets off the lanes
# ----------------------------------------------------------------------------
# Where the level names hard macro masters in clock_lane_masters, a clock
# net whose straight wire from driver to load crosses such a macro gets a
# buffer on each bend of the shortest path round it, and repair_clock_nets
# buffers the long pieces; the pass repeats until no net crosses, at most
# three times (clock_lanes.tcl says why; backend.tcl of the level gives the
# figures). Each pass reads legalized cells: the repair puts its buffers on
# the straight line, over a lane where the line crosses one (wire15245 at
# (186.5, 54.9) um inside lane 0 on run top-16's clock_tree.odb), and the
# legalizer moves them to the lane's edge later.
#
# Where the level names the masters in clock_side_masters instead, each load
# whose straight wire from its driver crosses such a macro is first taken
# off its net and joined to a net of the same buffer tree whose driver
# stands on the load's side, and buffers left without loads are removed
# (clock_lanes::side_move). Only the loads that no net within
# clock_side_reach_um takes get the detour. The pass repeats, after
# repair_clock_nets, until no load crosses, at most three times.
if {[info exists clock_side_masters] && [llength $clock_side_masters]} {
  source flow/common/clock_lanes.tcl
  set side_report $build_dir/reports/clock_lanes_side.txt
  set detour_report $build_dir/reports/clock_lanes_detour.txt
  file delete $side_report $detour_report
  set side_pass 0
  while {1} {
    detailed_placement
    lassign [clock_lanes::side_move $clock_side_masters $clock_lane_clip_um $clock_side_reach_um \
      $clock_side_ps_per_um $side_report] moved misses removed
    set detoured 0
    if {[llength $misses]} {
      set detoured [clock_lanes::detour $clock_side_masters $clock_lane_buffer $clock_lane_margin_um \
        $clock_lane_clip_um $detour_report $misses]
      if {!$detoured} {
        error "clock_lanes: [llength $misses] loads cross $clock_side_masters and neither step takes them ($side_report)"
      }
    }
    if {!$moved && !$detoured} {
      break
    }
    if {[incr side_pass] == 3} {
      error "clock_lanes: clock nets still cross $clock_side_masters after $side_pass passes ($side_report)"
    }
    estimate_parasitics -placement
    repair_clock_nets
  }
} elseif {[info exists clock_lane_masters] && [llength $clock_lane_masters]} {
  source flow/common/clock_lanes.tcl
  set detour_report $build_dir/reports/clock_lanes_detour.txt
  file delete $detour_report
  set detour_pass 0
  while {1} {
    detailed_placement
    if {![clock_lanes::detour $clock_lane_masters $clock_lane_buffer $clock_lane_margin_um $clock_lane_clip_um $detour_report]} {
      break
    }
    if {[incr detour_pass] == 3} {
      error "clock_lanes: clock nets still cross $clock_lane_masters after $detour_pass passes ($detour_report)"
    }
    estimate_parasitics -placement
    repair_clock_nets
  }
}
save_stage_database $build_dir/clock_tree.odb

# Clocks are propagated from here on, and the SDC is read again so that the
# port budgets count from the registers' mean arrival (a -reference_pin).
set ::clock_tree_built 1
read_flow_constraints $sdc_file
unset_case_analysis [get_ports $free_ports]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# SRAM clock advance
# ----------------------------------------------------------------------------
# Each SRAM clock pin must switch at least sram_advance_ps (at FF) before the
# earliest register that drives the SRAM's inputs. An LVT flop's
# clock-to-output at FF is shorter than the SRAMs' 50 ps input hold; the
# advance covers the difference (specification, section 6.3).

# Rising-edge arrival at a pin at one corner, in ps, midway between early
# and late, from the same measure that the port budgets use
# (clock_balance::pin_arrival_ps; clock_balance.tcl is sourced above).

# Each SRAM's advance comes from clock_balance::sram_advance, which the trim
# and the final database's measurement (sram_advance.tcl) use too.

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------
# Where the level names clock roots, delay chains balance the tree across
# its muxes and clock gates (clock_balance.tcl says why).
# A lane counts with its inner latency from its SS and FF views, and an
# SRAM with the lead that its clock pin needs on its registers (SS, then
# the advance at FF that the specification sets).
if {[llength $clock_balance_roots]} {
  # The nets from the test phase gates are buffered first, where the level
  # asks for it (clock_balance.tcl says why).
  if {[info exists clock_balance_test_repair] && $clock_balance_test_repair && [llength $clock_balance_test_gates]} {
    clock_balance::test_repair $clock_balance_test_gates $build_dir/reports/clock_balance_test_repair.txt
  }
  # With taps the SRAMs are off the tree here, and need no lead.
  set sram_lead_ps [expr {$sram_lead_way eq "taps" ? 0.0 : $clock_balance_sram_lead_ps}]
  set offsets [clock_balance::offsets [expr {[info exists lane_views] ? $lane_views : ""}] \
    $macro_names $sram_lead_ps $sram_advance_ps]
  clock_balance::run $clock_balance_roots $clock_balance_tolerance_ps {*}$clock_balance_cells \
    $offsets $build_dir/reports/clock_balance.txt
  # Chain cells that every sink of a root passes are then taken out, where
  # the level asks for it (clock_balance.tcl says why).
  if {[info exists clock_balance_trim_common] && $clock_balance_trim_common} {
    clock_balance::trim_common $clock_balance_roots [lindex $clock_balance_cells 0] \
      [lindex $clock_balance_cells 1] $offsets $build_dir/reports/clock_balance_common.txt
  }
  # The clock muxes that one test phase reaches are then balanced on their
  # test inputs, for shift mode (clock_balance.tcl says why).
  if {[llength $clock_balance_test_gates]} {
    clock_balance::test_inputs $clock_balance_test_gates $clock_balance_tolerance_ps \
      [lindex $clock_balance_cells 0] [lindex $clock_balance_cells 1] $offsets \
      $build_dir/reports/clock_balance_test.txt
  }
  # With taps, each SRAM clock pin is now joined to the balanced tree.
  if {$sram_lead_way eq "taps"} {
    clock_balance::sram_taps $sram_detached $clock_sram_tap_advance_ps $clock_sram_tap_window_ps \
      $clock_balance_sram_keep_ps $clock_sram_tap_direct_um $clock_sram_tap_segment_um \
      $clock_sram_tap_buffer $clock_sram_tap_buffer_ps \
      $build_dir/reports/clock_sram_taps.txt
  }
  # Each SRAM's clock pin is then brought back towards the advance that it
  # needs (clock_balance.tcl says why).
  if {$clock_balance_sram_keep_ps ne ""} {
    clock_balance::sram_trim $macro_names $clock_balance_sram_keep_ps $clock_balance_sram_trim_cells \
      $build_dir/reports/clock_sram_trim.txt
  }
}

# ----------------------------------------------------------------------------
# Scan order by leaf
# ----------------------------------------------------------------------------
# Where the level sets scan_leaf_order 1 (off unless set), its own scan
# segments are put in the order of the balanced tree's leaves here, before
# the repair, so that consecutive flops share a leaf clock buffer where
# they can and the hold repair finds fewer links between leaves
# (leaf_order.tcl says why). The chain descriptions of the new order are
# written after the database is saved.
source flow/scan/leaf_order.tcl
set leaf_order_on [expr {[info exists scan_leaf_order] && $scan_leaf_order}]
if {$leaf_order_on} {
  leaf_order::run $design $scan_chains $scan_blocks $scan_block_chains $scan_lockup_pattern \
    $build_dir $build_dir/reports/scan_order.txt
}

# The constraints are read again on the balanced tree, so that the port
# budgets of the repair below count from the register nearest the balanced
# tree's mean, as they do in the later stages and at sign-off. Read only
# before the balance, they counted from the register nearest the mean of
# the unbalanced tree, whose sinks spread from 280.4 to 772.9 ps at SS (run
# top-08, the balance's first round).
read_flow_constraints $sdc_file
# The register that the constraints chose, found again by the same measure
# while their case analysis still holds, for the port register report.
if {[llength $clock_port_inputs]} {
  set port_reference [lindex [at_mean_arrival $clock_name] end]
}
unset_case_analysis [get_ports $free_ports]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The port registers against the mean, before and after the repair, with
# the static test inputs free as the repair times them (clock_balance.tcl
# says why).
set port_registers {}
if {[llength $clock_port_inputs]} {
  set port_registers [clock_balance::port_registers $clock_port_inputs]
  file delete $build_dir/reports/clock_port_registers.txt
  clock_balance::port_report $port_registers $clock_port_inputs $clock_name $port_reference \
    "Before the repair" $build_dir/reports/clock_port_registers.txt
}

set advance_report [open $build_dir/reports/sram_clock_advance.txt w]
puts $advance_report "SRAM clock advance at FF, in ps: earliest driving register, SRAM clock pin, advance; target $sram_advance_ps ps"
puts $advance_report [format "%-40s %9s %9s %8s" sram register sram advance]
set short 0
foreach inst $sram_clocks {
  lassign [clock_balance::sram_advance $inst] earliest arrival advance
  if {$advance < $sram_advance_ps} {
    incr short
  }
  puts $advance_report [format "%-40s %9.1f %9.1f %8.1f" [$inst getName] $earliest $arrival $advance]
}
puts $advance_report "SRAMs short of the advance: $short"
close $advance_report
puts [exec cat $build_dir/reports/sram_clock_advance.txt]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Setup at SS, then hold at every corner loaded (FF binds) with the
# specification's cap on hold buffers. Ports named in setup_repair_case are
# held at their functional values for the setup repair only, and freed
# again for hold.
dict for {port value} $setup_repair_case {
  set_case_analysis $value [get_ports $port]
}
repair_timing -setup -repair_tns $repair_tns_percent -max_iterations $repair_max_iterations \
  {*}$repair_setup_args -verbose
if {[dict size $setup_repair_case]} {
  unset_case_analysis [get_ports [dict keys $setup_repair_case]]
}
repair_hold_capped
repair_design
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

if {[llength $port_registers]} {
  clock_balance::port_report $port_registers $clock_port_inputs $clock_name $port_reference \
    "After the repair" $build_dir/reports/clock_port_registers.txt
  puts [exec cat $build_dir/reports/clock_port_registers.txt]
}
report_clock_skew > $build_dir/reports/clock_skew.txt
report_worst_slack -max > $build_dir/reports/clock_slack.txt
report_worst_slack -min >> $build_dir/reports/clock_slack.txt
report_tns >> $build_dir/reports/clock_slack.txt
puts [exec cat $build_dir/reports/clock_slack.txt]

# Clock nets on the global route, where the level sets a limit: the stage
# stops, without a clock database, when a clock net's wire delay at SS
# grows by more than clock_lane_growth_ps from the placement estimate to
# the global route's (clock_lanes.tcl says how). The route is the global
# route stage's (layers, adjustment, congestion iterations); its guides are
# not kept, and congestion at its end fails the check as it would fail the
# global route stage. The database is saved first as clock_unchecked.odb,
# which no later stage reads, so that a failing tree can be read.
if {[info exists clock_lane_growth_ps] && $clock_lane_growth_ps ne ""} {
  source flow/common/clock_lanes.tcl
  save_stage_database $build_dir/clock_unchecked.odb
  clock_lanes::check $clock_lane_growth_ps M2-$top_routing_layer $clock_bottom_layer-$top_routing_layer 0.25 \
    $build_dir/reports/clock_lanes_check.txt $build_dir/reports/clock_lanes_congestion.rpt
}
save_stage_database $build_dir/clock.odb
if {$leaf_order_on} {
  leaf_order::publish
}
stage_end
