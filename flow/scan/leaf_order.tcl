# ============================================================================
# leaf_order.tcl : a level's own scan segments ordered by leaf clock buffer
# ============================================================================
# Sourced by clock.tcl, which calls leaf_order::run after the tree is built
# and balanced and before the stage's setup and hold repair, when the
# level's backend.tcl sets scan_leaf_order 1; and by leaf_order_figures.tcl,
# which measures the chains of a saved database with the same walk.
#
# Why: stitch.tcl orders the flops by bands of rows on the placed database,
# before there is a clock tree. Flops 1 to 7 um apart then take their clocks
# from different branches of the tree, and the hold timing of such a link
# carries the derates of both clock paths below the point where they part,
# which the clock reconvergence credit does not take back. On run top-15's
# final database every one of the top's 2,437 hold cells on scan links sat
# on a link between two leaves, none on a link within one leaf (study "Hold
# buffers of the top: where they go and what would cut them", section 3).
#
# What: each of the level's own segments keeps its flops, its first flop
# (the one that the last block's scan_out or the scan_in port drives) and
# its last flop (the one that drives the scan_out port or the lockup
# latch). The flops between are put in the order of a walk of the clock
# tree (below), so that the flops of one leaf follow each other and the
# walk passes from a leaf to the leaves nearest it in the tree. Only SI pins
# are moved: each SI pin whose flop has a new predecessor goes onto the
# net of that predecessor's QN, and the buffers that the stitch's repair put
# on the old link are removed once they drive nothing. The chains' lengths,
# polarities (every SDFH inverts, and a segment keeps its number of flops),
# clock domains and shift phases are those of the stitch.
#
# The walk. A flop's leaf is the driver of its clock pin's net. The tree
# above a leaf is found by following each driver's clock input back:
# buffers and inverters on A, clock gates on CLK, clock muxes on A1 (the
# functional clock), up to a port net or another cell; the roots of all
# clocks hang from one common root. On the part of the tree that reaches
# the segment's flops, the walk starts at the first flop's leaf, climbs
# from it to the node where the first and the last flop's clock paths
# part, visiting on the way every branch that hangs off the climb; then
# visits the branches of that node between the two sides and every branch
# above it; and comes down to the last flop's leaf, visiting the branches
# that hang off the descent before it goes lower. A branch is visited depth
# first. Among branches visited at one node the nearest comes next, by the
# centroid of its flops from the last flop placed, and within a leaf the
# flops follow nearest first. Two consecutive flops are thus on one leaf
# wherever the segment's flops allow it: a segment with L leaves has L - 1
# links between leaves, one more when its first and last flop share a leaf
# that other leaves separate.
#
# Outputs: the chain descriptions in the line format of the stitch's
# scan_chains.txt, for the order that the stage leaves, and the stitch's
# own order as found on the database before the step; clock.tcl moves them
# into place after it saves clock.odb (leaf_order::publish). A report of
# links between leaves and link lengths, before and after, by segment.
namespace eval leaf_order {
  # Order of the flops of each segment (lists of instances), by chain
  variable segments
  # The level's lockup latch names (scan_lockup_pattern as a glob), or ""
  variable lockup_glob ""
}

proc leaf_order::is_buffer {master_name} {
  return [expr {[string match BUF* $master_name] || [string match HB* $master_name]}]
}

proc leaf_order::inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The location of a pin, from its instance's pin shapes
proc leaf_order::pin_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    lassign [inst_centre [$iterm getInst]] x y
  }
  return [list $x $y]
}

