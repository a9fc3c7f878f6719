# ============================================================================
# clock_balance.tcl : delay chains that balance a built clock tree
# ============================================================================
# Sourced by clock.tcl, which runs the balance after the tree is built and
# the clocks propagated when the level's backend.tcl sets
# clock_balance_roots, and by global_route.tcl, which runs it again there.
#
# Why: the tree builder balances each clock net's own tree, but at the top
# the clock passes muxes and clock gates, and with -no_insertion_delay it
# does not balance one net's tree against the trees below it. The top's
# registers then spread from 301 to 861 ps at SS (run top-05's clock
# database, means by clock gate or mux). With the lanes' insertion delay
# counted, the builder padded them to 1,170 to 1,370 ps instead (trial of
# run top-06).
#
# What: the tree is walked from each root port through buffers, inverters,
# clock gates and muxes (a mux on its functional input A1). Each sink has a
# latency: its rising arrival at SS plus an offset by master, which is a
# hardened lane's inner latency from its views or an SRAM's lead (see run).
# Each cell of the tree gets the latest latency below it. A chain of delay
# cells on a cell's clock input brings the latest sink below that cell up to
# the target, the latest sink of the root; chains above count towards those
# below. Sinks on one net that are earlier than the latest sink below the
# net's driver get a chain of their own, ending in a driver cell that takes
# them over. The delay of each cell type is measured once, ahead of one pin,
# and four rounds mend what the estimates missed. On run top-05's tree the
# clk sinks went from 303 to 883 ps at SS to 823 to 866 ps, with 333 cells
# (trial of run top-06, SRAM lead 80 ps).
#
# Settings from backend.tcl:
#   clock_balance_roots         ports whose trees are balanced, each alone
#   clock_balance_tolerance_ps  no chain below this delay
#   clock_balance_cells         coarse delay cell, fine delay cell, driver
#   clock_balance_sram_lead_ps  an SRAM's lead at SS
#   clock_port_inputs           input ports whose registers are reported
#                               (see Port registers below)
# and, off unless a level sets them:
#   clock_balance_macro_taps    master patterns whose clock pins move to a
#                               tap on their clock mux's output (see Macro
#                               taps)
#   clock_balance_gate_taps     least gain in ps for which a clock gate
#                               moves to a copy of its mux's tree (see
#                               Gate taps)
#   clock_balance_shared_chains 1: branches of one net share a chain (see
#                               Shared chains)
#   clock_balance_rounds        rounds of the balance, 4 unless set
#   clock_balance_carry         1: shortfalls of the cells above are carried
#                               down (see Shortfalls carried down)
#   clock_balance_ff_weight     weight of FF in the balanced latency, 0
#                               unless set (see ff_weight below)
#   clock_balance_test_repair   1: the nets from the test phase gates are
#                               buffered before the balance (see Test
#                               clock nets buffered before the balance)
#   clock_balance_legalize      1: each round's chains are legalized before
#                               the next round measures them (see Chains
#                               legalized in each round)
#   clock_balance_test_ff_weight weight of FF in the test input balance's
#                               latency, 0 unless set (see Test inputs on
#                               two corners)

# The walk fills cells: cell name -> {latest latency below, clock input
# pin, nearest tree cell above, direct sinks of its output net as {pin
# latency}, their latest latency}; and sinks: {pin latency}.
namespace eval clock_balance {
  variable through_pattern {^(BUF|INV|CKINV|HB|ICG|AO22)}
  variable cells
  variable sinks
  variable delay_ps
  # Parasitics: from placement after the tree, from the global route there
  variable estimate -placement
  # Name prefix of the chain cells and nets, one for each stage, since a
  # name already taken stops dbInst_create
  variable prefix clkbal
  # Balanced latency: the SS arrival, or with a weight w of FF (level
  # option clock_balance_ff_weight) (1 - w) times the SS arrival plus w
  # times the FF arrival scaled by the mean SS to FF ratio of the first
  # root's sinks
  variable ff_weight 0.0
  variable ff_scale 1.0
  # The same for the test input balance (level option
  # clock_balance_test_ff_weight), with the scale of the phase's muxes
  variable test_ff_weight 0.0
  variable test_ff_scale 1.0
}

proc clock_balance::lane_latency_ps {lib_file} {
  set text [read [set channel [open $lib_file]]]
  close $channel
  set values {}
  foreach kind {min max} {
    set pattern "timing_type : ${kind}_clock_tree_path;"
    append pattern {\s*cell_rise\(scalar\) \{\s*values\("([0-9.eE+-]+)"\)}
    if {![regexp $pattern $text -> value]} {
      error "clock_balance: no ${kind}_clock_tree_path rise value in $lib_file"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# Rising arrival of one pin by name, in ps at one corner: the earliest
# clock's arrival, midway between early and late. clock.tcl measures the
# SRAM clock advance with it too.
proc clock_balance::pin_arrival_ps {pin_name corner} {
  # Arrivals are searched at both corners and both sides before reading.
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set pin [get_pins $pin_name]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  set found {}
  dict for {clock corners} $arrivals {
    if {[dict exists $corners $corner]} {
      lappend found [dict get $corners $corner]
    }
  }
  if {![llength $found]} {
    error "no clock arrival at $pin_name at $corner"
  }
  return [expr {1e12 * [tcl::mathfunc::min {*}$found]}]
}

# The same for an instance pin, at SS unless another corner is named.
proc clock_balance::arrival_ps {iterm {corner SS}} {
  return [pin_arrival_ps "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $corner]
}

# The balanced latency of an instance pin with its offsets {SS FF} (see
# ff_weight above): the SS arrival plus the SS offset when the weight is 0.
proc clock_balance::balanced_ps {iterm {offset_pair {0.0 0.0}}} {
  variable ff_weight
  variable ff_scale
  set slow [expr {[arrival_ps $iterm] + [lindex $offset_pair 0]}]
  if {$ff_weight == 0.0} {
    return $slow
  }
  set fast [expr {[arrival_ps $iterm FF] + [lindex $offset_pair 1]}]
  return [expr {(1.0 - $ff_weight) * $slow + $ff_weight * $ff_scale * $fast}]
}

# Offsets by master: a lane's inner latency from its views, and each SRAM
# master's lead at SS with the advance at FF.
proc clock_balance::offsets {lane_views sram_masters lead_ps advance_ps} {
  set offsets [dict create]
  if {$lane_views ne ""} {
    dict set offsets hpf_lane [list \
      [lane_latency_ps $lane_views/hpf_lane_SS.lib] \
      [lane_latency_ps $lane_views/hpf_lane_FF.lib]]
  }
  foreach master $sram_masters {
    dict set offsets $master [list $lead_ps $advance_ps]
  }
  return $offsets
}

# Walks down from one net and returns the latest sink latency below it, and
# the direct sinks of the net with their latest latency.
proc clock_balance::walk {net parent offsets} {
  variable through_pattern
  variable cells
  variable sinks
  set latest -1e9
  set direct {}
  set direct_latest -1e9
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set mterm [[$iterm getMTerm] getName]
    if {[dict exists $offsets [$master getName]] && $mterm in {CLK clk}} {
      set latency [balanced_ps $iterm [dict get $offsets [$master getName]]]
    } elseif {[regexp $through_pattern [$master getName]] && $mterm in {A A1 CLK}} {
      # A clock gate passes the clock on CLK, a mux on A1 (the functional
      # clock); their other inputs are data.
      set output {}
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] != "NULL"} {
          set output [$out getNet]
        }
      }
      if {$output eq ""} {
        continue
      }
      lassign [walk $output [$inst getName] $offsets] below below_direct below_latest
      dict set cells [$inst getName] [list $below $iterm $parent $below_direct $below_latest]
      set latest [expr {max($latest, $below)}]
      continue
    } elseif {$mterm in {CLK clk}} {
      set latency [balanced_ps $iterm]
    } else {
      continue
    }
    lappend sinks [list $iterm $latency]
    lappend direct [list $iterm $latency]
    set direct_latest [expr {max($direct_latest, $latency)}]
    set latest [expr {max($latest, $latency)}]
  }
  return [list $latest $direct $direct_latest]
}

# Input and output pin names of a one-input cell.
proc clock_balance::pin_names {master} {
  set in_name ""
  set out_name ""
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      set in_name [$mterm getName]
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      set out_name [$mterm getName]
    }
  }
  return [list $in_name $out_name]
}

# A string of cells (master names in order) from a net to the pins given,
# which leave that net. The cells stand at the first pin's instance, or at
# the instance given; the stage's detailed placement legalizes them.
proc clock_balance::insert_chain {net iterms masters tag {at ""}} {
  variable prefix
  set block [ord::get_db_block]
  if {$at eq ""} {
    set at [[lindex $iterms 0] getInst]
  }
  set box [$at getBBox]
  foreach iterm $iterms {
    $iterm disconnect
  }
  set driven $net
  set i 0
  foreach master_name $masters {
    set master [[ord::get_db] findMaster $master_name]
    lassign [pin_names $master] in_name out_name
    set name "${prefix}_${tag}_$i"
    set cell [odb::dbInst_create $block $master $name]
    if {$cell == "NULL"} {
      error "clock_balance: cannot create $name"
    }
    $cell setLocation [$box xMin] [$box yMin]
    $cell setPlacementStatus PLACED
    [$cell findITerm $in_name] connect $driven
    set driven [odb::dbNet_create $block "${name}_net"]
    $driven setSigType CLOCK
    [$cell findITerm $out_name] connect $driven
    incr i
  }
  foreach iterm $iterms {
    $iterm connect $driven
  }
}

