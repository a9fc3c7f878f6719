# ============================================================================
# eco_stage.tcl : the cell-adding ECO stage, for either level
# ============================================================================
# From route.odb to eco.odb, in one round or more (flow/common/eco_cells.tcl
# says how and why).
# flow/LEVEL/eco_cells.tcl holds the level's settings. The final stage opens
# eco.odb. This session loads no database: each step runs in a session of
# its own, started from here.
set level $::env(FLOW_LEVEL)
source flow/$level/setup.tcl
source flow/$level/backend.tcl
source flow/common/stage.tcl
source flow/common/eco_cells.tcl
stage_start eco_cells

source flow/$level/eco_cells.tcl

# Machine share
# FLOW_ECO_THREADS sets the threads of every session the stage starts
# (edit, route, mode timing, hold plans), and FLOW_ECO_PARALLEL the mode
# sessions side by side (measure_parallel). Why: the share of the machine
# that a run may take is set where the run is started, beside other jobs,
# and not in the level's settings.
if {[info exists ::env(FLOW_ECO_THREADS)] && $::env(FLOW_ECO_THREADS) ne ""} {
  set threads $::env(FLOW_ECO_THREADS)
  if {![string is integer -strict $threads] || $threads < 1} {
    error "eco_stage: FLOW_ECO_THREADS is $threads, not a thread count"
  }
  foreach key {edit_threads route_threads measure_threads} {
    dict set eco_cells_settings $key $threads
  }
}
if {[info exists ::env(FLOW_ECO_PARALLEL)] && $::env(FLOW_ECO_PARALLEL) ne ""} {
  set parallel $::env(FLOW_ECO_PARALLEL)
  if {![string is integer -strict $parallel] || $parallel < 1} {
    error "eco_stage: FLOW_ECO_PARALLEL is $parallel, not a session count"
  }
  dict set eco_cells_settings measure_parallel $parallel
}

# Rounds
# eco_cells_rounds, if the level sets it, lists one dict of settings a
# round over eco_cells_settings. Each round starts from the previous
# round's database and ends in eco_roundN.odb, the last in eco.odb, so that
# a round times and mends what the routes of the rounds before it left,
# on extracted parasitics. FLOW_ECO_FIRST_ROUND starts at a later round
# whose source is already written (a restart after the round that changed).
if {![info exists eco_cells_rounds]} {
  set eco_cells_rounds [list {}]
}
set count [llength $eco_cells_rounds]
set first_round [expr {[info exists ::env(FLOW_ECO_FIRST_ROUND)] ? $::env(FLOW_ECO_FIRST_ROUND) : 1}]
# FLOW_ECO_RESUME_ROUTE 1 takes that first round's edit and route sessions
# from the last run and starts it at its mends (eco_cells.tcl, resume_route).
set resume_route [expr {[info exists ::env(FLOW_ECO_RESUME_ROUTE)] ? $::env(FLOW_ECO_RESUME_ROUTE) : 0}]
# FLOW_ECO_RESUME_MENDS N takes that round's first N mends from the last run too.
set resume_mends [expr {[info exists ::env(FLOW_ECO_RESUME_MENDS)] ? $::env(FLOW_ECO_RESUME_MENDS) : 0}]
set base_output [dict get $eco_cells_settings output_db]
set source [dict get $eco_cells_settings source_db]
set index 0
foreach overrides $eco_cells_rounds {
  incr index
  set settings [dict merge $eco_cells_settings $overrides]
  dict set settings source_db $source
  if {$index < $count} {
    dict set settings output_db [file rootname $base_output]_round$index.odb
  }
  if {$count > 1} {
    dict set settings work_dir [dict get $eco_cells_settings work_dir]/round$index
    dict set settings report [file rootname [dict get $eco_cells_settings report]]_round$index.txt
  }
  set source [dict get $settings output_db]
  if {$index < $first_round} {
    if {![file exists $source]} {
      error "eco_stage: round $index is taken as done (FLOW_ECO_FIRST_ROUND $first_round) but $source is missing"
    }
    puts "FLOW ECO-CELLS round $index of $count taken as done: $source"
    continue
  }
  if {$index == $first_round && $resume_route} {
    dict set settings resume_route 1
    dict set settings resume_mends $resume_mends
  }
  puts "FLOW ECO-CELLS round $index of $count from [dict get $settings source_db]"
  eco_cells::run $settings
}

stage_end
