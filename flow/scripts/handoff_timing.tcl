# One corner and one mode per session, as sign-off times them.
source flow/platform.tcl
source flow/settings/fpc_top.tcl
source flow/scripts/handoff_ports.tcl
set_thread_count [expr {[info exists ::env(HANDOFF_THREADS)] ? $::env(HANDOFF_THREADS) : 2}]
set handoff_dir $::env(HANDOFF_DIR)
set corner $::env(CORNER)
set mode $::env(MODE)

# LIBRARIES
# The partitions are timed through the views delivered beside the top.
source $platform_dir/liberty_suppressions.tcl
# The two clocks are asynchronous and bounded by maximum delays, so their lack of a common period is expected.
suppress_message STA 1010
set partition_views {}
foreach name $partition_names {
  lappend partition_views $handoff_dir/$name/${name}_$corner.lib
}
foreach lib [concat [corner_libs $corner] $macro_libs $partition_views] {
  read_liberty $lib
}

# DESIGN
# The extracted wires come before the constraints, whose port budgets follow the register nearest the mean clock
# arrival as the wires give it, as in sign-off.
read_db $::env(HANDOFF_DB)
read_spef $handoff_dir/${top_module}_$corner.spef
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# CONSTRAINTS FOR THE CHIP
# The budgets' reference registers are resolved here, so the written constraints need neither the sign-off helper
# nor the database.
if {[info exists ::env(HANDOFF_SDC_OUT)]} {
  write_sdc -no_timestamp -digits 4 $::env(HANDOFF_SDC_OUT)
}

# PATH GROUPS
set groups [path_groups]

# REPORTS
file mkdir $handoff_dir/reports
set report_file $handoff_dir/reports/timing_${mode}_$corner.rpt
set channel [open $report_file w]
puts $channel "Timing of $top_module, mode $mode, corner $corner, with extracted wires ([file tail $::env(HANDOFF_SDC)])"
puts $channel ""
puts $channel [format "%-28s %12s %12s" "Group" "Setup (ps)" "Hold (ps)"]
set worst_setup ""
set worst_hold ""
foreach {name from to} $groups {
  set figures {}
  foreach check {max min} {
    set slack [group_slack $from $to $check]
    lappend figures [expr {$slack eq "" ? "no path" : [format %.1f $slack]}]
    if {$slack ne "" && $check eq "max" && ($worst_setup eq "" || $slack < $worst_setup)} {
      set worst_setup $slack
    }
    if {$slack ne "" && $check eq "min" && ($worst_hold eq "" || $slack < $worst_hold)} {
      set worst_hold $slack
    }
  }
  puts $channel [format "%-28s %12s %12s" $name {*}$figures]
}
puts $channel ""
close $channel
foreach {name from to} $groups {
  foreach check {max min} {
    set options [concat [expr {$from eq "" ? {} : [list -from $from]}] [expr {$to eq "" ? {} : [list -to $to]}]]
    set channel [open $report_file a]
    puts $channel "=== $name, [expr {$check eq "max" ? "setup" : "hold"}]"
    close $channel
    report_checks {*}$options -path_delay $check -group_path_count 5 -endpoint_path_count 1 \
      -format full_clock_expanded -fields {slew cap} -digits 1 >> $report_file
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
report_clock_skew -digits 1 >> $report_file

# PORT TABLE
# Each port's worst setup and hold slack, for the read-back of the views, which read the functional constraints.
if {$mode eq "func"} {
  write_port_table $handoff_dir/reports/ports_${mode}_$corner.tsv
}
puts [format "HANDOFF TIMING mode=%s corner=%s setup=%.1f hold=%.1f" $mode $corner $worst_setup $worst_hold]
