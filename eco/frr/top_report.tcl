# One corner per session, as in the base's final reports.
set flow_corners [list $::env(CORNER)]
source flow/scripts/open.tcl
read_db $out_dir/6_final.odb
set ::clock_tree_built 1
read_spef $out_dir/6_final.spef
read_sdc $::env(FRR_CONSTRAINTS)
set_propagated_clock [all_clocks]

# RESULT BIT 58
# The revision's banks drive bit 58 from a register, and the revised constraints leave it live.
set report_file $out_dir/reports/6_final_bit58_$::env(CORNER).rpt
set channel [open $report_file w]
close $channel
foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
  set pin [get_pins $bank/res_data\[58\]]
  report_checks -through $pin -path_delay max -format full_clock_expanded -fields {slew cap} -digits 1 >> $report_file
  report_checks -through $pin -path_delay min -format full_clock_expanded -fields {slew cap} -digits 1 >> $report_file
  foreach kind {max min} {
    set path [lindex [find_timing_paths -through $pin -path_delay $kind] 0]
    if {$path eq ""} {
      error "no $kind path through $bank/res_data\[58\]"
    }
    puts [format "Bit 58: %s %s %s slack %s ps to %s" $::env(CORNER) $bank [expr {$kind eq "max" ? "setup" : "hold"}] \
      [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
}
report_worst_slack -max
report_worst_slack -min
