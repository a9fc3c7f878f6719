# ============================================================================
# clock_lanes.tcl : clock nets kept off the lanes, and their global-route check
# ============================================================================
# Sourced by clock.tcl where the level names hard macro masters in
# clock_lane_masters (at the top, the lane). The lane has no hard macros
# and does not source it.
#
# Why: the tree builder and repair_clock_nets draw a clock net's wires as
# straight lines between its pins, and the placement estimate times them so.
# The lanes' abstract obstructs M1 to M6 over the whole lane and the router
# puts no guide on M7 over a lane, so a clock net whose driver and load lie
# on opposite sides of a lane is routed round it. In run top-16's clock
# stage, net15231 (max_length15231 in the east band to wire15230 in the
# channel between lanes 1 and 2, 195.4 um between its pins) read 57.9 ps of
# wire delay at SS on placement parasitics and 579.5 ps on the global
# route's, routed 679.4 um round lane 1, and two hclk nets across lane 0
# grew by 94.2 and 97.0 ps (study "Top-16's clock tree at its first
# global-route estimate: wires around lanes", section 3).
#
# What:
#   side_move  Where the level sets clock_side_masters: after the tree is
#           built and buffered, each load whose straight wire from its
#           driver crosses a lane is taken off its net and joined to a net
#           of the same buffer tree whose driver stands on the load's side
#           (clock_lanes::choose picks it; the section "Side move" below
#           says why), and buffers left without loads are removed. The
#           detour then takes only the loads that no net took.
#   detour  After the tree is built and buffered, every clock net is read
#           pin pair by pin pair. Where the straight line from the driver
#           to a load crosses a lane, the shortest rectilinear path from the
#           driver to the load that crosses no lane is found on the grid of
#           the pins' coordinates and the lanes' edges moved out by a margin
#           (path below), and a clock buffer goes on the path's first bend,
#           driving the loads whose paths bend there. The new net is read
#           again, so a path with several bends gets a buffer on each. Each
#           piece of the net then runs straight along a channel or band, and
#           the placement estimate times the length that the router routes.
#           The caller runs repair_clock_nets afterwards on the long pieces.
#   check   At the end of the clock stage, every clock net's wire delay at SS
#           is measured on placement parasitics, the global route stage's
#           global route is run, and the delay is measured again on the
#           global route's parasitics, as the probe flow/hpf_top/clock_gr_nets.tcl
#           does. The stage stops with an error when a net grows by more
#           than the level's limit, when a net cannot be timed at either
#           estimate, when no clock net is found, or when the route ends
#           with congested regions (as the global route stage would stop),
#           so that no clock database with a tree drawn across a lane
#           reaches the global route stage.
#
# Known weakness (record "Clock nets kept off the lanes: clock-stage trial
# on top-16's stitch"): the detour works net by net and knows nothing of a
# channel's capacity. On run top-16's stitch the new piece of net15231
# entered the channel between lanes 1 and 2 from the east band, and the
# check's route ended congested at lane 1's north-east corner.
#
# The geometry (crosses, path), the side move's choice (choose) and the
# check's verdict (judge, failures) use no database and are tested in tclsh
# by tests/test_clock_lanes.py.

namespace eval clock_lanes {
  # Points closer than this to a box's edge count as outside it (um), so
  # that a pin on a lane's edge and a wire along it do not cross the lane.
  variable edge_um 0.01
  variable count 0
}

# ----------------------------------------------------------------------------
# Geometry, in um, without a database
# ----------------------------------------------------------------------------
# A box is {name x0 y0 x1 y1}.

# 1 when (x, y) lies inside the box by more than edge_um.
proc clock_lanes::inside {x y box} {
  variable edge_um
  lassign $box name x0 y0 x1 y1
  return [expr {$x > $x0 + $edge_um && $x < $x1 - $edge_um && $y > $y0 + $edge_um && $y < $y1 - $edge_um}]
}

# 1 when the straight segment from (ax, ay) to (bx, by) passes through the
# box shrunk by edge_um (Liang-Barsky clipping).
proc clock_lanes::crosses {ax ay bx by box} {
  variable edge_um
  lassign $box name x0 y0 x1 y1
  set x0 [expr {$x0 + $edge_um}]
  set y0 [expr {$y0 + $edge_um}]
  set x1 [expr {$x1 - $edge_um}]
  set y1 [expr {$y1 - $edge_um}]
  set dx [expr {double($bx - $ax)}]
  set dy [expr {double($by - $ay)}]
  set t0 0.0
  set t1 1.0
  foreach {p q} [list [expr {-$dx}] [expr {$ax - $x0}] $dx [expr {$x1 - $ax}] \
                      [expr {-$dy}] [expr {$ay - $y0}] $dy [expr {$y1 - $ay}]] {
    if {$p == 0.0} {
      if {$q < 0.0} {
        return 0
      }
      continue
    }
    set r [expr {$q / $p}]
    if {$p < 0.0} {
      if {$r > $t1} {
        return 0
      }
      set t0 [expr {max($t0, $r)}]
    } else {
      if {$r < $t0} {
        return 0
      }
      set t1 [expr {min($t1, $r)}]
    }
  }
  return [expr {$t0 <= $t1}]
}

