# ============================================================================
# synth.tcl : Yosys synthesis of one level to ASAP7 cells
# ============================================================================
yosys -import

set top         $::env(SYNTH_TOP)
set rtl_files   $::env(SYNTH_FILES)
set blackboxes  [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : {}}]
set out_dir     $::env(SYNTH_OUT)
set period_ps   $::env(SYNTH_PERIOD_PS)

source flow/common/library.tcl
file mkdir $out_dir/reports

# Cells and macros as black boxes
set liberty_args {}
foreach lib [concat [cell_liberty SS] [macro_liberty]] {
  read_liberty -lib -overwrite -setattr liberty_cell $lib
  lappend liberty_args -liberty $lib
}

# Elaboration
set slang_args [list -D SYNTHESIS -I rtl --top $top --ignore-assertions]
foreach module $blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$rtl_files
setattr -unset init
hierarchy -check -top $top

# Black-box parameters
# The frontend gives a black-boxed instance the last value of a generate
# index inside the module, which the netlist reader then rejects. A hardened
# block takes no parameter, so every parameter on its instances is dropped.
foreach module $blackboxes {
  set dumped [tee -q -s result.string dump t:$module]
  set names {}
  foreach {line name} [regexp -all -inline -line {^\s*parameter\s+\\?(\S+)\s} $dumped] {
    lappend names $name
  }
  foreach name [lsort -unique $names] {
    yosys setparam -unset $name t:$module
  }
}

# Generic synthesis
# The internal ABC run is left out: mapping is done once, below, against
# the kit's Liberty.
synth -top $top -flatten -noabc
opt -purge

# Clock gates
# Registers with a common enable share one ICG. Yosys ties SE low here and
# the scan stage moves it to scan_en.
clockgate -pos $clock_gate ENA:CLK:GCLK -tie_lo SE -min_net_size 4

# Register names
# Flops take the name of the wire they drive, so that sign-off's equivalence
# check matches them to the RTL.
splitnets
yosys rename -wire t:*DFF*

# Flip-flops
set dont_use_args {}
foreach pattern $dont_use_synth {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty [flop_liberty SS] {*}$dont_use_args
opt

# Logic
# The stock adder map is left out and ABC maps for delay. Both change the
# stock settings because they decide the clock at this size.
set constraints $out_dir/reports/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $buffer_cell"
puts $channel "set_load 3.898"
close $channel
set abc_script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"
setundef -zero
abc -script $abc_script {*}$liberty_args {*}$dont_use_args -constr $constraints -D $period_ps

# Clean-up
splitnets
opt_clean -purge
hilomap -singleton -hicell $tie_high_cell H -locell $tie_low_cell L
insbuf -buf $buffer_cell A Y
check -assert -mapped

# Reports
tee -o $out_dir/reports/synth_stat.txt stat {*}$liberty_args
tee -o $out_dir/reports/synth_check.txt check

# Netlist
write_verilog -noexpr -noattr -nohex -nodec $out_dir/synth.v
