# ============================================================================
# flat_sta.tcl : flat timing of hpf_top with the lane's own netlist linked in
# ============================================================================
# Sign-off times hpf_top with the lane's Liberty view, so its slack leaves out
# the paths inside the four lane copies. This script times the top flat: the
# lane's netlist takes the place of the view in every copy, and each level's
# parasitics are read into its own instance. One mode and one corner a
# session, because with several corners loaded a generated clock's latency
# mixes them.
#
# It runs in OpenSTA, not OpenROAD:
#   sta -no_init -exit -threads 4 flow/common/flat_sta.tcl
# OpenSTA keeps the hierarchy of the linked netlists, so the ports of each lane
# copy remain hierarchical pins (u_laneK/PORT) that paths can be reported
# through, and a block's SPEF is read into its copy with -path. OpenROAD's
# link_design flattens the netlist into one level and loses the boundary.
#
# Settings come from the environment, because sta takes no arguments:
#   FLAT_MODE             func, shift or capture (constraints/hpf_top.MODE.sdc)
#   FLAT_CORNER           SS, TT or FF
#   FLAT_LANE_NETLIST     the lane's netlist (module hpf_lane)
#   FLAT_TOP_NETLIST      the top's netlist (module hpf_top, the lane a black box)
#   FLAT_TOP_SPEF         the top's SPEF; empty for no parasitics
#   FLAT_LANE_SPEF        the lane's SPEF, read into every copy; empty for none
#   FLAT_MENDED_LIBERTY   the folder where sign-off keeps its mended copies of
#                         kit Liberty files (OUT/liberty); may be absent
#   FLAT_CLOCKS           propagated (as sign-off) or ideal (before the tree)
#   FLAT_SOURCE           one line that says what the inputs are
#   FLAT_UNANNOTATED      most loaded drivers allowed without full parasitics
#   FLAT_OUT              the report file
# A missing input, a link fault, more loaded drivers without full parasitics
# than allowed, a register that its clock's active edge does not reach, or an
# empty report ends the session with a non-zero exit and no report.

set flat_start [clock seconds]
set lane_name  hpf_lane
set top_name   hpf_top
set lane_count 4
set path_count 5

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "flat: $name is not set"
  }
  return $default
}

proc optional_setting {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return ""
}

proc need_file {file what} {
  if {![file isfile $file] || [file size $file] == 0} {
    error "flat: missing or empty $what: $file"
  }
}

set mode              [setting FLAT_MODE]
set corner            [setting FLAT_CORNER]
set lane_netlist      [setting FLAT_LANE_NETLIST]
set top_netlist       [setting FLAT_TOP_NETLIST]
set top_spef          [optional_setting FLAT_TOP_SPEF]
set lane_spef         [optional_setting FLAT_LANE_SPEF]
set mended_dir        [optional_setting FLAT_MENDED_LIBERTY]
set clocks            [setting FLAT_CLOCKS propagated]
set source_note       [setting FLAT_SOURCE]
set unannotated_bound [setting FLAT_UNANNOTATED 5]
set out_file          [setting FLAT_OUT build/flat/${mode}_${corner}.txt]
set sdc_file          constraints/$top_name.$mode.sdc

if {$mode ni {func shift capture}} {
  error "flat: unknown mode $mode"
}
if {$clocks ni {propagated ideal}} {
  error "flat: FLAT_CLOCKS is propagated or ideal, not $clocks"
}
if {($top_spef eq "") != ($lane_spef eq "")} {
  error "flat: give both levels' SPEF or neither (top '$top_spef', lane '$lane_spef')"
}
set with_spef [expr {$top_spef ne ""}]

