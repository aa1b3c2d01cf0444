source flow/scripts/open.tcl
read_db $out_dir/5_route.odb

# EXTRACTION
# The database is written before extraction, which drops the router's patches from the wires that it reads.
write_db $out_dir/5_3_repair.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/5_3_repair.spef
