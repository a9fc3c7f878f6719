# ============================================================================
# eco.tcl : hpf_lane ECO edits on the routed database
# ============================================================================
# Sourced by flow/common/final.tcl with route.odb loaded, both corners and
# the functional constraints read.

# Power fill cut off from the grid in front of the SRAM pin edges
# (power_fill.tcl says why). Run lane-05 removed 320 patches on each net.
source flow/common/power_fill.tcl
puts "FLOW ECO: [remove_cut_power_fill $sram_pin_via_clear_um] power fill patches without their via stack removed"

# Timing edits (eco_timing.tcl), off
# They answer sign-off's misses on the routed lane of run lane-05: hold on
# SI pins, one pin at 322 ps of transition (driven by a scan flop of drive 2
# with six loads), and the port register anchor_len[2] clocked 69.7 ps
# early. A trial on run lane-05's final database read 560 endpoints under
# 6 ps of hold slack and inserted 529, 74 and 27 cells in three rounds,
# leaving 31 whose setup slack is under 40 ps. Its detailed route then
# started over on every net (track assignment of all 295,774 vertical
# wires, its first pass at the first route's pace, which took 2.5 hours and
# 28 GB in run lane-05) and was stopped at 10% of that pass to leave memory
# to the top's route. The edits wait for a run with the machine to
# themselves: set eco_timing to 1 for it.
set eco_timing        0
set eco_hold_cell     BUFx2_ASAP7_75t_R
set eco_setup_keep_ps 40.0
set eco_upsize        {place12888/A SDFHx4_ASAP7_75t_R}
set eco_clock_delays  [list {anchor_len[2]$_DFF_P_/CLK} BUFx2_ASAP7_75t_L]

if {$eco_timing} {
  source flow/common/eco_timing.tcl
  remove_fillers
  eco::extract $build_dir/eco.spef
  global_route -start_incremental
  foreach line [eco::hold_buffers $eco_hold_cell $hold_margin_ps $eco_setup_keep_ps 3] {
    puts "FLOW ECO hold: $line"
  }
  foreach {pin master} $eco_upsize {
    puts "FLOW ECO transition: [eco::upsize_driver $pin $master]"
  }
  foreach {pin master} $eco_clock_delays {
    puts "FLOW ECO clock: [eco::clock_delay $pin $master] ahead of $pin"
  }
  eco::route $fill_cells $build_dir/reports/eco_drc.rpt
}
