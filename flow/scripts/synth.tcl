yosys -import
source flow/platform.tcl
set level $::env(LEVEL)
source flow/settings/$level.tcl
if {[info exists ::env(RTL_FILES)]} {
  set rtl_files $::env(RTL_FILES)
}
set out_dir $build_root/$level
file mkdir $out_dir $out_dir/reports

# READ
foreach lib [concat $macro_libs [corner_libs SS]] {
  read_liberty -lib $lib
}
set slang_args [list --threads $flow_threads --top $top_module --ignore-assertions]
foreach module $blackbox_modules {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$rtl_files
hierarchy -check -top $top_module
setattr -unset init

# COARSE
# Register arrays that hold constant bits are mapped to flip-flops before the memory passes, which would narrow the
# array first and then number each word's flip-flops without the constant bits, so that names no longer match the RTL.
if {[info exists memory_map_early] && $memory_map_early} {
  synth -top $top_module -flatten -run :coarse
  yosys proc
  flatten
  opt_clean
  memory_collect
  memory_map
  opt_clean
}
synth -top $top_module -flatten -run :fine

# FINE
synth -top $top_module -run fine:check -noabc
opt -purge

# CLOCK GATES
# The kit has no synchronous-reset flip-flop, so the reset is moved into the data path first and then counts as an enable.
# Gates get their test enable tied low here; the scan step wires it to scan_en.
dffunmap -srst-only
opt_dff -nosdff
# Registers whose enable follows an input port late in the cycle keep a data-path enable, because a clock gate's
# enable must settle before the gate's own clock, which runs ahead of its registers.
if {[llength $clock_gate_free_registers] > 0} {
  set wires {}
  foreach name $clock_gate_free_registers {
    lappend wires w:$name
    if {[llength $wires] > 1} {
      lappend wires %u
    }
  }
  select -set gate_free {*}$wires %ci1:+\[Q\] w:* %d
  dffunmap -ce-only @gate_free
}
clockgate -pos $icg_cell ENA:CLK:GCLK -tie_lo SE -min_net_size $clock_gate_min_flops
opt -purge

# REGISTER NAMES
# One wire per register bit, and each flip-flop named after the wire it drives, so equivalence pairs them by name.
splitnets
yosys rename -wire {t:$_*DFF*}

# FLIP-FLOPS
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}
set seq_lib $lib_dir/asap7sc7p5t_SEQ_[lindex $vt_flavours 0]_SS_nldm_220123.lib
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

# LOGIC
# ABC maps for delay at the core period over all three threshold flavours; it runs single-threaded.
setundef -zero
set constraint_file $out_dir/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell $driver_cell"
puts $channel "set_load 3.9"
close $channel
set liberty_args {}
foreach lib [corner_libs SS] {
  lappend liberty_args -liberty $lib
}
abc {*}$liberty_args {*}$dont_use_args -constr $constraint_file -D $clock_period_ps
splitnets
opt_clean -purge

# CONSTANTS AND PASS-THROUGH WIRES
hilomap -hicell $tie_high_cell H -locell $tie_low_cell L
insbuf -buf $driver_cell A Y
opt_clean -purge

# PARTITION INSTANCES
# Hardened partitions are cells of their own views, so their instances carry no parameters into the netlist.
foreach module $blackbox_modules {
  set text [tee -q -s result.string dump t:$module]
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} $text] {
    setparam -unset $name t:$module
  }
}

# REPORTS
tee -o $out_dir/reports/synth_check.txt check -assert -mapped
set stat_args {}
foreach lib [concat $macro_libs [corner_libs SS]] {
  lappend stat_args -liberty $lib
}
tee -o $out_dir/reports/synth_cells.txt stat {*}$stat_args

write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
