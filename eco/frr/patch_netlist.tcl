set flow_corners {SS FF}
source flow/scripts/open.tcl
read_db $::env(ECO_BASE)/6_final.odb
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set db [ord::get_db]

# TIMING AT GLOBAL ROUTE
# The base's guides are not loaded, so the estimates here give wires to the new and rerouted nets alone, and the
# extracted routed database is the judge of the rest. The incremental route counts the base's routed wires against
# its capacity either way, and sends the rerouted nets round the middle column at about 2.9 times their pins' span.
set ::clock_tree_built 1
read_constraints 0
set_propagated_clock [all_clocks]
set_parasitic_estimates

proc report_change {label} {
  global out_dir
  set new_endpoints [concat [get_pins -of_objects [get_cells *way_stack_changed*] -filter "direction==input && name==D"] \
    [get_ports res_data[58]]]
  set new_registers [get_cells {*way_stack_changed* res_data?58?*}]
  set channel [open $out_dir/reports/5_eco_timing.rpt a]
  puts $channel "ECO $label"
  close $channel
  report_checks -path_delay max -to $new_endpoints -group_path_count 3 -format full_clock_expanded -fields {cap slew} \
    -digits 1 >> $out_dir/reports/5_eco_timing.rpt
  report_checks -path_delay min -to $new_endpoints -group_path_count 3 -digits 1 >> $out_dir/reports/5_eco_timing.rpt
  report_checks -path_delay min -from $new_registers -group_path_count 3 -digits 1 >> $out_dir/reports/5_eco_timing.rpt
  foreach endpoint $new_endpoints {
    puts [format "ECO %s: %s setup %.1f ps" $label [get_full_name $endpoint] [get_property $endpoint slack_max]]
  }
  puts "ECO $label: block"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}
file delete $out_dir/reports/5_eco_timing.rpt

# INCREMENTAL ROUTE
# The fill is taken out so that new cells find sites; final.tcl fills again. The netlist is changed inside the
# incremental global route, which then routes exactly the nets that changed. It takes no capacity margin, as in the
# routed ECO.
remove_fillers
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $eco_routing_adjustment
global_route -start_incremental

# BASE REGISTERS
# Register names are the same in both netlists, and gate and net names are not, so every input of the change is
# taken from a register's own output. Scan flip-flops have QN alone, so each such net carries the inverted value.
set registers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\$_[A-Z0-9_]+_$} [$inst getName] -> register]} {
    dict set registers [string map {\\ {}} $register] $inst
  }
}

proc register_inst {name} {
  global registers
  if {![dict exists $registers $name]} {
    error "eco: register $name is missing from the base database"
  }
  return [dict get $registers $name]
}

proc inverted_output {name} {
  return [[[register_inst $name] findITerm QN] getNet]
}

# NEW CELLS
# Each cell drives a new net named after it. An existing net that gains a pin loses its wires later, so that the
# detailed router connects it afresh.
set added_insts {}
set touched_nets {}
set cell_suffix [dict get $vt_suffix [lindex $vt_flavours 0]]

proc cell {kind name output connections {net_name ""}} {
  global block db added_insts touched_nets cell_suffix new_net
  if {![string match *_ASAP7_75t_* $kind]} {
    set kind ${kind}_ASAP7_75t_$cell_suffix
  }
  set master [$db findMaster $kind]
  if {$master eq "NULL"} {
    error "eco: no cell $kind"
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    error "eco: cannot create $name"
  }
  lappend added_insts $inst
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
    if {![info exists new_net([$net getName])]} {
      lappend touched_nets $net
    }
  }
  if {$net_name eq ""} {
    set net_name ${name}_output
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    set new_net($net_name) 1
  } else {
    lappend touched_nets $net
  }
  [$inst findITerm $output] connect $net
  return $net
}

# OR of a list of nets by a tree of five-input gates.
proc or_tree {name inputs} {
  for {set level 1} {[llength $inputs] > 1} {incr level} {
    set outputs {}
    for {set first 0} {$first < [llength $inputs]} {incr first 5} {
      set group [lrange $inputs $first [expr {$first + 4}]]
      set pins {}
      foreach net $group letter {A B C D E} {
        if {$net ne ""} {
          lappend pins $letter $net
        }
      }
      set width [llength $group]
      if {$width == 1} {
        lappend outputs [lindex $group 0]
        continue
      }
      set kind [expr {$width == 2 ? "OR2x2" : "OR${width}x1"}]
      lappend outputs [cell $kind ${name}_$level\_[llength $outputs] Y $pins]
    }
    set inputs $outputs
  }
  return [lindex $inputs 0]
}