# Cells for a delay: coarse cells, then fine cells, then the driver cell
# when the chain drives more than one pin.
proc clock_balance::chain_masters {pad_ps coarse fine driver {round_down 0}} {
  variable delay_ps
  set left $pad_ps
  set masters {}
  if {$driver ne ""} {
    # A split net needs the driver's own delay at least; a smaller delay is
    # left, since the driver alone would overshoot.
    set left [expr {$left - [dict get $delay_ps $driver]}]
    if {$left < 0} {
      return {}
    }
    lappend masters $driver
  }
  set coarse_count [expr {max(0, int(floor($left / [dict get $delay_ps $coarse])))}]
  set left [expr {$left - $coarse_count * [dict get $delay_ps $coarse]}]
  # Behind a driver the count is rounded down, since the driver's delay
  # grows with its load and the chain should fall short rather than past the
  # target; the next round adds what is missing. It is rounded down too when
  # shortfalls are carried (carry_wishes), where a cell past the target
  # raised the target in each later round (trial on run top-10's stitch
  # database: 883.2 to 893.4 ps from the fourth round to the sixth, with 92
  # and 89 one-cell chains in the fourth and fifth).
  set fine_steps [expr {$left / [dict get $delay_ps $fine]}]
  set fine_count [expr {max(0, int($driver ne "" || $round_down ? floor($fine_steps) : round($fine_steps)))}]
  return [concat [lrepeat $coarse_count $coarse] [lrepeat $fine_count $fine] $masters]
}

# Delay of one cell at SS, read on a chain cell of an earlier balance when
# one of that master exists: from its input to its first load, with no
# edit. (A probe removed again under the global route's parasitics left
# them inconsistent, and the next repair stopped with EST-0104, run top-06.)
proc clock_balance::measure_existing {master_name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbal* [$inst getName]] || [[$inst getMaster] getName] ne $master_name} {
      continue
    }
    lassign [pin_names [$inst getMaster]] in_name out_name
    set input [$inst findITerm $in_name]
    set output [[$inst findITerm $out_name] getNet]
    foreach load [$output getITerms] {
      if {[$load isInputSignal]} {
        return [expr {[balanced_ps $load] - [balanced_ps $input]}]
      }
    }
  }
  return ""
}

# Delay of one cell at SS, measured ahead of one pin and removed again.
proc clock_balance::measure {iterm master_name} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  set before [balanced_ps $iterm]
  variable estimate
  variable prefix
  insert_chain $net [list $iterm] [list $master_name] probe
  estimate_parasitics $estimate
  set after [balanced_ps $iterm]
  set cell [$block findInst ${prefix}_probe_0]
  set probe_net [$block findNet ${prefix}_probe_0_net]
  $iterm disconnect
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $probe_net
  $iterm connect $net
  estimate_parasitics $estimate
  set delay [expr {$after - $before}]
  if {$delay <= 1.0} {
    error "clock_balance: $master_name measured at $delay ps"
  }
  return $delay
}

# Shared chains (level option clock_balance_shared_chains)
# Why: each branch that needs delay gets a chain of its own where it parts
# from the latest branch, so two registers on sibling branches reach each
# other through two chains, neither common to both paths, and the timer's
# early and late derates act on both. At the top, the registers of the core
# clock mux and its copy had 8 to 20 BUFx2 (about 250 to 640 ps at SS) on
# their clock paths, nearly all on branches of their own (run top-10's
# stitch database balanced as in its clock stage).
# What: the branches of one net that need delay share one chain, ending in
# a driver cell that takes them over, and the next round gives each branch
# what it still needs. The shared delay is the one that saves the most chain
# delay: with the branches sorted by the delay they need, the k-th branch's
# delay shared by the first k, and at least least_ps (a driver cell and one
# fine cell), since a shorter chain gives no cell at all: on run top-10's
# stitch database, shares of 28 ps left eleven leaves 28 to 45 ps early
# through six rounds. The other branches keep chains of their own.
# The shared chain stands at the net's driver, so that its driver's wires
# run as the net's did. Takes and returns wishes, each {net, pins, delay,
# driver cell or "", instance to place the chain at or ""}.
proc clock_balance::share_chains {wishes driver least_ps} {
  set by_net [dict create]
  foreach wish $wishes {
    dict lappend by_net [[lindex $wish 0] getName] $wish
  }
  set result {}
  dict for {net_name group} $by_net {
    set group [lsort -real -decreasing -index 2 $group]
    set best_saving 0.0
    set best_count 1
    set count 0
    foreach wish $group {
      incr count
      set saving [expr {[lindex $wish 2] * ($count - 1)}]
      if {[lindex $wish 2] >= $least_ps && $saving > $best_saving} {
        set best_saving $saving
        set best_count $count
      }
    }
    if {$best_count < 2} {
      lappend result {*}$group
      continue
    }
    set net [lindex $group 0 0]
    set iterms {}
    foreach wish [lrange $group 0 [expr {$best_count - 1}]] {
      lappend iterms {*}[lindex $wish 1]
    }
    set at [$net getFirstDriverInst]
    if {$at == "NULL"} {
      set at [[lindex $iterms 0] getInst]
    }
    lappend result [list $net $iterms [lindex $group [expr {$best_count - 1}] 2] $driver $at]
    lappend result {*}[lrange $group $best_count end]
  }
  return $result
}

# Shortfalls carried down (level option clock_balance_carry)
# Why: each cell is planned as if the cells above it got the delay they
# want, but a chain gives whole cells, 28 to 32 ps each, and a pad of less
# than about half a cell gives none. The shortfalls added up down the tree:
# on run top-10's stitch database (taps, shared chains, half FF weight),
# clk's registers stood 9 to 72 ps (balanced latency) short of the target
# after six rounds, the ingress slot registers behind _18097_ 72 ps short
# through eight shortfalls of 1 to 13 ps on the way down, none large enough
# for a cell.
# What: the tree is planned from the root down, and each cell's pad is what
# its latest sink still needs after the chains actually planned above it
# (their cells' measured delays) this round, rounded down to whole cells.
# Branches of one net may share
# a chain as in share_chains, and each member's own remainder is planned
# behind it in the same round. Returns wishes as share_chains does, the
# shared chains first; the other wishes' nets are found when they are
# inserted.
proc clock_balance::carry_wishes {target tolerance_ps coarse fine driver shared least_shared_ps} {
  variable cells
  set children [dict create]
  dict for {name entry} $cells {
    dict lappend children [lindex $entry 2] $name
  }
  # Delay on the clock path of each cell's input this round
  set provided [dict create]
  set first {}
  set then {}
  set todo [list ""]
  while {[llength $todo]} {
    set todo [lassign $todo parent]
    set above [expr {$parent eq "" ? 0.0 : [dict get $provided $parent]}]
    set names [expr {[dict exists $children $parent] ? [dict get $children $parent] : {}}]
    # Branches of the parent's output net: {cell or "", pins, delay, driver}
    set needy {}
    foreach name $names {
      lassign [dict get $cells $name] below iterm
      set pad [expr {$target - $below - $above}]
      if {$pad >= $tolerance_ps} {
        lappend needy [list $name [list $iterm] $pad ""]
      }
    }
    if {$parent ne ""} {
      set early {}
      set early_latest -1e9
      foreach sink [lindex [dict get $cells $parent] 3] {
        lassign $sink sink_iterm latency
        if {$target - $latency - $above >= $tolerance_ps} {
          lappend early $sink_iterm
          set early_latest [expr {max($early_latest, $latency)}]
        }
      }
      if {[llength $early]} {
        lappend needy [list "" $early [expr {$target - $early_latest - $above}] $driver]
      }
    }
    set needy [lsort -real -decreasing -index 2 $needy]
    # The shared part, chosen as in share_chains
    set count_shared 0
    if {$shared} {
      set best_saving 0.0
      set count 0
      foreach branch $needy {
        incr count
        set saving [expr {[lindex $branch 2] * ($count - 1)}]
        if {[lindex $branch 2] >= $least_shared_ps && $saving > $best_saving} {
          set best_saving $saving
          set count_shared $count
        }
      }
      if {$count_shared < 2} {
        set count_shared 0
      }
    }
    set shared_ps 0.0
    if {$count_shared} {
      set pad [lindex $needy [expr {$count_shared - 1}] 2]
      set shared_ps [chain_delay [chain_masters $pad $coarse $fine $driver 1]]
      set iterms {}
      foreach branch [lrange $needy 0 [expr {$count_shared - 1}]] {
        lappend iterms {*}[lindex $branch 1]
      }
      set net [[lindex $iterms 0] getNet]
      set at [$net getFirstDriverInst]
      if {$at == "NULL"} {
        set at [[lindex $iterms 0] getInst]
      }
      lappend first [list $net $iterms $pad $driver $at]
    }
    # Each branch's own chain, and the delay that its cell then has above
    set index 0
    foreach branch $needy {
      lassign $branch name iterms pad branch_driver
      set own $pad
      set got 0.0
      if {$index < $count_shared} {
        set own [expr {$pad - $shared_ps}]
        set got $shared_ps
      }
      if {$own >= $tolerance_ps} {
        set masters [chain_masters $own $coarse $fine $branch_driver 1]
        if {[llength $masters]} {
          set got [expr {$got + [chain_delay $masters]}]
          lappend then [list "" $iterms $own $branch_driver ""]
        }
      }
      if {$name ne ""} {
        dict set provided $name [expr {$above + $got}]
      }
      incr index
    }
    foreach name $names {
      if {![dict exists $provided $name]} {
        dict set provided $name $above
      }
      lappend todo $name
    }
  }
  return [concat $first $then]
}

