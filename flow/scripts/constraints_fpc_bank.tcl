# COMPARE STAGE RESERVE
# The fast-reroute revision adds a stack compare in front of the compare registers, so repair works to a period that
# is compare_reserve_ps shorter on the paths into them. Sign-off and the flow's reports time the full period.
set compare_inputs {}
foreach cell [get_cells -quiet -filter "ref_name=~*DF*" u_compare_way*] {
  lappend compare_inputs [get_pins [get_full_name $cell]/D]
}
if {[llength $compare_inputs] == 0} {
  error "constraints: no compare registers found"
}
set_max_delay [expr {$::clock_period_ps - $::compare_reserve_ps}] -to $compare_inputs