# DIRECTION SELECT OF THE LAST WRITE
# Bit b of a stack is word bit 44 + b for direction 0 and bit b for direction 1.
set stack_bits 44
set dir_n [inverted_output operation_dir]
set dir [cell INVx4 frr_dir Y [list A $dir_n]]
set dir_n_buffered [cell BUFx4f frr_dir_n Y [list A $dir_n]]
for {set bit 0} {$bit < $stack_bits} {incr bit} {
  set last_own_n($bit) [cell AO22x2 frr_last_own_n_$bit Y [list \
    A1 $dir A2 [inverted_output u_forward.last_stacks\[$bit\]] \
    B1 $dir_n_buffered B2 [inverted_output u_forward.last_stacks\[[expr {$bit + $stack_bits}]\]]]]
}

# OWN STACK COMPARE
# The own stack is the last write when the way is forwarded, else the stack read for the direction. It is formed
# inverted from the registers' outputs, and the inverted operation stack restores the polarity of the difference.
set forward_n [inverted_output operation_forward]
for {set way 0} {$way < 2} {incr way} {
  set forward [cell NOR2x1 frr_forward_$way Y [list A $forward_n B [inverted_output u_forward.last_way\[$way\]]]]
  set select_last [cell BUFx6f frr_select_last_$way Y [list A $forward]]
  set select_dir1 [cell BUFx6f frr_select_dir1_$way Y [list A [cell NOR2x1 frr_dir1_$way Y [list A $forward B $dir_n_buffered]]]]
  set select_dir0 [cell BUFx6f frr_select_dir0_$way Y [list A [cell NOR2x1 frr_dir0_$way Y [list A $forward B $dir]]]]
  set differences {}
  for {set bit 0} {$bit < $stack_bits} {incr bit} {
    set word_bit [expr {$way * 88 + $bit}]
    set own_n [cell AO222x2 frr_own_n_${way}_$bit Y [list \
      A1 $select_last A2 $last_own_n($bit) \
      B1 $select_dir1 B2 [inverted_output read_stacks\[$word_bit\]] \
      C1 $select_dir0 C2 [inverted_output read_stacks\[[expr {$word_bit + $stack_bits}]\]]]]
    lappend differences [cell XOR2x1 frr_difference_${way}_$bit Y [list A $own_n B [inverted_output operation_stack\[$bit\]]]]
  }
  set changed($way) [cell SDFHx1 u_compare_way$way.way_stack_changed\$_DFF_P_ QN \
    [list D [or_tree frr_changed_$way $differences]] frr_way_stack_changed_n_$way]
}

# PATH CHANGED
# way_learned is clear only on a match, and way 0 wins when both ways match, so the merge needs no way select.
set learned_n(0) [inverted_output u_compare_way0.way_learned]
set learned_n(1) [inverted_output u_compare_way1.way_learned]
set path_changed [cell AO32x1 frr_path_changed Y [list \
  A1 $learned_n(1) A2 [cell INVx1 frr_changed_1 Y [list A $changed(1)]] A3 [inverted_output u_compare_way0.way_match] \
  B1 $learned_n(0) B2 [cell INVx1 frr_changed_0 Y [list A $changed(0)]]]]
# The result register's clock leaf runs about 80 ps behind the compare registers' at FF, so the short path from
# way_stack_changed takes a hold buffer.
set path_changed_held [cell HB2xp67_ASAP7_75t_R frr_path_changed_hold Y [list A $path_changed]]
set result_n [cell SDFHx1 res_data\\\[58\\\]\$_DFF_P_ QN [list D $path_changed_held] frr_result_path_changed_n]

# RESULT PORT
# The port buffer stays, and its input net is driven by the new register in place of the tie cell of the base. The net
# is kept, because the parasitic estimate keeps a destroyed net pending and repair then stops with EST-0104.
set port_net [[$block findBTerm res_data\[58\]] getNet]
foreach iterm [$port_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set port_buffer [$iterm getInst]
  }
}
set tie_net [[$port_buffer findITerm A] getNet]
set removed_names {}
foreach iterm [$tie_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set tie [$iterm getInst]
  }
}
if {![string match TIE* [[$tie getMaster] getName]]} {
  error "eco: res_data\[58\] is driven by [$tie getName], not a tie cell"
}
lappend removed_names "[$tie getName] [[$tie getMaster] getName]"
odb::dbInst_destroy $tie
cell INVx3 frr_result_path_changed Y [list A $result_n] [$tie_net getName]

