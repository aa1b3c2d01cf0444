# Setup repair on routed wires needs the slow corner alone; hold was repaired at the fast corner after the tree.
set flow_corners {SS}
source flow/scripts/open.tcl
read_db $out_dir/4_cts.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_parasitic_estimates
set_dont_use $dont_use_cells

# CLOCK RULES
# Non-default rules are cleared, because global routing restarts its extra iterations for every such net that meets
# congestion.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# GLOBAL ROUTE
# Signals use M2 up to the level's top layer; clocks start at M4, above the crowded pin layers.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -congestion_report_file $out_dir/reports/5_congestion.rpt -congestion_iterations $congestion_iterations -allow_congestion
estimate_parasitics -global_routing
report_worst_slack -max
report_tns

# SLEW AND SETUP ON ROUTED WIRES
# Long nets across the macros come out slower than the placement estimate. Only setup is repaired here; hold was
# repaired after the tree, and a hold buffer here costs a reroute each.
# Slew repair runs before the hold buffers are held, because it stops on a net whose load it may not buffer.
repair_design -slew_margin $slew_margin_pct -cap_margin $slew_margin_pct
if {[info exists keep_hold_buffers] && $keep_hold_buffers} {
  set_dont_touch [get_cells hold*]
}
repair_timing -setup -setup_margin $setup_margin_ps
if {[info exists keep_hold_buffers] && $keep_hold_buffers} {
  unset_dont_touch [get_cells hold*]
}
global_route -start_incremental
detailed_placement
# The incremental route may end over capacity where the first one did; without this it searches on for as long as
# any cell is over.
global_route -end_incremental -allow_congestion -congestion_report_file $out_dir/reports/5_congestion_incremental.rpt
estimate_parasitics -global_routing

# REPORTS
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 1 \
  > $out_dir/reports/5_global_route_timing.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $out_dir/reports/5_global_route_timing.rpt
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $out_dir/5_1_global_route.odb
