# ============================================================================
# ir.tcl : static IR drop of one level under one workload
# ============================================================================
# OpenROAD's power-grid analysis of VDD (drop) and VSS (bounce) at the
# typical corner, under one of the loads of "Barramundi-HPF specification",
# section 8.3: the peak functional load (func) or one shift slot (shift).
#
# Settings come from the environment:
#   IR_LEVEL      hpf_lane or hpf_top
#   IR_DB         the database: place.odb now, final.odb once routed
#   IR_WORKLOAD   func or shift
#   IR_OUT        result folder
#   IR_VCD        optional: activity from a simulation, scope IR_VCD_SCOPE
#   IR_WINDOW     with IR_VCD under shift: the window file beside the VCD
#   IR_PADS       top: the bump pads, from scripts/bump_sources.py --pads
#   IR_LANE       top: the lane's result folder for the same workload
#   IR_SLOT       top under shift: u_lane0 to u_lane3, or top
#
# Results in IR_OUT: NET.voltage.csv (the analysis' voltage of each
# instance, the form that sign-off writes too), NET.png (drop map),
# power.txt (the load), summary.txt (worst drops and the readings of the
# column's ends), and for the lane loads.csv (the share of its current at
# each piece of its M6 supply pins, which the top's run reads).
#
# Parasitics are placement estimates on every database, so the switching
# power of a final database is an estimate too.

foreach name {IR_LEVEL IR_DB IR_WORKLOAD IR_OUT} {
  if {![info exists ::env($name)] || $::env($name) == ""} {
    error "ir: $name is not set"
  }
}
set level    $::env(IR_LEVEL)
set db_file  $::env(IR_DB)
set workload $::env(IR_WORKLOAD)
set out_dir  $::env(IR_OUT)
proc env_or_empty {name} {
  return [expr {[info exists ::env($name)] ? $::env($name) : ""}]
}
set vcd_file    [env_or_empty IR_VCD]
set vcd_scope   [env_or_empty IR_VCD_SCOPE]
set window_file [env_or_empty IR_WINDOW]
set pads_file   [env_or_empty IR_PADS]
set lane_dir    [env_or_empty IR_LANE]
set slot        [env_or_empty IR_SLOT]

if {$level ni {hpf_lane hpf_top}} {
  error "ir: IR_LEVEL is $level, not hpf_lane or hpf_top"
}
if {$workload ni {func shift}} {
  error "ir: IR_WORKLOAD is $workload, not func or shift"
}
if {$level == "hpf_top" && $workload == "shift" && $slot ni {u_lane0 u_lane1 u_lane2 u_lane3 top}} {
  error "ir: IR_SLOT is '$slot', not u_lane0 to u_lane3 or top"
}
if {$level == "hpf_lane" && $slot != ""} {
  error "ir: IR_SLOT applies to the top only"
}
if {![file exists $db_file]} {
  error "ir: missing database $db_file"
}

source flow/$level/setup.tcl
source flow/common/corners.tcl
source flow/common/ir_loads.tcl
set_thread_count 4
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
# The typical corner, as sign-off's power and ir checks take by default.
set corner    TT
set supply_v  $corner_voltage($corner)

# SRAM loads of the specification's section 8.3, in mW. The kit's Liberty
# gives every fakeram 1.345 pJ on each clock edge whatever its enables
# (2.96 mW at 1.1 GHz) and 0.129 mW of leakage, so each SRAM draws its
# figure instead of its Liberty power.
set sram_figure_mw {
  fakeram7_128x64  {func 1.2 shift 0.05}
  fakeram7_64x256  {func 1.5 shift 0.05}
  fakeram7_2048x39 {func 3.0 shift 0.05}
}

# A shift slot is 2 ns: lane k shifts at 2k ns and the top's own registers
# at 8 ns of the 10 ns shift period ("Barramundi-HPF specification",
# section 4.2). Liberty time is in ps here.
set slot_ps 2000.0

# The share bars of section 8.2 scale the maps, in percent of the supply.
set map_bar_pct [expr {$level == "hpf_lane" ? 1.4 : 1.0}]

# The lane's current enters the top's grid at pieces of its M6 pins about
# one M7 strap pitch long, so that each crossing of a top strap carries the
# current of the lane area beneath it. The top's run lays these pieces on
# the pin shapes of the lane's abstract, which may be shorter.
set load_piece_um 10.8

