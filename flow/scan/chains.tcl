# ============================================================================
# chains.tcl : chain descriptions of a level from its routed database
# ============================================================================
# Opens the level's final database, never writes it back, and walks each
# scan chain by connectivity from its scan_in port to its scan_out
# port. From a chain net the walk goes through buffers and inverters to the
# next chain element: a scan flop's SI pin (the chain goes on from its QN),
# a lockup latch's D pin (on from its Q), or a hardened block's scan_in pin
# (on from the block's scan_out pin of the same chain, whose length and
# polarity the block's own description gives). Other loads of a chain net
# are the flops' functional fan-out and are not followed. A chain net that
# reaches two chain elements, or none, stops the walk.
#
# The descriptions go to scan_chains.final.txt in the line format of the
# stitch's scan_chains.txt, with the shift clock of each chain: a "phase"
# line for the chain's own cells and a phase field on each block line. The
# clock is found by following a cell's clock pin back through buffers,
# clock gates (from GCLK to CLK) and clock muxes (from the output to the
# shift clock input B1, since test_mode is 1 in shift mode) to the level's
# clock port or to one of the test clock divider's phase gates, which the
# shift constraints name shift_clk0 to shift_clk4.
#
# The walk is then compared with the stitch's scan_chains.txt: ports,
# lengths, polarities, blocks, cells in order and lockup latches must be the
# same. At a level that sets scan_leaf_order 1 the clock stage reorders the
# level's own segments and writes scan_chains.txt again for the order that
# it leaves (flow/scan/leaf_order.tcl); the stitch's order goes to
# scan_chains.stitch.txt. A master that differs is a resized cell and is listed, not judged.
# The description is written only when the comparison passes; otherwise it
# goes beside, as scan_chains.final.txt.differs, and the run fails. The
# database is used as it is: it holds the masters of every cell and, at the
# top, the lane's abstract, so no library is read.
#
# Environment (defaults from the level's settings):
#   FLOW_LEVEL      hpf_lane or hpf_top
#   CHAINS_DB       routed database, build/<level>/final.odb
#   CHAINS_STITCH   the stitch's descriptions, build/<level>/scan_chains.txt
#   CHAINS_OUT      output, build/<level>/scan_chains.final.txt
#   CHAINS_BLOCK    at the top, the lane's own description from its routed
#                   database: beside the one that the stitch read
#                   (scan_block_chains), build/hpf_lane/scan_chains.final.txt
#   CHAINS_SETTINGS a test case's settings, read in place of the level's
if {[info exists ::env(CHAINS_SETTINGS)]} {
  # A test case's own settings in place of a level's: design, build_dir,
  # scan_chains, scan_blocks and scan_other_phase_count
  source $::env(CHAINS_SETTINGS)
} else {
  set level $::env(FLOW_LEVEL)
  source flow/$level/setup.tcl
  source flow/$level/backend.tcl
}
source flow/common/stage.tcl

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set chains_db     [env_or CHAINS_DB $build_dir/final.odb]
set chains_stitch [env_or CHAINS_STITCH $build_dir/scan_chains.txt]
set chains_out    [env_or CHAINS_OUT $build_dir/scan_chains.final.txt]
set chains_block  ""
if {[llength $scan_blocks]} {
  set chains_block [env_or CHAINS_BLOCK [file rootname $scan_block_chains].final.txt]
}

# The shift constraints define shift_clkP on the Y pin of u_testclk.u_phaseP.
set shift_gate_pattern {^u_testclk\.u_phase(\d+)$}

set start_time [clock milliseconds]
puts "CHAINS $design: database $chains_db"
foreach file [concat [list $chains_db $chains_stitch] $chains_block] {
  if {![file exists $file]} {
    error "missing input $file"
  }
}
foreach file [list $chains_out $chains_out.differs] {
  file delete $file
}
open_stage_database $chains_db
set block [ord::get_db_block]
if {[$block getName] ne $design} {
  error "$chains_db holds [$block getName], not $design"
}

