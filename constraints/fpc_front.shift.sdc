# CLOCKS
# Scan shift runs at 100 MHz.
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# MODE
# scan_en is left free, so that it is timed as data at the test clock together with the shift and capture paths.

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
# Timing views are written without a driving cell, because the top times the real driver.
set driven_inputs [all_inputs]
if {![info exists ::flow_timing_view] || !$::flow_timing_view} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $driven_inputs
}
set_load 5 [all_outputs]

# PORT BUDGETS
# The functional budgets are kept; at 10 ns they leave the shift paths almost the whole period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

set header_inputs [get_ports {hdr_valid hdr_data[*] hdr_length[*] hdr_dir hdr_timestamp[*]}]
set_input_delay {*}$outside -max 360 $header_inputs
set_input_delay {*}$outside -min 0 $header_inputs

set_output_delay {*}$outside -max 360 [get_ports hdr_ready]
set_output_delay {*}$outside -min 0 [get_ports hdr_ready]

set key_outputs [get_ports {key_valid key_parsed key_data[*] key_dir key_stack[*] key_class[*] key_timestamp[*]}]
set_output_delay {*}$outside -max 150 $key_outputs
set_output_delay {*}$outside -min 0 $key_outputs

set spine_inputs [get_ports {key_ready accept_en rst_core_n}]
set_input_delay {*}$outside -max 100 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs

# SCAN
set_input_delay {*}$outside -max 120 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 120 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
