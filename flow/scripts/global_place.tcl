source flow/scripts/open.tcl
read_db $out_dir/2_3_pdn.odb
read_constraints
set_parasitic_estimates
set_dont_use $dont_use_cells

# BLOCKAGES
if {[file exists flow/scripts/blockages_$level.tcl]} {
  source flow/scripts/blockages_$level.tcl
}

# PLACEMENT WITHOUT PORTS
# Ports sit where the floorplan guessed them; the cells settle first so that chains and ports can follow them.
global_placement -skip_io -density $place_density

# SCAN CHAINS
source flow/scripts/scan_stitch.tcl

# PORTS
source flow/scripts/pins_$level.tcl

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

# The legalizer would take a partial blockage's sites as blocked, so blockages steer the global placer alone.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {![$blockage isSystemReserved]} {
    odb::dbBlockage_destroy $blockage
  }
}

write_db $out_dir/3_1_global_place.odb
