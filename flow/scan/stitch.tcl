# ============================================================================
# stitch.tcl : scan chains stitched by placement, for either level
# ============================================================================
# Reads the placed database, orders the level's scan flops along a path of
# bands across the core, cuts that path into equal chains, and wires each
# flop's SI to the QN of the flop before it. The chain descriptions, the
# hand-off view of the chains, go to scan_chains.txt.
#
# The lane: scan_in[k] -> chain k -> lockup latch u_lockupk -> scan_out[k].
# The top:  scan_in[k] -> u_lane0 chain k -> ... -> u_lane3 chain k
#           -> the top's own segment k -> scan_out[k].
# At the top the joins between the ports and the blocks are in the RTL;
# this script checks them and puts each top segment between the last
# block's scan_out and the scan_out port.
#
# SDFH has QN only, so every scan flop inverts the shifted value. The
# lockup latch does not invert.
set level $::env(FLOW_LEVEL)
source flow/$level/setup.tcl
source flow/$level/backend.tcl
source flow/common/stage.tcl
stage_start stitch

open_stage_database $build_dir/place.odb
load_corners SS $extra_libs
read_flow_constraints $sdc_file
set_flow_rc
set_dont_use $dont_use_place
unset_case_analysis [get_ports $free_ports]
set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A net of the block by name, created when missing
proc block_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# The net of a port, created when missing
proc port_net {port_name} {
  set block [ord::get_db_block]
  set term [$block findBTerm $port_name]
  if {$term == "NULL"} {
    error "$::design has no port $port_name"
  }
  set net [$term getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block $port_name]
    $term connect $net
  }
  return $net
}

