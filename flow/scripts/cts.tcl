# The tree and setup repair see the slow corner alone. With the fast corner loaded too, OpenSTA gives registers behind
# a clock gate the slow latency up to the gate at both corners, and hold repair then pads paths that have no miss.
set flow_corners {SS}
source flow/scripts/open.tcl
read_db $out_dir/3_place.odb
read_constraints
set_parasitic_estimates
set_dont_use $dont_use_cells

# LEVEL STEPS BEFORE THE TREE
if {[file exists flow/scripts/cts_pre_$level.tcl]} {
  source flow/scripts/cts_pre_$level.tcl
}

# CLOCK TREE
# No clock net gets a non-default rule: global routing restarts its extra iterations for every such net that meets
# congestion, which held the top's global route for over half an hour.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable -repair_clock_nets \
  -apply_ndr none {*}$cts_options

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# LEVEL STEPS
if {[file exists flow/scripts/cts_$level.tcl]} {
  source flow/scripts/cts_$level.tcl
}

# SETUP REPAIR
repair_timing -setup -setup_margin $setup_margin_ps
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $out_dir/4_1_cts.odb