# ----------------------------------------------------------------------------
# Segments
# ----------------------------------------------------------------------------
# The chain element that a chain net reaches through buffers: a scan flop's
# SI pin or a scan_out port (or a lockup latch's D pin in the lane). Other
# loads are the functional fan-out. Exactly one element is expected, and
# none behind an inverter (polarity would change).
proc leaf_order::next_element {net what} {
  variable lockup_glob
  set found {}
  set queue [list [list $net 0]]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[\d+\]$} [$bterm getName]]} {
        lappend found [list port $bterm $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[is_buffer $master_name] && $pin eq "A"} {
        set out [[$inst findITerm Y] getNet]
        if {$out != "NULL"} {
          lappend queue [list $out $inverted]
        }
      } elseif {[string match INV* $master_name] && $pin eq "A"} {
        set out [[$inst findITerm Y] getNet]
        if {$out != "NULL"} {
          lappend queue [list $out [expr {!$inverted}]]
        }
      } elseif {[string match SDF* $master_name] && $pin eq "SI"} {
        lappend found [list flop $iterm $inverted]
      } elseif {$lockup_glob ne "" && [string match $lockup_glob [$inst getName]] && $pin eq "D"} {
        lappend found [list lockup $iterm $inverted]
      }
    }
  }
  if {[llength $found] != 1} {
    error "leaf_order: $what reaches [llength $found] chain elements, not one"
  }
  if {[lindex $found 0 2]} {
    error "leaf_order: $what reaches its next chain element through an inverter"
  }
  return [lrange [lindex $found 0] 0 1]
}

# The buffers between a net and a pin that it reaches through buffers only
proc leaf_order::link_buffers {from_net iterm} {
  set buffers {}
  set net [$iterm getNet]
  while {$net != $from_net} {
    set driver [$net getFirstDriverInst]
    if {$driver == "NULL" || ![is_buffer [[$driver getMaster] getName]]} {
      error "leaf_order: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not reached through buffers"
    }
    lappend buffers $driver
    set net [[$driver findITerm A] getNet]
  }
  return $buffers
}

# Each own segment of the level, walked on the database: a list by chain of
# {start_net flops end}, where start_net is the net that enters the
# segment (the last block's scan_out net, or the scan_in port's net), flops
# the segment's flops in order and end the element after the last flop.
proc leaf_order::walk_segments {chains blocks} {
  set block [ord::get_db_block]
  set result {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    if {[llength $blocks]} {
      set last [$block findInst [lindex $blocks end]]
      if {$last == "NULL"} {
        error "leaf_order: no block [lindex $blocks end]"
      }
      set start [[$last findITerm scan_out\[$chain\]] getNet]
    } else {
      set start [[$block findBTerm scan_in\[$chain\]] getNet]
    }
    if {$start == "NULL"} {
      error "leaf_order: chain $chain has no net into its segment"
    }
    set flops {}
    set net $start
    set what "the net into segment $chain"
    while {1} {
      lassign [next_element $net $what] kind object
      if {$kind ne "flop"} {
        break
      }
      set inst [$object getInst]
      lappend flops $inst
      set net [[$inst findITerm QN] getNet]
      if {$net == "NULL"} {
        error "leaf_order: scan flop [$inst getName] has no QN net"
      }
      set what "[$inst getName]/QN"
    }
    if {[llength $flops] < 2} {
      error "leaf_order: segment $chain has [llength $flops] flops"
    }
    lappend result [list $start $flops [list $kind $object]]
  }
  return $result
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The leaf of a flop: the driver of its clock pin's net, or the net's name
# when a port drives it
proc leaf_order::leaf_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net == "NULL"} {
    error "leaf_order: [$inst getName] has no clock net"
  }
  set driver [$net getFirstDriverInst]
  if {$driver == "NULL"} {
    return "net:[$net getName]"
  }
  return [$driver getName]
}

