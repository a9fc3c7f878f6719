# ============================================================================
# corners.tcl : OpenROAD views, corners and parasitic estimates
# ============================================================================
source flow/common/library.tcl

# Physical views
proc read_physical_views {{extra_lefs {}}} {
  global tech_lef cell_lefs macro_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs $extra_lefs] {
    read_lef $lef
  }
}

# Timing views
# One corner gives plain reports. Several corners are defined by name, and
# extra_libs maps a corner to the views of hardened blocks.
proc load_corners {corners {extra_libs {}}} {
  global flow_corners
  set flow_corners $corners
  # Arcs from output ports in the kit's Liberty
  suppress_message STA 1212
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set libs [concat [cell_liberty $corner] [macro_liberty]]
    if {[dict exists $extra_libs $corner]} {
      lappend libs {*}[dict get $extra_libs $corner]
    }
    foreach lib $libs {
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $lib
      } else {
        read_liberty $lib
      }
    }
  }
}

# Parasitic estimates
# The platform's layer values. Clock nets are estimated on M5 because the
# tree is routed there, not at the platform's 51 ohm/um average.
proc set_flow_rc {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}
