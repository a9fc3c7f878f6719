# ============================================================================
# route_prep.tcl : the placement and grid that detailed routing needs
# ============================================================================
# Sourced at the top level of a stage script with the database open:
# SRAMs moved onto the routing tracks, cells set out of the keep-outs in
# front of macro pin edges and legalized, and the power via stacks in front
# of those edges removed. Each step leaves a database that it has already
# prepared as it is, so that it can run in both the global route stage
# (flow/common/global_route.tcl, where a level sets route_prep_at_global_route
# to 1) and the detailed route stage (flow/common/detail_route.tcl).
#
# Why in the global route stage too: the detailed route stage's preparation
# set 2,160 cells outside the keep-outs after the global route stage's
# repairs (run lane-12), and its own global route then drew the clock net
# clknet_1_0__leaf_u_segbuf.gen_desc[0].u_first_gate.gclk round segment
# buffer SRAM 1 on M5 and M6 where the global route stage had drawn it down
# the channel between the two SRAMs; that net's wire delay at FF read
# 16.7 ps on the global route stage's estimate and 50.3 ps extracted, and
# the 78 buf_tail hold misses at FF of lane-12's sign-off lie behind it.
set block [ord::get_db_block]
# ----------------------------------------------------------------------------
# SRAM pins on the routing tracks
# ----------------------------------------------------------------------------
# Each SRAM pin is a 24 nm square of M4 at the pin edge. The floorplan puts
# the macros at coordinates of its own, which left every pin half an M4
# pitch off the M4 tracks and off the M3 tracks, and the router found no
# path to many of them (DRT-0255 at banks 3, 11 and 12, run lane-04). Each
# SRAM is moved by the few nanometres that put its clock pin's centre on an
# M4 track and an M3 track across its pins; the other pins stand on the same
# grid. A move stays inside the core. Its power pins are M4 bars across its
# width, which the grid's vias still meet.
set block [ord::get_db_block]
set core [$block getCoreArea]
set m3_offset [to_dbu 0.009]
set m3_pitch  [to_dbu 0.036]
set m4_offset [to_dbu 0.012]
set m4_pitch  [to_dbu 0.048]
proc nearest_shift {value offset pitch} {
  set below [expr {int(floor(double($value - $offset) / $pitch)) * $pitch + $offset}]
  set above [expr {$below + $pitch}]
  return [list [expr {$below - $value}] [expr {$above - $value}]]
}
set shifted {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_names} {
    continue
  }
  # An SRAM named in sram_route_moves_um is first moved by the distance
  # given, along x.
  foreach {name distance} $sram_route_moves_um {
    if {[$inst getName] eq $name} {
      set box [$inst getBBox]
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {[$box xMin] + [to_dbu $distance]}] [$box yMin]
      $inst setPlacementStatus FIRM
      lappend shifted "[$inst getName] x $distance"
    }
  }
  set box [$inst getBBox]
  set pin [[$inst findITerm clk] getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  # Along x the SRAM moves towards its pins, away from the bank that may
  # abut its back: west in R0, east in MY.
  # An SRAM already on the track (a second run) stays.
  lassign [nearest_shift $pin_x $m3_offset $m3_pitch] west east
  set dx [expr {$west == 0 ? 0 : ([$inst getOrient] == "MY" ? $east : $west)}]
  set dy ""
  foreach shift [lsort -integer -command {apply {{a b} {expr {abs($a) - abs($b)}}}} [nearest_shift $pin_y $m4_offset $m4_pitch]] {
    if {[$box yMin] + $shift >= [$core yMin] && [$box yMax] + $shift <= [$core yMax]} {
      set dy $shift
      break
    }
  }
  if {$dy == ""} {
    error "[$inst getName] cannot move onto an M4 track inside the core"
  }
  if {$dx != 0 || $dy != 0} {
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}]
    $inst setPlacementStatus FIRM
    lappend shifted "[$inst getName] [ord::dbu_to_microns $dx] [ord::dbu_to_microns $dy]"
  }
}
puts "FLOW SRAMs moved onto the tracks (um): $shifted"

# ----------------------------------------------------------------------------
# Keep-out in front of SRAM pins
# ----------------------------------------------------------------------------
# An SRAM's pins stand on M4 along one edge at the M4 track pitch, and each
# is reached along its own track. Repair buffers that cluster against that
# edge, beside the power grid's via stacks, left the router no path to
# bank 11's pins (DRT-0255 on its clock, wd_in and rd_out nets, run
# lane-04). Cells within sram_pin_keepout_um in front of each pin edge are
# set back beyond it and legalized, and the global route is run again on the
# legalized placement. (A placement blockage there failed the placement
# check on 1,628 cells, so none is made.)
#
# A hardened block named in pin_edge_blocks gets the same keep-out and via
# clearance in front of its west edge (east in MY). At the top, the lanes'
# 340 west-edge pins stand on M4 at 0.096 um, every second track; all 207
# router markers left after the tenth pass stood within 0.63 um of a lane's
# west edge (shorts of access vias with the lane's obstruction and between
# top nets, run top-07).
set keepout [to_dbu $sram_pin_keepout_um]
set keepouts {}
set blocked 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name ni $macro_names && $master_name ni $pin_edge_blocks} {
    continue
  }
  set box [$inst getBBox]
  # The masters' pins are on their west edge; MY puts them on the east.
  if {[$inst getOrient] == "MY"} {
    set x0 [$box xMax]
    set x1 [expr {[$box xMax] + $keepout}]
  } else {
    set x0 [expr {[$box xMin] - $keepout}]
    set x1 [$box xMin]
  }
  lappend keepouts [list $x0 [$box yMin] $x1 [$box yMax] [$inst getOrient]]
  incr blocked
}
puts "FLOW keep-outs in front of $blocked macro pin edges"

