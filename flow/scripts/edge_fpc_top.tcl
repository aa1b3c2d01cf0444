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
set zones [list [list [$core xMin] [$core yMin] [$core xMax] $row_top]]

# STRONG BUFFERS AT RAIL ENDS
# A row that ends at a partition or the reorder memory is fed from the M5 straps on one side only past its last strap.
# Five BUFx16f and BUFx12f buffers at the left end of the rows beside bank 1, 3.9 um from the first strap, drew the
# rails there down by 1.37% of VDD and 1.33% of VSS (run route-23). A cell midway between two straps is fed over two
# paths of half a pitch each, as if over one quarter pitch; where a row's end lies more than a quarter pitch beyond its
# first or last strap of either supply, the stretch past that quarter pitch is kept free of strong buffers in the same
# way.
set reach [expr {round($m5_strap_pitch_um / 4.0 * $dbu)}]
set straps {VDD {} VSS {}}
foreach supply {VDD VSS} {
  foreach swire [[$block findNet $supply] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5" && [$box getDY] > [$box getDX]} {
        dict lappend straps $supply [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
      }
    }
  }
  if {[llength [dict get $straps $supply]] == 0} {
    error "edge: no M5 strap of $supply"
  }
}
set rail_zones [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set first [$box xMin]
  set last [$box xMax]
  set fed 1
  foreach supply {VDD VSS} {
    set xs {}
    foreach strap [dict get $straps $supply] {
      lassign $strap x y0 y1
      if {$y0 < [$box yMax] && $y1 > [$box yMin] && $x >= [$box xMin] && $x <= [$box xMax]} {
        lappend xs $x
      }
    }
    if {[llength $xs] == 0} {
      set fed 0
      break
    }
    set xs [lsort -integer $xs]
    set first [expr {max($first, [lindex $xs 0])}]
    set last [expr {min($last, [lindex $xs end])}]
  }
  if {!$fed} {
    continue
  }
  if {$first - [$box xMin] > $reach} {
    dict lappend rail_zones [list [$box xMin] [expr {$first - $reach}]] [list [$box yMin] [$box yMax]]
  }
  if {[$box xMax] - $last > $reach} {
    dict lappend rail_zones [list [expr {$last + $reach}] [$box xMax]] [list [$box yMin] [$box yMax]]
  }
}
# Rows of one stretch that abut are one zone.
dict for {span rows} $rail_zones {
  lassign $span x0 x1
  set y0 ""
  foreach rows_y [lsort -integer -index 0 $rows] {
    lassign $rows_y r0 r1
    if {$y0 ne "" && $r0 == $y1} {
      set y1 $r1
      continue
    }
    if {$y0 ne ""} {
      lappend zones [list $x0 $y0 $x1 $y1]
    }
    set y0 $r0
    set y1 $r1
  }
  lappend zones [list $x0 $y0 $x1 $y1]
}
puts "Edge: [expr {[llength $zones] - 1}] rail-end zones"

set moved {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![regexp {^BUFx(12|16|24)f?_} $master]
      || [string match port_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  foreach zone $zones {
    lassign $zone x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      lappend moved $inst
      break
    }
  }
}
puts "Edge: [llength $moved] strong buffers in the first three rows or at rail ends: [join [lmap inst $moved {$inst getName}] {, }]"
if {[llength $moved] == 0} {
  write_db $out_dir/5_6_edge.odb
  exit
}

global_route -start_incremental
# Cells beside a zone may shift to make room, so that a moved buffer lands next to its old place: held to their rows
# alone, two BUFx12f clock buffers of a gated tree moved 13 um into the channel above and their branch came 12 ps later.
# Cells inside a zone stay, and every cell whose place changes has its nets routed again.
set beside_um 6.0
set beside [expr {round($beside_um * $dbu)}]
set origin [dict create]
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  dict set origin [$inst getName] [$inst getLocation]
  if {[lsearch -exact $moved $inst] >= 0} {
    continue
  }
  set box [$inst getBBox]
  set free 0
  foreach zone $zones {
    lassign $zone x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      set free 0
      break
    }
    if {[$box xMin] < $x1 + $beside && [$box xMax] > $x0 - $beside && [$box yMin] < $y1 + $beside
        && [$box yMax] > $y0 - $beside} {
      set free 1
    }
  }
  if {!$free} {
    lappend held $inst
    $inst setPlacementStatus LOCKED
  }
}
set blockages {}
foreach zone $zones {
  lappend blockages [odb::dbBlockage_create $block {*}$zone]
}
detailed_placement -max_displacement {2000 400}
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement
foreach inst $moved {
  set box [$inst getBBox]
  puts [format "Edge: %s at (%.2f, %.2f) um" [$inst getName] [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}]]
  foreach zone $zones {
    lassign $zone x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      error "edge: [$inst getName] is still in the first three rows or at a rail end"
    }
  }
}
set changed {}
dict for {name location} $origin {
  set inst [$block findInst $name]
  if {[$inst getLocation] ne $location} {
    lappend changed $inst
  }
}
puts "Edge: [llength $changed] cells placed anew, [expr {[llength $changed] - [llength $moved]}] of them beside the zones"

# WIRES
set nets {}
foreach inst $changed {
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