# M8 and M9 have no resistance in the platform's values, which stops the
# analysis (PSM-0021). These are the platform's extraction rules for the
# layers' minimum width (RESOVER, Metal 8 and Metal 9); the analysis makes
# 0.338 and 0.356 ohm a square of them. Sign-off takes 0.01, or 0.4 ohm a
# square, so its drop on these layers is 12% to 18% higher.
set upper_layer_rc {M8 8.44656e-03 M9 8.89465e-03}

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------
# The window file of the shift slot dump (scripts/scan_flush.py shift-vcd)
# gives key and value lines, among them window_start_ps, window_end_ps,
# dump_start_ps and scope. The dump opens before the edge to hold the state
# before it, while the timer counts transitions over the VCD's own span. So
# the slot is copied with its opening time mark moved to the window's start:
# the state before the edge is then the initial value, the edge's changes
# fall at the same time, and the span is the 2 ns slot.
proc read_window {path} {
  set found [dict create]
  foreach line [split [read_text $path] "\n"] {
    if {[regexp {^\s*(#.*)?$} $line]} {
      continue
    }
    if {![regexp {^(\w+)\s+(.*\S)\s*$} $line -> key value]} {
      error "ir: unparsed line in $path: '$line'"
    }
    dict set found $key $value
  }
  foreach key {window_start_ps window_end_ps dump_start_ps scope} {
    if {![dict exists $found $key]} {
      error "ir: $path gives no $key"
    }
  }
  foreach key {window_start_ps window_end_ps dump_start_ps} {
    if {![string is entier -strict [dict get $found $key]]} {
      error "ir: $key in $path is not a whole number of ps"
    }
  }
  return $found
}

proc slot_vcd {vcd window slot_ps copy} {
  set start  [dict get $window window_start_ps]
  set end    [dict get $window window_end_ps]
  set opened [dict get $window dump_start_ps]
  if {$end - $start != round($slot_ps) || $opened >= $start} {
    error "ir: the window $start to $end ps (dump from $opened ps) is not one [expr {round($slot_ps)}] ps slot"
  }
  if {![file exists $vcd]} {
    error "ir: missing VCD $vcd"
  }
  set in  [open $vcd r]
  set out [open $copy w]
  set scale ""
  set marks {}
  while {[gets $in line] >= 0} {
    if {$scale == "" && [string match {*$timescale*} $line]} {
      set scale open
    }
    if {$scale == "open" && [regexp {\m1\s*(fs|ps|ns|us|ms|s)\M} $line -> unit]} {
      set scale $unit
    }
    if {[string index $line 0] == "#"} {
      set stamp [string range $line 1 end]
      if {![string is entier -strict $stamp]} {
        error "ir: unparsed time mark '$line' in $vcd"
      }
      if {[llength $marks] == 0} {
        if {$stamp != $opened} {
          error "ir: $vcd opens at $stamp ps, not at the dump start $opened ps"
        }
        # The timer's VCD reader drops the first value after the first time
        # mark unless a $dumpvars stands there.
        set line "#$start\n\$dumpvars"
      } elseif {$stamp < $start || $stamp > $end} {
        error "ir: $vcd has a time mark at $stamp ps, outside the window $start to $end ps"
      }
      lappend marks $stamp
    }
    if {[string trim $line] == "\$dumpvars"} {
      if {[llength $marks] == 0} {
        error "ir: $vcd gives its values before its first time mark, which the timer would read from time 0"
      }
      if {$stamp == $opened} {
        continue
      }
    }
    puts $out $line
  }
  close $in
  close $out
  if {$scale != "ps"} {
    error "ir: $vcd does not give a time scale of 1 ps"
  }
  if {[lindex $marks end] != $end} {
    error "ir: $vcd ends at [lindex $marks end] ps, not at the window's end $end ps"
  }
  return [list $start $end]
}

proc read_text {path} {
  if {![file exists $path]} {
    error "ir: missing file $path"
  }
  set stream [open $path r]
  set text [read $stream]
  close $stream
  return $text
}

proc set_activity_source {text} {
  global activity_source
  set activity_source $text
  puts "ir: activity: $text"
}

proc instance_power_w {inst} {
  global scene
  set sta_inst [sta::find_instance [$inst getName]]
  if {$sta_inst == "NULL" || $sta_inst == ""} {
    error "ir: timing has no instance [$inst getName]"
  }
  return [sta::instance_power $sta_inst $scene]
}

# Each M6 pin strap is cut into pieces, and each instance's power goes to
# the piece of the nearest strap of each rail above it (an SRAM's over its
# whole area), since current rises through the grid mostly straight up.
# The bank rows give the regions that the column's ends are read in.
proc bank_rows {} {
  global block dbu
  set lane_mid [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2.0}]
  set south_top ""
  set north_bottom ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] != "fakeram7_128x64"} {
      continue
    }
    set box [$inst getBBox]
    if {([$box yMin] + [$box yMax]) / 2.0 < $lane_mid} {
      set top [expr {[$box yMax] / double($dbu)}]
      if {$south_top == "" || $top > $south_top} { set south_top $top }
    } else {
      set bottom [expr {[$box yMin] / double($dbu)}]
      if {$north_bottom == "" || $bottom < $north_bottom} { set north_bottom $bottom }
    }
  }
  if {$south_top == "" || $north_bottom == ""} {
    error "ir: the lane has no bank row on one of its edges"
  }
  return [list $south_top $north_bottom]
}