# The measured delay of a string of cells, in ps.
proc clock_balance::chain_delay {masters} {
  variable delay_ps
  set total 0.0
  foreach master_name $masters {
    set total [expr {$total + [dict get $delay_ps $master_name]}]
  }
  return $total
}

# Macro taps (level option clock_balance_macro_taps, master patterns)
# Why: the tree builder puts a macro's clock pin on a leaf like any
# register, and the balance counts the macro with its lead (see run). At
# the top the four tail-store SRAMs' clock pins were the latest sinks of
# the clk tree, 1,006.7 ps at SS with the 140 ps lead, behind four repair
# buffers, while the lanes were at 864.0 to 886.3 ps with their inner
# latency: the SRAMs set the target, so every register of the core clock
# mux got its delay below the mux, and the lanes about 120 ps of chains
# (run top-10's clock stage and its tree database).
# What: the clock pins of the masters that the patterns name leave their
# nets for tap buffers on the output net of their clock mux (the nearest
# AO22 above them, or the root port's net), one tap for the pins within the
# tree builder's cluster diameter (cts_cluster_diameter), at their centre.
# The balance then delays each tap like any branch. Tree buffers left
# without loads are removed, with their nets, and the wires from the mux to
# the taps are buffered by repair_clock_nets, as after the tree builder. A
# tap is a driver cell of the balance; the stage's detailed placement
# legalizes it. A trial with one tap at the mux for all four SRAMs left
# them 333.7 ps apart at SS, by the wire alone (run top-10's stitch
# database).
proc clock_balance::macro_taps {roots masters driver report} {
  variable through_pattern
  set block [ord::get_db_block]
  # Output net of the nearest mux above -> macro clock pins below it
  set groups [dict create]
  foreach root $roots {
    set root_net [[$block findBTerm $root] getNet]
    set todo [list [list $root_net $root_net]]
    while {[llength $todo]} {
      set todo [lassign $todo entry]
      lassign $entry net tap_net
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        set mterm [[$iterm getMTerm] getName]
        set is_macro 0
        foreach pattern $masters {
          if {[string match $pattern $master_name]} {
            set is_macro 1
          }
        }
        if {$is_macro && $mterm in {CLK clk}} {
          if {[$net getName] ne [$tap_net getName]} {
            dict lappend groups [$tap_net getName] $iterm
          }
        } elseif {[regexp $through_pattern $master_name] && $mterm in {A A1 CLK}} {
          set output [$inst getFirstOutput]
          if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            continue
          }
          set below_tap [expr {[string match AO22* $master_name] ? [$output getNet] : $tap_net}]
          lappend todo [list [$output getNet] $below_tap]
        }
      }
    }
  }
  # Pins of one mux within the diameter of a cluster of the tree builder
  # share a tap, at their centroid.
  set clusters {}
  dict for {tap_net_name iterms} $groups {
    set groups_here {}
    foreach iterm $iterms {
      lassign [iterm_location $iterm] x y
      set placed 0
      for {set i 0} {$i < [llength $groups_here]} {incr i} {
        lassign [lindex $groups_here $i] x0 y0 members
        if {abs($x - $x0) + abs($y - $y0) <= [ord::microns_to_dbu $::cts_cluster_diameter]} {
          lset groups_here $i 2 [concat $members [list $iterm]]
          set placed 1
          break
        }
      }
      if {!$placed} {
        lappend groups_here [list $x $y [list $iterm]]
      }
    }
    foreach group $groups_here {
      lappend clusters [list $tap_net_name [lindex $group 2]]
    }
  }
  set index 0
  foreach cluster $clusters {
    lassign $cluster tap_net_name iterms
    set tap_net [$block findNet $tap_net_name]
    set old_nets [lsort -unique [lmap iterm $iterms {[$iterm getNet] getName}]]
    set name "clktap_$index"
    incr index
    set master [[ord::get_db] findMaster $driver]
    lassign [pin_names $master] in_name out_name
    set cell [odb::dbInst_create $block $master $name]
    if {$cell == "NULL"} {
      error "clock_balance: cannot create $name"
    }
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
      lassign [iterm_location $iterm] pin_x pin_y
      set x [expr {$x + $pin_x / [llength $iterms]}]
      set y [expr {$y + $pin_y / [llength $iterms]}]
    }
    $cell setLocation [expr {round($x)}] [expr {round($y)}]
    $cell setPlacementStatus PLACED
    [$cell findITerm $in_name] connect $tap_net
    set leaf_net [odb::dbNet_create $block "${name}_net"]
    $leaf_net setSigType CLOCK
    [$cell findITerm $out_name] connect $leaf_net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $leaf_net
    }
    set removed [remove_unloaded $old_nets]
    puts $report [format "macro tap %s on %s: %d clock pins, from %s; %d tree buffers left without loads removed" \
      $name $tap_net_name [llength $iterms] [join $old_nets ", "] $removed]
  }
  # The wires from the muxes to the taps are buffered as the tree
  # builder's were (clock.tcl).
  # The parasitics are estimated first: after the removals above, the
  # repair otherwise stopped with EST-0104 (inconsistent parasitics state).
  if {[llength $clusters]} {
    variable estimate
    estimate_parasitics $estimate
    repair_clock_nets
  }
}

# Chains legalized in each round (level option clock_balance_legalize)
# Why: a chain's cells are created on top of one another at one instance,
# and the balance measured them there; the stage's detailed placement after
# the hold repair then spread them. On run top-11's stitch database with the
# test nets buffered, the three phase-4 muxes' latest registers met at 721.6
# to 724.6 ps (balanced latency) in the balance, but the saved database put
# the registers of shift_clk4 at 938.3 to 1,102.6 ps at SS, and shift hold
# from u_cdc.ahb_reset_q to u_cdc.u_sync_ahb_reset.stage1 missed by 89.4 ps
# at SS and 119.0 ps at FF (placement parasitics, scratch clock stage).
# What: after each round's chains are inserted, detailed placement
# legalizes them before the parasitics are estimated, so that the next
# round measures the cells where they stay. In the same trial shift_clk4's
# registers then spread 944.5 to 999.3 ps at SS, and the three misses
# became -54.4 ps at worst at FF (met at SS).
# Only on placement parasitics: the second balance at the global route
# (global_route.tcl, off at both levels) would otherwise move cells under
# routed guides.
proc clock_balance::legalize_chains {} {
  variable estimate
  if {$estimate eq "-placement" && [info exists ::clock_balance_legalize] && $::clock_balance_legalize} {
    detailed_placement
  }
}

# Centre of an instance pin's box, in database units.
proc clock_balance::iterm_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Gate taps (level option clock_balance_gate_taps)
# Why: the tree builder copies clock muxes and clock gates (OpenROAD 26Q2;
# no option stops it), and a copy of a gate may hang far off in the tree of
# the other mux. At the top, clone_1__18111_, a copy of the clock gate
# _18111_, stands at the east edge beside the gates of the core mux's copy
# but hangs on the core mux's tree, behind four repair buffers of the
# west, its clock input 770.7 ps at SS where the leaves around it are at
# about 650 ps (run top-10's clock tree database). The wires' delay shrinks
# less from SS to FF than the cells' does: from cfg_rdata[186] on the copy
# of the mux to cfg_wdata[18], one of the gate's 77 registers, the capture
# clock came 119.1 ps after the launch clock at FF, derates counted, and
# hold missed by 74.3 ps (trial on run top-10's stitch database).
# What: muxes are copies when their inputs other than the functional clock
# share nets and their functional clocks come from one root through
# buffers. A clock gate moves to a leaf (a buffer that clocks registers)
# below any copy of its mux that lies within the tree builder's cluster
# diameter (cts_cluster_diameter) of it, is not below a gate and is earlier
# at SS than the gate's clock input by least_gain_ps at least: the latest
# such leaf, so that the gate stays as deep in the tree as its neighbours.
# (Moved to the earliest buffer in reach, 17 gates of the top went up to the
# second level of their trees and took chains of their own, and the hold
# endpoints before the repair rose from 1,501 to 1,576, trials on run
# top-10's stitch database.) Tree buffers left without loads are removed,
# with their nets.
proc clock_balance::gate_taps {roots least_gain_ps report} {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu $::cts_cluster_diameter]
  # Trees by mux: copy key -> buffer outputs {iterm x y}; gates -> copy key
  set outputs [dict create]
  set gates {}
  foreach root $roots {
    set todo [list [list [[$block findBTerm $root] getNet] "" 1]]
    while {[llength $todo]} {
      set todo [lassign $todo entry]
      lassign $entry net key ungated
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        set mterm [[$iterm getMTerm] getName]
        set output [$inst getFirstOutput]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
          continue
        }
        if {[string match AO22* $master_name] && $mterm eq "A1"} {
          # A copy key from a buffered root: the root and the other inputs
          set copy_key [expr {$key eq "" || [string match root:* $key] ? "root:$root" : "gated"}]
          foreach other {A2 B1 B2} {
            set other_net [[$inst findITerm $other] getNet]
            append copy_key " " [expr {$other_net eq "NULL" ? "-" : [$other_net getName]}]
          }
          lappend todo [list [$output getNet] $copy_key 1]
        } elseif {[string match ICG* $master_name] && $mterm eq "CLK"} {
          if {$key ne "" && $ungated} {
            lappend gates [list $iterm $key]
          }
          lappend todo [list [$output getNet] $key 0]
        } elseif {[regexp {^(BUF|HB)} $master_name] && $mterm eq "A"} {
          if {$key ne "" && $ungated && [drives_registers [$output getNet]]} {
            lassign [iterm_location $output] x y
            dict lappend outputs $key [list $output $x $y]
          }
          lappend todo [list [$output getNet] $key $ungated]
        } elseif {[regexp {^(INV|CKINV)} $master_name] && $mterm eq "A"} {
          # An inverted clock is no copy of anything above it.
          lappend todo [list [$output getNet] "gated" 0]
        }
      }
    }
  }
  set moved 0
  foreach gate $gates {
    lassign $gate iterm key
    if {![dict exists $outputs $key]} {
      continue
    }
    # The gate's own key counts its mux's copies through the shared inputs
    set copy_outputs {}
    set tail [lrange [split $key " "] 1 end]
    dict for {other_key entries} $outputs {
      if {[lrange [split $other_key " "] 1 end] eq $tail && [lindex [split $other_key " "] 0] eq [lindex [split $key " "] 0]} {
        lappend copy_outputs {*}$entries
      }
    }
    lassign [iterm_location $iterm] gx gy
    set now [arrival_ps $iterm]
    set best ""
    set best_arrival -1e9
    foreach entry $copy_outputs {
      lassign $entry output x y
      if {abs($x - $gx) + abs($y - $gy) > $reach || [$output getNet] eq [$iterm getNet]} {
        continue
      }
      set arrival [arrival_ps $output]
      if {$arrival <= $now - $least_gain_ps && $arrival > $best_arrival} {
        set best $output
        set best_arrival $arrival
      }
    }
    if {$best eq ""} {
      continue
    }
    set old_net [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect [$best getNet]
    set removed [remove_unloaded [list $old_net]]
    incr moved
    puts $report [format "gate tap: %s from %s (%.1f ps at SS) to %s of %s (%.1f ps); %d tree buffers left without loads removed" \
      [[$iterm getInst] getName] $old_net $now [[$best getNet] getName] [[$best getInst] getName] $best_arrival $removed]
  }
  puts $report "gate taps: $moved clock gates moved"
}

