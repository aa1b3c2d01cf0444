source flow/scripts/open.tcl
source flow/scripts/route_changed.tcl
read_db $out_dir/5_1_eco_patch.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# GUIDES OF THE CHANGED NETS
# Every other net keeps the guides of the base's own route.
set channel [open $out_dir/5_1_eco_guides.txt]
set lines [split [string trim [read $channel]] \n]
close $channel
set guided [dict create]
foreach line $lines {
  lassign $line name layer via x0 y0 x1 y1 congested jumper to_term
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "route: guide for a net that the patched database lacks: $name"
  }
  if {![dict exists $guided $name]} {
    $net clearGuides
    dict set guided $name 1
  }
  set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] \
    [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
  $guide setIsJumper $jumper
  $guide setIsConnectedToTerm $to_term
}
puts "ECO: [llength $lines] guides on [dict size $guided] changed nets"

# DETAILED ROUTE
# The router keeps existing wires as they are and crowds the changed nets into the middle column beside them: after
# four passes 4,402 violations remained there (run route-18). With every wire removed and the guides kept it
# negotiates all nets afresh, as in the base's own route.
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
puts "ECO: $unrouted more nets lose their wires"
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set start [clock seconds]
route_changed $out_dir/reports/5_route_drc.rpt $out_dir/logs/5_2_eco_route.log 3
puts "ECO: detailed route [expr {[clock seconds] - $start}] s"
write_db $out_dir/5_route.odb
