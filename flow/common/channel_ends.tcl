# ============================================================================
# channel_ends.tcl : placement blockages at the east ends of the channels
# between stacked hard macros (the top's lanes)
# ============================================================================
# The top's command engine, lane 2's configuration stage, the merge unit
# and the cand_ ports all stand in the east band beside the middle of the
# lane column, which is the east end of the 8 um channel between lanes 1
# and 2. On run top-16's placement the global placer put the overflow of
# that logic into the channel's east end (163 top-level cells and 34 of
# the merge unit within 22.6 um of the lanes' east edge, a cell area of
# 87 to 90% in the band beside it), so that their nets to the registers in
# the band, and the merge unit's inputs from the lanes' cand_ pins, all
# cross the 8 um wide end of the channel. That cut carries about 300 nets
# at the global route, against about 370 horizontal tracks after the 0.25
# adjustment; the clock-side trial's check ended with 5 congested regions
# there (record "Congestion at lane 1's north-east corner and lane 3's
# seg_data paths", section 2). With a 40 um blockage on that channel's end
# one run of placement, stitch and clock stage ended its check's route
# with no congested region, but the nets across the mouth fell only from
# 291 to 279 and the stage's setup was worse (same record, section 5).
#
# channel_ends::boxes gives, for each chosen channel between two lanes
# stacked in one column, the box {x0 y0 x1 y1} in um that spans the channel
# from the lanes' common east edge west by a length; channel_ends::block
# puts a hard placement blockage on each box of the placed lanes, so that
# the global placer and the legalizer keep cells out of it, and reports
# the boxes. The level sets:
#   channel_end_master   master of the stacked macros (hpf_lane)
#   channel_end_um       length of each box from the east edge, in um
#   channel_end_channels channel indices: channel i lies between the i-th
#                        and (i+1)-th macro from the bottom
namespace eval channel_ends {}

# Database-free. lanes: {name x0 y0 x1 y1} in um, in any order. Returns one
# box {x0 y0 x1 y1} per index in channels, in that order. Errors on a
# length that is not positive or not less than the lanes' width, on lanes
# that do not share their east edge or that touch or overlap (no channel),
# and on an index with no channel.
proc channel_ends::boxes {lanes length channels} {
  if {![string is double -strict $length] || $length <= 0.0} {
    error "channel_ends: length $length um is not a positive number"
  }
  if {[llength $lanes] < 2} {
    error "channel_ends: [llength $lanes] lanes, no channel"
  }
  set sorted [lsort -real -index 2 $lanes]
  set east [lindex $sorted 0 3]
  foreach lane $sorted {
    lassign $lane name x0 y0 x1 y1
    if {abs($x1 - $east) > 0.001} {
      error "channel_ends: $name ends at x $x1 um, not at the column's east edge $east um"
    }
    if {$length >= $x1 - $x0} {
      error "channel_ends: length $length um is not less than $name's width [expr {$x1 - $x0}] um"
    }
  }
  set boxes {}
  foreach index $channels {
    if {![string is integer -strict $index] || $index < 0 || $index + 1 >= [llength $sorted]} {
      error "channel_ends: no channel $index between [llength $sorted] lanes"
    }
    set below [lindex $sorted $index]
    set above [lindex $sorted [expr {$index + 1}]]
    set y0 [lindex $below 4]
    set y1 [lindex $above 2]
    if {$y1 <= $y0} {
      error "channel_ends: [lindex $below 0] and [lindex $above 0] leave no channel ($y0 to $y1 um)"
    }
    lappend boxes [list [expr {$east - $length}] $y0 $east $y1]
  }
  return $boxes
}

# Database part: the placed macros of a master, a hard placement blockage
# on each box, and the boxes written to a report. The blockages are taken
# out again by channel_ends::unblock before the stage's placement check:
# the tap cells that the floorplan put in the channel stand inside them,
# and the check counts a fixed cell on a blocked row as not placed in a
# row (DPL-0004 on 23 taps in the first run, which stopped the stage). The
# placers have kept cells out by then; a later stage's legalizer may move
# cells into the box again.
namespace eval channel_ends { variable made {} }
proc channel_ends::block {master length channels report_file} {
  variable made
  set block [ord::get_db_block]
  set lanes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    if {![$inst isPlaced]} {
      error "channel_ends: [$inst getName] is not placed"
    }
    set box [$inst getBBox]
    lappend lanes [list [$inst getName] \
      [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  }
  set report [open $report_file w]
  puts $report "Placement blockages at the channels' east ends: $master, $length um, channels $channels"
  foreach index $channels box [boxes $lanes $length $channels] {
    lassign $box x0 y0 x1 y1
    lappend made [odb::dbBlockage_create $block [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
      [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
    puts $report [format "channel %d: x %.3f to %.3f um, y %.3f to %.3f um" $index $x0 $x1 $y0 $y1]
  }
  close $report
}

# Cells whose centre lies in each box after placement, to the report: the
# count shows whether the placers kept the box free.
proc channel_ends::count {report_file label} {
  variable made
  set block [ord::get_db_block]
  set report [open $report_file a]
  foreach blockage $made {
    set box [$blockage getBBox]
    set inside 0
    set kept 0
    foreach inst [$block getInsts] {
      if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
        continue
      }
      set ibox [$inst getBBox]
      set cx [expr {([$ibox xMin] + [$ibox xMax]) / 2}]
      set cy [expr {([$ibox yMin] + [$ibox yMax]) / 2}]
      if {$cx > [$box xMin] && $cx < [$box xMax] && $cy > [$box yMin] && $cy < [$box yMax]} {
        if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
          incr kept
        } else {
          incr inside
        }
      }
    }
    puts $report [format "%s: blockage x %.3f to %.3f um, y %.3f to %.3f um: %d movable cells, %d fixed cells (taps) inside" \
      $label [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] \
      [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]] $inside $kept]
  }
  close $report
}

# The blockages that channel_ends::block made, taken out of the database.
proc channel_ends::unblock {report_file} {
  variable made
  set count [llength $made]
  foreach blockage $made {
    odb::dbBlockage_destroy $blockage
  }
  set made {}
  set report [open $report_file a]
  puts $report "$count blockages taken out before the placement check"
  close $report
}