# Whether a net clocks a register (a clock pin of a cell other than a clock
# gate).
proc clock_balance::drives_registers {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK clk} \
          && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Removes the buffers that drive the nets named and nothing else, with
# their nets, and so on upwards. Returns how many were removed.
proc clock_balance::remove_unloaded {net_names} {
  set block [ord::get_db_block]
  set removed 0
  set todo $net_names
  while {[llength $todo]} {
    set todo [lassign $todo net_name]
    set net [$block findNet $net_name]
    if {$net == "NULL"} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    set driver [$net getFirstDriverInst]
    if {$loads || [llength [$net getBTerms]] || $driver == "NULL" \
          || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      continue
    }
    set input_net ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
        set input_net [[$iterm getNet] getName]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    if {$input_net ne ""} {
      lappend todo $input_net
    }
  }
  return $removed
}

# offsets: master name -> {SS offset, FF offset} in ps, added to the clock
# pin's arrival of each instance of that master: a hardened block's inner
# latency, or an SRAM's lead (an SRAM with a lead of L is balanced when its
# clock pin comes L before the registers).
proc clock_balance::run {roots tolerance_ps coarse fine driver offsets report_file} {
  variable cells
  variable sinks
  variable delay_ps
  variable estimate
  set block [ord::get_db_block]
  set report [open $report_file w]
  puts $report "Clock balance (flow/common/clock_balance.tcl), parasitics $estimate"
  dict for {master values} $offsets {
    puts $report [format "offset of %s: %.1f ps at SS, %.1f ps at FF" $master {*}$values]
  }
  # Level options from backend.tcl, off where a level does not set them
  # (the lane sets none of them).
  set shared [expr {[info exists ::clock_balance_shared_chains] && $::clock_balance_shared_chains}]
  set carry [expr {[info exists ::clock_balance_carry] && $::clock_balance_carry}]
  set rounds [expr {[info exists ::clock_balance_rounds] ? $::clock_balance_rounds : 4}]
  if {[info exists ::clock_balance_macro_taps] && [llength $::clock_balance_macro_taps]} {
    macro_taps $roots $::clock_balance_macro_taps $driver $report
    estimate_parasitics $estimate
  }
  if {[info exists ::clock_balance_gate_taps] && $::clock_balance_gate_taps ne ""} {
    gate_taps $roots $::clock_balance_gate_taps $report
    estimate_parasitics $estimate
  }
  # The FF weight, with the scale from the first root's sinks as the tree
  # stands
  variable ff_weight
  variable ff_scale
  set ff_weight 0.0
  set ff_scale 1.0
  if {[info exists ::clock_balance_ff_weight] && $::clock_balance_ff_weight > 0.0} {
    set cells [dict create]
    set sinks {}
    walk [[$block findBTerm [lindex $roots 0]] getNet] "" $offsets
    set slow_sum 0.0
    set fast_sum 0.0
    foreach sink $sinks {
      set iterm [lindex $sink 0]
      set offset_pair {0.0 0.0}
      set master_name [[[$iterm getInst] getMaster] getName]
      if {[dict exists $offsets $master_name]} {
        set offset_pair [dict get $offsets $master_name]
      }
      set slow_sum [expr {$slow_sum + [arrival_ps $iterm] + [lindex $offset_pair 0]}]
      set fast_sum [expr {$fast_sum + [arrival_ps $iterm FF] + [lindex $offset_pair 1]}]
    }
    set ff_weight $::clock_balance_ff_weight
    set ff_scale [expr {$slow_sum / $fast_sum}]
    puts $report [format "balanced latency: %.2f of the SS arrival and %.2f of the FF arrival times %.3f (mean SS to FF ratio of %s's sinks); round latencies below are balanced latencies" \
      [expr {1.0 - $ff_weight}] $ff_weight $ff_scale [lindex $roots 0]]
  }
  set delay_ps [dict create]
  set chain_index 0
  for {set round 1} {$round <= $rounds} {incr round} {
    foreach root $roots {
      set cells [dict create]
      set sinks {}
      set net [[$block findBTerm $root] getNet]
      set target [lindex [walk $net "" $offsets] 0]
      set latencies [lmap sink $sinks {lindex $sink 1}]
      puts $report [format "round %d, %s: %d sinks, latency %.1f to %.1f ps, target %.1f ps" \
        $round $root [llength $sinks] [tcl::mathfunc::min {*}$latencies] $target $target]
      if {![dict size $delay_ps]} {
        set probe [lindex [dict get $cells [lindex [dict keys $cells] end]] 1]
        foreach master_name [list $coarse $fine $driver] {
          set delay [measure_existing $master_name]
          if {$delay eq ""} {
            set delay [measure $probe $master_name]
          }
          dict set delay_ps $master_name $delay
          puts $report [format "delay of one %s %s: %.1f ps" $master_name \
            [expr {$ff_weight == 0.0 ? "at SS" : "balanced"}] [dict get $delay_ps $master_name]]
        }
      }
      # Delay wanted above each cell; a chain gives what the nearest cell
      # above does not. Direct sinks of a cell's net that are earlier than
      # the latest sink below that cell get a chain of their own, ending in
      # a driver.
      # Each wish is {net, pins, delay, driver cell or "", instance to
      # place the chain at or ""}.
      set wishes {}
      dict for {name entry} $cells {
        lassign $entry below iterm parent direct direct_latest
        set wanted [expr {$target - $below}]
        set above [expr {$parent eq "" ? 0.0 : $target - [lindex [dict get $cells $parent] 0]}]
        set pad [expr {$wanted - $above}]
        if {$pad >= $tolerance_ps} {
          lappend wishes [list [$iterm getNet] [list $iterm] $pad "" ""]
        }
        set early {}
        set early_latest -1e9
        foreach sink $direct {
          lassign $sink sink_iterm latency
          if {$latency < $below - $tolerance_ps} {
            lappend early $sink_iterm
            set early_latest [expr {max($early_latest, $latency)}]
          }
        }
        if {[llength $early]} {
          set output [[lindex $early 0] getNet]
          lappend wishes [list $output $early [expr {$below - $early_latest}] $driver ""]
        }
      }
      set least_shared_ps [expr {[dict get $delay_ps $driver] + [dict get $delay_ps $fine]}]
      if {$carry} {
        set wishes [carry_wishes $target $tolerance_ps $coarse $fine $driver $shared $least_shared_ps]
      } elseif {$shared} {
        set wishes [share_chains $wishes $driver $least_shared_ps]
      }
      set chains 0
      set added 0
      set shared_chains 0
      foreach wish $wishes {
        lassign $wish net iterms pad wish_driver at
        if {$carry} {
          # A branch's own chain follows its shared chain, which moved it.
          set net [[lindex $iterms 0] getNet]
        }
        set masters [chain_masters $pad $coarse $fine $wish_driver $carry]
        if {![llength $masters]} {
          continue
        }
        insert_chain $net $iterms $masters [incr chain_index] $at
        incr chains
        incr added [llength $masters]
        if {$at ne ""} {
          incr shared_chains
        }
      }
      if {$shared} {
        puts $report "round $round, $root: $chains chains, $added cells; $shared_chains chains shared by branches of one net"
      } else {
        puts $report "round $round, $root: $chains chains, $added cells"
      }
      if {$added} {
        legalize_chains
      }
      estimate_parasitics $estimate
    }
  }
  # The results are SS and FF arrivals.
  set ff_weight 0.0
  foreach root $roots {
    set cells [dict create]
    set sinks {}
    set target [lindex [walk [[$block findBTerm $root] getNet] "" $offsets] 0]
    set latencies [lmap sink $sinks {lindex $sink 1}]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    set sorted [lsort -real $latencies]
    set p05 [lindex $sorted [expr {int(0.05 * [llength $sorted])}]]
    puts $report [format "result, %s: %d sinks, latency at SS %.1f to %.1f ps (5%% below %.1f), mean %.1f ps" \
      $root [llength $sinks] [lindex $sorted 0] $target $p05 $mean]
    # The same sinks at FF, lanes with their inner latency at FF
    set fast {}
    foreach sink $sinks {
      set iterm [lindex $sink 0]
      set latency [arrival_ps $iterm FF]
      set master_name [[[$iterm getInst] getMaster] getName]
      if {[dict exists $offsets $master_name]} {
        set latency [expr {$latency + [lindex [dict get $offsets $master_name] 1]}]
      }
      lappend fast $latency
    }
    set fast [lsort -real $fast]
    puts $report [format "result, %s: latency at FF %.1f to %.1f ps, mean %.1f ps, offsets counted" \
      $root [lindex $fast 0] [lindex $fast end] [expr {[tcl::mathop::+ {*}$fast] / [llength $fast]}]]
  }
  close $report
  puts [exec cat $report_file]
}

