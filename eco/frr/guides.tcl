set flow_corners {SS FF}
source flow/scripts/open.tcl
read_db $out_dir/5_1_eco_patch.odb
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# CHANGED NETS
# The patch left the nets that it changed without wires, and the incremental route gave them its guides.
set changed {}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
    lappend changed $net
  }
}
if {[llength $changed] == 0} {
  error "guides: no changed net in the patched database"
}

# CONSTRAINTS
# As in the base flow's global route, the constraints are loaded ahead of the route.
set ::clock_tree_built 1
read_constraints 0
set_propagated_clock [all_clocks]
set_parasitic_estimates

# GUIDE LENGTHS
# The length of a net's guides is the sum of the long sides of its wire guides, in database units.
proc guide_length {net} {
  set length 0
  foreach guide [$net getGuides] {
    set via [$guide getViaLayer]
    if {$via ne "NULL" && [$via getName] ne [[$guide getLayer] getName]} {
      continue
    }
    set box [$guide getBox]
    set length [expr {$length + max([$box dx], [$box dy])}]
  }
  return $length
}
set base_length [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL"} {
    dict set base_length [$net getName] [guide_length $net]
  }
}
foreach net $changed {
  set is_changed([$net getName]) 1
}

# GLOBAL ROUTE
# Every signal net is routed again with the base flow's settings. The incremental route of the patch takes the base's
# signal wires as fixed, so the changed nets, which cross the crowded middle column, came out at about 2.4 times their
# length there (run route-16). The clock nets keep the base's wires, which the global router does not route again and
# takes out of the capacity that it shares out, so only the clock leaves that the patch left without wires get guides.
set clock_wires 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
  if {[$net getWire] eq "NULL"} {
    continue
  }
  if {[$net getSigType] eq "SIGNAL"} {
    odb::dbWire_destroy [$net getWire]
  } elseif {[$net getSigType] eq "CLOCK"} {
    incr clock_wires
  }
}
puts "ECO: $clock_wires clock nets keep their wires"
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -congestion_report_file $out_dir/reports/5_eco_guides_congestion.rpt \
  -congestion_iterations $congestion_iterations -allow_congestion

# GUIDES
# Every changed net takes this route's guides, and so does every other signal net that this route keeps within twice
# or 30 um more than its base guides. A base net that this route sends further round keeps its own guides: such detours
# cost the base's key compare 200 ps of setup at global route (run route-17). Keeping the base guides of the 230 nets
# beyond 1.3 times or 10 um left the detailed route with one violation for 27 passes (run route-18).
set detour_ratio 2.0
set detour_extra [expr {30 * [$block getDbUnitsPerMicron]}]
set channel [open $out_dir/5_1_eco_guides.txt w]
set written 0
set kept 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] ne "SIGNAL" && ![info exists is_changed($name)]} {
    continue
  }
  if {![info exists is_changed($name)] && [dict exists $base_length $name]} {
    set base [dict get $base_length $name]
    if {[guide_length $net] > max($base * $detour_ratio, $base + $detour_extra)} {
      incr kept
      continue
    }
  }
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set via [$guide getViaLayer]
    puts $channel [list $name [[$guide getLayer] getName] [expr {$via eq "NULL" ? "-" : [$via getName]}] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    incr written
  }
}
close $channel
puts "ECO: $written guides written, $kept base nets keep their own guides"
