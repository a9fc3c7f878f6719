# ============================================================================
# scan_d_pins.tcl : D pins of the scan flops that the timer holds in shift
# ============================================================================
# Sourced by flow/common/mode_hold.tcl and flow/common/eco_cells.tcl.
#
# D pins of the scan flops whose SE the timer holds at 1 in the session's
# constraints, and the count of scan flops whose SE it does not hold at 1:
# {pins free}. With SE at 1 a scan flop takes SI alone, so its D is not
# sampled (tests/formal/scan_si.sby proves it; mode_hold.tcl says why the
# kit's unconditioned hold arc on D stays in the timer). The values are the
# timer's own after the constraints are read; sta::find_logic_constants is
# not called, since on run top-12's global route database in shift mode it
# left SE of command_enable unknown where the timer had 1.
proc unsampled_scan_d_pins {} {
  set pins {}
  set free 0
  foreach cell [get_cells -quiet -filter "ref_name =~ SDFH*" *] {
    set name [get_full_name $cell]
    if {[sta::pin_sim_logic_value [get_pins $name/SE]] eq "1"} {
      lappend pins [get_pins $name/D]
    } else {
      incr free
    }
  }
  return [list $pins $free]
}