# The tree nodes above a flop's clock pin, root first, ending with the
# leaf. Each net's path is kept, since many flops share their upper tree.
proc leaf_order::clock_path {inst} {
  variable paths
  set net [[$inst findITerm CLK] getNet]
  # Drivers found above the pin, nearest first, and the nets they drive
  set nodes {}
  set nets {}
  set above {}
  while {1} {
    if {[info exists paths([$net getId])]} {
      set above $paths([$net getId])
      break
    }
    lappend nets $net
    set driver [$net getFirstDriverInst]
    if {$driver == "NULL"} {
      lappend nodes "net:[$net getName]"
      break
    }
    lappend nodes [$driver getName]
    set master_name [[$driver getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master_name]} {
      set input A
    } elseif {[string match ICG* $master_name]} {
      set input CLK
    } elseif {[string match AO22* $master_name]} {
      set input A1
    } else {
      break
    }
    set next [[$driver findITerm $input] getNet]
    if {$next == "NULL"} {
      break
    }
    set net $next
  }
  set full [concat $above [lreverse $nodes]]
  # The net found j-th from the pin has every node but the j below it
  set j 0
  foreach found $nets {
    set paths([$found getId]) [lrange $full 0 end-$j]
    incr j
  }
  return $full
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------
proc leaf_order::distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The order of one segment's flops, first and last kept. The tree of the
# segment is a trie of clock paths under a common root "", with each leaf's
# flops under a node "=LEAF" below the leaf's own node.
proc leaf_order::order_segment {flops} {
  variable children
  variable members
  variable centre
  variable place
  variable here
  variable emitted
  array unset children
  array unset members
  array unset centre
  array unset place
  set first [lindex $flops 0]
  set last  [lindex $flops end]
  set parent_of [dict create]
  set flop_node [dict create]
  foreach inst $flops {
    set place($inst) [inst_centre $inst]
    set path [concat [list ""] [clock_path $inst] [list "=[leaf_of $inst]"]]
    for {set i 1} {$i < [llength $path]} {incr i} {
      set node [lindex $path $i]
      set up [lindex $path [expr {$i - 1}]]
      if {![dict exists $parent_of $node]} {
        dict set parent_of $node $up
        lappend children($up) $node
      } elseif {[dict get $parent_of $node] ne $up} {
        error "leaf_order: tree node $node under both [dict get $parent_of $node] and $up"
      }
    }
    set leaf [lindex $path end]
    dict set flop_node $inst $leaf
    if {$inst ne $first && $inst ne $last} {
      lappend members($leaf) $inst
    }
  }
  # Centroids of every node's flops
  foreach inst $flops {
    set node [dict get $flop_node $inst]
    lassign $place($inst) x y
    while {1} {
      if {![info exists centre($node)]} {
        set centre($node) {0 0 0}
      }
      lassign $centre($node) sx sy count
      set centre($node) [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$count + 1}]]
      if {$node eq ""} {
        break
      }
      set node [dict get $parent_of $node]
    }
  }
  foreach node [array names centre] {
    lassign $centre($node) sx sy count
    set centre($node) [list [expr {$sx / $count}] [expr {$sy / $count}]]
  }
  # Paths of the first and the last flop's leaves, root first
  set start_leaf [dict get $flop_node $first]
  set end_leaf   [dict get $flop_node $last]
  foreach {name leaf} [list start_path $start_leaf end_path $end_leaf] {
    set path [list $leaf]
    while {[lindex $path 0] ne ""} {
      set path [concat [list [dict get $parent_of [lindex $path 0]]] $path]
    }
    set $name $path
  }
  set split 0
  while {$split + 1 < [llength $start_path] && $split + 1 < [llength $end_path] &&
         [lindex $start_path [expr {$split + 1}]] eq [lindex $end_path [expr {$split + 1}]]} {
    incr split
  }
  # split: index of the deepest node common to both paths
  set emitted [list $first]
  set here $place($first)
  if {$start_leaf eq $end_leaf} {
    # Both ends on one leaf: that leaf first, then every other branch from
    # the leaf up to the root, then the last flop.
    visit $start_leaf
    for {set i [expr {[llength $start_path] - 2}]} {$i >= 0} {incr i -1} {
      visit_branches [lindex $start_path $i] [list [lindex $start_path [expr {$i + 1}]]]
    }
  } else {
    # Up from the first flop's leaf to the node where the paths part
    visit $start_leaf
    for {set i [expr {[llength $start_path] - 2}]} {$i > $split} {incr i -1} {
      visit_branches [lindex $start_path $i] [list [lindex $start_path [expr {$i + 1}]]]
    }
    # The node's other branches, then every branch above it
    set start_side [lindex $start_path [expr {$split + 1}]]
    set end_side   [lindex $end_path [expr {$split + 1}]]
    visit_branches [lindex $start_path $split] [list $start_side $end_side]
    for {set i [expr {$split - 1}]} {$i >= 0} {incr i -1} {
      visit_branches [lindex $start_path $i] [list [lindex $start_path [expr {$i + 1}]]]
    }
    # Down to the last flop's leaf
    for {set i [expr {$split + 1}]} {$i < [llength $end_path] - 1} {incr i} {
      visit_branches [lindex $end_path $i] [list [lindex $end_path [expr {$i + 1}]]]
    }
    visit $end_leaf
  }
  lappend emitted $last
  if {[llength $emitted] != [llength $flops] || [lsort -unique $emitted] ne [lsort -unique $flops]} {
    error "leaf_order: the walk placed [llength $emitted] of [llength $flops] flops"
  }
  return $emitted
}

