# ============================================================================
# library.tcl : ASAP7 kit paths, corners and cell choices
# ============================================================================
# Plain Tcl, read by both Yosys and OpenROAD. Every file is used where the
# platform keeps it.

# Platform
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

# Threshold flavours
# The first flavour gives the flip-flops, ties and clock buffers.
set vt_flavours  {L R SL}
set primary_vt   [lindex $vt_flavours 0]

# Corners by Liberty name
set corner_voltage(SS) 0.63
set corner_voltage(TT) 0.70
set corner_voltage(FF) 0.77

# Physical views
set tech_lef     $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs    {}
foreach vt $vt_flavours {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_names  {fakeram7_128x64 fakeram7_64x256 fakeram7_2048x39}
set macro_lefs   {}
foreach macro $macro_names {
  lappend macro_lefs $lef_dir/$macro.lef
}

# Standard-cell Liberty of one corner
proc cell_liberty {corner {groups {AO INVBUF OA SIMPLE SEQ}}} {
  global lib_dir vt_flavours
  set dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
  set files {}
  foreach vt $vt_flavours {
    foreach group $groups {
      set stem $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_[dict get $dates $group]
      if {[file exists $stem.lib]} {
        lappend files $stem.lib
      } elseif {[file exists $stem.lib.gz]} {
        lappend files $stem.lib.gz
      } else {
        error "no Liberty file for $group ${vt}VT at $corner: $stem"
      }
    }
  }
  return $files
}

# Sequential Liberty of the primary flavour
proc flop_liberty {corner} {
  global lib_dir primary_vt
  return $lib_dir/asap7sc7p5t_SEQ_${primary_vt}VT_${corner}_nldm_220123.lib
}

# SRAM Liberty
# The fakerams have only a typical view, so every corner reads it as given.
proc macro_liberty {} {
  global lib_dir macro_names
  set files {}
  foreach macro $macro_names {
    lappend files $lib_dir/$macro.lib
  }
  return $files
}

# Cell choices
# DFFHQx4 has no scan twin. SDF cells come in only by the scan swap.
# The asynchronous set/reset flop is barred so that an asynchronous reset in
# the RTL stops synthesis instead of reaching a flop that cannot be scanned.
set dont_use_synth {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFASRHQN* DFFLQ* ICG*}
set dont_use_place {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFASRHQN* DFFLQ*}

set tie_high_cell  TIEHIx1_ASAP7_75t_$primary_vt
set tie_low_cell   TIELOx1_ASAP7_75t_$primary_vt
set buffer_cell    BUFx2_ASAP7_75t_$primary_vt
set port_buffer    BUFx4_ASAP7_75t_$primary_vt
set tap_cell       TAPCELL_ASAP7_75t_$primary_vt
set clock_gate     ICGx1_ASAP7_75t_R
# Clock gates in the layout
# A gate's enable is timed against the gate's own clock pin, which runs
# ahead of the gated registers by the gate's delay and the tree below it
# (about 90 ps at SS in a clock-stage trial of run lane-06, where the
# window's and segment table's gate enables from the stall decision missed
# by up to 132 ps). The kit's SS Liberty gives ICGx1's enable a setup time
# of 57.2 ps in the R flavour and 33.6 ps in SL (smallest slews), and a
# clock-to-GCLK delay of 18.8 against 12.1 ps. The scan stage swaps every
# gate, the wrapper's and those synthesis infers, to this master; the
# function and pins are the same.
set clock_gate_layout ICGx1_ASAP7_75t_SL
set site_name      asap7sc7p5t
set row_height     0.270
set site_width     0.054

# Fill, largest first: decaps, then fillers down to the half-site FILLERxp5
# that closes any gap. Each flavour's own, since a gap between cells of one
# threshold implant takes a filler of that implant (DPL-0050).
set fill_cells {}
foreach vt $vt_flavours {
  foreach stem {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${stem}_ASAP7_75t_$vt
  }
}