# Moves one instance pin onto a net
proc rewire {iterm net} {
  if {[$iterm getNet] != "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# A port buffer for an input port that had no loads when the ports were
# buffered: the port net then drives only this buffer, as every other input
# does, and the buffer drives the chain. Returns the buffered net.
proc buffer_input_port {port_name} {
  global port_buffer
  set block [ord::get_db_block]
  set port_net [port_net $port_name]
  set loads [$port_net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set buffer [[lindex $loads 0] getInst]
    return [[$buffer findITerm Y] getNet]
  }
  if {[llength $loads] != 0} {
    error "input port $port_name already has [llength $loads] loads"
  }
  regsub -all {[][]} $port_name _ stem
  set master [[ord::get_db] findMaster $port_buffer]
  set buffer [odb::dbInst_create $block $master scan_port_buffer_$stem]
  set out_net [odb::dbNet_create $block scan_port_net_$stem]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $out_net
  set box [[lindex [[$block findBTerm $port_name] getBPins] 0] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  return $out_net
}

# The input pin that decides an output port's value: the port's own
# driver, followed back through the buffers that the port buffering added.
proc output_port_source_pin {port_name} {
  set net [port_net $port_name]
  while {1} {
    set driver [$net getFirstDriverInst]
    if {$driver == "NULL"} {
      return ""
    }
    if {![string match BUF* [[$driver getMaster] getName]]} {
      return [list $driver $net]
    }
    set input [$driver findITerm A]
    set upstream [$input getNet]
    set upstream_driver [expr {$upstream == "NULL" ? "NULL" : [$upstream getFirstDriverInst]}]
    if {$upstream_driver == "NULL" || [string match TIE* [[$upstream_driver getMaster] getName]]} {
      return [list $driver $input]
    }
    set net $upstream
  }
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
# Every SDFH of the level is a chain element. The scan swap left the ring
# counter and the synchronizers' first stages as plain flops.
#
# A flop clocked from another shift phase than the segment's own is left
# out too: between phases a chain needs a lockup latch, and without one the
# later phase takes the earlier one's new value and a shift cycle is lost.
# Its clock net's driver, followed back through buffers, names its phase.
# With through_gates set, clock gates are followed back too, to the clock
# root (a clock mux or a port net).
proc clock_source_name {inst {through_gates 0}} {
  set net [[$inst findITerm CLK] getNet]
  while {$net != "NULL"} {
    set driver [$net getFirstDriverInst]
    if {$driver == "NULL"} {
      return [$net getName]
    }
    set master_name [[$driver getMaster] getName]
    if {[string match BUF* $master_name]} {
      set net [[$driver findITerm A] getNet]
    } elseif {$through_gates && [string match ICG* $master_name]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      return [$driver getName]
    }
  }
  return ""
}

# What drives an instance pin, followed back through buffers: "port NAME"
# for an input port, "INSTANCE/PIN" for a cell's or a block's output.
proc pin_source {iterm} {
  set net [$iterm getNet]
  while {$net != "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] == "INPUT"} {
        return "port [$bterm getName]"
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver == ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set flops {}
set other_phase {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set source [clock_source_name $inst]
  set foreign 0
  foreach pattern $scan_other_phase_clocks {
    if {[string match $pattern $source]} {
      set foreign 1
    }
  }
  if {$foreign} {
    lappend other_phase [$inst getName]
  } else {
    lappend flops $inst
  }
}
puts "FLOW [llength $other_phase] scan flops of other shift phases left out: $other_phase"
if {[llength $other_phase] != $scan_other_phase_count} {
  error "expected $scan_other_phase_count flops of other shift phases, found [llength $other_phase]"
}
set flop_count [llength $flops]
if {$flop_count < $scan_chains} {
  error "$flop_count scan flops for $scan_chains chains"
}

# Order along bands
# Bands run across the core, vertical (columns) or horizontal (rows). The
# path goes along a band, then back along the next one, so that each chain
# is a compact slab of the core and its flops are neighbours.
set core [$block getCoreArea]
set keyed {}
foreach inst $flops {
  lassign [inst_centre $inst] x y
  if {$scan_band_direction == "vertical"} {
    set across [expr {$x - [$core xMin]}]
    set along  [expr {$y - [$core yMin]}]
    set extent [expr {[$core xMax] - [$core xMin]}]
  } else {
    # Horizontal bands are walked from the north edge down, so that every
    # chain segment ends at its southern end, towards the scan ports.
    set across [expr {[$core yMax] - $y}]
    set along  [expr {$x - [$core xMin]}]
    set extent [expr {[$core yMax] - [$core yMin]}]
  }
  set band_width [to_dbu $scan_band_um]
  set band [expr {int($across / $band_width)}]
  set key  [expr {$band % 2 == 0 ? $along : -$along}]
  lappend keyed [list $band $key [$inst getName] $inst]
}
set ordered {}
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
  lappend ordered [lindex $entry 3]
}

# Equal cuts
# The path is cut into pieces of [k*n/c, (k+1)*n/c), so lengths differ by
# one at most.
set pieces {}
for {set piece 0} {$piece < $scan_chains} {incr piece} {
  set first [expr {($piece * $flop_count) / $scan_chains}]
  set last  [expr {(($piece + 1) * $flop_count) / $scan_chains - 1}]
  lappend pieces [lrange $ordered $first $last]
}

# Pieces to chains
# Each chain enters its piece from a port or a lane pin and leaves it for a
# lockup latch or a port. A piece goes to the chain, and runs in the
# direction, with the least Manhattan distance from the entry to its first
# flop plus from its last flop to the exit; the cheapest pair is taken first.
proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc port_centre {name} {
  set term [[ord::get_db_block] findBTerm $name]
  return [box_centre [[lindex [$term getBPins] 0] getBBox]]
}
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
set entries {}
set exits {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  if {[llength $scan_blocks]} {
    set last_block [$block findInst [lindex $scan_blocks end]]
    lappend entries [box_centre [[$last_block findITerm scan_out\[$chain\]] getBBox]]
  } else {
    lappend entries [port_centre scan_in\[$chain\]]
  }
  if {$scan_lockup_pattern != ""} {
    lappend exits [inst_centre [$block findInst [format $scan_lockup_pattern $chain]]]
  } else {
    lappend exits [port_centre scan_out\[$chain\]]
  }
}
set pairs {}
for {set piece 0} {$piece < $scan_chains} {incr piece} {
  set head [inst_centre [lindex $pieces $piece 0]]
  set tail [inst_centre [lindex $pieces $piece end]]
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set forward [expr {[distance [lindex $entries $chain] $head] + [distance $tail [lindex $exits $chain]]}]
    set reverse [expr {[distance [lindex $entries $chain] $tail] + [distance $head [lindex $exits $chain]]}]
    lappend pairs [list [expr {min($forward, $reverse)}] $piece $chain [expr {$reverse < $forward}]]
  }
}
set segments [lrepeat $scan_chains {}]
set taken_pieces {}
set taken_chains {}
foreach pair [lsort -integer -index 0 $pairs] {
  lassign $pair cost piece chain reversed
  if {$piece in $taken_pieces || $chain in $taken_chains} {
    continue
  }
  set segment [lindex $pieces $piece]
  if {$reversed} {
    set segment [lreverse $segment]
  }
  lset segments $chain $segment
  lappend taken_pieces $piece
  lappend taken_chains $chain
}

# Last flop of a segment
# Where scan_segment_end_clock names a clock root, each segment ends on a
# flop of that root: the output port that it drives is timed on that clock
# in the functional mode. At the top a segment that ended on an hclk
# register made scan_out an unlisted hclk to clk crossing (run top-07).
# The nearest such flop before the end moves to the end.
if {$scan_segment_end_clock != ""} {
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set segment [lindex $segments $chain]
    set index [expr {[llength $segment] - 1}]
    while {$index >= 0 && [clock_source_name [lindex $segment $index] 1] ne $scan_segment_end_clock} {
      incr index -1
    }
    if {$index < 0} {
      error "segment $chain has no flop clocked from $scan_segment_end_clock"
    }
    if {$index != [llength $segment] - 1} {
      set inst [lindex $segment $index]
      set segment [concat [lreplace $segment $index $index] [list $inst]]
      lset segments $chain $segment
      puts "FLOW segment $chain: [$inst getName] moved from position $index to the end"
    }
  }
}

# ----------------------------------------------------------------------------
# Wiring
# ----------------------------------------------------------------------------
# Each element's scan input goes onto the net that carries the chain so far.
proc stitch_segment {segment in_net} {
  set net $in_net
  foreach inst $segment {
    rewire [$inst findITerm SI] $net
    set net [[$inst findITerm QN] getNet]
    if {$net == "NULL"} {
      error "scan flop [$inst getName] has no QN net"
    }
  }
  return $net
}

set chains_file [open $build_dir/scan_chains.txt w]
puts $chains_file "# Scan chains of $design, written by flow/scan/stitch.tcl from the placed database."
puts $chains_file "# chain K in PORT out PORT length N inverted 0|1 : N scan elements from PORT in to PORT out;"
puts $chains_file "#   inverted 1 when the value shifted in leaves scan_out inverted (every SDFH inverts through QN)."
puts $chains_file "# block INSTANCE chain K length N inverted 0|1 : a hardened block's chain K, as its own description gives it."
puts $chains_file "# cell POSITION INSTANCE MASTER : one scan flop, POSITION counted from the chain's input."
puts $chains_file "# lockup INSTANCE : the lockup latch after the last element, transparent while its clock is low."
puts $chains_file "design $design"

# Block chains at the top
# A lane's chain length and polarity come from the lane's own description.
proc block_chain_lengths {file} {
  if {![file exists $file]} {
    error "missing chain descriptions $file"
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

set summary {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set segment [lindex $segments $chain]
  set length 0
  set block_lines {}
  if {[llength $scan_blocks]} {
    # The RTL joins scan_in to the first block and each block to the next.
    # Each join is checked through the buffers that placement added.
    set expected "port scan_in\[$chain\]"
    foreach block_inst $scan_blocks {
      set inst [$block findInst $block_inst]
      if {$inst == "NULL"} {
        error "no block $block_inst"
      }
      set source [pin_source [$inst findITerm scan_in\[$chain\]]]
      if {$source ne $expected} {
        error "$block_inst/scan_in\[$chain\] is driven from '$source', not from $expected"
      }
      set lengths [block_chain_lengths $scan_block_chains]
      lassign [dict get $lengths $chain] block_length block_inverted
      incr length $block_length
      lappend block_lines "block $block_inst chain $chain length $block_length inverted $block_inverted"
      set expected "$block_inst/scan_out\[$chain\]"
    }
    # The last block's scan_out reaches the scan_out port through the port
    # buffer and the buffers that placement's repair put on the long net
    # between them. Those repair buffers are removed: the top segment starts
    # at the block's pin and its last flop drives the port buffer, which
    # stands at the port. (Moving the block net's first load instead sent
    # each segment's end back to the last lane and down again through the
    # old buffers: scan_out[0] at -1.74 ns in func at the global route of
    # run top-08.)
    set block_net [[$inst findITerm scan_out\[$chain\]] getNet]
    set port_net [[$block findBTerm scan_out\[$chain\]] getNet]
    if {$block_net == "NULL" || $port_net == "NULL"} {
      error "$expected or scan_out\[$chain\] has no net"
    }
    set port_buffer_inst [$port_net getFirstDriverInst]
    if {$port_buffer_inst == "NULL" || ![string match BUF* [[$port_buffer_inst getMaster] getName]]} {
      error "scan_out\[$chain\] has no port buffer"
    }
    set between {}
    set feed [[$port_buffer_inst findITerm A] getNet]
    while {$feed != $block_net} {
      set driver [$feed getFirstDriverInst]
      if {$driver == "NULL" || ![string match BUF* [[$driver getMaster] getName]] ||
          [$feed getITermCount] != 2 || [$feed getBTermCount] != 0} {
        error "the way from $expected to scan_out\[$chain\] is not a plain buffer chain"
      }
      lappend between $driver $feed
      set feed [[$driver findITerm A] getNet]
    }
    if {[$block_net getITermCount] != 2 || [$block_net getBTermCount] != 0} {
      error "$expected drives more than the way to scan_out\[$chain\]"
    }
    [$port_buffer_inst findITerm A] disconnect
    foreach {buffer feed} $between {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $feed
    }
    set net [stitch_segment $segment $block_net]
    [$port_buffer_inst findITerm A] connect $net
    # The port net's driver may be one of the repair buffers, if placement's
    # setup repair removed the port buffer itself; it is set at the port, so
    # that the wire to the port is short. In run top-08 scan_out[0] and
    # scan_out[5] were driven from 208 um away and had 597 and 717 ps of
    # transition at the port (sign-off's electrical check).
    set port_box [[lindex [[$block findBTerm scan_out\[$chain\]] getBPins] 0] getBBox]
    $port_buffer_inst setLocation [$port_box xMin] [$port_box yMin]
    $port_buffer_inst setPlacementStatus PLACED
    incr length [llength $segment]
  } else {
    set net [buffer_input_port scan_in\[$chain\]]
    set net [stitch_segment $segment $net]
    incr length [llength $segment]
  }

  # End of the chain
  if {[llength $scan_blocks]} {
    # The port buffers were moved onto the segment's end above.
  } elseif {$scan_lockup_pattern != ""} {
    set lockup_name [format $scan_lockup_pattern $chain]
    set lockup [$block findInst $lockup_name]
    if {$lockup == "NULL"} {
      error "no lockup latch $lockup_name"
    }
    rewire [$lockup findITerm D] $net
  } else {
    lassign [output_port_source_pin scan_out\[$chain\]] driver pin
    if {$driver == ""} {
      error "scan_out\[$chain\] has no driver"
    }
    if {[string match TIE* [[$driver getMaster] getName]]} {
      # The port net was driven straight from a tie cell that may drive
      # other pins too. The tie net gives up the port's name, so that the
      # netlist does not read it as the port, and a port buffer drives a
      # new net of that name from the chain.
      set port_name scan_out\[$chain\]
      set port_term [$block findBTerm $port_name]
      set tie_net [$port_term getNet]
      $port_term disconnect
      $tie_net rename "scan_tie_net_$chain"
      set port_net [odb::dbNet_create $block $port_name]
      $port_term connect $port_net
      set buffer [odb::dbInst_create $block [$db findMaster $port_buffer] scan_port_buffer_scan_out_$chain]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $port_net
      set box [[lindex [$port_term getBPins] 0] getBBox]
      $buffer setLocation [$box xMin] [$box yMin]
      $buffer setPlacementStatus PLACED
    } else {
      rewire $pin $net
    }
  }

  # Polarity: each scan flop inverts, a lane chain as its description says
  set inverted [expr {[llength $segment] % 2}]
  foreach line $block_lines {
    regexp {inverted ([01])$} $line -> block_inverted
    set inverted [expr {$inverted ^ $block_inverted}]
  }
  puts $chains_file "chain $chain in scan_in\[$chain\] out scan_out\[$chain\] length $length inverted $inverted"
  foreach line $block_lines {
    puts $chains_file $line
  }
  set position 0
  foreach inst $segment {
    puts $chains_file "cell $position [$inst getName] [[$inst getMaster] getName]"
    incr position
  }
  if {$scan_lockup_pattern != ""} {
    puts $chains_file "lockup $lockup_name"
  }
  puts $chains_file "end $chain"
  lappend summary [list $chain $length [llength $segment] $inverted]
}
close $chains_file

# Tie cells left without loads
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst getFirstOutput] getNet]
  if {$net == "NULL" || ([$net getITermCount] == 1 && [$net getBTermCount] == 0)} {
    odb::dbInst_destroy $inst
    if {$net != "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}

# Chain lengths
# The longest chain may exceed the shortest by 10% at most.
set report [open $build_dir/reports/scan_chains.txt w]
puts $report [format "%-6s %8s %8s %9s" chain length own inverted]
set lengths {}
foreach entry $summary {
  lassign $entry chain length own inverted
  puts $report [format "%-6d %8d %8d %9d" $chain $length $own $inverted]
  lappend lengths $length
}
set longest  [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread   [expr {100.0 * ($longest - $shortest) / $shortest}]
puts $report [format "scan flops %d, chains %d, length spread %.2f %%" $flop_count $scan_chains $spread]
puts $report "left out as flops of other shift phases: [llength $other_phase]"
close $report
puts [exec cat $build_dir/reports/scan_chains.txt]
if {$spread > 10.0} {
  error "chain lengths spread by [format %.2f $spread] %, over 10 %"
}

# Repair of the new nets
# Chain junctions between bands and the port nets can be long. They are
# buffered and legalized here; hold on the shift paths is repaired after
# the clock tree.
estimate_parasitics -placement
repair_design
detailed_placement
global_connect
check_placement -verbose
save_stage_database $build_dir/stitch.odb
stage_end
