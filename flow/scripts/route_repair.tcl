# One corner per session, as after the tree: the slow corner repairs slew, ports and setup, the fast one hold.
set corner $::env(CORNER)
set flow_corners [list $corner]
source flow/scripts/open.tcl
read_db $out_dir/$::env(REPAIR_IN).odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_parasitic_estimates
set_dont_use $dont_use_cells

# EXTRACTED PARASITICS
# The extraction goes through a SPEF file, because timing on the session's own extraction reads well apart from the
# final report and from sign-off, which both read SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/$::env(REPAIR_OUT)_input.spef
read_spef $out_dir/$::env(REPAIR_OUT)_input.spef
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# CELLS BEFORE REPAIR
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# CLOCK RULES
# Non-default rules are cleared, because global routing restarts its extra iterations for every such net that meets
# congestion.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# REPAIR
global_route -start_incremental
if {$corner eq "SS"} {
  # A port that meets logic without a buffer gets one, so that the port sees one known pin.
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set port_name [get_full_name $port]
    set net [get_nets -quiet $port_name]
    if {$net eq "" || [string match clk_* $port_name]} {
      continue
    }
    set loads [get_pins -quiet -of_objects $net]
    if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [get_property [[lindex $loads 0] instance] ref_name]]} {
      continue
    }
    set safe [regsub -all {[][]} $port_name _]
    insert_buffer -net [get_full_name $net] -buffer_cell [lindex [get_lib_cells */$port_buffer_cell] 0] -buffer_name port_$safe -net_name port_net_$safe
  }
  repair_design -slew_margin $slew_margin_pct -cap_margin $slew_margin_pct
  repair_timing -setup -setup_margin $route_setup_margin_ps
} else {
  unset_dont_use [get_lib_cells */HB*]
  repair_timing -hold -hold_margin $route_hold_margin_ps -max_buffer_percent $hold_buffer_percent
}
detailed_placement
check_placement -verbose

# WIRES OF CHANGED NETS
# Nets of new, resized or moved cells lose their detailed wires, and the router takes them up again.
set changed_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] $net
    }
  }
}
foreach net [dict values $changed_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Route repair: [dict size $changed_nets] nets rerouted at $corner"
global_route -end_incremental
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
detailed_route -output_drc $out_dir/reports/$::env(REPAIR_OUT)_drc.rpt -droute_end_iter 64 -verbose 0

write_db $out_dir/$::env(REPAIR_OUT).odb