# ----------------------------------------------------------------------------
# Test clock inputs of the clock muxes
# ----------------------------------------------------------------------------
# Why: in shift mode one phase clock reaches the registers of several clock
# muxes (at the top, shift_clk4 through the core and AHB muxes and the
# copies that the tree builder makes of them). The balance above equalizes
# each functional root on its own, through the muxes' functional inputs, so
# in shift mode the muxes' trees differ by the functional roots' latencies
# and by the phase clock's wires to the muxes: registers of one phase came
# up to 551 ps apart at SS, and sign-off found shift hold misses of up to
# 440.4 ps (run top-07).
#
# What: for each phase gate output pin given, a clock is set there for the
# measure alone, and the muxes whose test input (B1) it reaches are found.
# Each mux's latest register below it, at SS with the SRAM leads of the
# offsets, is its latency; a chain of delay cells on the test input of each
# earlier mux brings it to the latest mux. Later rounds mend what the
# estimates missed, until no mux is a tolerance short, seven rounds at most:
# a chain cell that drives the next one gives about half the delay measured
# ahead of a register. On run top-08's stitch database four rounds left the
# four muxes' latest registers at 896.6 to 936.8 ps at SS, and six rounds
# at 920.5 to 936.8 ps with 5 more cells. The functional clocks do not pass
# the test inputs, so functional timing does not change. The measuring
# clock is removed again.

# The rising arrival of one clock at a pin, in ps at SS or at the corner
# named, or "" if the clock does not reach it.
proc clock_balance::clock_arrival_ps {iterm clock_name {corner SS}} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $arrivals $clock_name $corner]} {
    return ""
  }
  return [expr {1e12 * [dict get $arrivals $clock_name $corner]}]
}

# The clock muxes whose B1 input a net reaches through buffers and
# inverters, as a list of B1 instance pins.
proc clock_balance::test_mux_inputs {net} {
  set found {}
  set todo [list $net]
  set seen [dict create]
  while {[llength $todo]} {
    set todo [lassign $todo net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master_name [[[$iterm getInst] getMaster] getName]
      set mterm [[$iterm getMTerm] getName]
      if {[string match AO22* $master_name] && $mterm eq "B1"} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] != "NULL"} {
            lappend todo [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

# The latest arrival of one clock at the clock pins below a cell's output,
# through buffers, inverters and clock gates, with the offsets by master.
# With a test weight w (level option clock_balance_test_ff_weight, see Test
# inputs on two corners) a register's latency is (1 - w) times its SS
# latency plus w times its FF latency scaled by test_ff_scale. Returns the
# latest latency so counted, and the latest SS and FF latencies.
proc clock_balance::latest_below {inst clock_name offsets} {
  variable through_pattern
  variable test_ff_weight
  variable test_ff_scale
  set latest -1e9
  set latest_slow -1e9
  set latest_fast -1e9
  set todo {}
  foreach out [$inst getITerms] {
    if {[$out isOutputSignal] && [$out getNet] != "NULL"} {
      lappend todo [$out getNet]
    }
  }
  while {[llength $todo]} {
    set todo [lassign $todo net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set cell [$iterm getInst]
      set master_name [[$cell getMaster] getName]
      set mterm [[$iterm getMTerm] getName]
      if {[regexp $through_pattern $master_name] && $mterm in {A A1 CLK}} {
        foreach out [$cell getITerms] {
          if {[$out isOutputSignal] && [$out getNet] != "NULL"} {
            lappend todo [$out getNet]
          }
        }
      } elseif {$mterm in {CLK clk}} {
        set slow [clock_arrival_ps $iterm $clock_name]
        if {$slow eq ""} {
          continue
        }
        set fast [clock_arrival_ps $iterm $clock_name FF]
        if {$fast eq ""} {
          set fast 0.0
        }
        if {[dict exists $offsets $master_name]} {
          lassign [dict get $offsets $master_name] slow_offset fast_offset
          set slow [expr {$slow + $slow_offset}]
          set fast [expr {$fast + $fast_offset}]
        }
        set arrival [expr {(1.0 - $test_ff_weight) * $slow + $test_ff_weight * $test_ff_scale * $fast}]
        set latest [expr {max($latest, $arrival)}]
        set latest_slow [expr {max($latest_slow, $slow)}]
        set latest_fast [expr {max($latest_fast, $fast)}]
      }
    }
  }
  return [list $latest $latest_slow $latest_fast]
}

proc clock_balance::test_inputs {gate_pins tolerance_ps coarse fine offsets report_file} {
  variable delay_ps
  variable estimate
  variable test_ff_weight
  variable test_ff_scale
  set report [open $report_file w]
  puts $report "Test input balance of the clock muxes (flow/common/clock_balance.tcl), parasitics $estimate"
  set test_ff_weight 0.0
  set test_ff_scale 1.0
  set weight 0.0
  if {[info exists ::clock_balance_test_ff_weight] && $::clock_balance_test_ff_weight > 0.0} {
    set weight $::clock_balance_test_ff_weight
  }
  set measure_clock clock_balance_test
  set chain_index 0
  foreach gate_pin $gate_pins {
    create_clock -name $measure_clock -period 10000 [get_pins $gate_pin]
    set_propagated_clock [get_clocks $measure_clock]
    lassign [split $gate_pin /] gate_name gate_mterm
    set gate [[ord::get_db_block] findInst $gate_name]
    if {$gate == "NULL"} {
      error "clock_balance: no phase gate $gate_name"
    }
    set muxes [test_mux_inputs [[$gate findITerm $gate_mterm] getNet]]
    if {[llength $muxes] < 2} {
      puts $report "$gate_pin: [llength $muxes] mux, nothing to balance"
      delete_clock [get_clocks $measure_clock]
      continue
    }
    # The scale of the FF latency: the SS to FF ratio of the muxes' latest
    # registers, as the tree stands before the first chain.
    set test_ff_weight 0.0
    set test_ff_scale 1.0
    if {$weight > 0.0} {
      sta::worst_slack_cmd max
      set slow_sum 0.0
      set fast_sum 0.0
      foreach b_input $muxes {
        lassign [latest_below [$b_input getInst] $measure_clock $offsets] latency slow fast
        set slow_sum [expr {$slow_sum + $slow}]
        set fast_sum [expr {$fast_sum + $fast}]
      }
      set test_ff_weight $weight
      set test_ff_scale [expr {$slow_sum / $fast_sum}]
      puts $report [format "%s: balanced latency %.2f of the SS latency and %.2f of the FF latency times %.3f (SS to FF ratio of the muxes' latest registers)" \
        $gate_pin [expr {1.0 - $weight}] $weight $test_ff_scale]
    }
    for {set round 1} {$round <= 8} {incr round} {
      # Arrivals are searched before reading, as in pin_arrival_ps.
      sta::worst_slack_cmd max
      set latencies {}
      set slow_latencies {}
      set fast_latencies {}
      foreach b_input $muxes {
        lassign [latest_below [$b_input getInst] $measure_clock $offsets] latency slow fast
        if {$latency < -1e8} {
          error "clock_balance: $measure_clock from $gate_pin reaches no register below [[$b_input getInst] getName]"
        }
        lappend latencies $latency
        lappend slow_latencies $slow
        lappend fast_latencies $fast
      }
      set target [tcl::mathfunc::max {*}$latencies]
      set line [format "round %d, %s: %d muxes, latest register %.1f to %.1f ps" \
        $round $gate_pin [llength $muxes] [tcl::mathfunc::min {*}$latencies] $target]
      foreach b_input $muxes latency $latencies slow $slow_latencies fast $fast_latencies {
        if {$test_ff_weight > 0.0} {
          append line [format "; %s %.1f (SS %.1f, FF %.1f)" [[$b_input getInst] getName] $latency $slow $fast]
        } else {
          append line [format "; %s %.1f" [[$b_input getInst] getName] $latency]
        }
      }
      puts $report $line
      if {$round == 8} {
        break
      }
      set added 0
      foreach b_input $muxes latency $latencies {
        set pad [expr {$target - $latency}]
        if {$pad < $tolerance_ps} {
          continue
        }
        set masters [chain_masters $pad $coarse $fine ""]
        if {[llength $masters]} {
          insert_chain [$b_input getNet] [list $b_input] $masters test[incr chain_index]
          incr added [llength $masters]
        }
      }
      if {!$added} {
        break
      }
      puts $report "round $round, $gate_pin: $added cells"
      legalize_chains
      estimate_parasitics $estimate
    }
    delete_clock [get_clocks $measure_clock]
  }
  set test_ff_weight 0.0
  close $report
  puts [exec cat $report_file]
}

# Test clock nets buffered before the balance (level option
# clock_balance_test_repair)
# Why: the nets from the phase gates to the muxes' test inputs are data
# nets to the tree builder, and the test input balance measured them as
# placement left them: the phase 3 net unbuffered over about 56 um from
# u_testclk.u_phase3 to the copy clone_1_u_clkmux_lane3.u_mux, the phase 4
# net with two placement buffers. The stage's repair_design after the hold
# repair then buffered them (run top-11's clock database: wire19294,
# wire19293 and wire19292 on phase 3, wire19291, load_slew19290 and wire19289
# on phase 4), after the balance had measured them, and the global route
# stage added wire19416 and wire19415 on phase 4. The balance's chains were
# planned against delays that did not last.
# What: a clock is set on each phase gate output for the repair alone, and
# repair_clock_nets buffers the long wires of the nets that it reaches, as
# it does for test_clk (clock.tcl). The clocks are removed again, and the
# nets from each gate through buffers to the muxes are marked as clock
# nets. Called
# before the balance, so that the functional balance and the test input
# balance both see the buffered nets. Returns the cells added.
proc clock_balance::test_repair {gate_pins report_file} {
  variable estimate
  set block [ord::get_db_block]
  set before [llength [$block getInsts]]
  set index 0
  foreach gate_pin $gate_pins {
    if {[llength [get_pins -quiet $gate_pin]] != 1} {
      error "clock_balance: no phase gate pin $gate_pin"
    }
    create_clock -name clock_balance_repair_$index -period 10000 [get_pins $gate_pin]
    incr index
  }
  repair_clock_nets
  for {set i 0} {$i < $index} {incr i} {
    delete_clock [get_clocks clock_balance_repair_$i]
  }
  estimate_parasitics $estimate
  set added [expr {[llength [$block getInsts]] - $before}]
  # The nets from each gate to its muxes' test inputs become clock nets, so
  # that the routing stages give them the clock layers (clock_bottom_layer)
  # on which the balance estimates them, as the chain nets (insert_chain).
  set marked 0
  foreach gate_pin $gate_pins {
    lassign [split $gate_pin /] gate_name gate_mterm
    set todo [list [[[$block findInst $gate_name] findITerm $gate_mterm] getNet]]
    while {[llength $todo]} {
      set todo [lassign $todo net]
      if {[$net getSigType] ne "CLOCK"} {
        $net setSigType CLOCK
        incr marked
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
          lappend todo [[[$iterm getInst] getFirstOutput] getNet]
        }
      }
    }
  }
  set report [open $report_file w]
  puts $report "Test clock nets buffered before the balance (flow/common/clock_balance.tcl): $added cells on the nets from [join $gate_pins {, }]; $marked nets marked as clock nets"
  close $report
  puts [exec cat $report_file]
  return $added
}

# ----------------------------------------------------------------------------
# SRAM drivers
# ----------------------------------------------------------------------------
# Registers whose outputs reach an SRAM's inputs, by their clock pins. The
# walk goes back from each input through the driving cells until it meets a
# register, a latch or a port. Every SRAM input is driven from a register
# (specification, section 6.3), so the walk is short; it stops at a depth
# of 12 cells all the same.
proc driving_register_clock_pins {inst} {
  set clock_pins {}
  set seen [dict create]
  set todo {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] != "NULL" && [[$iterm getMTerm] getName] != "clk"} {
      lappend todo [list [$iterm getNet] 0]
    }
  }
  while {[llength $todo]} {
    set todo [lassign $todo entry]
    lassign $entry net depth
    if {[dict exists $seen [$net getName]] || $depth > 12} {
      continue
    }
    dict set seen [$net getName] 1
    set driver [$net getFirstDriverInst]
    if {$driver == "NULL"} {
      continue
    }
    set clock_pin [$driver findITerm CLK]
    if {$clock_pin != "NULL"} {
      lappend clock_pins "[$driver getName]/CLK"
      continue
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
        lappend todo [list [$iterm getNet] [expr {$depth + 1}]]
      }
    }
  }
  return [lsort -unique $clock_pins]
}

