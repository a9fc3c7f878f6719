# ============================================================================
# swap.tcl : scan-flop swap of the synthesized netlist by odb
# ============================================================================
set level $::env(FLOW_LEVEL)
source flow/$level/setup.tcl
source flow/common/stage.tcl
stage_start scan

# Netlist
load_corners SS $extra_libs
read_physical_views $extra_lefs
read_verilog $build_dir/synth.v
link_design $design
set block [ord::get_db_block]
set db    [ord::get_db]

# Scan enable
set enable_term [$block findBTerm scan_en]
if {$enable_term == "NULL"} {
  error "$design has no scan_en port"
}
set enable_net [$enable_term getNet]
if {$enable_net == "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_term connect $enable_net
}

# Test clock net
# The shift-clock ring counter is the only logic on test_clk, so its flops
# are found by their clock net.
set test_clock_net NULL
set test_clock_term [$block findBTerm test_clk]
if {$test_clock_term != "NULL"} {
  set test_clock_net [$test_clock_term getNet]
}

# Flops left out
# A synchronizer's first stage (stage1 in its wrapper) must not carry scan
# data, and the ring counter makes the shift clocks.
proc left_out_reason {inst} {
  global test_clock_net
  set name [$inst getName]
  if {[regexp {(^|\.)stage1(\$|\[|$)} $name]} {
    return synchronizer
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$test_clock_net != "NULL" && $clock_net == $test_clock_net} {
    return ring_counter
  }
  return ""
}

# Swap
# SDFHx1 to x4 have QN only, like DFFHQN, and the same polarity with SE low.
# SI takes the flop's own QN until the chains are stitched. That needs no tie
# cell and no long net to distort placement. In shift each flop then toggles.
set swapped       0
set left_out      [dict create synchronizer 0 ring_counter 0]
set swaps_by_cell [dict create]
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
foreach inst $flops {
  set master_name [[$inst getMaster] getName]
  regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt
  set reason [left_out_reason $inst]
  if {$reason != ""} {
    dict incr left_out $reason
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master == "NULL"} {
    error "no scan twin for $master_name"
  }
  set name   [$inst getName]
  set clock  [[$inst findITerm CLK] getNet]
  set data   [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  [$scan_inst findITerm CLK] connect $clock
  [$scan_inst findITerm D]   connect $data
  [$scan_inst findITerm QN]  connect $output
  [$scan_inst findITerm SE]  connect $enable_net
  [$scan_inst findITerm SI]  connect $output
  incr swapped
  dict incr swaps_by_cell "$master_name -> [$scan_master getName]"
}

# Inferred clock gates
# Yosys ties SE of the gates it infers to a tie-low cell. Their test enable
# must follow scan_en like the gates in hpf_clkgate.
set gates_moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable_pin [$inst findITerm SE]
  set net [$enable_pin getNet]
  if {$net == "NULL"} {
    $enable_pin connect $enable_net
    incr gates_moved
    continue
  }
  set driver [$net getFirstDriverInst]
  if {$driver != "NULL" && [string match TIELO* [[$driver getMaster] getName]]} {
    $enable_pin disconnect
    $enable_pin connect $enable_net
    incr gates_moved
  }
}

# Clock gates of the layout's flavour (library.tcl says why)
set gate_master [$db findMaster $clock_gate_layout]
if {$gate_master == "NULL"} {
  error "no master $clock_gate_layout"
}
set gates_swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match ICG* $name] || $name eq $clock_gate_layout} {
    continue
  }
  if {![$inst swapMaster $gate_master]} {
    error "cannot swap [$inst getName] from $name to $clock_gate_layout"
  }
  incr gates_swapped
}

# Tie cells left without loads
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst getFirstOutput] getNet]
  if {$net == "NULL" || ([$net getITermCount] == 1 && [$net getBTermCount] == 0)} {
    odb::dbInst_destroy $inst
  }
}

# Counts
set report [open $build_dir/reports/scan_swap.txt w]
puts $report [format "%-16s %s" design $design]
puts $report [format "%-16s %d" "flops swapped" $swapped]
dict for {reason count} $left_out {
  puts $report [format "%-16s %d" "left out $reason" $count]
}
puts $report [format "%-16s %d" "gates on scan_en" $gates_moved]
puts $report [format "%-16s %d" "gates to $clock_gate_layout" $gates_swapped]
dict for {pair count} $swaps_by_cell {
  puts $report [format "  %-48s %d" $pair $count]
}
close $report
puts [exec cat $build_dir/reports/scan_swap.txt]

foreach pattern $scan_required_left_out {
  if {[dict get $left_out $pattern] == 0} {
    error "no $pattern flop was found to leave out of the chains"
  }
}

save_stage_database $build_dir/scan.odb
stage_end
