# CLOCKS
# The tester drives both clock ports at 100 MHz from one clock, in phase.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# The test holds scan_mode high. scan_en is left free, so that it is timed as data at the test clock together with
# the shift and capture paths.
set_case_analysis 1 [get_ports scan_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The reorder memory has a typical view only, so it gets twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# HEADER AND RESULT PORTS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set header_inputs [get_ports {hdr_valid hdr_data[*] hdr_length[*] hdr_dir hdr_timestamp[*]}]
set_input_delay {*}$core_outside -max 330 $header_inputs
set_input_delay {*}$core_outside -min 0 $header_inputs
set_output_delay {*}$core_outside -max 330 [get_ports hdr_ready]
set_output_delay {*}$core_outside -min 0 [get_ports hdr_ready]

set_input_delay {*}$core_outside -max 415 [get_ports res_ready]
set_input_delay {*}$core_outside -min 0 [get_ports res_ready]
set_output_delay {*}$core_outside -max 415 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {res_valid res_data[*]}]

# REGISTER PORT
set reg_outside [at_mean_arrival clk_reg]
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg_outside -max 1800 $register_inputs
set_input_delay {*}$reg_outside -min 0 $register_inputs
set_output_delay {*}$reg_outside -max 1800 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {reg_ack reg_rdata[*]}]

# SCAN PORTS
# Chains 0 to 7 shift on clk_core and chain 8 on clk_reg; the tester drives them with the header port's budget.
set core_scan [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_outside -max 330 $core_scan
set_input_delay {*}$core_outside -min 0 $core_scan
set_output_delay {*}$core_outside -max 330 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$reg_outside -max 1800 [get_ports {scan_in[8]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {scan_in[8]}]
# scan_en also reaches chain 8 and its clock gate on clk_reg, through a buffer of its own. The tester drives it with
# the scan budget on each clock, so that its hold into chain 8 is checked at clk_reg.
set_input_delay {*}$reg_outside -max 330 -add_delay [get_ports scan_en]
set_input_delay {*}$reg_outside -min 0 -add_delay [get_ports scan_en]
set_output_delay {*}$reg_outside -max 1800 [get_ports {scan_out[8]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[8]}]

# RESETS
# scan_mode takes rst_core_n and rst_reg_n straight from their ports, past the synchronizers, so here they are data
# inputs that the tester drives with the budgets of the scan ports on their clocks.
set_input_delay {*}$core_outside -max 330 [get_ports rst_core_n]
set_input_delay {*}$core_outside -min 0 [get_ports rst_core_n]
set_input_delay {*}$reg_outside -max 1800 [get_ports rst_reg_n]
set_input_delay {*}$reg_outside -min 0 [get_ports rst_reg_n]
# The synchronizers' flip-flops take the reset ports at their asynchronous pins. Here their outputs are bypassed and the
# test holds both resets high, so their removal is not checked.
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}] -to [get_pins {u_core_reset_sync.*/RESETN u_reg_reset_sync.*/RESETN}]

# CLOCK CROSSING
# The test captures with one clock at a time, so a path between the clocks is launched and captured on different
# edges of the tester's clock. Setup between them is timed at the test period, and hold does not apply across.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# RESERVED RESULT BITS
# The banks tie result bits 63 to 58 low in this revision, and their timing views have no arcs for those pins.
set reserved_pins {}
foreach reserved_bank {u_bank0 u_bank1 u_bank2 u_bank3} {
  foreach reserved_bit {58 59 60 61 62 63} {
    lappend reserved_pins $reserved_bank/res_data\[$reserved_bit\]
  }
}
set_case_analysis 0 [get_pins $reserved_pins]
unset reserved_bank reserved_bit