# A point inside a box (a pin of the macro itself, whose shape reaches into
# the macro's outline) moved to the nearest edge of the box, where the
# pin is reached from; a point outside every box unchanged.
proc clock_lanes::to_edge {x y boxes} {
  foreach box $boxes {
    if {![inside $x $y $box]} {
      continue
    }
    lassign $box name x0 y0 x1 y1
    set gaps [list [expr {$x - $x0}] [list $x0 $y] [expr {$x1 - $x}] [list $x1 $y] \
                   [expr {$y - $y0}] [list $x $y0] [expr {$y1 - $y}] [list $x $y1]]
    set best ""
    foreach {gap point} $gaps {
      if {$best eq "" || $gap < $best} {
        set best $gap
        set edge $point
      }
    }
    return $edge
  }
  return [list $x $y]
}

# Names of the boxes that the segment crosses.
proc clock_lanes::crossed {ax ay bx by boxes} {
  set names {}
  foreach box $boxes {
    if {[crosses $ax $ay $bx $by $box]} {
      lappend names [lindex $box 0]
    }
  }
  return $names
}

# Shortest rectilinear path from `from` to `to` ({x y} each) that crosses
# no box of `boxes`, as a list of points from `from` to `to` with a point at
# each bend and none between. The path runs on the grid of the two points'
# coordinates and each box's edges moved out by margin_um, inside the die
# ({x0 y0 x1 y1}). It may bend only where a buffer can stand: not inside a
# box of `boxes` or of `bend_boxes` (the SRAMs, which clock wires may cross
# on the clock layers above their obstruction). Each bend costs bend_um of
# length, so that of two paths of about the same length the one with fewer
# buffers is taken. Returns "" when no such path exists.
proc clock_lanes::path {from to boxes bend_boxes die margin_um {bend_um 20.0}} {
  lassign $from fx fy
  lassign $to tx ty
  lassign $die dx0 dy0 dx1 dy1
  set xs [list $fx $tx]
  set ys [list $fy $ty]
  foreach box $boxes {
    lassign $box name x0 y0 x1 y1
    foreach x [list [expr {$x0 - $margin_um}] [expr {$x1 + $margin_um}]] {
      if {$x >= $dx0 && $x <= $dx1} {
        lappend xs $x
      }
    }
    foreach y [list [expr {$y0 - $margin_um}] [expr {$y1 + $margin_um}]] {
      if {$y >= $dy0 && $y <= $dy1} {
        lappend ys $y
      }
    }
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set si [lsearch -real -exact $xs $fx]
  set sj [lsearch -real -exact $ys $fy]
  set ti [lsearch -real -exact $xs $tx]
  set tj [lsearch -real -exact $ys $ty]
  set nx [llength $xs]
  set ny [llength $ys]
  # Grid nodes: 0 not passable, 1 passable straight, 2 a bend may stand here.
  set kind {}
  for {set i 0} {$i < $nx} {incr i} {
    for {set j 0} {$j < $ny} {incr j} {
      set x [lindex $xs $i]
      set y [lindex $ys $j]
      set k 2
      foreach box $boxes {
        if {[inside $x $y $box]} {
          set k 0
          break
        }
      }
      if {$k} {
        foreach box $bend_boxes {
          if {[inside $x $y $box]} {
            set k 1
            break
          }
        }
      }
      if {($i == $si && $j == $sj) || ($i == $ti && $j == $tj)} {
        set k 2
      }
      dict set kind $i,$j $k
    }
  }
  # Dijkstra over (node, direction); h runs along x, v along y.
  set dist [dict create "$si,$sj,h" 0.0 "$si,$sj,v" 0.0]
  set prev [dict create]
  set open [dict create "$si,$sj,h" 0.0 "$si,$sj,v" 0.0]
  set done [dict create]
  set found ""
  while {[dict size $open]} {
    set best ""
    dict for {state cost} $open {
      if {$best eq "" || $cost < $best_cost} {
        set best $state
        set best_cost $cost
      }
    }
    dict unset open $best
    dict set done $best 1
    lassign [split $best ,] i j dir
    if {$i == $ti && $j == $tj} {
      set found $best
      break
    }
    set steps {}
    if {$dir eq "h"} {
      foreach di {-1 1} {
        lappend steps [expr {$i + $di}] $j h
      }
      if {[dict get $kind $i,$j] == 2} {
        lappend steps $i $j v
      }
    } else {
      foreach dj {-1 1} {
        lappend steps $i [expr {$j + $dj}] v
      }
      if {[dict get $kind $i,$j] == 2} {
        lappend steps $i $j h
      }
    }
    foreach {ni nj ndir} $steps {
      if {$ni < 0 || $nj < 0 || $ni >= $nx || $nj >= $ny} {
        continue
      }
      set state "$ni,$nj,$ndir"
      if {[dict exists $done $state] || [dict get $kind $ni,$nj] == 0} {
        continue
      }
      if {$ndir ne $dir} {
        set step $bend_um
      } else {
        set ax [lindex $xs $i]
        set ay [lindex $ys $j]
        set bx [lindex $xs $ni]
        set by [lindex $ys $nj]
        if {[llength [crossed $ax $ay $bx $by $boxes]]} {
          continue
        }
        set step [expr {abs($bx - $ax) + abs($by - $ay)}]
      }
      set cost [expr {$best_cost + $step}]
      if {![dict exists $dist $state] || $cost < [dict get $dist $state]} {
        dict set dist $state $cost
        dict set prev $state $best
        dict set open $state $cost
      }
    }
  }
  if {$found eq ""} {
    return ""
  }
  # Back from the target, keeping the nodes where the direction changes.
  set nodes {}
  set state $found
  while {1} {
    lassign [split $state ,] i j dir
    set point [list [lindex $xs $i] [lindex $ys $j]]
    if {![llength $nodes] || [lindex $nodes 0] ne $point} {
      set nodes [linsert $nodes 0 $point]
    }
    if {![dict exists $prev $state]} {
      break
    }
    set state [dict get $prev $state]
  }
  set points [list [lindex $nodes 0]]
  for {set n 1} {$n < [llength $nodes] - 1} {incr n} {
    lassign [lindex $points end] ax ay
    lassign [lindex $nodes $n] bx by
    lassign [lindex $nodes [expr {$n + 1}]] cx cy
    if {($ax == $bx && $bx == $cx) || ($ay == $by && $by == $cy)} {
      continue
    }
    lappend points [lindex $nodes $n]
  }
  lappend points [lindex $nodes end]
  return $points
}

# Length of a path in um.
proc clock_lanes::path_length {points} {
  set length 0.0
  for {set n 1} {$n < [llength $points]} {incr n} {
    lassign [lindex $points [expr {$n - 1}]] ax ay
    lassign [lindex $points $n] bx by
    set length [expr {$length + abs($bx - $ax) + abs($by - $ay)}]
  }
  return $length
}

# ----------------------------------------------------------------------------
# Side move: the choice of a load's new net, without a database
# ----------------------------------------------------------------------------
# load: {x y} of a load pin whose straight wire from its driver crosses a
# lane. old_ps: the clock arrival at SS of the old driver's output.
# candidates: one {net x y arrival_ps} a net of the same buffer tree that
# may take the load (its driver's output place and arrival). A candidate
# qualifies when the straight wire from its driver to the load crosses no
# box of `shrunk` and its driver lies within reach_um of the load
# (rectilinear). Of those, the one with the least cost is taken:
#   |arrival_ps - old_ps| + ps_per_um * distance
# that is, the closest arrival to the old driver's, with the new wire's
# own delay on placement parasitics added, so that a nearer driver wins
# over a farther one of about the same arrival. Ties go to the earlier
# candidate. Returns {net cost_ps distance_um skew_ps}, skew being the
# candidate's arrival less the old driver's, or "" when none qualifies.
proc clock_lanes::choose {load old_ps candidates shrunk reach_um ps_per_um} {
  lassign $load lx ly
  if {![string is double -strict $old_ps]} {
    return -code error "clock_lanes::choose: old driver's arrival is '$old_ps', not a number"
  }
  set best ""
  foreach candidate $candidates {
    lassign $candidate net cx cy arrival
    if {![string is double -strict $arrival]} {
      continue
    }
    if {[llength [crossed $cx $cy $lx $ly $shrunk]]} {
      continue
    }
    set distance [expr {abs($cx - $lx) + abs($cy - $ly)}]
    if {$distance > $reach_um} {
      continue
    }
    set skew [expr {$arrival - $old_ps}]
    set cost [expr {abs($skew) + $ps_per_um * $distance}]
    if {$best eq "" || $cost < [lindex $best 1]} {
      set best [list $net $cost $distance $skew]
    }
  }
  return $best
}

# ----------------------------------------------------------------------------
# Verdict of the check, without a database
# ----------------------------------------------------------------------------
# rows: one {net place_ps gr_ps} a clock net, "" where the net has no
# arrival at a pin. Returns a dict: timed (count), untimed (names), over
# ({net growth_ps} over the limit, largest first), worst ({net growth_ps}
# of the largest growth, {} when none is timed).
proc clock_lanes::judge {rows limit_ps} {
  set timed 0
  set untimed {}
  set over {}
  set worst {}
  foreach row $rows {
    lassign $row name place_ps gr_ps
    if {![string is double -strict $place_ps] || ![string is double -strict $gr_ps]} {
      lappend untimed $name
      continue
    }
    incr timed
    set growth [expr {$gr_ps - $place_ps}]
    if {![llength $worst] || $growth > [lindex $worst 1]} {
      set worst [list $name $growth]
    }
    if {$growth > $limit_ps} {
      lappend over [list $name $growth]
    }
  }
  return [dict create timed $timed untimed $untimed \
    over [lsort -real -decreasing -index 1 $over] worst $worst]
}

# Reasons for which the check fails, one a line; none when it is met.
proc clock_lanes::failures {judged limit_ps} {
  set reasons {}
  if {[dict get $judged timed] == 0} {
    lappend reasons "no clock net timed at both estimates"
  }
  set untimed [dict get $judged untimed]
  if {[llength $untimed]} {
    lappend reasons "[llength $untimed] clock nets not timed at an estimate: [join $untimed {, }]"
  }
  foreach row [dict get $judged over] {
    lassign $row name growth
    lappend reasons [format "%s grows by %.1f ps, over %.1f ps" $name $growth $limit_ps]
  }
  return $reasons
}

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------
proc clock_lanes::um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# Boxes of the instances whose master is named in masters, or of every
# block instance when masters is "*" (um).
proc clock_lanes::macro_boxes {masters} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    if {$masters ne "*" && [$master getName] ni $masters} {
      continue
    }
    set box [$inst getBBox]
    lappend boxes [list [$inst getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
  return $boxes
}

# Clock nets: from each clock's source through buffers, inverters, clock
# gates and clock muxes (the balance's walk, and the probe's) to the sinks.
proc clock_lanes::clock_nets {} {
  set block [ord::get_db_block]
  set through {^(BUF|INV|CKINV|HB|ICG|AO22)}
  set todo {}
  foreach clk [all_clocks] {
    foreach source [get_property $clk sources] {
      set name [get_full_name $source]
      set term [$block findBTerm $name]
      if {$term != "NULL"} {
        if {[$term getNet] != "NULL"} {
          lappend todo [$term getNet]
        }
      } else {
        set iterm [$block findITerm $name]
        if {$iterm != "NULL" && [$iterm getNet] != "NULL"} {
          lappend todo [$iterm getNet]
        }
      }
    }
  }
  set nets {}
  set seen [dict create]
  while {[llength $todo]} {
    set todo [lassign $todo net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || ![regexp $through [$master getName]]} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
          lappend todo [$output getNet]
        }
      }
    }
  }
  return $nets
}