# Liberty
# The kit's files of the corner and the SRAMs' typical view, as the flow reads
# them (flow/common/library.tcl). The kit's clock gate has a falling-only
# CLK->GCLK arc whose condition, (ENA) + (!ENA * SE), is true where a gate is
# held open (scan_en high in shift mode); OpenSTA then disables the gate's
# default arc, and no rising edge reaches the registers behind it. Sign-off
# reads a copy of each such file with that condition removed, kept under its
# OUT/liberty folder at the kit file's own path. Where that copy exists, this
# script reads it too, so that both see the same arcs. Where it does not, the
# kit's file is read, and the active-edge check below fails any mode in which
# a gate is held open.
source flow/common/library.tcl
set liberty_files {}
set mended_files {}
foreach file [concat [cell_liberty $corner] [macro_liberty]] {
  set copy ""
  if {$mended_dir ne ""} {
    set copy [file join $mended_dir [string trimleft [file normalize $file] /]]
  }
  if {$copy ne "" && [file isfile $copy]} {
    lappend liberty_files $copy
    lappend mended_files $copy
  } else {
    lappend liberty_files $file
  }
}
foreach file $liberty_files {
  need_file $file "Liberty"
}
need_file $lane_netlist "lane netlist"
need_file $top_netlist "top netlist"
need_file $sdc_file "constraints"
if {$with_spef} {
  need_file $top_spef "top SPEF"
  need_file $lane_spef "lane SPEF"
}
file mkdir [file dirname $out_file]
file delete -force $out_file $out_file.part

# The kit's Liberty has arcs from output ports, which OpenSTA warns about.
suppress_msg 1212
foreach file $liberty_files {
  read_liberty $file
}

# Netlists and link
# A cell without a Liberty view becomes a black box on link. The kit has no
# view of its tap cell, which has no signal pins; any other black box, or one
# with a connected pin, is a link fault.
read_verilog $lane_netlist
read_verilog $top_netlist
link_design $top_name

set black_boxes {}
set unlinked {}
set leaf_count 0
foreach instance [sta::network_leaf_instances] {
  incr leaf_count
  if {[$instance liberty_cell] ne "NULL"} {
    continue
  }
  set connected 0
  set pins [$instance pin_iterator]
  while {[$pins has_next]} {
    if {[[$pins next] net] ne "NULL"} {
      set connected 1
    }
  }
  $pins finish
  if {$connected} {
    lappend unlinked "[get_full_name $instance] ([[$instance cell] name])"
  } else {
    dict incr black_boxes [[$instance cell] name]
  }
}
if {[llength $unlinked]} {
  error "flat: [llength $unlinked] connected instances have no Liberty view, first: [lrange $unlinked 0 4]"
}

