set flow_corners {SS}
source flow/scripts/open.tcl
source flow/scripts/route_changed.tcl
read_db $out_dir/5_5_swap.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# STRONG BUFFERS IN THE FIRST ROWS
# The first rows along the die's bottom edge take their supply from the grid's lowest straps alone. Two BUFx16f
# repeaters that the repair left in the first two rows, under the result ports, drew the rail between them down by
# 2.52% of VDD at the workload (run route-22), where 1.2% is the limit at the top. Every repair buffer of drive 12 or
# more in the first three rows moves up into the rows above, and its nets are routed again. Port buffers stay beside
# their pins.
set core [$block getCoreArea]
set row_top [expr {[$core yMin] + 3 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set moved {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![regexp {^BUFx(12|16|24)f?_} $master]
      || [string match port_* [$inst getName]]} {
    continue
  }
  if {[[$inst getBBox] yMin] < $row_top} {
    lappend moved $inst
  }
}
puts "Edge: [llength $moved] strong buffers in the first three rows: [join [lmap inst $moved {$inst getName}] {, }]"
if {[llength $moved] == 0} {
  write_db $out_dir/5_6_edge.odb
  exit
}

global_route -start_incremental
set held {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $moved $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    lappend held $inst
    $inst setPlacementStatus LOCKED
  }
}
set blockage [odb::dbBlockage_create $block [$core xMin] [$core yMin] [$core xMax] $row_top]
detailed_placement -max_displacement {2000 400}
odb::dbBlockage_destroy $blockage
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement
foreach inst $moved {
  set box [$inst getBBox]
  puts [format "Edge: %s at (%.2f, %.2f) um" [$inst getName] [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}]]
  if {[$box yMin] < $row_top} {
    error "edge: [$inst getName] is still in the first three rows"
  }
}

# WIRES
set nets {}
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [lsearch -exact $nets $net] < 0} {
      lappend nets $net
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
puts "Edge: [llength $nets] nets routed again"
global_route -end_incremental -allow_congestion
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
route_changed $out_dir/reports/5_6_edge_drc.rpt $out_dir/logs/5_6_edge.log 3
write_db $out_dir/5_6_edge.odb
