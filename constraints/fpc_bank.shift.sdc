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
# The SRAMs have a typical view only, so they get twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]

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

set spine_inputs [get_ports {op_valid op_key[*] op_bucket[*] op_tag[*] op_dir op_stack[*] op_class[*] op_window[*] op_limit[*] op_idle[*] now_window[*] rst_core_n}]
set_input_delay {*}$outside -max 120 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs

set_input_delay {*}$outside -max 380 [get_ports res_credit]
set_input_delay {*}$outside -min 0 [get_ports res_credit]

set_output_delay {*}$outside -max 380 [get_ports {res_valid res_data[*] res_tag[*] sweep_done}]
set_output_delay {*}$outside -min 0 [get_ports {res_valid res_data[*] res_tag[*] sweep_done}]

set_output_delay {*}$outside -max 550 [get_ports op_credit]
set_output_delay {*}$outside -min 0 [get_ports op_credit]

# SCAN
set_input_delay {*}$outside -max 120 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 120 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
