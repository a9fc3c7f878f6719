# ============================================================================
# hold_trim.tcl : hold buffers taken off failing setup paths at the global route
# ============================================================================
# A session of its own, run by a level's global route stage (Makefile,
# groute-lane) after the hold passes (flow/common/mode_hold.tcl), on the
# saved global_route.odb, which it saves again:
#
#   FLOW_LEVEL=hpf_lane FLOW_SDC=constraints/hpf_lane.func.sdc \
#   openroad -no_init -exit -threads 8 flow/common/hold_trim.tcl
#
# Why: the clock stage repairs hold on placement estimates, with the tree as
# it stands then. The global route's estimates and its clock-pin edits move
# some capture clocks against their launch, so that a path keeps more hold
# buffers than its hold needs and fails setup for them. In run lane-11's
# first global route the input path from seg_data[103] to
# u_segbuf.in_data[103] carried eight R-flavour BUFx2 hold buffers and an
# input buffer, 294 ps at SS, with +58.8 ps of hold slack at FF and -20.9 ps
# of setup at SS.
#
# What: for each endpoint that fails setup at SS in the functional
# constraints (the test ports free, as the stage's repairs time them), the
# hold buffers on its worst path (instances named hold<number>, the
# resizer's naming, that drive one load, so that only that chain's paths
# pass through them) are taken out, nearest the endpoint first, while the
# least hold slack through any of them, less their steps on the hold paths
# together, stays at or above the keep figure (route_hold_trim_keep_ps) at
# every corner that the stage loads. The keep figure is over the stage's
# hold margin, so that the hold passes before see no new miss, and covers
# the difference between the global route's estimate and the extraction.
# A buffer is taken out as sram_untrim.tcl takes out a trim cell: its load
# pins join its input net. Why a session of its own, with nothing routed
# after it in the session: in a trial on run lane-11's first global route
# database the incremental route after the removals stopped with EST-0104
# (inconsistent parasitics state), as after the SRAM untrim. The route
# stage routes the joined nets globally again: at the lane with every net,
# at the top, which keeps the global routes, as nets whose guides miss a
# pin (flow/common/route_keep.tcl).

source flow/common/sram_untrim.tcl

namespace eval hold_trim {
  variable lines {}
}

# The hold buffers (names) on a path, nearest the endpoint first.
proc hold_trim::path_buffers {path_end} {
  set found {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set inst [get_cells -of_objects $pin]
    set name [get_full_name $inst]
    if {![regexp {^hold[0-9]+$} $name]} {
      continue
    }
    if {![string match BUF* [get_property [get_lib_cells -of_objects $inst] name]]} {
      error "hold_trim: $name is named as a hold buffer but is not a buffer"
    }
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
    if {[llength $loads] != 1} {
      continue
    }
    set found [linsert $found 0 $name]
  }
  return $found
}

# The worst hold path through a buffer over the loaded corners: its slack
# in ps, its corner, and the buffer's step on it (arrival at the output
# less arrival at the input, in ps), which taking the buffer out takes from
# that path's slack.
proc hold_trim::hold_through {name corners} {
  set worst 1e9
  set where ""
  set step 0.0
  foreach corner $corners {
    set paths [find_timing_paths -path_delay min -through [get_pins $name/Y] -corner $corner]
    if {![llength $paths]} {
      continue
    }
    set path [lindex $paths 0]
    set slack [expr {[get_property $path slack] * 1.0}]
    if {$slack >= $worst} {
      continue
    }
    set input ""
    set output ""
    foreach point [get_property $path points] {
      set pin_name [get_full_name [get_property $point pin]]
      if {$pin_name eq "$name/A"} {
        set input [get_property $point arrival]
      } elseif {$pin_name eq "$name/Y"} {
        set output [get_property $point arrival]
      }
    }
    if {$input eq "" || $output eq ""} {
      error "hold_trim: the hold path through $name/Y at $corner does not pass $name/A"
    }
    set worst $slack
    set where $corner
    set step [expr {$output - $input}]
  }
  return [list $worst $where $step]
}

