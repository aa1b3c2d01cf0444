source flow/scripts/open.tcl
read_db $out_dir/5_1_global_route.odb

# DETAILED ROUTE
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
detailed_route -output_drc $out_dir/reports/5_route_drc.rpt -droute_end_iter $droute_end_iterations -verbose 1

write_db $out_dir/5_route.odb
