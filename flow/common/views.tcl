# ============================================================================
# views.tcl : procedures for a level's hand-off views
# ============================================================================
# Sourced by abstract.tcl after the level's setup.tcl and stage.tcl.

# ----------------------------------------------------------------------------
# Source database
# ----------------------------------------------------------------------------
# A database is taken as routed when a signal net has wires. Routing follows
# the clock tree in this flow, so a routed database also has its tree.
proc database_is_routed {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getWire] != "NULL"} {
      return 1
    }
  }
  return 0
}

# A database whose clock tree is built: the tree builder names its buffers
# clkbuf_*.
proc database_has_clock_tree {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkbuf_* [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# Masters without a logic function: taps, fill and decaps (the kit's decaps
# are CORE SPACER).
proc physical_only_masters {} {
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
        lappend names [$master getName]
      }
    }
  }
  return $names
}

# Hardened blocks: masters of class BLOCK other than the kit's SRAMs, as
# the lane is at the top.
proc hardened_block_masters {} {
  global macro_names
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] == "BLOCK" && [$master getName] ni $macro_names} {
        lappend names [$master getName]
      }
    }
  }
  return [lsort -unique $names]
}

# The timing view of each hardened block at one corner, named
# <master>_<corner>.lib in the folder of the blocks' views. A missing view
# stops the session: without it the block's instances have no timing.
proc block_liberty {views_dir corner} {
  set files {}
  foreach master [hardened_block_masters] {
    set lib $views_dir/${master}_$corner.lib
    if {![file exists $lib]} {
      error "no timing view of $master at $corner: $lib"
    }
    lappend files $lib
  }
  return $files
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# A copy of an SDC with the project files that it sources written in place.
# With drop_driving_cells, set_driving_cell lines are left out: the timing
# model counts an input's driving cell into every arc, the clock port's too.
# A source line whose file cannot be found from the project's root stops the
# copy; an absolute path outside the project (the sign-off procedures) stays
# a source line.
proc copy_constraints {source_file channel drop_driving_cells} {
  set source [open $source_file r]
  set lines [split [read $source] "\n"]
  close $source
  puts $channel "# ---- from $source_file"
  foreach line $lines {
    if {$drop_driving_cells && [regexp {^\s*set_driving_cell\M} $line]} {
      puts $channel "# (left out for the timing views) $line"
      continue
    }
    if {[regexp {^\s*source\s+(\S+)\s*$} $line -> sourced]} {
      if {[string match {*[[$]*} $sourced]} {
        error "cannot follow '$line' in $source_file"
      }
      if {[file pathtype $sourced] == "relative"} {
        if {![file exists $sourced]} {
          error "cannot follow '$line' in $source_file"
        }
        copy_constraints $sourced $channel $drop_driving_cells
        continue
      }
      if {![file exists $sourced]} {
        error "missing $sourced, sourced by $source_file"
      }
    }
    puts $channel $line
  }
}

proc write_constraints_copy {source_file out_file drop_driving_cells} {
  set channel [open $out_file w]
  puts $channel "# Written by flow/common/abstract.tcl from $source_file."
  if {$drop_driving_cells} {
    puts $channel "# Without set_driving_cell, for the timing views."
  }
  copy_constraints $source_file $channel $drop_driving_cells
  close $channel
}

# The constraint files of each mode: those in the folder of the main SDC
# named after the design, less any that another of them sources.
proc mode_constraints {design main_sdc} {
  set files [lsort [glob -nocomplain [file dirname $main_sdc]/$design.*.sdc]]
  set sourced {}
  foreach file $files {
    set channel [open $file r]
    foreach line [split [read $channel] "\n"] {
      if {[regexp {^\s*source\s+(\S+)\s*$} $line -> name]} {
        lappend sourced [file normalize $name]
      }
    }
    close $channel
  }
  set modes [dict create]
  foreach file $files {
    if {[file normalize $file] in $sourced} {
      continue
    }
    if {![regexp "^$design\\.(\\w+)\\.sdc\$" [file tail $file] -> mode]} {
      error "no mode in the name of $file"
    }
    dict set modes $mode $file
  }
  if {![dict size $modes]} {
    error "no mode constraints beside $main_sdc"
  }
  return $modes
}

# ----------------------------------------------------------------------------
# Timing of a view session
# ----------------------------------------------------------------------------
# One corner is loaded before this. Once the tree is built the clocks are
# propagated, so that the view's arcs count the level's inner clock latency
# as the routed view's do; a view with ideal clocks leaves it out, and the
# top then sees the lane's registers at its clock pin (lane views of run
# lane-04's global route). On a routed database the extracted parasitics
# come before the constraints, so that at_mean_arrival (sourced by the SDC)
# measures the tree with them, and ::clock_tree_built makes it give a
# -reference_pin.
proc read_view_timing {sdc routed spef {tree 0}} {
  global free_ports
  if {$routed} {
    read_spef $spef
  }
  if {$routed || $tree} {
    set ::clock_tree_built 1
  }
  if {!$routed} {
    # Before routing the estimate is from placement.
    set_flow_rc
    estimate_parasitics -placement
  }
  read_sdc $sdc
  # Test inputs held by case analysis in one mode are freed, as in the flow,
  # so that one view a corner serves every mode. Held at 0, scan_en would
  # have no setup or hold arc in the view.
  if {[llength $free_ports]} {
    unset_case_analysis [get_ports $free_ports]
  }
  if {$routed || $tree} {
    set_propagated_clock [all_clocks]
  }
  if {$routed} {
    # OpenSTA times a load set after read_spef wrongly until the SPEF is
    # read again, and the SDC sets the output loads.
    read_spef $spef
  } else {
    estimate_parasitics -placement
  }
}
