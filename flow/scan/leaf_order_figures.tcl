# ============================================================================
# leaf_order_figures.tcl : scan-link figures of a saved database
# ============================================================================
# Walks a level's own scan segments on a database with the walk of
# leaf_order.tcl and reports, by segment: flops, leaves, links, links
# between leaves, the links' Manhattan length from QN pin to SI pin, the
# hold cells on the links (instances named hold<N>, as the resizer names
# them, between a flop's QN net and the next flop's SI pin), and the
# half-perimeter of the nets that hold the SI pins. Then the links between
# leaves by how far below the split of their two clock paths the leaves
# lie, with their hold cells, and the hold cells of the whole database, by
# class. Where FIGURES_SDC names constraints, the worst setup and hold and
# the hold slack of the segments' SI pins are timed too (see Timing below);
# otherwise no library is read. The database is not written.
#
#   FLOW_LEVEL=hpf_top FIGURES_DB=build/hpf_top/clock.odb \
#   FIGURES_OUT=build/hpf_top/reports/scan_order_figures.txt \
#   openroad -no_init -exit -threads 1 flow/scan/leaf_order_figures.tcl
set level $::env(FLOW_LEVEL)
source flow/$level/setup.tcl
source flow/$level/backend.tcl
source flow/common/stage.tcl
source flow/scan/leaf_order.tcl
stage_start scan_order_figures

foreach name {FIGURES_DB FIGURES_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "leaf_order_figures: $name is not set"
  }
}
open_stage_database $::env(FIGURES_DB)
set block [ord::get_db_block]
set leaf_order::lockup_glob [expr {$scan_lockup_pattern eq "" ? "" : [string map {%d *} $scan_lockup_pattern]}]
set segments [leaf_order::walk_segments $scan_chains $scan_blocks]

file mkdir [file dirname $::env(FIGURES_OUT)]
set out [open $::env(FIGURES_OUT) w]
puts $out "Scan-link figures of $::env(FIGURES_DB) (flow/scan/leaf_order_figures.tcl)"
leaf_order::report_figures $out "Segments as walked" $segments
# Links by where the two flops' clock paths part: the larger number of
# clock-tree cells below the last cell that both paths share (1 for two
# leaves on one net, more for leaves that part higher in the tree), with
# the hold cells on those links
set bins {{1 1} {2 2} {3 5} {6 10} {11 20} {21 1000}}
set bin_links [lrepeat [llength $bins] 0]
set bin_hold  [lrepeat [llength $bins] 0]
set same_hold 0
foreach segment $segments {
  set previous ""
  foreach inst [lindex $segment 1] {
    if {$previous ne ""} {
      set si [$inst findITerm SI]
      set hold 0
      foreach buffer [leaf_order::link_buffers [[$previous findITerm QN] getNet] $si] {
        if {[regexp {^hold\d+$} [$buffer getName]]} {
          incr hold
        }
      }
      set launch  [leaf_order::clock_path $previous]
      set capture [leaf_order::clock_path $inst]
      if {[lindex $launch end] eq [lindex $capture end]} {
        incr same_hold $hold
      } else {
        set common 0
        while {$common < [llength $launch] && $common < [llength $capture] &&
               [lindex $launch $common] eq [lindex $capture $common]} {
          incr common
        }
        set below [expr {max([llength $launch], [llength $capture]) - $common}]
        set index 0
        foreach bin $bins {
          if {$below >= [lindex $bin 0] && $below <= [lindex $bin 1]} {
            lset bin_links $index [expr {[lindex $bin_links $index] + 1}]
            lset bin_hold $index [expr {[lindex $bin_hold $index] + $hold}]
          }
          incr index
        }
      }
    }
    set previous $inst
  }
}
puts $out "hold cells on links within one leaf: $same_hold"

# Long links: QN pin to SI pin, Manhattan
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set over_10 0
set over_20 0
set longest 0.0
set longest_link ""
foreach segment $segments {
  set previous ""
  foreach inst [lindex $segment 1] {
    if {$previous ne ""} {
      set length [expr {double([leaf_order::distance [leaf_order::pin_xy [$previous findITerm QN]] \
        [leaf_order::pin_xy [$inst findITerm SI]]]) / $dbu}]
      if {$length > 10.0} {
        incr over_10
      }
      if {$length > 20.0} {
        incr over_20
      }
      if {$length > $longest} {
        set longest $length
        set longest_link "[$previous getName] to [$inst getName]"
      }
    }
    set previous $inst
  }
}
puts $out [format "links over 10 um: %d, over 20 um: %d, longest %.1f um (%s)" $over_10 $over_20 $longest $longest_link]
puts $out "links between leaves by clock-tree cells below the split (larger side): links, hold cells"
set index 0
foreach bin $bins {
  puts $out [format "  %4d to %4d cells: %5d links, %5d hold cells" [lindex $bin 0] [lindex $bin 1] \
    [lindex $bin_links $index] [lindex $bin_hold $index]]
  incr index
}
set hold_cells 0
foreach inst [$block getInsts] {
  if {[regexp {^hold\d+$} [$inst getName]]} {
    incr hold_cells
  }
}
puts $out "hold cells (hold<N>) in the database: $hold_cells"