# ----------------------------------------------------------------------------
# SRAM trim
# ----------------------------------------------------------------------------
# The balance puts every SRAM clock pin its lead ahead of the latest
# register at SS, but an SRAM's own driving registers lie anywhere in the
# tree's spread, so the advance at FF came out at 40.7 to 90.9 ps across the
# lane's 18 SRAMs (clock stage of run lane-06). Each ps of advance beyond
# what the specification needs is taken from the setup of the paths into the
# SRAM (-110.5 ps at bank 13's write data, the same stage). Each SRAM whose
# advance at FF exceeds keep_ps gets delay cells on its clock pin while its
# advance stays at keep_ps or more. The masters are tried in the order
# given, the slowest first: one BUFx2 took about 31 ps at FF, which left up
# to 26 ps of extra advance in run lane-06, and the faster masters after it
# take smaller steps. The SRAMs are trimmed side by side in rounds, one
# parasitic estimate a round: in each round every SRAM still over keep_ps
# gets one cell of its current master; a cell that takes the advance under
# keep_ps comes out again, and that SRAM goes on with the next master. (One
# estimate for each trial cell took over 25 minutes on the lane.) Returns
# the cells added.
proc clock_balance::sram_trim {sram_masters keep_ps cell_masters report_file} {
  variable estimate
  variable prefix
  set block [ord::get_db_block]
  set masters {}
  foreach cell_master $cell_masters {
    set master [[ord::get_db] findMaster $cell_master]
    if {$master == "NULL"} {
      error "clock_balance: no master $cell_master"
    }
    lappend masters $master
  }
  # State of each SRAM: advance before, advance now, index of its master,
  # cells kept
  set srams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} {
      continue
    }
    set advance [lindex [sram_advance $inst] 2]
    dict set srams [$inst getName] [dict create inst $inst before $advance advance $advance master 0 cells {}]
  }
  set index 0
  set rounds 0
  while 1 {
    # One trial cell on each SRAM still over keep_ps with a master left
    set trials {}
    dict for {name state} $srams {
      if {[dict get $state advance] <= $keep_ps || [dict get $state master] >= [llength $masters]} {
        continue
      }
      set inst [dict get $state inst]
      set master [lindex $masters [dict get $state master]]
      lassign [pin_names $master] in_name out_name
      set pin [$inst findITerm clk]
      set net [$pin getNet]
      set cell_name "${prefix}_sramtrim_$index"
      incr index
      set cell [odb::dbInst_create $block $master $cell_name]
      if {$cell == "NULL"} {
        error "clock_balance: cannot create $cell_name"
      }
      # At the pin; the stage's detailed placement legalizes the cell.
      set box [$pin getBBox]
      $cell setLocation [$box xMin] [$box yMin]
      $cell setPlacementStatus PLACED
      $pin disconnect
      [$cell findITerm $in_name] connect $net
      set new_net [odb::dbNet_create $block "${cell_name}_net"]
      $new_net setSigType CLOCK
      [$cell findITerm $out_name] connect $new_net
      $pin connect $new_net
      lappend trials [list $name $cell $net $new_net]
    }
    if {![llength $trials]} {
      break
    }
    incr rounds
    estimate_parasitics $estimate
    set removed 0
    foreach trial $trials {
      lassign $trial name cell net new_net
      set inst [dict get $srams $name inst]
      set advance [lindex [sram_advance $inst] 2]
      if {$advance >= $keep_ps} {
        dict set srams $name advance $advance
        dict set srams $name cells [concat [dict get $srams $name cells] [[$cell getMaster] getName]]
        continue
      }
      # Too far: the cell comes out again, and the next master is tried.
      set pin [$inst findITerm clk]
      $pin disconnect
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $new_net
      $pin connect $net
      dict set srams $name master [expr {[dict get $srams $name master] + 1}]
      incr removed
    }
    if {$removed} {
      estimate_parasitics $estimate
    }
  }
  set report [open $report_file w]
  puts $report "SRAM trim (flow/common/clock_balance.tcl), parasitics $estimate: advance at FF kept at $keep_ps ps or more, cells tried in order: $cell_masters, $rounds rounds"
  puts $report [format "%-40s %9s %9s  %s" sram before after cells]
  set added 0
  dict for {name state} $srams {
    set after [lindex [sram_advance [dict get $state inst]] 2]
    incr added [llength [dict get $state cells]]
    puts $report [format "%-40s %9.1f %9.1f  %s" $name [dict get $state before] $after [join [dict get $state cells] " "]]
  }
  puts $report "cells added: $added"
  close $report
  puts [exec cat $report_file]
  return $added
}

