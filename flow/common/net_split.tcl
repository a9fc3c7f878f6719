# ============================================================================
# net_split.tcl : large signal nets split by location at the global route
# ============================================================================
# A signal net with more loads than a limit gets one buffer for each group
# of nearby loads. The groups come from halving the loads at the median of
# the wider side of their box until each group holds at most max_group
# loads; each buffer stands at its group's centre. The driver then drives
# the buffers alone.
#
# Why not a fanout limit in repair_design: its buffers take loads without
# regard to where they stand, so each of them drives a group spread over
# the whole box of the net (runs lane-11 and lane-12, whose limit's BUFx2
# buffers drove 48 loads each at 340 to 360 ps of transition at SS,
# extracted). Split by location, each group's wire is a small part of the
# net's.
#
# Nets left alone: supply nets, clock nets (marked CLOCK or reaching a
# clock pin), nets with a port (their budgets belong to the constraints)
# and nets without one driving instance pin.
namespace eval net_split {
  variable count 0
}

# The centre of an instance pin's cell, in database units.
proc net_split::iterm_xy {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Groups of {name x y} items: halved at the median of the wider side until
# each holds at most max_group items. Pure Tcl, so that tests can call it.
proc net_split::groups {items max_group} {
  if {$max_group < 1} {
    error "net_split: max_group must be at least 1"
  }
  if {[llength $items] <= $max_group} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  # Ties are ordered by name, so that a run repeats.
  set sorted [lsort -real -index $index [lsort -index 0 $items]]
  set half [expr {[llength $sorted] / 2}]
  return [concat [groups [lrange $sorted 0 [expr {$half - 1}]] $max_group] \
                 [groups [lrange $sorted $half end] $max_group]]
}

# The centre of a group's box, in database units.
proc net_split::centre {group} {
  set xs [lmap item $group {lindex $item 1}]
  set ys [lmap item $group {lindex $item 2}]
  return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
               [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}

# The nets to split: signal nets with more than min_loads instance loads,
# one driving instance pin, no port and no clock.
proc net_split::candidates {min_loads} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
      continue
    }
    if {[llength [$net getBTerms]]} {
      continue
    }
    set drivers 0
    set loads 0
    set clock_pin 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        incr drivers
      } elseif {[$iterm isInputSignal]} {
        incr loads
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
          set clock_pin 1
        }
      }
    }
    # A net into a clock pin is a clock net, marked or not.
    if {$drivers != 1 || $loads <= $min_loads || $clock_pin} {
      continue
    }
    lappend found $net
  }
  return $found
}

# Splits every candidate net; writes one line a net to the report and
# returns the number of buffers added.
proc net_split::run {min_loads max_group cell report} {
  variable count
  if {[[ord::get_db] findMaster $cell] eq "NULL"} {
    error "net_split: no master $cell"
  }
  set nets [candidates $min_loads]
  set channel [open $report w]
  puts $channel "# net_split: signal nets with more than $min_loads loads, groups of at most $max_group, $cell"
  set added 0
  foreach net $nets {
    set name [$net getName]
    set items {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [iterm_xy $iterm] x y
        lappend items [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $x $y]
      }
    }
    set groups [groups $items $max_group]
    set sizes {}
    foreach group $groups {
      set pins {}
      foreach item $group {
        set pin [sta::find_pin [lindex $item 0]]
        if {$pin eq "NULL" || $pin eq ""} {
          error "net_split: no timer pin [lindex $item 0] on $name"
        }
        lappend pins $pin
      }
      lassign [centre $group] x y
      set tag "netsplit_[incr count]"
      insert_buffer -buffer_cell $cell -load_pins $pins \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name $tag -net_name ${tag}_net
      incr added
      lappend sizes [llength $group]
    }
    puts $channel [format "%s %d loads -> %d groups (%s)" $name [llength $items] [llength $groups] [join $sizes " "]]
  }
  puts $channel "# [llength $nets] nets split, $added buffers"
  close $channel
  puts "FLOW net_split: [llength $nets] nets over $min_loads loads split with $added buffers ($report)"
  return $added
}
