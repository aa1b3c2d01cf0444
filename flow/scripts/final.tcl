source flow/scripts/open.tcl
read_db $out_dir/5_route.odb

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# EXTRACTION
# The database and DEF are written before extraction, which drops the router's patches.
write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def
write_verilog $out_dir/6_final.v
write_verilog -include_pwr_gnd $out_dir/6_final_power.v
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/6_final.spef