# PLACEMENT
# A new flip-flop stands beside a register on the clock leaf that it joins, and the inverter of the result port beside
# its register. Every other new cell starts at the mean of the pins that it connects to, relaxed over the new cells; a
# load on a net of more than eight loads is not pulled by it, and on an existing net only the driver counts.
# Legalization then moves new cells alone.
proc center {inst} {
  set outline [$inst getBBox]
  return [list [expr {([$outline xMin] + [$outline xMax]) / 2}] [expr {([$outline yMin] + [$outline yMax]) / 2}]]
}

foreach inst $added_insts {
  set is_added([$inst getName]) 1
}
set leaf_register([$block findInst u_compare_way0.way_stack_changed\$_DFF_P_]) [register_inst u_compare_way0.way_learned]
set leaf_register([$block findInst u_compare_way1.way_stack_changed\$_DFF_P_]) [register_inst u_compare_way1.way_learned]

# The result register joins the result register nearest its port buffer.
set result_register [$block findInst res_data\\\[58\\\]\$_DFF_P_]
lassign [center $port_buffer] port_x port_y
set best_distance ""
dict for {name inst} $registers {
  if {[string match res_data\\\[* $name] && ![info exists is_added([$inst getName])]} {
    lassign [center $inst] x y
    set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best_distance $distance
      set leaf_register($result_register) $inst
    }
  }
}
foreach inst [array names leaf_register] {
  set position($inst) [center $leaf_register($inst)]
}
set position([$block findInst frr_result_path_changed]) $position($result_register)

proc attraction {inst} {
  global is_added position
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set output [$iterm isOutputSignal]
    if {!$output && [llength [$net getITerms]] > 9} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} {
        continue
      }
      if {[info exists is_added([$other_inst getName])]} {
        if {[info exists position($other_inst)]} {
          lappend points $position($other_inst)
        }
      } elseif {$output || [$other isOutputSignal]} {
        lappend points [center $other_inst]
      }
    }
  }
  return $points
}

set anchored [array names position]
for {set pass 0} {$pass < 30} {incr pass} {
  foreach inst $added_insts {
    if {[lsearch -exact $anchored $inst] >= 0} {
      continue
    }
    set points [attraction $inst]
    if {[llength $points] == 0} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach point $points {
      lassign $point x y
      incr sum_x $x
      incr sum_y $y
    }
    set position($inst) [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
  }
}

# HALF-DENSITY STRIP
# The strip above the rate macros was placed at half density, because the nets from the inner pin channels turn onto
# its few horizontal tracks. A new cell that would start in it, or over the rate macros below it, whose nearest rows
# are the strip's, starts just above it instead. The strip is made again for legalization, which takes its sites as
# blocked and so keeps every new cell out of it, and is then dropped, as in global placement. Spreading those cells
# over sixteen rows above the strip left more violations after the first route than starting them in the first row
# with the padding below (16 against 10, run route-22).
proc over_macro {x y} {
  global block
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set outline [$inst getBBox]
      if {$x >= [$outline xMin] && $x <= [$outline xMax] && $y >= [$outline yMin] && $y <= [$outline yMax]} {
        return 1
      }
    }
  }
  return 0
}

source flow/scripts/blockages_$level.tcl
set strip_count 0
foreach blockage [$block getBlockages] {
  set strip [$blockage getBBox]
  foreach inst $added_insts {
    lassign $position($inst) x y
    if {[lsearch -exact $anchored $inst] >= 0 || $x < [$strip xMin] || $x > [$strip xMax] || $y >= [$strip yMax]} {
      continue
    }
    if {$y >= [$strip yMin] || [over_macro $x $y]} {
      set position($inst) [list $x [expr {[$strip yMax] + [[$inst getMaster] getHeight]}]]
      incr strip_count
    }
  }
}
puts "ECO: $strip_count new cells start above the half-density strip"