proc region_of {y rows} {
  lassign $rows south_top north_bottom
  if {$y <= $south_top} { return south }
  if {$y >= $north_bottom} { return north }
  return band
}

proc lane_pin_pieces {net_name piece_um} {
  global block dbu
  set net [$block findNet $net_name]
  set straps {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] != "M6"} {
          continue
        }
        lappend straps [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                             [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
  }
  if {[llength $straps] == 0} {
    error "ir: net $net_name has no M6 pin"
  }
  set pieces {}
  foreach strap [lsort -real -index 1 $straps] {
    lassign $strap x0 y0 x1 y1
    if {$x1 - $x0 < $y1 - $y0} {
      error "ir: M6 pin of $net_name at ($x0, $y0) is not a horizontal strap"
    }
    set count [expr {max(1, int(ceil(($x1 - $x0) / $piece_um - 1e-6)))}]
    set edges {}
    for {set i 0} {$i <= $count} {incr i} {
      lappend edges [expr {$i == $count ? $x1 : round(($x0 + $i * ($x1 - $x0) / $count) * $dbu) / double($dbu)}]
    }
    for {set i 0} {$i < $count} {incr i} {
      lappend pieces [list [lindex $edges $i] $y0 [lindex $edges [expr {$i + 1}]] $y1]
    }
  }
  return $pieces
}

proc write_lane_loads {path rows piece_um} {
  global block dbu cell_power_w sram_power_w
  set stream [open $path w]
  puts $stream "# Generated by flow/common/ir.tcl from [$block getName]: share of the lane's current at each piece of its M6 pins"
  puts $stream "# lane coordinates in um; region by the bank rows (south row to y = [lindex $rows 0], north row from y = [lindex $rows 1])"
  puts $stream "net,x0,y0,x1,y1,region,share"
  foreach net_name {VDD VSS} {
    set pieces [lane_pin_pieces $net_name $piece_um]
    set ys [lsort -unique -real [lmap piece $pieces {expr {([lindex $piece 1] + [lindex $piece 3]) / 2.0}}]]
    set shares [lrepeat [llength $pieces] 0.0]
    set points {}
    dict for {name power} $cell_power_w {
      set inst [$block findInst $name]
      lassign [$inst getLocation] lx ly
      set master [$inst getMaster]
      lappend points [list [expr {($lx + [$master getWidth] / 2.0) / $dbu}] \
                           [expr {($ly + [$master getHeight] / 2.0) / $dbu}] $power]
    }
    dict for {name power} $sram_power_w {
      set box [[$block findInst $name] getBBox]
      set x0 [expr {[$box xMin] / double($dbu)}]
      set y0 [expr {[$box yMin] / double($dbu)}]
      set nx [expr {max(1, int(([$box xMax] - [$box xMin]) / double($dbu)))}]
      set ny [expr {max(1, int(([$box yMax] - [$box yMin]) / double($dbu)))}]
      set part [expr {$power / ($nx * $ny)}]
      for {set i 0} {$i < $nx} {incr i} {
        for {set j 0} {$j < $ny} {incr j} {
          lappend points [list [expr {$x0 + $i + 0.5}] [expr {$y0 + $j + 0.5}] $part]
        }
      }
    }
    # Strap rows by y: the nearest row, then the piece that holds x, or
    # the row's end piece for a point beyond the strap.
    set row_pieces [dict create]
    set index 0
    foreach piece $pieces {
      dict lappend row_pieces [expr {([lindex $piece 1] + [lindex $piece 3]) / 2.0}] $index
      incr index
    }
    set total 0.0
    foreach point $points {
      lassign $point x y power
      set row [lindex $ys 0]
      foreach candidate $ys {
        if {abs($candidate - $y) < abs($row - $y)} {
          set row $candidate
        }
      }
      set chosen [lindex [dict get $row_pieces $row] end]
      foreach index [dict get $row_pieces $row] {
        if {$x <= [lindex $pieces $index 2]} {
          set chosen $index
          break
        }
      }
      lset shares $chosen [expr {[lindex $shares $chosen] + $power}]
      set total [expr {$total + $power}]
    }
    if {$total <= 0} {
      error "ir: the lane draws no power on $net_name"
    }
    set index 0
    foreach piece $pieces {
      lassign $piece x0 y0 x1 y1
      set region [region_of [expr {($y0 + $y1) / 2.0}] $rows]
      puts $stream [format "%s,%.4f,%.4f,%.4f,%.4f,%s,%.8f" $net_name $x0 $y0 $x1 $y1 $region \
                      [expr {[lindex $shares $index] / $total}]]
      incr index
    }
  }
  close $stream
}