# Hold cells by class: a cell fed, through buffers, from an in_* input port
# is an in_* port path; otherwise a cell whose buffers end at a scan flop's
# SI pin, among any other pins, is a scan cell, and any other counts at the
# first pin (by name) that its buffers end at: a register's D, a hardened
# block's pin, an SRAM pin, an output port or another cell's input (logic).
proc buffer_source {net} {
  while {$net != "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "port [$bterm getName]"
      }
    }
    set driver [$net getFirstDriverInst]
    if {$driver == "NULL" || ![leaf_order::is_buffer [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
proc buffer_ends {net} {
  set ends {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ends [list "port [$bterm getName]" port]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set master_name [$master getName]
      set pin [[$iterm getMTerm] getName]
      if {[leaf_order::is_buffer $master_name] && $pin eq "A"} {
        set next [[$inst findITerm Y] getNet]
        if {$next != "NULL"} {
          lappend queue $next
        }
        continue
      }
      if {[$master isBlock] && [string match fakeram* $master_name]} {
        set kind sram
      } elseif {[$master isBlock]} {
        set kind block
      } elseif {[string match SDF* $master_name] && $pin eq "SI"} {
        set kind si
      } elseif {[regexp {^(SDF|DFF|DHL|DLL|ASYNC)} $master_name] && $pin eq "D"} {
        set kind d
      } else {
        set kind logic
      }
      lappend ends [list "[$inst getName]/$pin" $kind]
    }
  }
  return [lsort -index 0 $ends]
}
set classes [dict create in_port 0 si 0 d 0 block 0 sram 0 port 0 logic 0 none 0]
set scan_shared 0
foreach inst [$block getInsts] {
  if {![regexp {^hold\d+$} [$inst getName]]} {
    continue
  }
  set source [buffer_source [[$inst findITerm A] getNet]]
  if {[string match "port in_*" $source]} {
    dict incr classes in_port
    continue
  }
  set ends [buffer_ends [[$inst findITerm Y] getNet]]
  if {![llength $ends]} {
    dict incr classes none
  } elseif {[lsearch -index 1 -exact $ends si] >= 0} {
    dict incr classes si
    if {[llength [lsearch -all -index 1 -exact -not $ends si]]} {
      incr scan_shared
    }
  } else {
    dict incr classes [lindex $ends 0 1]
  }
}
puts $out "hold cells by class: in_* port paths [dict get $classes in_port], scan SI [dict get $classes si],\
  register D [dict get $classes d], lane pins [dict get $classes block], SRAM pins [dict get $classes sram],\
  output ports [dict get $classes port], logic inputs [dict get $classes logic], no load [dict get $classes none]"
puts $out "scan cells that also end at a pin other than SI: $scan_shared"
# Timing, where FIGURES_SDC names constraints: SS and FF loaded, the
# constraints read with the tree built, clocks propagated, placement
# parasitics. With the functional constraints the static test inputs are
# freed, as the clock stage frees them for its hold repair, so that the SI
# pins are timed; test-mode constraints are read as they stand.
if {[info exists ::env(FIGURES_SDC)] && $::env(FIGURES_SDC) ne ""} {
  load_corners {SS FF} $extra_libs
  set ::clock_tree_built 1
  read_flow_constraints $::env(FIGURES_SDC)
  set freed [string match *.func.sdc $::env(FIGURES_SDC)]
  if {$freed} {
    unset_case_analysis [get_ports $free_ports]
  }
  set_flow_rc
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  puts $out "timing with $::env(FIGURES_SDC)[expr {$freed ? {, static test inputs free} : {}}], parasitics -placement"
  puts $out [format "worst setup %.2f ps, setup TNS %.1f ps; worst hold %.2f ps, hold TNS %.1f ps, hold-failing endpoints %d" \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min] \
    [sta::endpoint_violation_count min]]
  set si_worst 1e9
  set si_worst_pin ""
  set si_failing 0
  set si_under_margin 0
  set si_timed 0
  foreach segment $segments {
    foreach inst [lindex $segment 1] {
      set pin [get_pins "[$inst getName]/SI"]
      set slack [get_property $pin slack_min]
      if {![string is double -strict $slack] || $slack > 1e20} {
        continue
      }
      incr si_timed
      if {$slack < $si_worst} {
        set si_worst $slack
        set si_worst_pin [get_full_name $pin]
      }
      if {$slack < 0.0} {
        incr si_failing
      }
      if {$slack < $hold_margin_ps} {
        incr si_under_margin
      }
    }
  }
  puts $out [format "segments' SI pins: %d timed for hold, worst %.2f ps (%s), %d under 0 ps, %d under the %.1f ps margin" \
    $si_timed $si_worst $si_worst_pin $si_failing $si_under_margin $hold_margin_ps]
}
close $out
puts [exec cat $::env(FIGURES_OUT)]
stage_end