# ----------------------------------------------------------------------------
# Chain descriptions as text
# ----------------------------------------------------------------------------
# Reads a description into a dict: design, and per chain index its chain
# line fields, phase, blocks, cells and lockup. Unknown lines stop the read.
proc read_description {file} {
  set channel [open $file r]
  set lines [split [read $channel] "\n"]
  close $channel
  set description [dict create design "" chains [dict create]]
  set current ""
  set number 0
  foreach line $lines {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[regexp {^design (\S+)$} $line -> name]} {
      dict set description design $name
    } elseif {[regexp {^chain (\d+) in (\S+) out (\S+) length (\d+) inverted ([01])$} $line -> index in out length inverted]} {
      set current $index
      dict set description chains $index [dict create in $in out $out length $length inverted $inverted \
        phase "" blocks {} cells {} lockup ""]
    } elseif {$current eq ""} {
      error "$file:$number: line outside a chain: $line"
    } elseif {[regexp {^phase (\S+)$} $line -> phase]} {
      dict set description chains $current phase $phase
    } elseif {[regexp {^block (\S+) chain (\d+) length (\d+) inverted ([01])(?: phase \S+)?$} $line -> inst chain length inverted]} {
      set blocks [dict get $description chains $current blocks]
      lappend blocks [list $inst $chain $length $inverted]
      dict set description chains $current blocks $blocks
    } elseif {[regexp {^cell (\d+) (\S+) (\S+)$} $line -> position inst master]} {
      set cells [dict get $description chains $current cells]
      if {$position != [llength $cells]} {
        error "$file:$number: cell position $position, expected [llength $cells]"
      }
      lappend cells [list $inst $master]
      dict set description chains $current cells $cells
    } elseif {[regexp {^lockup (\S+)$} $line -> inst]} {
      dict set description chains $current lockup $inst
    } elseif {[regexp {^end (\d+)$} $line -> index]} {
      if {$index != $current} {
        error "$file:$number: end $index closes chain $current"
      }
      set current ""
    } else {
      error "$file:$number: unparsed line: $line"
    }
  }
  if {$current ne ""} {
    error "$file: chain $current has no end line"
  }
  return $description
}

# ----------------------------------------------------------------------------
# Cells on a chain
# ----------------------------------------------------------------------------
proc master_of {inst} {
  return [[$inst getMaster] getName]
}

# HB cells are the kit's hold buffers, which hold repair may put on a chain
proc is_buffer {master_name} {
  return [expr {[string match BUF* $master_name] || [string match HB* $master_name]}]
}

proc is_scan_flop {master_name} {
  return [string match SDF* $master_name]
}

proc is_latch {master_name} {
  return [expr {[string match DLL* $master_name] || [string match DHL* $master_name]}]
}

# The ports that end a chain: the bits of scan_out. A chain flop's QN may
# also reach functional output ports through buffers; those are fan-out.
proc is_scan_out {bterm} {
  return [expr {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[\d+\]$} [$bterm getName]]}]
}

# The chain elements that a net reaches through buffers and inverters, as
# a list of {kind object inverted}: kind flop (object the instance), lockup
# (the instance), block (the block's input pin) or port (the output port).
proc chain_loads {net block_design block_inputs} {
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
      if {[is_scan_out $bterm]} {
        lappend found [list port $bterm $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [master_of $inst]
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
      } elseif {[is_scan_flop $master_name] && $pin eq "SI"} {
        lappend found [list flop $inst $inverted]
      } elseif {[is_latch $master_name] && $pin eq "D"} {
        lappend found [list lockup $inst $inverted]
      } elseif {$master_name eq $block_design && $pin in $block_inputs} {
        lappend found [list block $iterm $inverted]
      }
    }
  }
  return $found
}

proc element_name {kind object} {
  switch $kind {
    port    { return "port [$object getName]" }
    block   { return "[[$object getInst] getName]/[[$object getMTerm] getName]" }
    default { return "[$object getName] ([master_of $object])" }
  }
}

# ----------------------------------------------------------------------------
# Shift clocks
# ----------------------------------------------------------------------------
# The source of the level's own input port net, if it is one
proc input_port_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  return ""
}