proc read_lane_power {path} {
  set found [dict create]
  foreach line [split [read_text $path] "\n"] {
    if {[regexp {^\s*(#.*)?$} $line]} {
      continue
    }
    if {![regexp {^(\w+)\s+([0-9.eE+-]+)\s+mW$} $line -> key value]} {
      error "ir: unparsed line in $path: '$line'"
    }
    dict set found $key $value
  }
  foreach key {total_mw idle_mw} {
    if {![dict exists $found $key]} {
      error "ir: $path gives no $key"
    }
  }
  return $found
}

proc load_master {width height net_name} {
  global load_masters db tech
  set key "${width}x${height}_$net_name"
  if {[dict exists $load_masters $key]} {
    return [dict get $load_masters $key]
  }
  set lib [$db findLib ir_loads]
  if {$lib == "NULL"} {
    set lib [odb::dbLib_create $db ir_loads $tech]
  }
  set master [odb::dbMaster_create $lib ir_load_$key]
  $master setWidth $width
  $master setHeight $height
  $master setType BLOCK
  set mterm [odb::dbMTerm_create $master $net_name INOUT [expr {$net_name == "VDD" ? "POWER" : "GROUND"}]]
  odb::dbBox_create [odb::dbMPin_create $mterm] [$tech findLayer M6] 0 0 $width $height
  $master setFrozen
  dict set load_masters $key $master
  return $master
}

# Lane coordinates to the top's, both in database units, for the
# orientations a column may use.
proc lane_to_top {inst a b c d} {
  set master [$inst getMaster]
  set w [$master getWidth]
  set h [$master getHeight]
  lassign [$inst getLocation] ox oy
  switch [$inst getOrient] {
    R0   { return [list [expr {$ox + $a}] [expr {$oy + $b}] [expr {$ox + $c}] [expr {$oy + $d}]] }
    MY   { return [list [expr {$ox + $w - $c}] [expr {$oy + $b}] [expr {$ox + $w - $a}] [expr {$oy + $d}]] }
    MX   { return [list [expr {$ox + $a}] [expr {$oy + $h - $d}] [expr {$ox + $c}] [expr {$oy + $h - $b}]] }
    R180 { return [list [expr {$ox + $w - $c}] [expr {$oy + $h - $d}] [expr {$ox + $w - $a}] [expr {$oy + $h - $b}]] }
    default { error "ir: [$inst getName] stands in [$inst getOrient], which the load pieces do not follow" }
  }
}

# The M6 shapes of the master's supply pins, as {net x0 y0 x1 y1} lists in
# database units, for ir_loads::on_pins.
proc supply_pin_boxes {master} {
  set boxes {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getName] ni {VDD VSS}} { continue }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] != "M6"} { continue }
        lappend boxes [list [$mterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

# Sources: the lane is fed over its M6 pins, the analysis' default for a
# block with pins. The top is fed at its bumps: each pad is a square whose
# meeting with the M9 strap of its rail holds the source nodes.
proc write_sources {net_name voltage} {
  global pads_file out_dir
  if {$pads_file == ""} {
    error "ir: IR_PADS is not set; the top needs its bump pads"
  }
  set path $out_dir/$net_name.vsrc
  set stream [open $path w]
  set count 0
  foreach line [split [read_text $pads_file] "\n"] {
    if {[regexp {^\s*(#.*)?$} $line]} { continue }
    set fields [split $line ,]
    if {[llength $fields] != 4 || [lindex $fields 0] ni {VDD VSS}} {
      error "ir: unparsed line in $pads_file: '$line'"
    }
    lassign $fields net x y size
    foreach value [list $x $y $size] {
      if {![string is double -strict $value]} {
        error "ir: unparsed line in $pads_file: '$line'"
      }
    }
    if {$net == $net_name} {
      puts $stream "$x,$y,$size,$voltage"
      incr count
    }
  }
  close $stream
  if {$count == 0} {
    error "ir: $pads_file has no $net_name pad"
  }
  return [list $path $count]
}

# Each instance's drop from the voltage file: supply less voltage on VDD,
# voltage on VSS.
proc read_drops {path net_name} {
  global supply_v
  set stream [open $path r]
  gets $stream header
  if {$header != "Instance,Terminal,Layer,X location,Y location,Voltage"} {
    error "ir: $path has an unknown header '$header'"
  }
  set rows {}
  while {[gets $stream line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
      error "ir: unparsed line in $path: '$line'"
    }
    lassign $fields name terminal layer x y voltage
    set drop [expr {$net_name == "VDD" ? $supply_v - $voltage : $voltage}]
    lappend rows [list [string map {\\ {}} $name] $x $y $drop]
  }
  close $stream
  if {[llength $rows] == 0} {
    error "ir: $path holds no instance"
  }
  return $rows
}

proc pct {drop} {
  global supply_v
  return [expr {100.0 * $drop / $supply_v}]
}

proc reading {drop} {
  return [format "%.2f mV %.3f %%" [expr {$drop * 1e3}] [pct $drop]]
}

# Drop map: the worst drop in each bin, from blue at none to red at the
# scale's top, grey where no instance lies.
proc colour {fraction} {
  set fraction [expr {min(1.0, $fraction)}]
  set stops {{0.0 0 0 160} {0.25 0 160 255} {0.5 0 200 0} {0.75 255 230 0} {1.0 230 0 0}}
  for {set i 1} {$i < [llength $stops]} {incr i} {
    lassign [lindex $stops [expr {$i - 1}]] f0 r0 g0 b0
    lassign [lindex $stops $i] f1 r1 g1 b1
    if {$fraction <= $f1} {
      set t [expr {($fraction - $f0) / ($f1 - $f0)}]
      return [list [expr {round($r0 + $t * ($r1 - $r0))}] [expr {round($g0 + $t * ($g1 - $g0))}] \
                   [expr {round($b0 + $t * ($b1 - $b0))}]]
    }
  }
}

proc png_chunk {type data} {
  return [binary format I [string length $data]]$type$data[binary format I [zlib crc32 $type$data]]
}

proc write_map {path rows scale_v} {
  global block dbu map_areas
  set die [$block getDieArea]
  set width_um  [expr {([$die xMax] - [$die xMin]) / double($dbu)}]
  set height_um [expr {([$die yMax] - [$die yMin]) / double($dbu)}]
  # Bins of 1 um at the lane and 2 um at the top, each drawn 3 or 2 pixels.
  set bin   [expr {$width_um < 250 ? 1.0 : 2.0}]
  set scale [expr {$width_um < 250 ? 3 : 2}]
  set nx [expr {int(ceil($width_um / $bin))}]
  set ny [expr {int(ceil($height_um / $bin))}]
  # A macro or load piece fills its area; a cell is a point.
  set worst [dict create]
  foreach row $rows {
    lassign $row name x y drop
    if {[dict exists $map_areas $name]} {
      lassign [dict get $map_areas $name] x0 y0 x1 y1
    } else {
      lassign [list $x $y $x $y] x0 y0 x1 y1
    }
    set i0 [expr {min($nx - 1, max(0, int($x0 / $bin)))}]
    set i1 [expr {min($nx - 1, max(0, int($x1 / $bin)))}]
    set j0 [expr {min($ny - 1, max(0, int($y0 / $bin)))}]
    set j1 [expr {min($ny - 1, max(0, int($y1 / $bin)))}]
    for {set i $i0} {$i <= $i1} {incr i} {
      for {set j $j0} {$j <= $j1} {incr j} {
        if {![dict exists $worst $i,$j] || [dict get $worst $i,$j] < $drop} {
          dict set worst $i,$j $drop
        }
      }
    }
  }
  set raw ""
  for {set j [expr {$ny - 1}]} {$j >= 0} {incr j -1} {
    set line ""
    for {set i 0} {$i < $nx} {incr i} {
      if {[dict exists $worst $i,$j]} {
        set rgb [colour [expr {max(0.0, [dict get $worst $i,$j]) / $scale_v}]]
      } else {
        set rgb {64 64 64}
      }
      set pixel [binary format ccc {*}$rgb]
      append line [string repeat $pixel $scale]
    }
    set line "\x00$line"
    append raw [string repeat $line $scale]
  }
  set png "\x89PNG\r\n\x1a\n"
  append png [png_chunk IHDR [binary format IIccccc [expr {$nx * $scale}] [expr {$ny * $scale}] 8 2 0 0 0]]
  append png [png_chunk IDAT [zlib compress $raw]]
  append png [png_chunk IEND ""]
  set stream [open $path wb]
  puts -nonewline $stream $png
  close $stream
}

# ----------------------------------------------------------------------------
# Design and timing views
# ----------------------------------------------------------------------------
read_db $db_file
set block [ord::get_db_block]
set db    [ord::get_db]
set tech  [$db getTech]
set dbu   [$block getDbUnitsPerMicron]
if {[$block getName] != $design} {
  error "ir: $db_file holds [$block getName], not $design"
}

# The analysis draws a hardened block's whole current through one node tied
# to the centre of each of its pin shapes, in even parts. Each lane's supply
# pins are therefore rebuilt as load pieces, one on each M6 pin shape of the
# lane's abstract, that each carry their share of the lane's current from
# the lane's own run (ir_loads.tcl lays the lane's load pieces on the pin
# shapes), and the lane itself is taken off the supply nets. The timer takes in
# only masters that were in the database when it was read, so the pieces
# are made in a copy of the database (IR_OUT/loads.odb), which a second
# session of this script then analyses.
set load_masters [dict create]
set copy_power_w [dict create]
set piece_region [dict create]
set piece_power_w [dict create]
set source_db [expr {[env_or_empty IR_SOURCE_DB] == "" ? $db_file : $::env(IR_SOURCE_DB)}]
if {$level == "hpf_top"} {
  if {$lane_dir == ""} {
    error "ir: IR_LANE is not set; the top needs the lane's result folder"
  }
  set lane_power [read_lane_power $lane_dir/power.txt]
  set lane_loads [ir_loads::read $lane_dir/loads.csv]
  set copies {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] == "hpf_lane"} {
      lappend copies $inst
    }
  }
  if {[llength $copies] != 4} {
    error "ir: expected 4 lane copies, found [llength $copies]"
  }
  set lane_master [[lindex $copies 0] getMaster]
  set pin_loads [ir_loads::on_pins $lane_loads [supply_pin_boxes $lane_master] $dbu [$lane_master getName]]
  set make_pieces [expr {[$db findLib ir_loads] == "NULL"}]
  if {!$make_pieces && $source_db == $db_file} {
    error "ir: $db_file already holds load pieces; give the database that the flow wrote"
  }
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $copies] {
    set copy [$inst getName]
    if {$workload == "func" || $slot == $copy} {
      set power_w [expr {[dict get $lane_power total_mw] * 1e-3}]
    } else {
      set power_w [expr {[dict get $lane_power idle_mw] * 1e-3}]
    }
    dict set copy_power_w $copy $power_w
    foreach net_name {VDD VSS} {
      set iterm [$inst findITerm $net_name]
      if {$iterm == "NULL"} {
        error "ir: $copy has no $net_name pin"
      }
      if {$make_pieces} {
        $iterm disconnect
      } elseif {[$iterm getNet] != "NULL"} {
        error "ir: $copy still has its $net_name pin on the net in $db_file"
      }
    }
    set index 0
    foreach load $pin_loads {
      lassign $load net_name x0 y0 x1 y1 region share
      lassign [lane_to_top $inst $x0 $y0 $x1 $y1] a b c d
      set name [format "ir_load_%s_%s_%04d" $copy $net_name $index]
      if {$make_pieces} {
        set piece [odb::dbInst_create $block [load_master [expr {$c - $a}] [expr {$d - $b}] $net_name] $name]
        $piece setLocation $a $b
        $piece setPlacementStatus FIRM
        [$piece findITerm $net_name] connect [$block findNet $net_name]
      } else {
        set piece [$block findInst $name]
        if {$piece == "NULL" || [[$piece getBBox] xMin] != $a || [[$piece getBBox] yMin] != $b
            || [[$piece findITerm $net_name] getNet] != [$block findNet $net_name]} {
          error "ir: load piece $name is missing or misplaced in $db_file"
        }
      }
      dict set piece_power_w $name [expr {$share * $power_w}]
      dict set piece_region $name [list $copy $region]
      incr index
    }
  }
  if {$make_pieces} {
    file mkdir $out_dir
    write_db $out_dir/loads.odb
    set ::env(IR_SOURCE_DB) $db_file
    set ::env(IR_DB) $out_dir/loads.odb
    exec openroad -no_init -exit -threads 4 [info script] >@ stdout 2>@ stderr
    exit 0
  }
}

# At the top the lane's timing view only links the netlist: the lane's power
# comes from its own run (IR_LANE), as sign-off counts a hardened block. The
# lane has a view at SS only, which carries no power.
set link_libs {}
if {$level == "hpf_top"} {
  set link_libs [dict create $corner [dict get $extra_libs SS]]
}
load_corners $corner $link_libs

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

set slot_period_ps [expr {2 * $slot_ps}]
set slot_density   [expr {1.0 / $slot_ps}]
if {$vcd_file != ""} {
  # A simulation gives the activity, under the mode's own constraints.
  set mode_sdc constraints/$design.$workload.sdc
  if {![file exists $mode_sdc]} {
    error "ir: missing constraints $mode_sdc"
  }
  read_sdc $mode_sdc
  set window_text ""
  if {$workload == "shift"} {
    if {$window_file == ""} {
      error "ir: a shift VCD needs IR_WINDOW, the file that gives its window"
    }
    set window [read_window $window_file]
    if {$vcd_scope == ""} {
      set vcd_scope [dict get $window scope]
    }
    set window_text ", window [join [slot_vcd $vcd_file $window $slot_ps $out_dir/slot.vcd] { to }] ps"
    if {[dict exists $window netlist]} {
      append window_text ", simulated netlist [dict get $window netlist]"
    }
    set vcd_read $out_dir/slot.vcd
  } else {
    set vcd_read $vcd_file
  }
  # The timer joins VCD scopes with its own divider.
  set vcd_scope [string map {. /} $vcd_scope]
  if {$vcd_scope == ""} {
    read_vcd $vcd_read
  } else {
    read_vcd -scope $vcd_scope $vcd_read
  }
  set_activity_source "$vcd_file, scope '$vcd_scope'$window_text"
} elseif {$workload == "func"} {
  # The functional constraints' clocks, drivers and case values, with
  # OpenSTA's default input activity propagated through the logic, until
  # the workload bench's activity is given.
  read_sdc constraints/$design.func.sdc
  set_activity_source "constraints/$design.func.sdc with OpenSTA's default input activity (no simulation)"
} elseif {$level == "hpf_lane" || $slot == "top"} {
  # Stand-in for the gate-level shift simulation: in the 2 ns slot every
  # clock pin sees one edge and every register output one transition, and
  # the logic they drive follows by propagation. A clock of twice the slot
  # has one transition a slot. Data ports are still.
  set clock_ports [expr {$level == "hpf_lane" ? {clk} : {clk hclk}}]
  foreach port $clock_ports {
    create_clock -name slot_$port -period $slot_period_ps [get_ports $port]
  }
  set_case_analysis 1 [get_ports scan_en]
  set_power_activity -input -density 0
  set_power_activity -pins [all_registers -output_pins] -density $slot_density
  set_activity_source "stand-in: every register output and clock pin one transition in the 2 ns slot (no simulation)"
} else {
  # Stand-in, top in a lane's slot: the top's own registers hold.
  set_power_activity -global -density 0
  set_power_activity -input -density 0
  set_activity_source "stand-in: the top's own logic holds in a lane's slot, leakage only (no simulation)"
}

set_flow_rc
foreach {layer resistance} $upper_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# SRAM loads
# ----------------------------------------------------------------------------
set scene [sta::cmd_scene]

# The analysis adds an instance's given power to its Liberty power, so each
# SRAM is given the difference, which may be negative, and draws the figure.
set sram_count 0
set sram_total_w 0.0
set sram_idle_w 0.0
set sram_power_w [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $sram_figure_mw $master]} {
    continue
  }
  set liberty_w [lindex [instance_power_w $inst] 3]
  set figure_w  [expr {[dict get $sram_figure_mw $master $workload] * 1e-3}]
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$figure_w - $liberty_w}]
  dict set sram_power_w [$inst getName] $figure_w
  set sram_total_w [expr {$sram_total_w + $figure_w}]
  set sram_idle_w  [expr {$sram_idle_w + [dict get $sram_figure_mw $master shift] * 1e-3}]
  incr sram_count
}

