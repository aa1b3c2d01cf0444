source flow/scripts/open.tcl
read_db $out_dir/5_1_eco_patch.odb
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# CHANGED CELLS AND NETS
# A net among the new cells alone may be buffered; one that also reaches an existing cell stays as the patch left it.
set added_insts {}
set channel [open $out_dir/eco_added.txt]
foreach name [split [string trim [read $channel]] \n] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: added cell $name is missing from the patched database"
  }
  lappend added_insts $inst
  set changeable($name) 1
}
close $channel
set change_nets {}
foreach inst $added_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [info exists seen([$net getName])]} {
      continue
    }
    set seen([$net getName]) 1
    lappend change_nets $net
    set changeable_net([$net getName]) 1
    foreach other [$net getITerms] {
      if {![info exists changeable([[$other getInst] getName])]} {
        unset changeable_net([$net getName])
        break
      }
    }
  }
}

# GLOBAL ROUTE
# Every signal and clock wire is destroyed first, and every net is routed again with the base flow's settings, as the
# base was. The global router counts the routed wires against its capacity, so the patched nets alone went round the
# middle column, with guides 3.4 times their pins' span, and the detailed router's first pass read 2.5 times the
# base's violations all over the block.
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "ECO: $rerouted nets rerouted"
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -congestion_report_file $out_dir/reports/5_congestion.rpt -congestion_iterations $congestion_iterations \
  -allow_congestion

# TIMING OF THE CHANGE
read_constraints 0
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set_parasitic_estimates
estimate_parasitics -global_routing
set report_nets [get_nets -quiet [lmap net $change_nets {$net getName}]]
set eco_report $out_dir/reports/5_eco_timing.rpt
report_checks -path_delay max -through $report_nets -group_path_count 3 -format full_clock_expanded -digits 1 \
  > $eco_report
report_checks -path_delay min -through $report_nets -group_path_count 3 -digits 1 >> $eco_report
puts "ECO: before repair"
report_worst_slack -max
report_worst_slack -min

# REPAIR
# Only the new cells and the nets among them may be sized or buffered, so every existing cell and net stays as it is.
# Setup is repaired with 40 ps of margin because the global route's estimate read about 45 ps better than extraction
# on the compare paths of the base bank. Buffer removal crashed repair_timing here, and pin swaps would reconnect
# existing nets, so both are skipped.
set repair_margin_ps 40
foreach inst [$block getInsts] {
  if {![info exists changeable([$inst getName])]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {![info exists changeable_net([$net getName])] && ![$net isSpecial]} {
    $net setDoNotTouch 1
  }
}
set before_repair {}
foreach inst [$block getInsts] {
  dict set before_repair [$inst getName] 1
}

repair_design -slew_margin $slew_margin_pct -cap_margin $slew_margin_pct
repair_timing -setup -setup_margin $repair_margin_ps -skip_buffer_removal -skip_pin_swap -skip_gate_cloning

set repair_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $before_repair [$inst getName]]} {
    lappend repair_insts $inst
  }
}
# The incremental route starts after repair, as in the base flow. Started before it, every repeater that repair_design
# made rerouted the block's congested middle column, and the step had not ended after 27 minutes.
global_route -start_incremental
set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] && [$inst getPlacementStatus] eq "PLACED"} {
    lappend held $inst
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

set repair_nets {}
foreach inst [concat $repair_insts $added_insts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend repair_nets $net
    }
  }
}
foreach net [lsort -unique $repair_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -allow_congestion -congestion_report_file $out_dir/reports/5_congestion_repair.rpt
estimate_parasitics -global_routing
report_checks -path_delay max -through $report_nets -group_path_count 3 -format full_clock_expanded -digits 1 \
  >> $eco_report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $eco_report
puts "ECO: [llength $repair_insts] repair cells"
puts "ECO: after repair"
report_worst_slack -max
report_worst_slack -min

set report [open $out_dir/reports/eco_repair.rpt w]
puts $report "cells added       [llength $repair_insts]"
foreach inst $repair_insts {
  set box [$inst getBBox]
  puts $report "[$inst getName] [[$inst getMaster] getName] [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]"
}
close $report

# DETAILED ROUTE
detailed_route -output_drc $out_dir/reports/5_route_drc.rpt -droute_end_iter $droute_end_iterations -verbose 1

write_db $out_dir/5_3_repair.odb