# Centre of a pin's shapes, else of its instance, in um.
proc clock_lanes::iterm_xy {iterm} {
  if {[catch {set box [$iterm getBBox]}] || [$box dx] == 0} {
    set box [[$iterm getInst] getBBox]
  }
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc clock_lanes::bterm_xy {bterm} {
  set box [$bterm getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc clock_lanes::pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Driver of a net: {name x y}, or "" when it has none.
proc clock_lanes::driver {net} {
  foreach term [$net getBTerms] {
    if {[$term getIoType] eq "INPUT"} {
      return [list [$term getName] {*}[bterm_xy $term]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list [pin_name $iterm] {*}[iterm_xy $iterm]]
    }
  }
  return ""
}

# A buffer at (x, y) um on net, driving the pins iterms on a new clock net.
proc clock_lanes::insert_buffer {net iterms master_name x y} {
  variable count
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master == "NULL"} {
    error "clock_lanes: no master $master_name"
  }
  # clock.tcl sources clock_balance.tcl before this file
  lassign [clock_balance::pin_names $master] in_name out_name
  while {[$block findInst "clklane_$count"] != "NULL" || [$block findNet "clklane_${count}_net"] != "NULL"} {
    incr count
  }
  set name "clklane_$count"
  incr count
  set cell [odb::dbInst_create $block $master $name]
  if {$cell == "NULL"} {
    error "clock_lanes: cannot create $name"
  }
  # Centred on the bend; the stage's legalization moves it onto a row.
  set cx [expr {[ord::microns_to_dbu $x] - [$master getWidth] / 2}]
  set cy [expr {[ord::microns_to_dbu $y] - [$master getHeight] / 2}]
  $cell setLocation $cx $cy
  $cell setPlacementStatus PLACED
  set out_net [odb::dbNet_create $block "${name}_net"]
  $out_net setSigType CLOCK
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $out_net
  }
  [$cell findITerm $in_name] connect $net
  [$cell findITerm $out_name] connect $out_net
  return [list $cell $out_net]
}

# Boxes shrunk by clip_um on each side: a straight wire that enters a lane
# by no more than that at a corner is not taken as a crossing.
proc clock_lanes::shrink {boxes clip_um} {
  set shrunk {}
  foreach box $boxes {
    lassign $box name x0 y0 x1 y1
    if {$x1 - $x0 > 2 * $clip_um && $y1 - $y0 > 2 * $clip_um} {
      lappend shrunk [list $name [expr {$x0 + $clip_um}] [expr {$y0 + $clip_um}] \
        [expr {$x1 - $clip_um}] [expr {$y1 - $clip_um}]]
    }
  }
  return $shrunk
}

# Loads of one driver grouped on bends. Each member is {key x y}: a
# load's place. A load joins the first group whose bend it sees (the
# straight wire from the bend to it crosses no box of `shrunk`) when the
# way through that bend is at most bend_um longer than its own shortest
# path; else its own path's first bend starts a group. Returns
# {bend keys paths} a group, the bend as {x y}; a load that crosses
# nothing from the driver is in no group. Error text where a load has no
# path.
proc clock_lanes::groups {from members lanes shrunk others die margin_um {bend_um 20.0}} {
  lassign $from dx dy
  set groups {}
  foreach member $members {
    lassign $member key lx ly
    if {![llength [crossed $dx $dy $lx $ly $shrunk]]} {
      continue
    }
    set points [path $from [list $lx $ly] $lanes $others $die $margin_um $bend_um]
    if {$points eq ""} {
      return -code error [format "no path round the lanes from (%.1f, %.1f) to %s (%.1f, %.1f)" $dx $dy $key $lx $ly]
    }
    set own [path_length $points]
    set joined 0
    for {set g 0} {$g < [llength $groups]} {incr g} {
      lassign [lindex $groups $g] bend keys paths
      lassign $bend bx by
      if {[llength [crossed $bx $by $lx $ly $shrunk]]} {
        continue
      }
      set via [path_length [list $from $bend [list $lx $ly]]]
      if {$via <= $own + $bend_um} {
        lset groups $g [list $bend [concat $keys [list $key]] [concat $paths [list [list $from $bend [list $lx $ly]]]]]
        set joined 1
        break
      }
    }
    if {!$joined} {
      lappend groups [list [lindex $points 1] [list $key] [list $points]]
    }
  }
  return $groups
}

# Detours (see the head of this file). Returns the number of buffers
# inserted; each is written to the report, which is appended to.
# only: the load pins to take ("*", the default, takes every crossing
# load); the side move passes the loads that it could not place.
proc clock_lanes::detour {masters buffer margin_um clip_um report_file {only *}} {
  set block [ord::get_db_block]
  set lanes [macro_boxes $masters]
  if {![llength $lanes]} {
    error "clock_lanes::detour: no instance of $masters in the block"
  }
  set shrunk [shrink $lanes $clip_um]
  set others {}
  foreach box [macro_boxes *] {
    if {[lsearch -exact -index 0 $lanes [lindex $box 0]] < 0} {
      lappend others $box
    }
  }
  set die_box [$block getDieArea]
  set die [list [um [$die_box xMin]] [um [$die_box yMin]] [um [$die_box xMax]] [um [$die_box yMax]]]
  set nets [clock_nets]
  if {![llength $nets]} {
    error "clock_lanes::detour: no clock net found"
  }
  set report [open $report_file a]
  puts $report [format "Detour pass: %d clock nets read, %d lanes (%s), margin %.1f um, clip %.1f um, buffer %s" \
    [llength $nets] [llength $lanes] [join [lmap box $lanes {lindex $box 0}] {, }] $margin_um $clip_um $buffer]
  set inserted 0
  set todo $nets
  set limit [expr {10 * [llength $nets] + 100}]
  set steps 0
  while {[llength $todo]} {
    set todo [lassign $todo net]
    if {[incr steps] > $limit} {
      close $report
      error "clock_lanes::detour: more than $limit net visits; stopped"
    }
    set drive [driver $net]
    if {$drive eq ""} {
      continue
    }
    lassign $drive driver_name dx dy
    lassign [to_edge $dx $dy $lanes] dx dy
    set members {}
    set pins [dict create]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {$only ne "*" && [pin_name $iterm] ni $only} {
        continue
      }
      lassign [to_edge {*}[iterm_xy $iterm] $lanes] lx ly
      lappend members [list [pin_name $iterm] $lx $ly]
      dict set pins [pin_name $iterm] $iterm
    }
    if {[catch {groups [list $dx $dy] $members $lanes $shrunk $others $die $margin_um} groups]} {
      close $report
      error "clock_lanes::detour: $groups, on [$net getName] from $driver_name"
    }
    foreach group $groups {
      lassign $group bend keys paths
      set iterms [lmap key $keys {dict get $pins $key}]
      lassign [insert_buffer $net $iterms $buffer {*}$bend] cell out_net
      incr inserted
      puts $report [format "%s on %s from %s (%.1f, %.1f) at (%.1f, %.1f), driving %d pins on %s:" \
        [$cell getName] [$net getName] $driver_name $dx $dy {*}$bend [llength $iterms] [$out_net getName]]
      foreach key $keys points $paths {
        lassign [lindex $points end] lx ly
        puts $report [format "  %s (%.1f, %.1f) crossed %s; path %.1f um: %s" $key $lx $ly \
          [join [crossed $dx $dy $lx $ly $shrunk] {, }] [path_length $points] \
          [join [lmap point $points {format "(%.1f, %.1f)" {*}$point}] " "]]
      }
      lappend todo $out_net
    }
  }
  puts $report "Detour pass: $inserted buffers inserted"
  close $report
  puts "clock_lanes::detour: $inserted buffers inserted ($report_file)"
  return $inserted
}