dict for {name power_w} $piece_power_w {
  if {$power_w > 0} {
    set_pdnsim_inst_power -inst $name -power $power_w
  }
}

# Cell power of everything else, and its leakage, which is the idle load.
set cell_total_w 0.0
set cell_leakage_w 0.0
set cell_power_w [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $sram_figure_mw [$master getName]] || [$master getName] == "hpf_lane"
      || [[$master getLib] getName] == "ir_loads"} {
    continue
  }
  if {![$master isCore] && ![$master isBlock]} {
    continue
  }
  lassign [instance_power_w $inst] internal switching leakage total
  if {$total > 0} {
    dict set cell_power_w [$inst getName] $total
  }
  set cell_total_w   [expr {$cell_total_w + $total}]
  set cell_leakage_w [expr {$cell_leakage_w + $leakage}]
}
set own_total_w [expr {$cell_total_w + $sram_total_w}]
set own_idle_w  [expr {$cell_leakage_w + $sram_idle_w}]

# ----------------------------------------------------------------------------
# Analysis
# ----------------------------------------------------------------------------
set_pdnsim_net_voltage -net VDD -voltage $supply_v
set_pdnsim_net_voltage -net VSS -voltage 0.0

set analysis_log {}
foreach {net_name voltage} [list VDD $supply_v VSS 0.0] {
  set options [list -net $net_name -voltage_file $out_dir/$net_name.voltage.csv]
  if {$level == "hpf_top"} {
    lassign [write_sources $net_name $voltage] vsrc pads
    lappend options -vsrc $vsrc
    lappend analysis_log "$net_name: $pads bump pads"
  } else {
    lappend analysis_log "$net_name: fed over its M6 pins"
  }
  file delete $out_dir/$net_name.voltage.csv
  analyze_power_grid {*}$options
  if {![file exists $out_dir/$net_name.voltage.csv]} {
    error "ir: the analysis of $net_name wrote no voltage file"
  }
}