# Each cell inside a keep-out is set just beyond it, away from the SRAM.
set moved 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1 orient
    if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} {
      continue
    }
    if {$orient == "MY"} {
      $inst setLocation $x1 [$box yMin]
    } else {
      $inst setLocation [expr {$x0 - [$master getWidth]}] [$box yMin]
    }
    incr moved
    break
  }
}
puts "FLOW $moved cells set outside the keep-outs"

# The via stacks from M2 to M5 under the core grid's M5 straps block M3 and
# M4 at every rail. Where such a stack stands in front of an SRAM's pin edge
# the router found no path across it to the pins (DRT-0255 at banks 3 and
# 11, whose straps lie 3.85 um in front of their pins on the edge of the
# router's work boxes, run lane-04). The stacks within sram_pin_via_clear_um
# in front of each pin edge are removed; those rails still meet the grid at
# the next strap, 5.4 um away.
#
# A rail piece whose every stack lies in a clearance keeps the stack
# farthest from the pin edge. At the top the rails in the 6.0 um channels
# between the paired tail-store SRAMs have no strap outside the clearance,
# and with all their stacks removed the cells there had no supply (grid and
# lvs checks, run top-07).
set clear [to_dbu $sram_pin_via_clear_um]
set zones {}
foreach keepout $keepouts {
  lassign $keepout x0 y0 x1 y1 orient
  # A zone is its box and the x of its pin edge.
  if {$orient == "MY"} {
    lappend zones [list $x0 $y0 [expr {$x0 + $clear}] $y1 $x0]
  } else {
    lappend zones [list [expr {$x1 - $clear}] $y0 $x1 $y1 $x1]
  }
}
# The distance of a box from the pin edge of the zone that holds it, or -1
# when no zone holds it.
proc clearance_distance {box zones} {
  foreach zone $zones {
    lassign $zone cx0 cy0 cx1 cy1 edge
    if {[$box xMin] < $cx0 || [$box xMax] > $cx1 || [$box yMin] < $cy0 || [$box yMax] > $cy1} {
      continue
    }
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    return [expr {abs($centre - $edge)}]
  }
  return -1
}
set removed 0
set kept 0
foreach net_name {VDD VSS} {
  # Rail pieces on M2 by their centre line, and the via boxes with their
  # stack position (x and y of the box centre).
  set rails [dict create]
  set stacks [dict create]
  set candidates {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        set layer [[$box getTechLayer] getName]
        if {$layer eq "M2"} {
          dict lappend rails [expr {([$box yMin] + [$box yMax]) / 2}] [list [$box xMin] [$box xMax]]
        } elseif {$layer in {M3 M4} && [clearance_distance $box $zones] >= 0} {
          # The grid has no M3 or M4 straps; such a box is a stack's landing
          # pad and goes with its stack.
          lappend candidates [list $box [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
        continue
      }
      set via [$box getTechVia]
      if {$via == "NULL"} {
        set via [$box getBlockVia]
      }
      set bottom [[$via getBottomLayer] getName]
      if {$bottom ni {M2 M3 M4}} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set distance [clearance_distance $box $zones]
      if {$bottom eq "M2"} {
        dict lappend stacks $y [list $x $distance]
      }
      if {$distance >= 0} {
        lappend candidates [list $box $x $y]
      }
    }
  }
  # Stacks kept: on each rail piece with no stack outside the clearances,
  # the one farthest from its pin edge.
  set keep [dict create]
  dict for {y pieces} $rails {
    if {![dict exists $stacks $y]} {
      continue
    }
    foreach piece $pieces {
      lassign $piece rx0 rx1
      set outside 0
      set best ""
      set best_distance -1
      foreach stack [dict get $stacks $y] {
        lassign $stack x distance
        if {$x < $rx0 || $x > $rx1} {
          continue
        }
        if {$distance < 0} {
          set outside 1
          break
        }
        if {$distance > $best_distance} {
          set best $x
          set best_distance $distance
        }
      }
      if {!$outside && $best ne ""} {
        dict set keep "$best $y" 1
      }
    }
  }
  foreach candidate $candidates {
    lassign $candidate box x y
    if {[dict exists $keep "$x $y"]} {
      incr kept
      continue
    }
    odb::dbSBox_destroy $box
    incr removed
  }
}
puts "FLOW $kept power vias and pads kept as their rail's last stack in front of macro pin edges"
puts "FLOW $removed power vias and pads removed in front of macro pin edges"
detailed_placement
check_placement -verbose
global_connect
