# ============================================================================
# ir_loads.tcl : the lane's load pieces, read and laid on its M6 pin shapes
# ============================================================================
# Sourced by ir.tcl for the top's run; plain Tcl, so that its test runs in
# tclsh (tests/test_ir_loads.py).
#
# The lane's own run (ir.tcl at hpf_lane) writes loads.csv: the share of the
# lane's current at each piece of its M6 supply straps, the pieces about
# one M7 strap pitch (10.8 um) long. The top reads the lane's pins from the
# lane's abstract, whose M6 supply straps lef_pieces.tcl writes as shapes
# of 1.8 um. A load piece therefore spans several pin shapes, and the first
# and last of them only in part.
#
# ir_loads::read PATH reads loads.csv and returns its rows as lists
# {net x0 y0 x1 y1 region share}, in um. It fails on a missing header, an
# unparsed line, and a rail whose shares do not add up to 1.
#
# ir_loads::on_pins LOADS BOXES DBU MASTER lays the load pieces on the pin
# shapes BOXES, lists {net x0 y0 x1 y1} in database units. Each load piece
# gives each pin shape of its rail and its y span the part of its share that
# their overlap is of its length: the current is taken as even along a load
# piece. It returns one list {net x0 y0 x1 y1 region share} a pin shape, in
# database units, by rail (VDD, VSS), then y, then x. The region is that of
# the load piece with the longest overlap. It fails when a load piece lies
# on no pin shape of its rail, when a part of it lies off them, and when a
# pin shape is not covered exactly once by the load pieces: the loads are
# then of another layout.

namespace eval ir_loads {}

proc ir_loads::read {path} {
  if {![file exists $path]} {
    error "ir: missing file $path"
  }
  set stream [open $path r]
  set text [::read $stream]
  close $stream
  set loads {}
  set header_seen 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(#.*)?$} $line]} {
      continue
    }
    if {!$header_seen} {
      if {$line != "net,x0,y0,x1,y1,region,share"} {
        error "ir: $path does not start with the loads header"
      }
      set header_seen 1
      continue
    }
    set fields [split $line ,]
    if {[llength $fields] != 7 || [lindex $fields 0] ni {VDD VSS} || [lindex $fields 5] ni {south band north}} {
      error "ir: unparsed line in $path: '$line'"
    }
    foreach value [concat [lrange $fields 1 4] [list [lindex $fields 6]]] {
      if {![string is double -strict $value]} {
        error "ir: unparsed line in $path: '$line'"
      }
    }
    lappend loads $fields
  }
  foreach net_name {VDD VSS} {
    set sum 0.0
    foreach load $loads {
      if {[lindex $load 0] == $net_name} {
        set sum [expr {$sum + [lindex $load 6]}]
      }
    }
    if {abs($sum - 1.0) > 1e-4} {
      error "ir: the $net_name shares of $path add up to $sum, not 1"
    }
  }
  return $loads
}

proc ir_loads::on_pins {loads boxes dbu master} {
  set result {}
  foreach net_name {VDD VSS} {
    # Pin shapes of the rail by their y span, each row sorted by x
    set rows [dict create]
    foreach box $boxes {
      lassign $box net x0 y0 x1 y1
      if {$net != $net_name} { continue }
      dict lappend rows "$y0 $y1" [list $x0 $x1]
    }
    dict for {span row} $rows {
      dict set rows $span [lsort -integer -index 0 $row]
    }
    # Share and covered length of each pin shape, and the region of its
    # longest overlap
    set share [dict create]
    set covered [dict create]
    set region [dict create]
    set longest [dict create]
    foreach load $loads {
      lassign $load net x0 y0 x1 y1 load_region load_share
      if {$net != $net_name} { continue }
      set a [expr {round($x0 * $dbu)}]
      set b [expr {round($y0 * $dbu)}]
      set c [expr {round($x1 * $dbu)}]
      set d [expr {round($y1 * $dbu)}]
      if {$c <= $a} {
        error "ir: load piece $net ($x0, $y0) - ($x1, $y1) has no length"
      }
      set on_pins 0
      if {[dict exists $rows "$b $d"]} {
        foreach pin [dict get $rows "$b $d"] {
          lassign $pin px0 px1
          set overlap [expr {min($c, $px1) - max($a, $px0)}]
          if {$overlap <= 0} { continue }
          set key [list $px0 $b $px1 $d]
          dict incr covered $key $overlap
          set part [expr {$load_share * $overlap / double($c - $a)}]
          if {[dict exists $share $key]} {
            set part [expr {[dict get $share $key] + $part}]
          }
          dict set share $key $part
          if {![dict exists $longest $key] || $overlap > [dict get $longest $key]} {
            dict set longest $key $overlap
            dict set region $key $load_region
          }
          incr on_pins $overlap
        }
      }
      if {$on_pins == 0} {
        error "ir: load piece $net ($x0, $y0) - ($x1, $y1) lies on no M6 pin of $master; the lane's loads are of another layout"
      }
      if {$on_pins != $c - $a} {
        error [format "ir: load piece %s (%s, %s) - (%s, %s) lies %.4f um off the M6 pins of %s; the lane's loads are of another layout" \
                 $net $x0 $y0 $x1 $y1 [expr {($c - $a - $on_pins) / double($dbu)}] $master]
      }
    }
    # Each pin shape covered once, over its whole length
    foreach span [lsort -command ir_loads::compare_spans [dict keys $rows]] {
      lassign $span b d
      foreach pin [dict get $rows $span] {
        lassign $pin px0 px1
        set key [list $px0 $b $px1 $d]
        set length [expr {$px1 - $px0}]
        set got [expr {[dict exists $covered $key] ? [dict get $covered $key] : 0}]
        if {$got != $length} {
          error [format "ir: the %s load pieces cover %.4f um of the %.4f um M6 pin of %s at (%.4f, %.4f); the lane's loads are of another layout" \
                   $net_name [expr {$got / double($dbu)}] [expr {$length / double($dbu)}] $master \
                   [expr {$px0 / double($dbu)}] [expr {$b / double($dbu)}]]
        }
        lappend result [list $net_name {*}$key [dict get $region $key] [dict get $share $key]]
      }
    }
  }
  return $result
}

proc ir_loads::compare_spans {one two} {
  return [expr {[lindex $one 0] < [lindex $two 0] ? -1 : ([lindex $one 0] > [lindex $two 0] ? 1 : 0)}]
}
