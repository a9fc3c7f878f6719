# ============================================================================
# sram_untrim.tcl : SRAM clock trim taken back on the global route
# ============================================================================
# Sourced by global_route.tcl for a level that sets route_sram_untrim_ps:
# in a session of its own after the global route and the first estimate of
# its parasitics, which then saves clock_untrim.odb for the stage (run) and
# at the stage's end for the report (report).
#
# Each SRAM clock pin must switch sram_advance_ps at FF before the earliest
# register that drives the SRAM (specification, section 6.3; DR-10). The
# clock stage trims each SRAM's advance down to a keep figure with trim
# cells (clkbal_sramtrim_*, clock_balance::sram_trim) on placement
# estimates, which count clock wires at M5. The routed clock nets of a few
# SRAMs came out slower than that estimate: in run lane-09 bank 13's clock
# pin stood 18.6 ps later on the extracted routes than at the clock stage,
# behind a delay chain whose cells stand 40 um apart, and its advance fell
# from 45.6 to 27.3 ps (bank 14: 45.7 to 34.6 ps). The same database's
# global route read 26.9 and 30.9 ps, so the shortfall is seen here, before
# the detailed route, where a cell taken out costs no new route.
#
# For each SRAM under the keep figure at FF on the global route's
# parasitics, some of its own trim cells (those between its clock pin and
# the first cell that is not a trim cell) are taken out: of the sets of
# them whose delays at FF (output arrival less input arrival, read before
# any edit) cover the shortfall, the one of least delay, so that the SRAM
# leads its registers by as little more than the keep figure as the cells
# allow (an SRAM clocked far ahead takes setup from its input paths: bank
# 13's write data missed setup by 110.5 ps behind an SRAM 81.6 ps ahead,
# run lane-06); all of them where no set covers it. A trim cell is taken out by joining its load pins to
# its input net; its output net and the cell are deleted. The advances are
# read again, and reported, after the stage's route is closed
# (sram_untrim::report).

source flow/common/clock_balance.tcl

namespace eval sram_untrim {
  variable lines {}
}

# The SRAM instances (db) of the level, by the masters in macro_names.
proc sram_untrim::srams {} {
  global macro_names
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $macro_names} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    error "sram_untrim: no SRAM in [[ord::get_db_block] getName]"
  }
  return $found
}

# The trim cells ahead of an SRAM's clock pin, nearest the pin first: the
# chain of clkbal_sramtrim_* cells, each of whose output nets has one load.
proc sram_untrim::trims {sram} {
  set chain {}
  set iterm [$sram findITerm clk]
  if {$iterm == "NULL"} {
    error "sram_untrim: [$sram getName] has no clk pin"
  }
  set net [$iterm getNet]
  while {$net != "NULL"} {
    set driver [$net getFirstDriverInst]
    if {$driver == "NULL" || ![string match clkbal_sramtrim_* [$driver getName]]} {
      break
    }
    if {[llength [$net getITerms]] != 2} {
      error "sram_untrim: trim cell [$driver getName] drives [expr {[llength [$net getITerms]] - 1}] loads"
    }
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
  return $chain
}

# Delay of a buffer at FF, output arrival less input arrival, in ps.
proc sram_untrim::cell_delay_ps {inst} {
  set name [$inst getName]
  return [expr {[clock_balance::pin_arrival_ps $name/Y FF] - [clock_balance::pin_arrival_ps $name/A FF]}]
}

# Takes one buffer out: its load pins join its input net.
proc sram_untrim::remove {inst} {
  set name [$inst getName]
  set in_net [get_nets -of_objects [get_pins $name/A]]
  set out_net [get_nets -of_objects [get_pins $name/Y]]
  set loads [get_pins -of_objects $out_net -filter "direction == input"]
  foreach load $loads {
    disconnect_pin $out_net $load
    connect_pin $in_net $load
  }
  disconnect_pin $in_net [get_pins $name/A]
  disconnect_pin $out_net [get_pins $name/Y]
  delete_instance [get_cells $name]
  delete_net $out_net
}

# Runs the step.
proc sram_untrim::run {keep_ps report} {
  variable lines
  set lines {}
  lappend lines "SRAM trim taken back on the global route's parasitics (flow/common/sram_untrim.tcl): keep $keep_ps ps at FF"
  lappend lines [format "%-40s %8s %8s  %s" sram advance short removed]
  set plan {}
  foreach sram [srams] {
    lassign [clock_balance::sram_advance $sram] earliest arrival advance
    if {$advance >= $keep_ps} {
      continue
    }
    set short [expr {$keep_ps - $advance}]
    set chain [trims $sram]
    # The delays are read before any edit, on one timing state.
    set delays {}
    foreach inst $chain {
      lappend delays [cell_delay_ps $inst]
    }
    if {[llength $chain] > 8} {
      error "sram_untrim: [$sram getName] has [llength $chain] trim cells"
    }
    # Every subset by bit mask; the least sum that covers the shortfall,
    # else the whole chain.
    set best_mask [expr {(1 << [llength $chain]) - 1}]
    set best_sum 1e9
    for {set mask 1} {$mask < (1 << [llength $chain])} {incr mask} {
      set sum 0.0
      for {set i 0} {$i < [llength $chain]} {incr i} {
        if {$mask & (1 << $i)} {
          set sum [expr {$sum + [lindex $delays $i]}]
        }
      }
      if {$sum >= $short && $sum < $best_sum} {
        set best_sum $sum
        set best_mask $mask
      }
    }
    set taken {}
    for {set i 0} {$i < [llength $chain]} {incr i} {
      if {$best_mask & (1 << $i)} {
        set inst [lindex $chain $i]
        lappend taken $inst [format "%s %s %.1f ps" [$inst getName] [[$inst getMaster] getName] [lindex $delays $i]]
      }
    }
    lappend plan $sram $advance $short $taken
  }
  foreach {sram advance short taken} $plan {
    set names {}
    foreach {inst text} $taken {
      lappend names $text
      remove $inst
    }
    lappend lines [format "%-40s %8.1f %8.1f  %s" [$sram getName] $advance $short \
      [expr {[llength $names] ? [join $names {, }] : "no trim cell"}]]
  }
  lappend lines "SRAMs under the keep figure: [expr {[llength $plan] / 4}]"
  set channel [open $report w]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
}

# The advance of every SRAM at FF on the stage's parasitics after its
# repairs, appended to the report.
proc sram_untrim::report {keep_ps report} {
  set out {}
  lappend out "After the stage's repairs, global route parasitics:"
  lappend out [format "%-40s %9s %9s %8s" sram register sram advance]
  set short 0
  foreach sram [srams] {
    lassign [clock_balance::sram_advance $sram] earliest arrival advance
    if {$advance < $keep_ps} {
      incr short
    }
    lappend out [format "%-40s %9.1f %9.1f %8.1f" [$sram getName] $earliest $arrival $advance]
  }
  lappend out "SRAMs under $keep_ps ps: $short"
  set channel [open $report a]
  puts $channel [join $out \n]
  close $channel
  puts [join $out \n]
}