# Latest rising arrival at a pin (ps), "" where it has none.
proc clock_lanes::pin_arrival {name} {
  if {[catch {set value [get_property [get_pins $name] arrival_max_rise]}]} {
    if {[catch {set value [get_property [sta::find_pin $name] arrival_max_rise]}]} {
      return ""
    }
  }
  if {$value eq "" || ![string is double -strict $value]} {
    return ""
  }
  return $value
}

# Wire delay of a net at SS: the latest load pin's latest rising arrival
# less the driver pin's (a port's, where a port drives), of any clock (the
# probe's measure). "" where the driver or every load has no arrival.
proc clock_lanes::wire_delay {net} {
  set start ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set start [pin_arrival [pin_name $iterm]]
    }
  }
  foreach term [$net getBTerms] {
    if {[$term getIoType] eq "INPUT"} {
      set start [pin_arrival [$term getName]]
    }
  }
  if {$start eq ""} {
    return ""
  }
  set worst ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set end [pin_arrival [pin_name $iterm]]
    if {$end eq ""} {
      continue
    }
    if {$worst eq "" || $end - $start > $worst} {
      set worst [expr {$end - $start}]
    }
  }
  return $worst
}

# Figures of the session at one estimate, as report lines: the worst setup
# and hold slack (report_worst_slack), and the mean clock arrival of clk's
# and hclk's registers at SS and FF by the constraints' own measure
# (mean_clock_arrival, which answers 0 for a clock that reaches no
# register: written as not measured).
proc clock_lanes::figures {label} {
  set lines {}
  foreach kind {-max -min} {
    sta::redirect_string_begin
    report_worst_slack $kind
    lappend lines "$label: [string trim [sta::redirect_string_end]]"
  }
  foreach clock {clk hclk} {
    foreach corner {SS FF} {
      set mean [mean_clock_arrival $clock $corner]
      lappend lines [format "%s: mean clock arrival of %s's registers at %s %s" $label $clock $corner \
        [expr {$mean > 0.0 ? [format "%.1f ps" $mean] : "not measured"}]]
    }
  }
  return $lines
}

