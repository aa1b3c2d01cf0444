# MIDDLE BLOCKAGE
# Over the half-height rate macros only M5 and M6 pass, so the nets that leave the two inner pin channels toward the
# merge logic turn onto the few horizontal tracks just above the rate macros. A partial blockage there thins the
# cells, and their pins, along that edge.
# It is made after the taps, because tapcell would cut the rows under it.
set block [ord::get_db_block]
foreach key {way0_rate way0_stack way1_stack} {
  set box($key) [[$block findInst u_mem_$key.u_macro] getBBox]
}
set middle_x0 [ord::dbu_to_microns [$box(way0_stack) xMax]]
set middle_x1 [ord::dbu_to_microns [$box(way1_stack) xMin]]
set middle_y0 [ord::dbu_to_microns [$box(way0_rate) yMax]]
set middle_y1 [expr {$middle_y0 + $middle_blockage_um}]
create_blockage -region [list $middle_x0 $middle_y0 $middle_x1 $middle_y1] -max_density $middle_blockage_density
puts [format "Placement: partial blockage %.2f..%.2f x %.2f..%.2f um at %d%% density" \
  $middle_x0 $middle_x1 $middle_y0 $middle_y1 $middle_blockage_density]