# The advance at FF of one SRAM's clock pin on its earliest driving
# register, as {register arrival, SRAM clock arrival, advance}, in ps. The
# clock stage, the trim and the final database's measurement
# (sram_advance.tcl) all read it here.
proc clock_balance::sram_advance {inst} {
  set registers [driving_register_clock_pins $inst]
  if {![llength $registers]} {
    error "clock_balance: no register drives [$inst getName]"
  }
  set earliest 1e9
  foreach pin $registers {
    set earliest [expr {min($earliest, [pin_arrival_ps $pin FF])}]
  }
  set arrival [pin_arrival_ps "[$inst getName]/clk" FF]
  return [list $earliest $arrival [expr {$earliest - $arrival}]]
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
# The input delays count from the register nearest the mean clock arrival
# (a -reference_pin, constraints), and sign-off holds the port registers
# within 5% of the period of their mean. The clock stage reports the
# registers that the level's port inputs reach against that mean, the
# reference register, and the slack from those ports, before and after the
# repair, with the cells that the repair put between the ports and the
# registers.
#
# The timer removes no clock reconvergence pessimism between the reference
# register's clock path and the capture register's (0.0 ps in its path
# reports): each carries the constraints' 5% derate over its whole latency. At FF, with about 460 ps of latency, the in_
# paths' hold therefore needs about 46 ps of data delay beyond the 8 ps of
# uncertainty and the flop's hold time, wherever the port registers sit in
# the window (run top-08's clock database: reference 437.8 ps early,
# capture register 479.4 ps late). A branch of their own, a copy of the
# core clock mux trimmed to the mean, was tried on run top-08's stitch
# database against the stock tree in the same stage: the in_ paths were
# 84.8 ps short of hold at FF before the repair (101.0 ps on the stock
# tree), took 1,481 hold buffers (2,219) and missed setup at SS by 84.2 ps
# after it (132.6 ps). But the paths from the port registers into the skid
# buffer's slots lost their common clock path and took 266 hold buffers
# (none), and the stage's hold buffers came to 4,324 (3,822). The port
# registers stay on the stock tree.

# Registers whose inputs the input ports of the patterns reach through
# combinational cells, as instance names.
proc clock_balance::port_registers {patterns} {
  set ports [get_ports -quiet -filter "direction == input" $patterns]
  if {![llength $ports]} {
    error "clock_balance: no input port matches $patterns"
  }
  set names {}
  foreach cell [get_fanout -from $ports -flat -endpoints_only -only_cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst == "NULL"} {
      error "clock_balance: no database instance for [get_full_name $cell]"
    }
    if {[$inst findITerm CLK] == "NULL"} {
      continue
    }
    lappend names [$inst getName]
  }
  if {![llength $names]} {
    error "clock_balance: the ports $patterns reach no register"
  }
  return [lsort -unique $names]
}

# Lowest, highest and mean rising arrival of registers' clock pins at one
# corner, in ps.
proc clock_balance::arrival_stats {registers corner} {
  set block [ord::get_db_block]
  set values {}
  foreach name $registers {
    lappend values [arrival_ps [[$block findInst $name] findITerm CLK] $corner]
  }
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}