foreach inst $added_insts {
  lassign $position($inst) x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
set held {}
foreach inst [$block getInsts] {
  if {![info exists is_added([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
    lappend held $inst
    $inst setPlacementStatus LOCKED
  }
}
# Each new logic cell keeps two free sites on either side. Legalized without them, 58 new cells filled the gaps of an
# 8 by 5 um window just above the strip to 91% of its area, and the detailed route that keeps the clock wires stopped
# at 32 violations there (run route-21); with them it stopped at 10 (run route-22).
set padded {}
foreach inst $added_insts {
  if {[string match frr_* [$inst getName]]} {
    lappend padded [$inst getName]
  }
}
set_placement_padding -instances $padded -left 2 -right 2
puts "ECO: [llength $padded] new logic cells keep two free sites on either side"
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
check_placement

# CLOCK LEAVES
set leaf_report {}
foreach inst [array names leaf_register] {
  set leaf [[$leaf_register($inst) findITerm CLK] getNet]
  [$inst findITerm CLK] connect $leaf
  lappend touched_nets $leaf
  lappend leaf_report "[$inst getName] on [$leaf getName] beside [$leaf_register($inst) getName]"
}

# SCAN CHAINS
# Each new flip-flop goes into the chain just ahead of the nearest scan flip-flop on its own clock leaf, and takes its
# scan enable. Ahead of a flip-flop on another leaf the shift path kept 4 ps of hold at FF.
set chain_report {}
foreach inst [array names leaf_register] {
  lassign [center $inst] here_x here_y
  set leaf [[$inst findITerm CLK] getNet]
  set best ""
  set best_distance ""
  foreach iterm [$leaf getITerms] {
    set other [$iterm getInst]
    if {$other eq $inst || [$other findITerm SI] eq "NULL" || [[$other findITerm SI] getNet] eq "NULL"} {
      continue
    }
    lassign [center $other] x y
    set distance [expr {abs($x - $here_x) + abs($y - $here_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  set next_input [$best findITerm SI]
  set chain_net [$next_input getNet]
  $next_input disconnect
  [$inst findITerm SI] connect $chain_net
  $next_input connect [[$inst findITerm QN] getNet]
  set enable_net [[$best findITerm SE] getNet]
  [$inst findITerm SE] connect $enable_net
  lappend touched_nets $chain_net $enable_net
  lappend chain_report "[$inst getName] ahead of [$best getName]"
}

global_connect

# REPORT
set touched_nets [lsort -unique $touched_nets]
set report [open $out_dir/reports/eco_patch.rpt w]
puts $report "cells added       [llength $added_insts]"
puts $report "cells removed     [llength $removed_names]"
puts $report "nets rerouted     [llength $touched_nets] existing"
puts $report ""
puts $report "CLOCK LEAVES"
puts $report [join $leaf_report \n]
puts $report ""
puts $report "SCAN CHAINS"
puts $report [join $chain_report \n]
puts $report ""
puts $report "ADDED"
foreach inst $added_insts {
  set outline [$inst getBBox]
  puts $report "[$inst getName] [[$inst getMaster] getName] [expr {[$outline xMin] / 1000.0}] [expr {[$outline yMin] / 1000.0}]"
}
puts $report ""
puts $report "REMOVED"
puts $report [join $removed_names \n]
close $report
puts "ECO: [llength $added_insts] cells added, [llength $removed_names] removed, [llength $touched_nets] existing nets to reroute"

# ROUTING
foreach net $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
# No congestion report is asked for: in this session the router wrote it to the working folder under a garbled name.
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
report_change "before repair"

# REPAIR
# Only new cells may be sized and only new nets buffered, so every base cell and net stays as it is. Buffer removal
# and pin swaps would change base cells, so both are skipped.
foreach inst [$block getInsts] {
  if {![info exists is_added([$inst getName])]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {![info exists new_net([$net getName])] && ![$net isSpecial]} {
    $net setDoNotTouch 1
  }
}
set before_repair [dict create]
foreach inst [$block getInsts] {
  dict set before_repair [$inst getName] 1
}
# The global-route estimate leaves the nets that the patch changed pending, and repair then stops with EST-0104; the
# placement estimate clears them.
estimate_parasitics -placement
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin_pct -cap_margin $slew_margin_pct
repair_timing -setup -setup_margin $eco_setup_margin_ps -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
set repair_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $before_repair [$inst getName]]} {
    lappend repair_insts $inst
    set is_added([$inst getName]) 1
  }
}

global_route -start_incremental
set held {}
foreach inst [$block getInsts] {
  if {![info exists is_added([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
    lappend held $inst
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental -allow_congestion
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
check_placement
estimate_parasitics -global_routing
puts "ECO: [llength $repair_insts] repair cells"
report_change "after repair"

set report [open $out_dir/reports/eco_patch.rpt a]
puts $report ""
puts $report "REPAIR"
foreach inst $repair_insts {
  set outline [$inst getBBox]
  puts $report "[$inst getName] [[$inst getMaster] getName] [expr {[$outline xMin] / 1000.0}] [expr {[$outline yMin] / 1000.0}]"
}
close $report

set channel [open $out_dir/eco_added.txt w]
puts $channel [join [lmap inst [concat $added_insts $repair_insts] {$inst getName}] \n]
close $channel
write_db $out_dir/5_1_eco_patch.odb