# The branches of a node other than those named, nearest first
proc leaf_order::visit_branches {node skip} {
  variable children
  variable centre
  variable here
  set left {}
  foreach child [expr {[info exists children($node)] ? $children($node) : {}}] {
    if {$child ni $skip} {
      lappend left $child
    }
  }
  while {[llength $left]} {
    set best ""
    set best_distance 0
    foreach child $left {
      set d [distance $here $centre($child)]
      if {$best eq "" || $d < $best_distance || ($d == $best_distance && [string compare $child $best] < 0)} {
        set best $child
        set best_distance $d
      }
    }
    set left [lsearch -all -inline -not -exact $left $best]
    visit $best
  }
}

# A branch depth first; a leaf's flops nearest first
proc leaf_order::visit {node} {
  variable members
  variable place
  variable here
  variable emitted
  if {[string index $node 0] ne "="} {
    visit_branches $node {}
    return
  }
  set left [expr {[info exists members($node)] ? $members($node) : {}}]
  while {[llength $left]} {
    set best ""
    set best_distance 0
    foreach inst $left {
      set d [distance $here $place($inst)]
      if {$best eq "" || $d < $best_distance} {
        set best $inst
        set best_distance $d
      }
    }
    set left [lsearch -all -inline -not -exact $left $best]
    lappend emitted $best
    set here $place($best)
  }
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
# For one segment as walked: links, links between leaves, leaves, the
# links' Manhattan length from the driving QN pin to the SI pin in um,
# and the cells named as the resizer names hold buffers (hold<N>) on the
# links.
proc leaf_order::segment_figures {start_net flops} {
  set links 0
  set cross 0
  set length 0
  set hold_cells 0
  set leaves [dict create]
  set previous ""
  foreach inst $flops {
    dict set leaves [leaf_of $inst] 1
    if {$previous ne ""} {
      incr links
      if {[leaf_of $previous] ne [leaf_of $inst]} {
        incr cross
      }
      set from [[$previous findITerm QN] getNet]
      set si [$inst findITerm SI]
      set length [expr {$length + [distance [pin_xy [$previous findITerm QN]] [pin_xy $si]]}]
      foreach buffer [link_buffers $from $si] {
        if {[regexp {^hold\d+$} [$buffer getName]]} {
          incr hold_cells
        }
      }
    }
    set previous $inst
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list $links $cross [dict size $leaves] [expr {double($length) / $dbu}] $hold_cells]
}

# Half-perimeter of the nets that hold the segments' SI pins, in um
proc leaf_order::si_net_hpwl {segments} {
  set nets [dict create]
  foreach segment $segments {
    foreach inst [lindex $segment 1] {
      set net [[$inst findITerm SI] getNet]
      dict set nets [$net getId] $net
    }
  }
  set total 0
  dict for {id net} $nets {
    set x0 ""
    foreach iterm [$net getITerms] {
      lassign [pin_xy $iterm] x y
      if {$x0 eq ""} {
        lassign [list $x $y $x $y] x0 y0 x1 y1
      }
      set x0 [expr {min($x0, $x)}]
      set y0 [expr {min($y0, $y)}]
      set x1 [expr {max($x1, $x)}]
      set y1 [expr {max($y1, $y)}]
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$x0 eq ""} {
          lassign [list $x $y $x $y] x0 y0 x1 y1
        }
        set x0 [expr {min($x0, $x)}]
        set y0 [expr {min($y0, $y)}]
        set x1 [expr {max($x1, $x)}]
        set y1 [expr {max($y1, $y)}]
      }
    }
    if {$x0 ne ""} {
      set total [expr {$total + ($x1 - $x0) + ($y1 - $y0)}]
    }
  }
  return [list [dict size $nets] [expr {double($total) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

# Report lines for a set of walked segments, under a heading
proc leaf_order::report_figures {channel heading segments} {
  puts $channel $heading
  puts $channel [format "%-8s %6s %6s %7s %7s %11s %6s" segment flops leaves links between "length um" hold]
  set totals {0 0 0 0 0.0 0}
  set chain 0
  foreach segment $segments {
    lassign $segment start flops
    lassign [segment_figures $start $flops] links cross leaves length hold_cells
    puts $channel [format "%-8d %6d %6d %7d %7d %11.1f %6d" $chain [llength $flops] $leaves $links $cross $length $hold_cells]
    lassign $totals t_flops t_leaves t_links t_cross t_length t_hold
    set totals [list [expr {$t_flops + [llength $flops]}] [expr {$t_leaves + $leaves}] \
      [expr {$t_links + $links}] [expr {$t_cross + $cross}] [expr {$t_length + $length}] [expr {$t_hold + $hold_cells}]]
    incr chain
  }
  lassign $totals t_flops t_leaves t_links t_cross t_length t_hold
  puts $channel [format "%-8s %6d %6d %7d %7d %11.1f %6d" all $t_flops $t_leaves $t_links $t_cross $t_length $t_hold]
  lassign [si_net_hpwl $segments] nets hpwl
  puts $channel [format "nets holding the segments' SI pins: %d, half-perimeter %.1f um" $nets $hpwl]
  return [list $t_links $t_cross $t_length $hpwl]
}

# ----------------------------------------------------------------------------
# Descriptions
# ----------------------------------------------------------------------------
# The length and polarity of each block chain, from the block's description
proc leaf_order::block_chains {file} {
  if {![file exists $file]} {
    error "leaf_order: missing chain descriptions $file"
  }
  set lengths [dict create]
  set channel [open $file r]
  while {[gets $channel line] >= 0} {
    if {[regexp {^chain (\d+) in \S+ out \S+ length (\d+) inverted ([01])} $line -> chain length inverted]} {
      dict set lengths $chain [list $length $inverted]
    }
  }
  close $channel
  return $lengths
}

# Chain descriptions of the walked segments, in the stitch's line format
proc leaf_order::write_description {file note design blocks block_file lockup_pattern segments} {
  set lengths [expr {[llength $blocks] ? [block_chains $block_file] : [dict create]}]
  set channel [open $file w]
  puts $channel "# Scan chains of $design, $note"
  puts $channel "# chain K in PORT out PORT length N inverted 0|1 : N scan elements from PORT in to PORT out;"
  puts $channel "#   inverted 1 when the value shifted in leaves scan_out inverted (every SDFH inverts through QN)."
  puts $channel "# block INSTANCE chain K length N inverted 0|1 : a hardened block's chain K, as its own description gives it."
  puts $channel "# cell POSITION INSTANCE MASTER : one scan flop, POSITION counted from the chain's input."
  puts $channel "# lockup INSTANCE : the lockup latch after the last element, transparent while its clock is low."
  puts $channel "design $design"
  set chain 0
  foreach segment $segments {
    lassign $segment start flops end
    set length [llength $flops]
    set inverted [expr {[llength $flops] % 2}]
    set block_lines {}
    foreach block_inst $blocks {
      if {![dict exists $lengths $chain]} {
        error "leaf_order: $block_file has no chain $chain"
      }
      lassign [dict get $lengths $chain] block_length block_inverted
      incr length $block_length
      set inverted [expr {$inverted ^ $block_inverted}]
      lappend block_lines "block $block_inst chain $chain length $block_length inverted $block_inverted"
    }
    puts $channel "chain $chain in scan_in\[$chain\] out scan_out\[$chain\] length $length inverted $inverted"
    foreach line $block_lines {
      puts $channel $line
    }
    set position 0
    foreach inst $flops {
      puts $channel "cell $position [$inst getName] [[$inst getMaster] getName]"
      incr position
    }
    if {$lockup_pattern ne ""} {
      puts $channel "lockup [format $lockup_pattern $chain]"
    }
    puts $channel "end $chain"
    incr chain
  }
  close $channel
}

# ----------------------------------------------------------------------------
# Step
# ----------------------------------------------------------------------------
# Reorders every own segment, rewires its SI pins, checks the new chains by
# a second walk and writes the descriptions beside their final names
# (.pending); publish moves them into place once the stage has saved its
# database.
proc leaf_order::run {design chains blocks block_file lockup_pattern build_dir report_file} {
  variable segments
  variable pending
  variable lockup_glob
  set lockup_glob [expr {$lockup_pattern eq "" ? "" : [string map {%d *} $lockup_pattern]}]
  set start_time [clock milliseconds]
  set before [walk_segments $chains $blocks]
  set channel [open $report_file w]
  puts $channel "Scan segments ordered by leaf clock buffer (flow/scan/leaf_order.tcl), on the balanced tree"
  set old [report_figures $channel "Before (the stitch's order)" $before]
  set removed 0
  set moved 0
  set orders {}
  foreach segment $before {
    lassign $segment start flops
    set order [order_segment $flops]
    lappend orders $order
    # Old predecessors, for the pins that keep theirs
    set previous_of [dict create]
    set previous ""
    foreach inst $flops {
      dict set previous_of $inst $previous
      set previous $inst
    }
    set stale {}
    set previous ""
    foreach inst $order {
      if {$previous ne "" && [dict get $previous_of $inst] ne $previous} {
        set si [$inst findITerm SI]
        set old_previous [dict get $previous_of $inst]
        set old_from [expr {$old_previous eq "" ? $start : [[$old_previous findITerm QN] getNet]}]
        set stale [concat $stale [link_buffers $old_from $si]]
        $si disconnect
        $si connect [[$previous findITerm QN] getNet]
        incr moved
      }
      set previous $inst
    }
    # Link buffers that now drive nothing, from the SI end up
    set again 1
    while {$again} {
      set again 0
      set kept {}
      foreach buffer $stale {
        set out [[$buffer findITerm Y] getNet]
        set loads 0
        if {$out != "NULL"} {
          foreach iterm [$out getITerms] {
            if {[$iterm isInputSignal]} {
              incr loads
            }
          }
          incr loads [$out getBTermCount]
        }
        if {$loads == 0} {
          odb::dbInst_destroy $buffer
          if {$out != "NULL"} {
            odb::dbNet_destroy $out
          }
          incr removed
          set again 1
        } else {
          lappend kept $buffer
        }
      }
      set stale $kept
    }
  }
  # The chains walked again must be the order placed
  set after [walk_segments $chains $blocks]
  set chain 0
  foreach segment $after order $orders {
    if {[lindex $segment 1] ne $order} {
      error "leaf_order: segment $chain walks otherwise than it was ordered"
    }
    incr chain
  }
  set new [report_figures $channel "After (ordered by leaf)" $after]
  lassign $old old_links old_cross old_length old_hpwl
  lassign $new new_links new_cross new_length new_hpwl
  set summary [format "SI pins moved %d, link buffers removed %d; links between leaves %d -> %d of %d; link length %.1f -> %.1f um; SI nets' half-perimeter %.1f -> %.1f um" \
    $moved $removed $old_cross $new_cross $new_links $old_length $new_length $old_hpwl $new_hpwl]
  puts $channel $summary
  close $channel
  set segments $after
  set pending {}
  write_description $build_dir/scan_chains.stitch.txt.pending \
    "the stitch's order as the clock stage found it on the stitched database (flow/scan/leaf_order.tcl)." \
    $design $blocks $block_file $lockup_pattern $before
  write_description $build_dir/scan_chains.txt.pending \
    "written by flow/scan/leaf_order.tcl in the clock stage: the segments ordered by leaf clock buffer; the stitch's order is in scan_chains.stitch.txt." \
    $design $blocks $block_file $lockup_pattern $after
  set pending [list $build_dir/scan_chains.stitch.txt $build_dir/scan_chains.txt]
  puts "FLOW scan leaf order: $summary ([expr {([clock milliseconds] - $start_time) / 1000.0}] s)"
}

# The descriptions into place, once the database that they describe is saved
proc leaf_order::publish {} {
  variable pending
  foreach file $pending {
    file rename -force $file.pending $file
    puts "FLOW wrote $file"
  }
  set pending {}
}
