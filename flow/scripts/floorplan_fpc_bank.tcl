# MACRO ROW
# Eight macros stand in one row along the bottom edge, away from the ports. Way 0 fills the left half and way 1 the
# right half, the rate macros meet in the middle, and each pair faces its neighbour across a pin channel.
set row_order {way0_addr_lo way0_addr_hi way0_stack way0_rate way1_rate way1_stack way1_addr_hi way1_addr_lo}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {u_mem_(way[01]_[a-z_]+)\.u_macro} [$inst getName] -> key]} {
    set macro($key) $inst
  }
}
set row_width [expr {4 * $pin_channel_um}]
foreach key $row_order {
  if {![info exists macro($key)]} {
    error "floorplan: no macro u_mem_$key.u_macro"
  }
  set row_width [expr {$row_width + [lindex [macro_size $macro($key)] 0]}]
}
set row_height_max 0.0
foreach key $row_order {
  set row_height_max [expr {max($row_height_max, [lindex [macro_size $macro($key)] 1])}]
}

# OUTLINE
# The width follows from the macro row, the height from the starting utilization. The logic band above the macros
# keeps at least min_band_um, the horizontal routing room above the macros, which binds when the cells need less.
set core_width [snap_up $row_width [expr {2 * $site_width}]]
set core_area_needed [expr {$macro_area + $cell_area / $target_utilization}]
set height_by_utilization [expr {$core_area_needed / $core_width}]
set height_by_band [expr {$row_height_max + $min_band_um}]
# The height for the utilization goes to the nearest pair of rows, which keeps the start as close to the target as the
# row grid allows.
set row_pair [expr {2 * $row_height}]
set height_by_rows [expr {round($height_by_utilization / $row_pair) * $row_pair}]
set core_height [snap_up [expr {max($height_by_rows, $height_by_band)}] $row_pair]
set start_utilization [expr {$cell_area / ($core_width * $core_height - $macro_area)}]
puts [format "Floorplan: core width %.2f um = 8 macros %.2f um + 4 pin channels of %.1f um" \
  $core_width [expr {$row_width - 4 * $pin_channel_um}] $pin_channel_um]
puts [format "Floorplan: height for %.0f%% = (%.1f um2 macros + %.1f um2 cells / %.2f) / %.2f um = %.2f um" \
  [expr {100 * $target_utilization}] $macro_area $cell_area $target_utilization $core_width $height_by_utilization]
puts [format "Floorplan: height for the band = %.2f um macros + %.2f um = %.2f um" \
  $row_height_max $min_band_um $height_by_band]
puts [format "Floorplan: core height %.2f um, logic band %.2f um, starting utilization %.1f%%" \
  $core_height [expr {$core_height - $row_height_max}] [expr {100 * $start_utilization}]]
set margin [expr {2 * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
puts [format "Floorplan: die %.2f x %.2f um" $die_width $die_height]
source $platform_dir/openRoad/make_tracks.tcl

# MACRO PLACEMENT
# Mirrored macros (MY) have their pins on the right edge, so orientations alternate MY, R0 from the left.
set x $margin
set index 0
foreach key $row_order {
  set inst $macro($key)
  set orientation [expr {$index % 2 == 0 ? "MY" : "R0"}]
  place_macro -macro_name [$inst getName] -location [list $x $margin] -orientation $orientation
  set x [expr {$x + [lindex [macro_size $inst] 0]}]
  if {$index % 2 == 0} {
    set x [expr {$x + $pin_channel_um}]
  }
  incr index
}

# KEEP-OUTS
# A halo on the pin edge (left in the macro's own frame) keeps cells clear for pin access. Back edges abut, and a
# halo there would overlap the neighbour, which the global placer cannot resolve.
set halo_x [expr {round($macro_halo_x_um * $dbu)}]
foreach key $row_order {
  $macro($key) setHalo $halo_x 0 0 0 0
}

# PORTS
source flow/scripts/pins_$level.tcl