# The check (see the head of this file). signal_layers and clock_layers are
# the global route stage's layer ranges, adjustment its capacity
# adjustment. Writes every clock net to the report, largest growth first,
# and stops with an error when the check is not met.
proc clock_lanes::check {limit_ps signal_layers clock_layers adjustment report_file congestion_file} {
  set block [ord::get_db_block]
  set nets [clock_nets]
  estimate_parasitics -placement
  set place [dict create]
  foreach net $nets {
    dict set place [$net getName] [wire_delay $net]
  }
  set figures [figures placement]
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment $signal_layers $adjustment
  # The route may end congested, so that the nets can still be measured;
  # congestion fails the check below, as it fails the global route stage.
  file delete $congestion_file
  set start [clock seconds]
  global_route -allow_congestion -congestion_iterations 50 -congestion_report_file $congestion_file
  set route_s [expr {[clock seconds] - $start}]
  set regions 0
  if {[file exists $congestion_file]} {
    set channel [open $congestion_file]
    set regions [regexp -all -line {^violation type:} [read $channel]]
    close $channel
  }
  estimate_parasitics -global_routing
  set figures [concat $figures [figures global_route]]
  set rows {}
  foreach net $nets {
    set name [$net getName]
    lappend rows [list $name [dict get $place $name] [wire_delay $net]]
  }
  set judged [judge $rows $limit_ps]
  set reasons [failures $judged $limit_ps]
  if {$regions} {
    lappend reasons "the global route ends with $regions congested regions ($congestion_file)"
  }
  set report [open $report_file w]
  puts $report "Clock nets' wire delay at SS: placement estimate, global-route estimate (ps)"
  puts $report "Global route: signals $signal_layers, clocks $clock_layers, adjustment $adjustment, 50 congestion iterations, $route_s s"
  puts $report [format "Limit: %.1f ps growth; %d clock nets, %d timed at both estimates" \
    $limit_ps [llength $nets] [dict get $judged timed]]
  set sorted {}
  foreach row $rows {
    lassign $row name place_ps gr_ps
    set growth [expr {[string is double -strict $place_ps] && [string is double -strict $gr_ps] ? $gr_ps - $place_ps : "not timed"}]
    lappend sorted [list $name $place_ps $gr_ps $growth]
  }
  set sorted [lsort -command [list apply {{a b} {
    set ga [lindex $a 3]
    set gb [lindex $b 3]
    if {![string is double -strict $ga]} { return -1 }
    if {![string is double -strict $gb]} { return 1 }
    return [expr {$ga > $gb ? -1 : ($ga < $gb ? 1 : 0)}]
  }}] $sorted]
  puts $report "Congested regions at the end of the route: $regions"
  puts $report [join $figures "\n"]
  if {[llength [dict get $judged worst]]} {
    puts $report [format "Largest growth: %s %.1f ps" {*}[dict get $judged worst]]
  }
  puts $report [expr {[llength $reasons] ? "Check not met:\n  [join $reasons "\n  "]" : "Check met"}]
  puts $report [format "%-48s %10s %10s %10s" net place_ps gr_ps growth_ps]
  foreach row $sorted {
    lassign $row name place_ps gr_ps growth
    set cells [lmap value [list $place_ps $gr_ps $growth] {
      expr {[string is double -strict $value] ? [format "%.1f" $value] : "not timed"}
    }]
    puts $report [format "%-48s %10s %10s %10s" $name {*}$cells]
  }
  close $report
  # The guides are not kept: the global route stage routes again.
  foreach net [$block getNets] {
    $net clearGuides
  }
  if {[llength $reasons]} {
    error "clock_lanes::check: not met ($report_file): [join $reasons {; }]"
  }
  puts [format "clock_lanes::check: met, %d clock nets within %.1f ps, largest %s %.1f ps ($report_file)" \
    [dict get $judged timed] $limit_ps {*}[dict get $judged worst]]
}

