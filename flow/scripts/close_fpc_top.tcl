set flow_corners {SS}
source flow/scripts/open.tcl
source flow/scripts/route_changed.tcl
read_db $out_dir/5_6_edge.odb
set block [ord::get_db_block]
set ::clock_tree_built 1

# EXTRACTION
# The wires as routed, at the slow corner alone, as in the final report. Extraction drops the router's patches, so it
# runs in a session of its own, and the repair reads its result on the database as routed.
if {[info exists ::env(CLOSE_PASS)] && $::env(CLOSE_PASS) eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out_dir/5_7_close_input.spef
  exit
}
read_spef $out_dir/5_7_close_input.spef
read_constraints
set_propagated_clock [all_clocks]
set_parasitic_estimates
set_dont_use $dont_use_cells

proc report_close {label} {
  puts [format "Close %s: SS setup %.1f ps (TNS %.1f ps), hold %.1f ps" $label [expr {[sta::worst_slack_cmd max] * 1e12}] \
    [expr {[sta::total_negative_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
}
report_close "before"
global_route -start_incremental

# PORT BUFFERS
# The reset ports met the reset synchronizers' logic straight from their pins once the repair left no buffer on their
# nets (run route-23). Each listed port without one gets the port buffer beside its pin.
set changed_insts {}
set port_master [[ord::get_db] findMaster $port_buffer_cell]
foreach name $close_port_buffers {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[regexp {^BUFx} [[[$iterm getInst] getMaster] getName]]} {
      set buffered 1
    }
  }
  if {$buffered} {
    continue
  }
  set buffer [odb::dbInst_create $block $port_master port_$name]
  set buffered_net [odb::dbNet_create $block port_net_$name]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $buffered_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered_net
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - [$port_master getWidth], [$box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$port_master getHeight], [$box yMin]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend changed_insts $buffer
  puts "Close: port_$name buffers port $name"
}

# HOLD AT SS
# The routed ECO repairs hold at FF, where it is short on most paths, and at SS a scan path with no cell between a
# port register's QN and the next SI pin missed by 3.0 ps (run route-23). Each endpoint under the margin at SS gets a
# hold buffer at its pin.
set hold_ends {}
foreach end [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -slack_max $close_hold_margin_ps] {
  lappend hold_ends [get_full_name [[$end path] pin]]
}
set hold_index 0
foreach name [lsort -unique $hold_ends] {
  set pin [get_pins $name]
  insert_buffer -buffer_cell $close_hold_cell -load_pins $pin -buffer_name close_hold_$hold_index \
    -net_name close_hold_net_$hold_index
  # The buffer's name takes a number, so it is found as the new driver of the pin.
  set inst ""
  foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set inst [$iterm getInst]
    }
  }
  if {$inst eq "" || [[$inst getMaster] getName] ne $close_hold_cell} {
    error "close: no hold buffer drives $name"
  }
  lappend changed_insts $inst
  puts [format "Close: close_hold_%d at %s, hold %.1f ps, setup %.1f ps" $hold_index $name \
    [get_property $pin slack_min] [get_property $pin slack_max]]
  incr hold_index
}
report_close "hold buffers"

# SETUP AT SS
# The paths still under the margin run through repair buffers. On each path, every data buffer but the port buffers is
# tried at the next larger drive of its threshold, the one that gains the endpoint most keeps it, and the search goes
# on while the endpoint stays under the margin and gains. A larger buffer is wider, so it is legalized with every
# other cell held, and its nets are routed again. Clock buffers stay as they are.
set larger [dict create BUFx2 BUFx4f BUFx3 BUFx4f BUFx4 BUFx6f BUFx4f BUFx6f BUFx5 BUFx6f BUFx6f BUFx12f BUFx8 BUFx12f]
proc larger_buffer {inst} {
  global larger
  if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> size flavour]
      || ![dict exists $larger $size]} {
    return ""
  }
  return [dict get $larger $size]_ASAP7_75t_$flavour
}
proc clock_cell {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}
set setup_ends {}
foreach end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max $close_setup_margin_ps] {
  lappend setup_ends [get_full_name [[$end path] pin]]
}
foreach end_name [lsort -unique $setup_ends] {
  set end_pin [get_pins $end_name]
  for {set step 0} {$step < 4 && [get_property $end_pin slack_max] < $close_setup_margin_ps} {incr step} {
    set end [lindex [find_timing_paths -path_delay max -to $end_pin -group_path_count 1 -endpoint_path_count 1] 0]
    set candidates {}
    foreach pin [[$end path] pins] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL" || [lsearch -exact $candidates $inst] >= 0 || [string match port_* [$inst getName]]
          || [larger_buffer $inst] eq "" || [clock_cell $inst]} {
        continue
      }
      lappend candidates $inst
    }
    set base_slack [get_property $end_pin slack_max]
    set best ""
    set best_slack [expr {$base_slack + 0.1}]
    foreach inst $candidates {
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      replace_cell $name [larger_buffer $inst]
      set slack [get_property $end_pin slack_max]
      replace_cell $name $master
      if {$slack > $best_slack} {
        set best $inst
        set best_slack $slack
      }
    }
    if {$best eq ""} {
      puts [format "Close: no larger buffer gains %s at %.1f ps" $end_name $base_slack]
      break
    }
    set name [$best getName]
    set master [[$best getMaster] getName]
    replace_cell $name [larger_buffer $best]
    if {[lsearch -exact $changed_insts $best] < 0} {
      lappend changed_insts $best
    }
    puts [format "Close: %s from %s to %s, setup at %s from %.1f to %.1f ps" $name $master \
      [[$best getMaster] getName] $end_name $base_slack [get_property $end_pin slack_max]]
  }
}
report_close "sized"

# PLACEMENT
foreach inst $changed_insts {
  if {[$inst getPlacementStatus] ni {PLACED LOCKED FIRM}} {
    $inst setPlacementStatus PLACED
  }
}
set held {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $changed_insts $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    lappend held $inst
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement -max_displacement {200 40}
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement

# WIRES
set nets {}
foreach inst $changed_insts {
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
puts "Close: [llength $changed_insts] cells changed or added, [llength $nets] nets routed again"
global_route -end_incremental -allow_congestion
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
route_changed $out_dir/reports/5_7_close_drc.rpt $out_dir/logs/5_7_close.log 3
write_db $out_dir/5_7_close.odb