# Runs the step. corners: the corners loaded, all of them read for hold.
# Every figure is read before any edit, on one timing state: a path's
# buffers are taken nearest the endpoint first while their delays together
# stay within the least hold slack through any of them less the keep
# figure, so that no path through any of them ends under the keep figure.
# A path with a buffer that an earlier path's plan takes is left as it is.
proc hold_trim::run {keep_ps corners report} {
  global setup_repair_case
  variable lines
  set lines {}
  lappend lines "Hold buffers taken off failing setup paths on the global route's estimate after the hold passes (flow/common/hold_trim.tcl): keep $keep_ps ps of hold slack at every corner of $corners"
  # Setup is judged as the stage's setup repair judges it: the ports of
  # setup_repair_case held (flow/common/global_route.tcl), free again for
  # the hold reading.
  dict for {port value} $setup_repair_case {
    set_case_analysis $value [get_ports $port]
  }
  set ends [find_timing_paths -path_delay max -corner SS -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]
  # The path ends are read out before any other search, which frees them.
  set candidates {}
  foreach path_end $ends {
    set chain [path_buffers $path_end]
    if {[llength $chain]} {
      lappend candidates [get_full_name [get_property $path_end endpoint]] \
        [expr {[get_property $path_end slack] * 1.0}] $chain
    }
  }
  set count [llength $ends]
  if {[dict size $setup_repair_case]} {
    unset_case_analysis [get_ports [dict keys $setup_repair_case]]
  }
  set planned [dict create]
  set plan {}
  foreach {endpoint setup chain} $candidates {
    set shared 0
    foreach name $chain {
      if {[dict exists $planned $name]} {
        set shared 1
      }
    }
    if {$shared} {
      lappend lines [format "%s: setup %.1f ps at SS; left, its hold buffers are in an earlier plan" $endpoint $setup]
      continue
    }
    set least 1e9
    set delays {}
    foreach name $chain {
      lassign [hold_through $name $corners] hold corner step
      if {$corner eq ""} {
        error "hold_trim: no hold path through $name/Y at $corners"
      }
      set least [expr {min($least, $hold)}]
      lappend delays $step
    }
    set sum 0.0
    set taken {}
    foreach name $chain delay $delays {
      if {$least - $sum - $delay < $keep_ps} {
        break
      }
      set sum [expr {$sum + $delay}]
      dict set planned $name 1
      lappend taken [format "%s %.1f ps" $name $delay]
    }
    if {[llength $taken]} {
      lappend plan $endpoint
      lappend lines [format "%s: setup %.1f ps at SS, %d hold buffers on the path, least hold %.1f ps through them; taken out %s (%.1f ps)" \
        $endpoint $setup [llength $chain] $least [join $taken {, }] $sum]
    } else {
      lappend lines [format "%s: setup %.1f ps at SS, %d hold buffers on the path, least hold %.1f ps through them; none taken" \
        $endpoint $setup [llength $chain] $least]
    }
  }
  set block [ord::get_db_block]
  foreach name [dict keys $planned] {
    set inst [$block findInst $name]
    if {$inst == "NULL"} {
      error "hold_trim: $name is not in the block"
    }
    sram_untrim::remove $inst
  }
  lappend lines "setup endpoints under 0 at SS: $count; with hold buffers on the path: [expr {[llength $candidates] / 3}]; paths trimmed: [llength $plan]; hold buffers taken out: [dict size $planned]"
  set channel [open $report w]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
}

# ----------------------------------------------------------------------------
# Session
# ----------------------------------------------------------------------------
set level $::env(FLOW_LEVEL)
source flow/$level/setup.tcl
source flow/$level/backend.tcl
source flow/common/stage.tcl
stage_start hold_trim
if {![info exists route_hold_trim_keep_ps] || $route_hold_trim_keep_ps eq ""} {
  error "hold_trim: flow/$level/backend.tcl sets no route_hold_trim_keep_ps"
}
# The corners of the global route stage, whose stock value is SS and FF
# (flow/common/global_route.tcl).
if {![info exists route_corners]} {
  set route_corners {SS FF}
}
open_stage_database $build_dir/global_route.odb
load_corners $route_corners $extra_libs
set ::clock_tree_built 1
read_flow_constraints $sdc_file
unset_case_analysis [get_ports $free_ports]
set_propagated_clock [all_clocks]
set_flow_rc
set_routing_layers -signal M2-$top_routing_layer -clock $clock_bottom_layer-$top_routing_layer
set_global_routing_layer_adjustment M2-$top_routing_layer 0.25
estimate_parasitics -global_routing
hold_trim::run $route_hold_trim_keep_ps $route_corners $build_dir/reports/route_hold_trim.txt
save_stage_database $build_dir/global_route.odb
stage_end