# ----------------------------------------------------------------------------
# Side move, on the database
# ----------------------------------------------------------------------------
# Why: the detour keeps a crossing load on its net and sends the net round
# the lane, so the branch still reaches the far side of a lane from the
# near one (on run top-16's stitch it sent net15231 north up the east band
# and into the channel between lanes 1 and 2, where the check's route ended
# congested at lane 1's north-east corner; record "Clock nets kept off the
# lanes: clock-stage trial on top-16's stitch"). The tree has other nets of
# the same buffer tree on the load's side. A crossing load taken off its
# net and joined to such a net needs no wire round the lane at all.
#
# A net's buffer tree is named by its head: the pin that drives the chain
# of buffers above the net (a clock port, a clock gate's or mux's output,
# an inverter's output). Two nets with the same head carry the same clock
# with the same gating and the same polarity, so a load may go from one to
# the other without a change of function. A net below the load itself
# (the load's own fanout, when the load is a buffer) is never a candidate.

proc clock_lanes::is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# The output pin that drives a net, or "" (a port drives it, or nothing).
proc clock_lanes::driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Head of a net's buffer tree (see above): "port:NAME" or "pin:INST/PIN",
# "" where the net has no driver.
proc clock_lanes::tree_head {net} {
  for {set steps 0} {$steps < 10000} {incr steps} {
    set iterm [driver_iterm $net]
    if {$iterm eq ""} {
      foreach term [$net getBTerms] {
        if {[$term getIoType] eq "INPUT"} {
          return "port:[$term getName]"
        }
      }
      return ""
    }
    set inst [$iterm getInst]
    if {![is_buffer $inst]} {
      return "pin:[pin_name $iterm]"
    }
    set above ""
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] != "NULL"} {
        set above [$input getNet]
      }
    }
    if {$above eq ""} {
      return "pin:[pin_name $iterm]"
    }
    set net $above
  }
  error "clock_lanes::tree_head: no head above [$net getName] after $steps buffers"
}

