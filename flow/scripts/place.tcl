source flow/scripts/open.tcl
read_db $out_dir/3_1_global_place.odb
read_constraints
set_parasitic_estimates
set_dont_use $dont_use_cells

# PORT BUFFERS
# Every port gets a buffer of its own, so that sign-off sees one known cell behind each port and the partition's
# timing view does not depend on the logic inside.
if {$buffer_all_ports} {
  buffer_ports -inputs -outputs -buffer_cell [lindex [get_lib_cells */$port_buffer_cell] 0]
}

# ELECTRICAL AND TIMING REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin_ps

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

# SUPPLIES OF REPAIR BUFFERS
global_connect

# REPORTS
estimate_parasitics -placement
source flow/scripts/report_place.tcl
source flow/scripts/stage_checks.tcl

write_db $out_dir/3_place.odb
