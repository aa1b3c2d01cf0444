# CLOCKS
create_clock -name clk_core -period 833 [get_ports clk_core]
set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORTS
# The input budget is longer than the period, so the path from op_valid into the bank must fail setup.
set_input_delay -clock clk_core -max 2000 [get_ports op_valid]
set_input_delay -clock clk_core -min 0 [get_ports op_valid]
