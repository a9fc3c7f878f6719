# ============================================================================
# pdn_m7.tcl : M7 strap offset clear of the breaks in the lanes' M6 pins
# ============================================================================
# Read by flow/hpf_top/pdn.tcl and flow/hpf_top/ir_grid_trial.tcl.
#
# The lane's abstract gives each M6 supply strap as a row of 1.8 um pin
# shapes (flow/common/lef_pieces.tcl). pdngen makes each M6 to M7 via on the
# overlap of one M7 strap and one pin shape, so an M7 strap that lies
# across a break between two shapes gets a via narrower than the strap,
# off the strap's centre line, and loses the rest of the crossing. The M7
# pitch is the pieces' pitch, so either every strap of a rail lies across
# a break or none does. These procedures find the breaks from the lanes'
# instances, give the offset that puts every break in the middle of a gap
# between two M7 straps, and check the straps after pdngen.
#
# Every figure is in um from the die's origin unless it says dbu.

# The x of each break between two M6 supply pin shapes of one strap that
# touch end to end, over every lane copy, in dbu of the top. Empty when the
# lane's pins are whole straps.
proc lane_pin_breaks {} {
  global pin_edge_blocks
  set breaks {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ni $pin_edge_blocks} {
      continue
    }
    set rows [dict create]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[[$box getTechLayer] getName] ne "M6"} {
            continue
          }
          dict lappend rows "[$mterm getName] [$box yMin] [$box yMax]" [list [$box xMin] [$box xMax]]
        }
      }
    }
    lassign [$inst getLocation] origin_x origin_y
    set width [$master getWidth]
    dict for {row spans} $rows {
      set ends [dict create]
      foreach span $spans {
        dict set ends [lindex $span 1] 1
      }
      foreach span $spans {
        set x [lindex $span 0]
        if {![dict exists $ends $x]} {
          continue
        }
        switch [$inst getOrient] {
          R0 - MX   { lappend breaks [expr {$origin_x + $x}] }
          MY - R180 { lappend breaks [expr {$origin_x + $width - $x}] }
          default   { error "pdn_m7: [$inst getName] stands in [$inst getOrient]" }
        }
      }
    }
  }
  return [lsort -unique -integer $breaks]
}

# The offset of the first M7 strap's centre from the core's west edge, for
# add_pdn_stripe with a pair of straps (width, spacing) every pitch: every
# break in the middle of one of the two gaps between straps, the one of the
# two offsets nearest stock_offset, on the 1 nm grid. Breaks in dbu, dbu
# the database units a um, the rest in um. Returns stock_offset when there
# is no break; stops when the breaks do not all share one place in the
# pitch. Plain Tcl, so that its test runs in tclsh.
proc m7_strap_offset {breaks dbu core_x0 pitch width spacing stock_offset} {
  if {[llength $breaks] == 0} {
    return $stock_offset
  }
  set pitch_dbu [expr {round($pitch * $dbu)}]
  set x0_dbu    [expr {round($core_x0 * $dbu)}]
  set phases {}
  foreach x $breaks {
    lappend phases [expr {($x - $x0_dbu) % $pitch_dbu}]
  }
  set phases [lsort -unique -integer $phases]
  if {[llength $phases] != 1} {
    error "pdn_m7: the lanes' pin breaks stand at [llength $phases] places in the M7 pitch ([join $phases {, }] dbu); no offset keeps every strap off them"
  }
  set phase [expr {[lindex $phases 0] / double($dbu)}]
  # From the first strap's centre: the gap after the first strap is centred
  # at width / 2 + spacing / 2, the gap after the second at the pitch less
  # width / 2 less half of that gap.
  set gap_a [expr {$width / 2.0 + $spacing / 2.0}]
  set gap_b [expr {$pitch - $width / 2.0 - ($pitch - 2.0 * $width - $spacing) / 2.0}]
  set best ""
  foreach gap [list $gap_a $gap_b] {
    set offset [expr {fmod($phase - $gap + 2.0 * $pitch, $pitch)}]
    set offset [expr {round($offset * 1000.0) / 1000.0}]
    set distance [expr {abs($offset - $stock_offset)}]
    set distance [expr {min($distance, $pitch - $distance)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $offset $distance]
    }
  }
  return [lindex $best 0]
}

# After pdngen: no M7 supply strap lies across a break. Prints the count of
# straps and of M6 to M7 vias over the lanes narrower than the straps (at a
# pin's outer end a strap may stand partly off the pin); with stop 1 stops
# when a strap lies across a break. Returns the count of straps across a
# break.
proc check_m7_breaks {breaks {stop 1}} {
  set block [ord::get_db_block]
  set lanes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::pin_edge_blocks} {
      lappend lanes [$inst getBBox]
    }
  }
  set straps 0
  set across 0
  set narrow 0
  set strap_width 0
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} {
          continue
        }
        incr straps
        set strap_width [expr {max($strap_width, [$box getDX])}]
        foreach x $breaks {
          if {[$box xMin] < $x && $x < [$box xMax]} {
            incr across
            break
          }
        }
      }
    }
  }
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          continue
        }
        set via [$box getTechVia]
        if {$via == "NULL"} {
          set via [$box getBlockVia]
        }
        if {[[$via getBottomLayer] getName] ne "M6" || [$box getDX] >= $strap_width} {
          continue
        }
        foreach lane $lanes {
          if {[$box xMin] >= [$lane xMin] && [$box xMax] <= [$lane xMax] &&
              [$box yMin] >= [$lane yMin] && [$box yMax] <= [$lane yMax]} {
            incr narrow
            break
          }
        }
      }
    }
  }
  puts "FLOW M7 straps: $straps, $across across a break of the lanes' M6 pins; $narrow M6-M7 vias over the lanes narrower than the straps"
  if {$across > 0 && $stop} {
    error "pdn_m7: $across M7 supply straps lie across a break of the lanes' M6 pin shapes"
  }
  return $across
}