# The input port that drives a pin through buffers and inverters, with the
# number of inversions, or "" when a cell of another kind drives it
proc driving_port {iterm} {
  set net [$iterm getNet]
  set inversions 0
  while {$net != "NULL"} {
    set port [input_port_of $net]
    if {$port ne ""} {
      return [list $port $inversions]
    }
    set driver [$net getFirstDriverInst]
    if {$driver == "NULL"} {
      return ""
    }
    set master_name [master_of $driver]
    if {[string match INV* $master_name]} {
      incr inversions
    } elseif {![is_buffer $master_name]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# The clock in shift mode at a clock pin: the input port or shift_clkP
# that reaches it. Results are kept by net, since many cells share a net.
set clock_of_net [dict create]
proc shift_clock {iterm} {
  global clock_of_net shift_gate_pattern
  set net [$iterm getNet]
  if {$net == "NULL"} {
    error "clock pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is unconnected"
  }
  set path {}
  set clock ""
  while {$clock eq ""} {
    if {[dict exists $clock_of_net [$net getId]]} {
      set clock [dict get $clock_of_net [$net getId]]
      break
    }
    lappend path [$net getId]
    set port [input_port_of $net]
    if {$port ne ""} {
      set clock $port
      break
    }
    set driver [$net getFirstDriverInst]
    if {$driver == "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    set master_name [master_of $driver]
    if {[regexp $shift_gate_pattern [$driver getName] -> phase]} {
      set clock shift_clk$phase
    } elseif {[is_buffer $master_name]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[string match ICG* $master_name]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match AO22* $master_name]} {
      # A clock mux: B1 is the shift clock while B2, test_mode, is 1
      set select [driving_port [$driver findITerm B2]]
      if {$select ne {test_mode 0}} {
        error "clock mux [$driver getName] has B2 from '$select', not from port test_mode"
      }
      set net [[$driver findITerm B1] getNet]
    } else {
      error "clock net [$net getName] is driven by [$driver getName] ($master_name),\
             neither a buffer, a clock gate, a clock mux, a phase gate nor a port"
    }
    if {$net == "NULL"} {
      error "clock path through [$driver getName] is unconnected"
    }
  }
  foreach id $path {
    dict set clock_of_net $id $clock
  }
  return $clock
}

proc clock_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  set iterm [$inst findITerm CLK]
  if {$iterm == "NULL"} {
    error "[$inst getName] ([master_of $inst]) has no clock pin"
  }
  return $iterm
}

# ----------------------------------------------------------------------------
# Blocks
# ----------------------------------------------------------------------------
# At the top each hardened lane's chains come from the lane's own
# description: by its input port, the chain's index, length, polarity and
# output port.
set block_design ""
set block_inputs {}
set block_chains [dict create]
if {[llength $scan_blocks]} {
  set block_description [read_description $chains_block]
  set block_design [dict get $block_description design]
  dict for {index chain} [dict get $block_description chains] {
    dict set block_chains [dict get $chain in] [list $index [dict get $chain length] \
      [dict get $chain inverted] [dict get $chain out]]
    lappend block_inputs [dict get $chain in]
  }
  foreach name $scan_blocks {
    set inst [$block findInst $name]
    if {$inst == "NULL"} {
      error "no block $name"
    }
    if {[master_of $inst] ne $block_design} {
      error "block $name is a [master_of $inst], the description $chains_block is of $block_design"
    }
  }
  puts "CHAINS blocks $scan_blocks: $block_design, [dict size $block_chains] chains from $chains_block"
}

# ----------------------------------------------------------------------------
# Walk
# ----------------------------------------------------------------------------
set inputs {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "INPUT" && [regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    lappend inputs [list $index $bterm]
  }
}
set inputs [lsort -integer -index 0 $inputs]
if {[llength $inputs] != $scan_chains} {
  error "$design has [llength $inputs] scan_in bits, the settings give $scan_chains chains"
}

set on_chain [dict create]
set walked {}
foreach entry $inputs {
  lassign $entry index bterm
  set net [$bterm getNet]
  if {$net == "NULL"} {
    error "scan_in\[$index\] has no net"
  }
  set inverted 0
  set length 0
  set cells {}
  set blocks {}
  set lockup ""
  set out ""
  set phases [dict create]
  set previous "port scan_in\[$index\]"
  while {$out eq ""} {
    set loads [chain_loads $net $block_design $block_inputs]
    if {[llength $loads] == 0} {
      error "chain $index ends after $previous: its net [$net getName] reaches no chain element"
    }
    if {[llength $loads] > 1} {
      set names {}
      foreach load $loads {
        lappend names [element_name [lindex $load 0] [lindex $load 1]]
      }
      error "chain $index forks after $previous: net [$net getName] reaches [join $names {, }]"
    }
    lassign [lindex $loads 0] kind object path_inverted
    set inverted [expr {$inverted ^ $path_inverted}]
    if {$lockup ne "" && $kind ne "port"} {
      error "chain $index has [element_name $kind $object] after its lockup latch $lockup"
    }
    switch $kind {
      port {
        set out [$object getName]
      }
      flop {
        set name [$object getName]
        if {[dict exists $on_chain $name]} {
          error "chain $index reaches $name, already on chain [dict get $on_chain $name]"
        }
        dict set on_chain $name $index
        lappend cells [list $name [master_of $object]]
        dict set phases [shift_clock [clock_pin $object]] 1
        incr length
        set output [$object findITerm QN]
        if {$output != "NULL"} {
          set inverted [expr {!$inverted}]
        } else {
          set output [$object findITerm Q]
        }
        set net [$output getNet]
      }
      lockup {
        set lockup [$object getName]
        set lockup_clock [shift_clock [clock_pin $object]]
        set net [[$object findITerm Q] getNet]
      }
      block {
        set inst [$object getInst]
        set pin [[$object getMTerm] getName]
        set name "[$inst getName]/$pin"
        if {[dict exists $on_chain $name]} {
          error "chain $index reaches $name, already on chain [dict get $on_chain $name]"
        }
        dict set on_chain $name $index
        lassign [dict get $block_chains $pin] block_index block_length block_inverted block_out
        set block_clock [shift_clock [clock_pin $inst]]
        lappend blocks [list [$inst getName] $block_index $block_length $block_inverted $block_clock]
        incr length $block_length
        set inverted [expr {$inverted ^ $block_inverted}]
        set output [$inst findITerm $block_out]
        if {$output == "NULL"} {
          error "block [$inst getName] has no pin $block_out"
        }
        set net [$output getNet]
      }
    }
    set previous [element_name $kind $object]
    if {$kind ne "port" && $net == "NULL"} {
      error "chain $index ends after $previous: its output is unconnected"
    }
  }
  # One clock for the chain's own cells
  if {[dict size $phases] > 1} {
    error "chain $index has cells on [join [dict keys $phases] { and }]"
  }
  set phase [expr {[dict size $phases] ? [lindex [dict keys $phases] 0] : ""}]
  if {$phase eq ""} {
    error "chain $index has no scan flop of its own"
  }
  if {$lockup ne "" && $lockup_clock ne $phase} {
    error "chain $index: lockup latch $lockup is on $lockup_clock, its cells on $phase"
  }
  lappend walked [dict create index $index in scan_in\[$index\] out $out length $length \
    inverted $inverted phase $phase blocks $blocks cells $cells lockup $lockup]
  puts "CHAINS chain $index: scan_in\[$index\] -> $out, length $length, inverted $inverted,\
        [llength $cells] own cells on $phase, [llength $blocks] blocks"
}

# Scan flops off every chain: the other shift phases' flops that the stitch
# leaves out, and no other
set off_chain {}
foreach inst [$block getInsts] {
  if {[is_scan_flop [master_of $inst]] && ![dict exists $on_chain [$inst getName]]} {
    lappend off_chain [$inst getName]
  }
}
set flop_count 0
foreach chain $walked {
  incr flop_count [llength [dict get $chain cells]]
}
puts "CHAINS $flop_count scan flops on chains, [llength $off_chain] off: $off_chain"
if {[llength $off_chain] != $scan_other_phase_count} {
  error "[llength $off_chain] scan flops on no chain, the settings leave out $scan_other_phase_count"
}

# ----------------------------------------------------------------------------
# Description
# ----------------------------------------------------------------------------
set partial $chains_out.partial
file mkdir [file dirname $chains_out]
set channel [open $partial w]
puts $channel "# Scan chains of $design, written by flow/scan/chains.tcl from the routed database."
puts $channel "# Walked by connectivity on $chains_db and compared with $chains_stitch."
puts $channel "# chain K in PORT out PORT length N inverted 0|1 : N scan elements from PORT in to PORT out;"
puts $channel "#   inverted 1 when the value shifted in leaves scan_out inverted (every SDFH inverts through QN)."
puts $channel "# phase CLOCK : the clock of the chain's own cells in shift mode: the level's clock port,"
puts $channel "#   or shift_clkP, phase P of the test clock divider."
puts $channel "# block INSTANCE chain K length N inverted 0|1 phase CLOCK : a hardened block's chain K, as its"
puts $channel "#   own description gives it, and the clock at the block's clock pin in shift mode."
puts $channel "# cell POSITION INSTANCE MASTER : one scan flop, POSITION counted from the chain's input."
puts $channel "# lockup INSTANCE : the lockup latch after the last element, transparent while its clock is low."
puts $channel "design $design"
foreach chain $walked {
  set index [dict get $chain index]
  puts $channel [format "chain %d in %s out %s length %d inverted %d" $index [dict get $chain in] \
    [dict get $chain out] [dict get $chain length] [dict get $chain inverted]]
  puts $channel "phase [dict get $chain phase]"
  foreach entry [dict get $chain blocks] {
    lassign $entry inst block_index block_length block_inverted block_clock
    puts $channel "block $inst chain $block_index length $block_length inverted $block_inverted phase $block_clock"
  }
  set position 0
  foreach cell [dict get $chain cells] {
    puts $channel "cell $position [lindex $cell 0] [lindex $cell 1]"
    incr position
  }
  if {[dict get $chain lockup] ne ""} {
    puts $channel "lockup [dict get $chain lockup]"
  }
  puts $channel "end $index"
}
close $channel

# ----------------------------------------------------------------------------
# Comparison with the stitch
# ----------------------------------------------------------------------------
set stitched [read_description $chains_stitch]
set differences {}
set resized {}
if {[dict get $stitched design] ne $design} {
  lappend differences "the stitch describes [dict get $stitched design]"
}
set stitched_chains [dict get $stitched chains]
if {[dict size $stitched_chains] != [llength $walked]} {
  lappend differences "the stitch has [dict size $stitched_chains] chains, the walk [llength $walked]"
}
foreach chain $walked {
  set index [dict get $chain index]
  if {![dict exists $stitched_chains $index]} {
    lappend differences "chain $index: not in the stitch"
    continue
  }
  set old [dict get $stitched_chains $index]
  foreach field {in out length inverted lockup} {
    if {[dict get $old $field] ne [dict get $chain $field]} {
      lappend differences "chain $index: $field [dict get $chain $field], the stitch has [dict get $old $field]"
    }
  }
  set walked_blocks {}
  foreach entry [dict get $chain blocks] {
    lappend walked_blocks [lrange $entry 0 3]
  }
  if {$walked_blocks ne [dict get $old blocks]} {
    lappend differences "chain $index: blocks {$walked_blocks}, the stitch has {[dict get $old blocks]}"
  }
  set new_cells [dict get $chain cells]
  set old_cells [dict get $old cells]
  if {[llength $new_cells] != [llength $old_cells]} {
    lappend differences "chain $index: [llength $new_cells] cells, the stitch has [llength $old_cells]"
  }
  set count [expr {min([llength $new_cells], [llength $old_cells])}]
  for {set position 0} {$position < $count} {incr position} {
    lassign [lindex $new_cells $position] new_name new_master
    lassign [lindex $old_cells $position] old_name old_master
    if {$new_name ne $old_name} {
      lappend differences "chain $index: cell $position is $new_name, the stitch has $old_name"
      break
    }
    if {$new_master ne $old_master} {
      lappend resized "$new_name $old_master -> $new_master"
    }
  }
}
puts "CHAINS [llength $resized] chain cells resized since the stitch[expr {[llength $resized] ? ", first: [lindex $resized 0]" : ""}]"
set elapsed [expr {([clock milliseconds] - $start_time) / 1000.0}]
if {[llength $differences]} {
  file rename -force $partial $chains_out.differs
  foreach line [lrange $differences 0 19] {
    puts "CHAINS differs: $line"
  }
  error "the routed chains of $design differ from $chains_stitch ([llength $differences] differences);\
         the walk is in $chains_out.differs"
}
file rename -force $partial $chains_out
puts "CHAINS $design: [llength $walked] chains walked, the same as $chains_stitch; $chains_out written in $elapsed s"