# Names of the nets below a load pin through buffers (a dict, name -> 1);
# empty when the load is not a buffer.
proc clock_lanes::descendants {iterm} {
  set below [dict create]
  set inst [$iterm getInst]
  if {![is_buffer $inst]} {
    return $below
  }
  set todo [list $inst]
  while {[llength $todo]} {
    set todo [lassign $todo inst]
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] == "NULL"} {
        continue
      }
      set net [$output getNet]
      if {[dict exists $below [$net getName]]} {
        continue
      }
      dict set below [$net getName] 1
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [is_buffer [$load getInst]]} {
          lappend todo [$load getInst]
        }
      }
    }
  }
  return $below
}

# The side move (see above). Every load of every clock net whose straight
# wire from its driver crosses a lane shrunk by clip_um is taken off its
# net and joined to the net of its buffer tree that clock_lanes::choose
# picks, on arrivals at SS on placement parasitics with the clocks
# propagated. A buffer whose output net is then left without loads is
# removed with that net, and its input net is read again. Returns
# {moved misses removed}: the number of loads moved, the pins of the loads
# that no net took (for the detour), the names of the buffers removed. The
# report is appended to.
proc clock_lanes::side_move {masters clip_um reach_um ps_per_um report_file} {
  set block [ord::get_db_block]
  set lanes [macro_boxes $masters]
  if {![llength $lanes]} {
    error "clock_lanes::side_move: no instance of $masters in the block"
  }
  set shrunk [shrink $lanes $clip_um]
  set nets [clock_nets]
  if {![llength $nets]} {
    error "clock_lanes::side_move: no clock net found"
  }
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  # Each net's head, driver pin, driver place and arrival, read once before
  # any move.
  set info [dict create]
  set by_head [dict create]
  foreach net $nets {
    set drive [driver $net]
    if {$drive eq ""} {
      continue
    }
    lassign $drive driver_name dx dy
    lassign [to_edge $dx $dy $lanes] dx dy
    set head [tree_head $net]
    dict set info [$net getName] [list $head $driver_name $dx $dy [pin_arrival $driver_name]]
    dict lappend by_head $head [$net getName]
  }
  set crossings {}
  foreach net $nets {
    set name [$net getName]
    if {![dict exists $info $name]} {
      continue
    }
    lassign [dict get $info $name] head driver_name dx dy
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [to_edge {*}[iterm_xy $iterm] $lanes] lx ly
      if {[llength [crossed $dx $dy $lx $ly $shrunk]]} {
        lappend crossings [list $net $iterm $lx $ly]
      }
    }
  }
  # Deepest first (latest old driver): a buffer whose loads have all moved
  # is then left without loads and removed below, instead of being moved
  # itself (on run top-16's clock tree, wire15230 after the three leaves
  # that it drove in the west channel).
  set crossings [lsort -decreasing -command [list apply {{info a b} {
    set ta [lindex [dict get $info [[lindex $a 0] getName]] 4]
    set tb [lindex [dict get $info [[lindex $b 0] getName]] 4]
    set ta [expr {[string is double -strict $ta] ? $ta : -1e9}]
    set tb [expr {[string is double -strict $tb] ? $tb : -1e9}]
    return [expr {$ta < $tb ? -1 : ($ta > $tb ? 1 : 0)}]
  }} $info] $crossings]
  set report [open $report_file a]
  puts $report [format "Side move: %d clock nets read, %d lanes (%s), clip %.1f um, reach %.1f um, %.3f ps/um; %d loads cross a lane" \
    [llength $nets] [llength $lanes] [join [lmap box $lanes {lindex $box 0}] {, }] $clip_um $reach_um $ps_per_um \
    [llength $crossings]]
  set moved 0
  set misses {}
  set emptied {}
  foreach crossing $crossings {
    lassign $crossing net iterm lx ly
    set name [$net getName]
    lassign [dict get $info $name] head driver_name dx dy arrival
    set key [pin_name $iterm]
    set below [descendants $iterm]
    set candidates {}
    foreach other [dict get $by_head $head] {
      if {$other eq $name || [dict exists $below $other] || [$block findNet $other] == "NULL"} {
        continue
      }
      lassign [dict get $info $other] other_head other_driver ox oy other_arrival
      lappend candidates [list $other $ox $oy $other_arrival]
    }
    set line [format "%s (%.1f, %.1f) on %s from %s (%.1f, %.1f), crossed %s, head %s, driver at %s ps" \
      $key $lx $ly $name $driver_name $dx $dy [join [crossed $dx $dy $lx $ly $shrunk] {, }] $head \
      [expr {[string is double -strict $arrival] ? [format "%.1f" $arrival] : "no arrival"}]]
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      set empty 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
          foreach load [[$output getNet] getITerms] {
            if {[$load isInputSignal]} {
              set empty 0
            }
          }
        }
      }
      if {$empty} {
        lappend emptied $name
        puts $report "$line\n  not moved: its loads have moved, so it is removed below"
        continue
      }
    }
    if {![string is double -strict $arrival]} {
      lappend misses $key
      puts $report "$line\n  not moved: the old driver has no arrival"
      continue
    }
    set choice [choose [list $lx $ly] $arrival $candidates $shrunk $reach_um $ps_per_um]
    if {$choice eq ""} {
      lappend misses $key
      set nearest [choose [list $lx $ly] $arrival $candidates $shrunk 1e9 $ps_per_um]
      puts $report "$line\n  not moved: no same-side net of its tree within $reach_um um ([llength $candidates] candidates; [expr {$nearest eq "" ? "none on its side" : [format "best beyond reach %s at %.1f um, %+.1f ps" [lindex $nearest 0] [lindex $nearest 2] [lindex $nearest 3]]}])"
      continue
    }
    lassign $choice new_name cost distance skew
    lassign [dict get $info $new_name] new_head new_driver nx ny new_arrival
    $iterm disconnect
    $iterm connect [$block findNet $new_name]
    incr moved
    lappend emptied $name
    puts $report [format "%s\n  moved to %s from %s (%.1f, %.1f): %.1f um, arrival %.1f ps (%+.1f ps), cost %.1f ps" \
      $line $new_name $new_driver $nx $ny $distance $new_arrival $skew $cost]
  }
  # Buffers left without loads go, up the tree while their input nets are
  # left without loads too.
  set removed {}
  set todo [lsort -unique $emptied]
  while {[llength $todo]} {
    set todo [lassign $todo name]
    set net [$block findNet $name]
    if {$net == "NULL"} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads || [llength [$net getBTerms]]} {
      continue
    }
    set iterm [driver_iterm $net]
    if {$iterm eq "" || ![is_buffer [$iterm getInst]]} {
      puts $report "$name has no loads left; its driver is not a buffer and stays"
      continue
    }
    set inst [$iterm getInst]
    set above ""
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] != "NULL"} {
        set above [$input getNet]
      }
    }
    set box [$inst getBBox]
    puts $report [format "removed %s (%s) at (%.1f, %.1f), its net %s without loads" [$inst getName] \
      [[$inst getMaster] getName] [um [$box xMin]] [um [$box yMin]] $name]
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    if {$above ne ""} {
      lappend todo [$above getName]
    }
  }
  puts $report [format "Side move: %d loads moved, %d not moved (%s), %d buffers removed (%s)" \
    $moved [llength $misses] [join $misses {, }] [llength $removed] [join $removed {, }]]
  close $report
  puts [format "clock_lanes::side_move: %d loads moved, %d left for the detour, %d buffers removed (%s)" \
    $moved [llength $misses] [llength $removed] $report_file]
  return [list $moved $misses $removed]
}