# ----------------------------------------------------------------------------
# Readings
# ----------------------------------------------------------------------------

# Areas drawn in the maps: each SRAM's outline, and each load piece over
# its share of the lane, half a strap pitch either side.
set map_areas [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $sram_figure_mw [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    dict set map_areas $name [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                                   [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  } elseif {[dict exists $piece_region $name]} {
    set box [$inst getBBox]
    set yc [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    dict set map_areas $name [list [expr {[$box xMin] / double($dbu)}] [expr {$yc - 2.7}] \
                                   [expr {[$box xMax] / double($dbu)}] [expr {$yc + 2.7}]]
  }
}

set summary {}
set map_scales {}
set bar_v [expr {$map_bar_pct / 100.0 * $supply_v}]
if {$level == "hpf_lane"} {
  set rows [bank_rows]
}
foreach net_name {VDD VSS} {
  set drops [read_drops $out_dir/$net_name.voltage.csv $net_name]
  set worst [lindex [lsort -real -decreasing -index 3 $drops] 0]
  lassign $worst name x y drop
  lappend summary [format "worst %s %s at %s (%s, %s)" $net_name [reading $drop] $name $x $y]
  if {$level == "hpf_lane"} {
    # The lane's own drop by region, for the column's ends.
    set region_worst [dict create south 0.0 band 0.0 north 0.0]
    foreach row $drops {
      lassign $row name x y drop
      set region [region_of $y $rows]
      if {$drop > [dict get $region_worst $region]} {
        dict set region_worst $region $drop
      }
    }
    foreach region {south band north} {
      lappend summary [format "region %s %s %s" $net_name $region [reading [dict get $region_worst $region]]]
    }
  } else {
    # The top's drop at each lane copy's pins, by region.
    set copy_worst [dict create]
    foreach row $drops {
      lassign $row name x y drop
      if {![dict exists $piece_region $name]} {
        continue
      }
      lassign [dict get $piece_region $name] copy region
      foreach key [list "$copy pins" "$copy $region"] {
        if {![dict exists $copy_worst $key] || [dict get $copy_worst $key] < $drop} {
          dict set copy_worst $key $drop
        }
      }
    }
    foreach copy [lsort [dict keys $copy_power_w]] {
      foreach part {pins south band north} {
        if {![dict exists $copy_worst "$copy $part"]} {
          error "ir: the voltage file of $net_name has no load piece of $copy in $part"
        }
        lappend summary [format "copy %s %s %s %s" $copy $net_name $part [reading [dict get $copy_worst "$copy $part"]]]
      }
    }
  }
  # The map's scale is the share bar, or the worst drop where that is more.
  set scale_v [expr {max($bar_v, [lindex $worst 3])}]
  write_map $out_dir/$net_name.png $drops $scale_v
  lappend map_scales [format "%s.png 0 (blue) to %.2f mV (red)" $net_name [expr {$scale_v * 1e3}]]
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set header [list \
  "# Generated by flow/common/ir.tcl: $design, workload $workload[expr {$slot == "" ? "" : ", slot $slot"}]" \
  "# database $source_db, corner $corner at $supply_v V, parasitics estimated from placement" \
  "# activity: $activity_source" \
  "# SRAMs: $sram_count at the specification's figures for $workload"]

set stream [open $out_dir/power.txt w]
puts $stream [join $header "\n"]
puts $stream [format "total_mw %.4f mW" [expr {($own_total_w + [tcl::mathop::+ 0.0 {*}[dict values $copy_power_w]]) * 1e3}]]
puts $stream [format "cells_mw %.4f mW" [expr {$cell_total_w * 1e3}]]
puts $stream [format "sram_mw %.4f mW" [expr {$sram_total_w * 1e3}]]
puts $stream [format "idle_mw %.4f mW" [expr {$own_idle_w * 1e3}]]
dict for {copy power_w} $copy_power_w {
  puts $stream [format "%s_mw %.4f mW" $copy [expr {$power_w * 1e3}]]
}
close $stream

if {$level == "hpf_lane"} {
  write_lane_loads $out_dir/loads.csv $rows $load_piece_um
}

set stream [open $out_dir/summary.txt w]
puts $stream [join $header "\n"]
puts $stream "# sources: [join $analysis_log {; }]"
puts $stream "# maps: [join $map_scales {; }]; the share bar is $map_bar_pct% ([format %.2f [expr {$bar_v * 1e3}]] mV); grey where no instance lies"
if {$level == "hpf_lane"} {
  puts $stream "# regions: south bank row to y = [lindex $rows 0] um, north bank row from y = [lindex $rows 1] um"
} else {
  puts $stream "# copies: drop at each lane copy's M6 pins (pins), and at those over its south bank row, band and north bank row"
}
puts $stream [join $summary "\n"]
close $stream
puts [read_text $out_dir/summary.txt]
