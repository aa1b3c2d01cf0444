# RESERVED RESULT BITS
# The base banks tie result bits 63 to 58 low and the sign-off constraints hold them there, but the fast-reroute
# revision drives bit 58 into this same layout, which stays frozen. The flow therefore times and repairs all six nets
# from each bank's pin to the result buffers as live paths, with the banks' own result budget from the mean clock
# arrival: valid 380 ps before the next edge at the latest and changing no earlier than the edge. A bank's tree
# middle stands at the top registers' mean, so the top's mean serves for the bank's.
set reserved_result_pins [get_pins $::reserved_pins]
unset_case_analysis $reserved_result_pins
set_input_delay {*}$::core_outside -max [expr {$::clock_period_ps - 380}] $reserved_result_pins
set_input_delay {*}$::core_outside -min 0 $reserved_result_pins