# Each lane copy must be the lane's netlist, not a view or an empty box. The
# lane's netlist is one level, so its cells are the copy's children.
set lanes {}
foreach instance [get_cells u_lane*] {
  if {[[$instance cell] name] ne $lane_name} {
    continue
  }
  if {[$instance is_leaf]} {
    error "flat: [get_full_name $instance] is a leaf, not the lane's netlist"
  }
  lappend lanes [get_full_name $instance]
}
set lanes [lsort $lanes]
if {[llength $lanes] != $lane_count} {
  error "flat: expected $lane_count copies of $lane_name, found [llength $lanes]: $lanes"
}
set lane_cells {}
foreach lane $lanes {
  set cells [llength [get_cells -quiet $lane/*]]
  if {$cells == 0} {
    error "flat: $lane holds no cells"
  }
  lappend lane_cells $cells
}

# Parasitics
# Each level's SPEF goes into its own instance, as 'signoff help levels' says.
# The top's comes first: a lane's SPEF then adds its part of each net that
# crosses the boundary to the network that the top's SPEF made for it, so
# the net is whole. They are read before the constraints, so that the mean
# clock arrival that the SDC asks for counts the wires.
#
# Sign-off reads its SPEF again after the SDC, because a set_load made after
# the SDC's first arrival request is not seen until then. The SDCs here set
# their loads (common part) before they ask for an arrival, so one reading
# serves. A second one would do harm in OpenSTA: the top's SPEF makes a new
# network for each of its nets, which drops the lane's part of every net
# across a lane boundary, and a lane's SPEF adds to the networks it finds,
# which would count its capacitance twice.
if {$with_spef} {
  read_spef $top_spef
  foreach lane $lanes {
    read_spef -path $lane $lane_spef
  }
}

# Constraints
# As sign-off reads them ('signoff help timing'): the clock-arrival helper
# first, with the tree taken as built when clocks are propagated, then the
# committed SDC from the project's root, then every real clock propagated,
# on-chip variation, and recovery, removal and gating checks.
source /opt/signoff/sdc.tcl
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
set ::env(SIGNOFF_MODE)   $mode
set ::env(SIGNOFF_CORNER) $corner
source $sdc_file
if {$clocks eq "propagated"} {
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Reports are in ns, as sign-off's figures are.
set_cmd_units -time ns -capacitance fF -resistance kohm

proc ns {seconds} {
  return [format %.4f [expr {$seconds * 1e9}]]
}

# Annotation
# report_parasitic_annotation gives two counts: drivers with no parasitics
# and drivers whose parasitics miss some of their loads. Both are read; a
# text without them fails. A driver without loads (an unused input, a spare
# SRAM output) times nothing and is counted apart.
proc load_count {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set port [get_ports -quiet $name]
    if {$port eq ""} {
      error "flat: cannot find driver $name of report_parasitic_annotation"
    }
    set pin [sta::get_port_pin_error port $port]
  }
  set loads 0
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        incr loads
      }
    }
    $edges finish
  }
  return $loads
}

set annotation "not checked: no SPEF read"
if {$with_spef} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text -> none_count]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial_count]} {
    error "flat: cannot read report_parasitic_annotation:\n$text"
  }
  # Driver lines have one leading space; a partial driver's missing loads
  # follow it with two.
  set loaded_none {}
  set loadless 0
  set partial {}
  set section none
  foreach line [split $text \n] {
    if {[string match "Found * partially unannotated drivers." $line]} {
      set section partial
    } elseif {[regexp {^ (\S+)$} $line -> name]} {
      if {$section eq "partial"} {
        lappend partial $name
      } elseif {[load_count $name] > 0} {
        lappend loaded_none $name
      } else {
        incr loadless
      }
    }
  }
  if {[llength $loaded_none] + $loadless != $none_count || [llength $partial] != $partial_count} {
    error "flat: report_parasitic_annotation lists other drivers than it counts"
  }
  set missing [concat $loaded_none $partial]
  set annotation "[llength $loaded_none] loaded drivers without parasitics, [llength $partial] with some loads missing, $loadless without loads"
  if {[llength $missing] > $unannotated_bound} {
    error "flat: $annotation; more than $unannotated_bound (first: [lrange $missing 0 9])"
  }
}

# Active edges
# Every register that a clock reaches must see that clock's active edge,
# else its checks are silently gone (the clock-gate fault above).
set lost_edges {}
set unclocked 0
foreach pin [all_registers -clock_pins] {
  if {![llength [get_property $pin clocks]]} {
    incr unclocked
    continue
  }
  set vertex [lindex [$pin vertices] 0]
  set active ""
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "Reg Clk to Q"} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  if {$active eq ""} {
    continue
  }
  set paths [$vertex path_iterator $active max]
  if {![$paths has_next]} {
    lappend lost_edges [get_full_name $pin]
  }
  $paths finish
}
if {[llength $lost_edges]} {
  error "flat: [llength $lost_edges] register clock pins get no active edge of their clock\
    (a clock gate held open, read with the kit's Liberty? see FLAT_MENDED_LIBERTY), first: [lrange $lost_edges 0 4]"
}

# Figures
# Setup covers every late check (setup, recovery, gating, max delay), hold
# every early one.
set figures {}
foreach {side word} {max setup min hold} {
  set worst [sta::worst_slack_cmd $side]
  if {$worst > 1e10} {
    error "flat: no $word check was timed"
  }
  dict set figures ${word}_wns_ns [ns $worst]
  dict set figures ${word}_tns_ns [ns [sta::total_negative_slack_cmd $side]]
  dict set figures ${word}_failing_endpoints [sta::endpoint_violation_count $side]
}

# The worst paths over all path groups, in full and without line splits.
# report_checks takes its count in each group, so the ends are sorted by
# slack and cut here. None at all fails.
proc worst_paths_text {count args} {
  set ends [sta::find_timing_paths {*}$args -group_path_count $count -sort_by_slack]
  if {![llength $ends]} {
    error "flat: no path for $args"
  }
  set options {-format full -no_line_splits -digits 4}
  sta::parse_report_path_options flat options full 1
  sta::redirect_string_begin
  sta::report_path_ends [lrange $ends 0 [expr {$count - 1}]]
  return [sta::redirect_string_end]
}

# Boundary crossings
# A path through a hierarchical pin of a lane copy starts or ends inside it
# and crosses its boundary. Each copy and direction gives its worst path.
set crossings {}
set boundary_pins {}
foreach lane $lanes {
  foreach direction {input output} {
    set pins [get_pins -filter "direction == $direction" $lane/*]
    if {![llength $pins]} {
      error "flat: $lane has no $direction pins"
    }
    lappend boundary_pins {*}$pins
    foreach {side word} {max setup min hold} {
      set worst [lindex [sta::find_timing_paths -through $pins -path_delay $side -group_path_count 1 \
                           -sort_by_slack] 0]
      set label [expr {$direction eq "input" ? "into" : "out_of"}]
      if {$worst eq ""} {
        lappend crossings [format "%-6s %-7s %-8s none" $word $label $lane]
      } else {
        lappend crossings [format "%-6s %-7s %-8s %10s  %s -> %s" $word $label $lane [ns [$worst slack]] \
          [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
      }
    }
  }
}

set sections {}
lappend sections "Setup: $path_count worst paths" [worst_paths_text $path_count -path_delay max]
lappend sections "Hold: $path_count worst paths" [worst_paths_text $path_count -path_delay min]
lappend sections "Setup across a lane boundary: $path_count worst paths" \
  [worst_paths_text $path_count -through $boundary_pins -path_delay max]
lappend sections "Hold across a lane boundary: $path_count worst paths" \
  [worst_paths_text $path_count -through $boundary_pins -path_delay min]

# Report
# Written under a temporary name and renamed once whole.
set peak "unknown"
if {![catch {open /proc/[pid]/status} status]} {
  regexp -line {^VmHWM:\s+(\d+) kB} [read $status] -> peak
  close $status
}
set report [open $out_file.part w]
puts $report "Flat timing of $top_name, mode $mode, corner $corner"
puts $report "Inputs: $source_note"
puts $report "Lane netlist: $lane_netlist"
puts $report "Top netlist: $top_netlist"
if {$with_spef} {
  puts $report "Top SPEF: $top_spef"
  puts $report "Lane SPEF: $lane_spef (read into [join $lanes {, }])"
} else {
  puts $report "Parasitics: none read; net delays are zero and wires add no load"
}
puts $report "Clocks: $clocks"
puts $report "Constraints: $sdc_file"
puts $report "Liberty: [llength $liberty_files] files, kit cells at $corner, SRAMs at their only (typical) view"
if {[llength $mended_files]} {
  puts $report "Liberty from sign-off's mended copies: [join [lmap file $mended_files {file tail $file}] {, }]"
} else {
  puts $report "Liberty from sign-off's mended copies: none (none found in '$mended_dir')"
}
puts $report "Leaf instances: $leaf_count; in each lane copy: [join $lane_cells {, }]"
puts $report "Instances without a view and with no connected pin: [expr {[dict size $black_boxes] ? $black_boxes : {none}}]"
puts $report "Annotation: $annotation"
puts $report "Register clock pins: [llength [all_registers -clock_pins]], with no clock $unclocked, without their active edge 0"
puts $report ""
puts $report "== Figures (setup: every late check; hold: every early check)"
dict for {name value} $figures {
  puts $report [format "%-26s %s" $name $value]
}
puts $report ""
puts $report "== Worst path across each lane boundary (check, direction, copy, slack ns, startpoint -> endpoint)"
puts $report [join $crossings \n]
puts $report ""
foreach {title text} $sections {
  puts $report "== $title"
  puts $report $text
}
puts $report "== Run"
puts $report "elapsed_s [expr {[clock seconds] - $flat_start}]"
puts $report "peak_memory_mb [expr {$peak eq "unknown" ? $peak : $peak / 1024}]"
puts $report "end"
close $report
file rename -force $out_file.part $out_file
puts "flat: wrote $out_file"
