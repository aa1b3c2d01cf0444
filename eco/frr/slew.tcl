set flow_corners {SS}
source flow/scripts/open.tcl
source flow/scripts/route_changed.tcl
read_db $out_dir/5_4_eco.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# REPEATER IN THE CHANNEL
# The routed ECO, which times the fast corner alone, left slew_repeater_8 beside the way-1 stack memory, 80 um of
# wire from its one load in the channel beyond that memory (_17636_/B, 345.9 ps at SS against 320 ps in sign-off's
# run of route-18). The repeater moves down the channel between the way-1 rate and stack memories to half the
# height of that wire, which shortens its output wire across the memories, and its input wire takes the difference.
# A routed ECO that places its repeaters otherwise has no such repeater; its database then passes unchanged, and
# sign-off's slew check judges it.
set repeater [$block findInst slew_repeater_8]
set loads {}
if {$repeater ne "NULL"} {
  set output [[$repeater findITerm Y] getNet]
  set loads [lmap iterm [$output getITerms] {expr {$iterm eq [$repeater findITerm Y] ? [continue] : "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}}]
}
if {$loads ne {_17636_/B}} {
  puts "ECO: no slew_repeater_8 with the single load _17636_/B; the routed ECO's database passes unchanged"
  write_db $out_dir/5_5_slew.odb
  exit
}
set channel_x 84.9
set channel_y 33.0
global_route -start_incremental
set held {}
foreach inst [$block getInsts] {
  if {$inst ne $repeater && [$inst getPlacementStatus] eq "PLACED"} {
    lappend held $inst
    $inst setPlacementStatus LOCKED
  }
}
$repeater setLocation [expr {round($channel_x * $dbu)}] [expr {round($channel_y * $dbu)}]
$repeater setPlacementStatus PLACED
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement
set box [$repeater getBBox]
puts [format "ECO: slew_repeater_8 at (%.2f, %.2f) um" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]

# WIRES
foreach net [list [[$repeater findITerm A] getNet] $output] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
route_changed $out_dir/reports/5_5_slew_drc.rpt $out_dir/logs/5_5_slew.log 3
write_db $out_dir/5_5_slew.odb

# EXTRACTED RESULT
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/5_5_slew.spef
set ::clock_tree_built 1
read_spef $out_dir/5_5_slew.spef
read_constraints 0
set_propagated_clock [all_clocks]
report_net [get_full_name [get_nets -of_objects [get_pins _17636_/B]]]
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max
report_worst_slack -min
