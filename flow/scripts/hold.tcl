# Hold is repaired at the fast corner alone, for the reason given in cts.tcl; the slow corner's hold is reported at
# global route and at the end. A level that sets hold_slow_corner gets a second pass at the slow corner, in a session
# of its own, where setup at that corner guards the repair.
set hold_pass [expr {[info exists ::env(HOLD_PASS)] ? $::env(HOLD_PASS) : "fast"}]
set flow_corners [expr {$hold_pass eq "slow" ? {SS} : {FF}}]
source flow/scripts/open.tcl
if {$hold_pass eq "slow" && !([info exists hold_slow_corner] && $hold_slow_corner)} {
  puts "Hold: no slow-corner pass at $level"
  exit
}
read_db $out_dir/[expr {$hold_pass eq "slow" ? "4_cts" : "4_1_cts"}].odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_parasitic_estimates
set_dont_use $dont_use_cells
estimate_parasitics -placement

# HOLD REPAIR
# The kit's fractional drives are barred for placement, but its hold buffers give the most delay per area.
if {![info exists hold_buffer_cells]} {
  set hold_buffer_cells {HB*}
}
foreach pattern $hold_buffer_cells {
  unset_dont_use [get_lib_cells */$pattern]
}
if {[info exists hold_untouched_nets]} {
  set_dont_touch [get_nets $hold_untouched_nets]
}
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_percent
if {[info exists hold_untouched_nets]} {
  unset_dont_touch [get_nets $hold_untouched_nets]
}
detailed_placement -max_displacement $hold_displacement_um
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $out_dir/4_cts.odb