# The port registers against the clock's mean at SS and FF, the register
# that the input delays count from (reference, a pin), the worst setup (SS)
# and hold (FF) slack from the ports, and the cells between the ports and
# the registers, all as the session times them. Appends to the report,
# under a heading.
proc clock_balance::port_report {registers patterns clock_name reference heading report_file} {
  set report [open $report_file a]
  puts $report $heading
  foreach corner {SS FF} {
    set mean [mean_clock_arrival $clock_name $corner]
    lassign [arrival_stats $registers $corner] low high port_mean
    puts $report [format "%s: %d port registers %.1f to %.1f ps, mean %.1f ps; mean of %s's registers %.1f ps; port registers %+.1f to %+.1f ps from it" \
      $corner [llength $registers] $low $high $port_mean $clock_name $mean [expr {$low - $mean}] [expr {$high - $mean}]]
  }
  puts $report "input delays count from [get_full_name $reference]"
  set ports [get_ports -filter "direction == input" $patterns]
  foreach {kind corner} {max SS min FF} {
    set path [lindex [find_timing_paths -from $ports -path_delay $kind -corner $corner -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} {
      error "clock_balance: no $kind path from $patterns at $corner"
    }
    puts $report [format "worst %s slack at %s from %s: %.1f ps, at %s" [expr {$kind eq "max" ? "setup" : "hold"}] \
      $corner $patterns [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
  set between [expr {[llength [get_fanout -from $ports -flat -only_cells]] - [llength $registers]}]
  puts $report [format "cells between the %d ports and the registers: %d" [llength $ports] $between]
  puts $report ""
  close $report
}

# ----------------------------------------------------------------------------
# SRAM clock taps (level option clock_sram_lead taps)
# ----------------------------------------------------------------------------
# Why: with the SRAM clock pins on the register tree, the balance gives each
# SRAM its lead by delay chains on the register branches (clock_sram_lead
# chains): every register branch is held clock_balance_sram_lead_ps behind
# the SRAM clock pins at SS. In the lane that lead is 170 ps, and the
# registers' mean clock arrival, the lane's inner latency that the top's
# tree must allow for, rose from about 381 ps at SS (stock tree, run
# lane-04) to 485.4 ps (run lane-09's clock database, measured by
# flow/common/clock_figures.tcl), with 348 chain cells. The kit notes of
# sign-off ("closing", asap7) take the other way: the SRAM clock pins leave
# the clock net before the tree builder, which then builds the register
# tree alone, and are hung on that tree after it.
# What: sram_detach takes each SRAM clock pin off its net before
# clock_tree_synthesis and returns {instance, net} for each. After the tree
# and the balance (which then sees no SRAM and needs no lead), sram_taps
# joins each SRAM clock pin to a net of the tree below its own net, reached
# through buffers alone (never through a clock gate, so that the SRAM keeps
# the ungated clock that it had). The net is chosen by the arrival at FF of
# its driver's output: no later than the earliest register that drives the
# SRAM's inputs less target_ps, and among the nets within window_ps of that
# the one whose driver is nearest to the SRAM clock pin; with none in the
# window, the latest one before the target. A driver within direct_um of
# the pin drives it directly (with direct_um 0, none does); a farther one
# feeds new clock buffers (buffer), the last placed at the pin, so that the
# wire ends on a buffer input rather than on the SRAM's clock pin, and one
# more for each segment_um of distance, evenly spaced on the way, so that
# no wire of the tap is longer than segment_um. With one buffer at the pin,
# wires of up to 136 um from the tree gave up to 133.9 ps of slew at the
# tap buffers' inputs at SS (first trial on run lane-09's stitch database,
# runs/hpf_lane/sram-tap-trial.rst). Each buffer's delay is counted in the
# estimate (buffer_ps at FF). After the joins the parasitics are
# estimated and each SRAM's advance at FF measured (sram_advance); an SRAM
# under keep_ps is joined again with its target earlier by its shortfall,
# for up to three rounds. The SRAM trim (sram_trim) then brings an SRAM
# that leads by more than the keep figure back towards it. The stage's
# detailed placement legalizes the tap buffers, as it does the chains.
proc clock_balance::sram_detach {srams} {
  set detached {}
  foreach inst $srams {
    set pin [$inst findITerm clk]
    if {$pin == "NULL" || [$pin getNet] == "NULL"} {
      error "clock_balance: [$inst getName] has no clock net to detach"
    }
    lappend detached [list $inst [[$pin getNet] getName]]
    $pin disconnect
  }
  puts "clock_balance: [llength $detached] SRAM clock pins taken off their nets before the tree"
  return $detached
}

# Tree nets below a net through buffers alone, as {net, driver output
# pin}: the candidates for an SRAM's tap.
proc clock_balance::tap_candidates {net_name} {
  set block [ord::get_db_block]
  set found {}
  set todo [list [$block findNet $net_name]]
  set seen [dict create]
  while {[llength $todo]} {
    set todo [lassign $todo net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst getFirstOutput]
      if {$output == "NULL" || [$output getNet] == "NULL"} {
        continue
      }
      lappend found [list [$output getNet] $output]
      lappend todo [$output getNet]
    }
  }
  return $found
}

# The candidate for one SRAM: {net, driver output pin, arrival at FF of the
# driver's output, distance in um, tap buffers, estimated arrival at the
# pin}. A buffered tap has one buffer for each segment_um of distance or
# part of it, each counted at buffer_ps.
proc clock_balance::tap_choice {pin candidates target window_ps direct_um segment_um buffer_ps} {
  lassign [iterm_location $pin] px py
  set scored {}
  foreach candidate $candidates {
    lassign $candidate net output arrival
    lassign [iterm_location $output] x y
    set distance [ord::dbu_to_microns [expr {round(abs($x - $px) + abs($y - $py))}]]
    set buffers 0
    if {$direct_um <= 0.0 || $distance > $direct_um} {
      set buffers [expr {max(1, int(ceil($distance / $segment_um)))}]
    }
    set estimate [expr {$arrival + $buffers * $buffer_ps}]
    lappend scored [list $net $output $arrival $distance $buffers $estimate]
  }
  # Nearest within the window before the target
  set best ""
  foreach entry $scored {
    set estimate [lindex $entry 5]
    if {$estimate <= $target && $estimate >= $target - $window_ps} {
      if {$best eq "" || [lindex $entry 3] < [lindex $best 3]} {
        set best $entry
      }
    }
  }
  if {$best ne ""} {
    return $best
  }
  # Else the latest before the target, else the earliest of all
  foreach entry $scored {
    set estimate [lindex $entry 5]
    if {$estimate <= $target && ($best eq "" || $estimate > [lindex $best 5])} {
      set best $entry
    }
  }
  if {$best ne ""} {
    return $best
  }
  return [lindex [lsort -real -index 5 $scored] 0]
}

# Joins one SRAM's clock pin to a choice, through its tap buffers where
# the choice has any: evenly spaced on the line from the driver's output
# to the pin, the last at the pin, so that no wire of the tap is longer
# than segment_um. Returns the buffers.
proc clock_balance::tap_join {inst choice buffer index} {
  set block [ord::get_db_block]
  lassign $choice net output arrival distance buffers
  set pin [$inst findITerm clk]
  if {!$buffers} {
    $pin connect $net
    return {}
  }
  set master [[ord::get_db] findMaster $buffer]
  if {$master == "NULL"} {
    error "clock_balance: no master $buffer"
  }
  lassign [pin_names $master] in_name out_name
  lassign [iterm_location $output] x0 y0
  set box [$pin getBBox]
  set x1 [$box xMin]
  set y1 [$box yMin]
  set cells {}
  set driven $net
  for {set i 1} {$i <= $buffers} {incr i} {
    set name "clktap_sram_${index}_$i"
    set cell [odb::dbInst_create $block $master $name]
    if {$cell == "NULL"} {
      error "clock_balance: cannot create $name"
    }
    set fraction [expr {double($i) / $buffers}]
    $cell setLocation [expr {round($x0 + $fraction * ($x1 - $x0))}] [expr {round($y0 + $fraction * ($y1 - $y0))}]
    $cell setPlacementStatus PLACED
    [$cell findITerm $in_name] connect $driven
    set driven [odb::dbNet_create $block "${name}_net"]
    $driven setSigType CLOCK
    [$cell findITerm $out_name] connect $driven
    lappend cells $cell
  }
  $pin connect $driven
  return $cells
}

# Takes an SRAM's clock pin off its tap again, with its tap buffers.
proc clock_balance::tap_undo {inst cells} {
  set pin [$inst findITerm clk]
  $pin disconnect
  foreach cell $cells {
    set tap_net [[$cell getFirstOutput] getNet]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $tap_net
  }
}

proc clock_balance::sram_taps {detached target_ps window_ps keep_ps direct_um segment_um buffer buffer_ps report_file} {
  variable estimate
  set report [open $report_file w]
  puts $report "SRAM clock taps (flow/common/clock_balance.tcl), parasitics $estimate: target advance at FF $target_ps ps, window $window_ps ps, keep $keep_ps ps, direct join within $direct_um um, else a $buffer for each $segment_um um or part ($buffer_ps ps each at FF counted)"
  # Candidates by original net, with their drivers' arrival at FF
  set candidates [dict create]
  foreach entry $detached {
    lassign $entry inst net_name
    if {[dict exists $candidates $net_name]} {
      continue
    }
    set list {}
    foreach candidate [tap_candidates $net_name] {
      lassign $candidate net output
      lappend list [list $net $output [arrival_ps $output FF]]
    }
    if {![llength $list]} {
      error "clock_balance: no tree net below $net_name for an SRAM tap"
    }
    dict set candidates $net_name $list
    puts $report "candidates below $net_name: [llength $list] tree nets"
  }
  # Targets: the earliest driving register at FF less the target advance.
  # The registers' arrivals are read before any join, since a join loads
  # its net.
  set state [dict create]
  set index 0
  foreach entry $detached {
    lassign $entry inst net_name
    set earliest 1e9
    foreach register [driving_register_clock_pins $inst] {
      set earliest [expr {min($earliest, [pin_arrival_ps $register FF])}]
    }
    if {$earliest >= 1e9} {
      error "clock_balance: no register drives [$inst getName]"
    }
    dict set state [$inst getName] [dict create inst $inst net $net_name earliest $earliest \
      target [expr {$earliest - $target_ps}] cell {} choice ""]
  }
  set todo [dict keys $state]
  for {set round 1} {$round <= 3 && [llength $todo]} {incr round} {
    foreach name $todo {
      set inst [dict get $state $name inst]
      if {[dict get $state $name choice] ne ""} {
        tap_undo $inst [dict get $state $name cell]
      }
      set choice [tap_choice [$inst findITerm clk] [dict get $candidates [dict get $state $name net]] \
        [dict get $state $name target] $window_ps $direct_um $segment_um $buffer_ps]
      dict set state $name choice $choice
      dict set state $name cell [tap_join $inst $choice $buffer [incr index]]
    }
    estimate_parasitics $estimate
    set short {}
    foreach name $todo {
      set advance [lindex [sram_advance [dict get $state $name inst]] 2]
      lassign [dict get $state $name choice] net output arrival distance buffers estimated
      puts $report [format "round %d, %s: target %.1f ps, %s from %s (%.1f ps, %.1f um, %d tap buffers, %.1f ps estimated), advance %.1f ps" \
        $round $name [dict get $state $name target] [$net getName] [[$output getInst] getName] $arrival $distance \
        $buffers $estimated $advance]
      if {$advance < $keep_ps} {
        # An earlier net, by the shortfall and 2 ps more
        dict set state $name target [expr {[dict get $state $name target] - ($keep_ps - $advance) - 2.0}]
        lappend short $name
      }
    }
    set todo $short
  }
  set buffers 0
  dict for {name entry} $state {
    incr buffers [llength [dict get $entry cell]]
  }
  puts $report "tap buffers: $buffers; SRAMs under $keep_ps ps after the last round: [llength $todo]"
  close $report
  puts [exec cat $report_file]
  return $buffers
}

# ----------------------------------------------------------------------------
# Chains common to every sink (level option clock_balance_trim_common)
# ----------------------------------------------------------------------------
# Why: each round's target is the latest sink as the tree then stands, and
# a round's chains moved the latest sink: on run top-15's stitch database
# the target went from 982.6 ps (first round, balanced latency) to 1,065.4
# ps (second round), so that the second round gave chains to both branches
# of clk's root buffer clkbuf_0_clk (clkbal_8, three BUFx2, and clkbal_83,
# two BUFx2). Every sink of clk passes one of the two, so two cells of each
# delay every register and every lane alike and balance nothing: on run
# top-15's clock database lane 3, the latest sink before the balance, stood
# 48.7 ps later at SS after it (early arrival at its clock pin), 43.7 ps
# of that in clkbal_83.
# What: from each root port down through the buffers that carry its whole
# tree, to the first net with more than one load or with a chain cell as
# load. If every load of that net is a chain cell of the coarse or fine
# master, the first k cells of each of those chains are taken out, k the
# shortest such run of chain cells among the loads; a cell that drives
# more than one load ends its run. The driver cells of shared chains stay.
# The same number of cells of one master comes off every path, so the
# balance between the sinks holds, and every sink of the root comes
# earlier by about k cells' delay. Returns the cells removed.
proc clock_balance::trim_common {roots coarse fine offsets report_file} {
  variable cells
  variable sinks
  variable estimate
  set block [ord::get_db_block]
  set report [open $report_file w]
  puts $report "Chains common to every sink (flow/common/clock_balance.tcl), parasitics $estimate"
  set removed 0
  foreach root $roots {
    set term [$block findBTerm $root]
    if {$term == "NULL" || [$term getNet] == "NULL"} {
      error "clock_balance: no net on port $root"
    }
    set before [root_latencies $root $offsets]
    # Down through the buffers that carry the whole tree
    set net [$term getNet]
    while 1 {
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $loads] != 1} {
        break
      }
      set inst [[lindex $loads 0] getInst]
      if {[string match clkbal* [$inst getName]] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        break
      }
      set net [[$inst getFirstOutput] getNet]
    }
    # Runs of chain cells from each load
    set shortest ""
    foreach iterm $loads {
      set run 0
      set load $iterm
      while {$load ne ""} {
        set inst [$load getInst]
        if {![string match clkbal* [$inst getName]] || [[$inst getMaster] getName] ni [list $coarse $fine]} {
          break
        }
        incr run
        set next [lmap i [[[$inst getFirstOutput] getNet] getITerms] {expr {[$i isInputSignal] ? $i : [continue]}}]
        set load [expr {[llength $next] == 1 ? [lindex $next 0] : ""}]
      }
      set shortest [expr {$shortest eq "" ? $run : min($shortest, $run)}]
    }
    if {$shortest eq "" || $shortest == 0} {
      puts $report [format "%s: net %s, %d loads, no chain common to every sink" $root [$net getName] [llength $loads]]
      continue
    }
    # The first cells of each run come out; their loads move to the net.
    set names {}
    foreach iterm $loads {
      set load $iterm
      for {set i 0} {$i < $shortest} {incr i} {
        set inst [$load getInst]
        set output_net [[$inst getFirstOutput] getNet]
        set moved [lmap i2 [$output_net getITerms] {expr {[$i2 isInputSignal] ? $i2 : [continue]}}]
        lappend names [$inst getName]
        odb::dbInst_destroy $inst
        foreach pin $moved {
          $pin disconnect
          $pin connect $net
        }
        odb::dbNet_destroy $output_net
        incr removed
        set load [expr {[llength $moved] == 1 ? [lindex $moved 0] : ""}]
        if {$load eq ""} {
          break
        }
      }
    }
    estimate_parasitics $estimate
    set after [root_latencies $root $offsets]
    puts $report [format "%s: net %s, %d loads, %d chain cells common to every sink; removed %s" \
      $root [$net getName] [llength $loads] $shortest [join $names {, }]]
    foreach label {before after} values [list $before $after] {
      puts $report [format "%s, %s: %d sinks, latency at SS %.1f to %.1f ps, mean %.1f ps" $root $label {*}$values]
    }
  }
  puts $report "cells removed: $removed"
  close $report
  puts [exec cat $report_file]
  return $removed
}

# The sinks of one root at SS with their offsets: count, lowest, highest,
# mean.
proc clock_balance::root_latencies {root offsets} {
  variable cells
  variable sinks
  set cells [dict create]
  set sinks {}
  walk [[[ord::get_db_block] findBTerm $root] getNet] "" $offsets
  if {![llength $sinks]} {
    error "clock_balance: no sink below $root"
  }
  set values [lsort -real [lmap sink $sinks {lindex $sink 1}]]
  return [list [llength $values] [lindex $values 0] [lindex $values end] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}
