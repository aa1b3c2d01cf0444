set flow_corners {SS}
source flow/scripts/open.tcl
source flow/scripts/route_changed.tcl
set extract_pass [expr {[info exists ::env(CLOSE_PASS)] && $::env(CLOSE_PASS) eq "extract"}]
# Between the extraction and this pass, the port registers' clock drivers take their last threshold steps at FF
# (flow/scripts/clock_ports_fpc_top.tcl, CLOCK_PORTS_STAGE=close), which keep every wire.
read_db $out_dir/[expr {$extract_pass ? "5_6_edge" : "5_7_close_ports"}].odb
set block [ord::get_db_block]
set ::clock_tree_built 1

# EXTRACTION
# The wires as routed, at the slow corner alone, as in the final report. Extraction drops the router's patches, so it
# runs in a session of its own, and the repair reads its result on the database as routed.
if {$extract_pass} {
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
# nets (run route-23), and in run route-25 reg_addr[5] and scan_in[8] met their port registers straight, where earlier
# layouts had a hold buffer on them. Each input port whose net holds no buffer gets the port buffer beside its pin.
set changed_insts {}
set port_master [[ord::get_db] findMaster $port_buffer_cell]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[regexp {^(BUFx|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set buffered 1
    }
  }
  if {$buffered || [llength [$net getITerms]] == 0} {
    continue
  }
  set base [regsub -all {[^A-Za-z0-9_]} $name _]
  set buffer [odb::dbInst_create $block $port_master port_$base]
  set buffered_net [odb::dbNet_create $block port_net_$base]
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
  puts "Close: port_$base buffers port $name"
}

# CLOCK REPEATERS
# The FF pass names each repeater that brings a far clock leaf's port registers within the bar, with its cell, its
# point on the wire from the driver above and the leaf (flow/scripts/clock_ports_fpc_top.tcl). Each goes in here,
# after the start of the incremental route; its two nets get placement estimates until they are routed, and the
# placement and wiring below treat it as a changed cell.
source $out_dir/5_7_close_room.tcl
foreach repeater $ff_clock_repeaters {
  lassign $repeater name cell x y leaf_name
  set leaf [$block findInst $leaf_name]
  set input ""
  foreach iterm [$leaf getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set input $iterm
    }
  }
  if {$input eq ""} {
    error "close: no clock input on $leaf_name for $name"
  }
  set above [$input getNet]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set net [odb::dbNet_create $block clock_repeater_net_[string range $name [string length clock_repeater_] end]]
  $net setSigType CLOCK
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $input disconnect
  $input connect $net
  [$inst findITerm A] connect $above
  [$inst findITerm Y] connect $net
  foreach changed [list $above $net] {
    est::estimate_parasitic_net [get_nets [string map {\\ ""} [$changed getName]]]
  }
  lappend changed_insts $inst
  puts [format "Close: %s, a %s at (%.2f, %.2f) um, drives %s from %s" $name $cell \
    [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}] $leaf_name \
    [$above getName]]
}

# FAR CLOCK SINKS
# A register clock pin whose edge at SS is slower than close_clock_sink_slew_ps on the extracted wires hangs at the end
# of a long wire; it gets a buffer of its own, halfway along the line from its net's driver to it, which drives it
# alone. The routed repair's split buffer for three far registers of one leaf stood at their centroid, 108 um from
# one of them (run route-27).
set far_sinks {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "" || $iterm eq "NULL"} {
    continue
  }
  set master [[$iterm getInst] getMaster]
  set net [$iterm getNet]
  if {[$master isBlock] || [string match ICG* [$master getName]] || $net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew > $close_clock_sink_slew_ps} {
    lappend far_sinks [list $iterm $slew]
  }
}
set sink_count 0
foreach far_sink $far_sinks {
  lassign $far_sink iterm slew
  set inst [$iterm getInst]
  set net [$iterm getNet]
  if {1} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      error "close: no driver on [$net getName] for [$inst getName]"
    }
    lassign [$driver getAvgXY] found dx dy
    lassign [$iterm getAvgXY] found sx sy
    set name close_clock_sink_$sink_count
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $close_clock_sink_cell] $name]
    set sink_net [odb::dbNet_create $block close_clock_sink_net_$sink_count]
    $sink_net setSigType CLOCK
    $buffer setLocation [expr {($dx + $sx) / 2}] [expr {($dy + $sy) / 2}]
    $buffer setPlacementStatus PLACED
    $iterm disconnect
    $iterm connect $sink_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $sink_net
    foreach changed [list $net $sink_net] {
      est::estimate_parasitic_net [get_nets [string map {\\ ""} [$changed getName]]]
    }
    lappend changed_insts $buffer
    puts [format "Close: %s, a %s halfway from %s, drives %s/%s, whose clock edge was %.1f ps at SS" $name \
      $close_clock_sink_cell [[$driver getInst] getName] [$inst getName] [[$iterm getMTerm] getName] $slew]
    incr sink_count
  }
}
report_close "far clock sinks"

# USEFUL SKEW AT SS
# The result registers' inputs from res_ready meet setup at SS only while their clock comes late enough there, and the
# same registers must stand within 41.65 ps of the port registers' mean at FF, where their long clock wires count for
# more. A step to a slower threshold adds more delay at SS than at FF. For each endpoint under the setup margin, the
# driver of its register's clock leaf, or one of the two drivers above it, steps slower while the endpoint gains, no
# other path falls under the margins at SS, and the delay that the step adds at FF, as the FF pass measured it, stays
# within the room that the FF pass left: the bar less a margin for each port register below the driver, and the hold
# slack at FF less the hold margin for every register below it.
set port_bar_ps [expr {0.05 * $clock_period_ps - $close_skew_port_margin_ps}]
set flavours {R L SL}
proc clock_arrival_ps {pin_name} {
  sta::worst_slack_cmd max
  set pin [sta::find_pin $pin_name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times $::scan_core_clock]} {
    return ""
  }
  return [sta::time_sta_ui [lindex [dict values [dict get $times $::scan_core_clock]] 0]]
}
proc clock_driver {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
          return [$other getInst]
        }
      }
    }
  }
  return ""
}
proc registers_below {inst} {
  set found {}
  set front [list $inst]
  while {[llength $front]} {
    set next {}
    foreach cell $front {
      foreach iterm [$cell getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach load [[$iterm getNet] getITerms] {
          if {![$load isInputSignal]} {
            continue
          }
          set other [$load getInst]
          if {[[$other getMaster] isBlock]} {
            continue
          }
          if {[[$other getMaster] isSequential] && ![string match ICG* [[$other getMaster] getName]]} {
            lappend found [$other getName]
          } else {
            lappend next $other
          }
        }
      }
    }
    set front $next
  }
  return [lsort -unique $found]
}
proc skew_room {names} {
  global ff_room port_bar_ps close_hold_margin_ps
  set room 1e6
  foreach name $names {
    if {![dict exists $ff_room $name]} {
      return 0
    }
    lassign [dict get $ff_room $name] port offset hold
    if {$port} {
      set room [expr {min($room, $port_bar_ps - $offset)}]
    }
    set room [expr {min($room, $hold - $close_hold_margin_ps)}]
  }
  return $room
}
set skew_ends {}
foreach end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max $close_setup_margin_ps] {
  lappend skew_ends [get_full_name [[$end path] pin]]
}
set skew_steps 0
foreach end_name [lsort -unique $skew_ends] {
  set end_pin [get_pins $end_name]
  set register [sta::sta_to_db_inst [$end_pin instance]]
  if {$register eq "NULL" || ![[$register getMaster] isSequential]
      || [string match ICG* [[$register getMaster] getName]]} {
    continue
  }
  set clock_pin [$register getName]/CLK
  set driver [clock_driver $register]
  for {set level 0} {$level < 3 && $driver ne ""} {incr level} {
    while {[get_property $end_pin slack_max] < $close_setup_margin_ps} {
      set master [[$driver getMaster] getName]
      if {[string match ICG* $master] || ![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem flavour]
          || $flavour eq [lindex $flavours 0]} {
        break
      }
      set names [registers_below $driver]
      set room [skew_room $names]
      set slower_flavour [lindex $flavours [expr {[lsearch $flavours $flavour] - 1}]]
      if {![dict exists $ff_steps [$driver getName]] || ![dict exists [dict get $ff_steps [$driver getName]] $slower_flavour]} {
        puts "Close: no step at FF measured for [$driver getName] to $slower_flavour"
        break
      }
      # The FF pass gives each slower threshold's delay from the driver's threshold at that pass.
      set measured [dict get $ff_steps [$driver getName]]
      set ff_delta [expr {[dict get $measured $slower_flavour] - ([dict exists $measured $flavour] ? [dict get $measured $flavour] : 0.0)}]
      set before [clock_arrival_ps $clock_pin]
      set slack_before [get_property $end_pin slack_max]
      set setup_floor [expr {min([sta::worst_slack_cmd max], $close_setup_margin_ps * 1e-12)}]
      set hold_floor [expr {min([sta::worst_slack_cmd min], $close_hold_margin_ps * 1e-12)}]
      set slower $stem$slower_flavour
      replace_cell [$driver getName] $slower
      set delta [expr {[clock_arrival_ps $clock_pin] - $before}]
      set slack [get_property $end_pin slack_max]
      if {$ff_delta > $room || $slack <= $slack_before || [sta::worst_slack_cmd max] < $setup_floor
          || [sta::worst_slack_cmd min] < $hold_floor} {
        replace_cell [$driver getName] $master
        puts [format "Close: %s kept as %s for %s (adds %.1f ps at SS and %.1f at FF, room %.1f ps, slack %.1f to %.1f ps)" \
          [$driver getName] $master $end_name $delta $ff_delta $room $slack_before $slack]
        break
      }
      foreach name $names {
        lassign [dict get $ff_room $name] port offset hold
        dict set ff_room $name [list $port [expr {$offset + $ff_delta}] [expr {$hold - $ff_delta}]]
      }
      # A threshold step keeps the cell's footprint and every wire.
      incr skew_steps
      puts [format "Close: %s from %s to %s, %d registers %.1f ps later at SS and %.1f at FF, setup at %s from %.1f to %.1f ps" \
        [$driver getName] $master $slower [llength $names] $delta $ff_delta $end_name $slack_before $slack]
    }
    if {[get_property $end_pin slack_max] >= $close_setup_margin_ps} {
      break
    }
    set driver [clock_driver $driver]
  }
}
report_close "useful skew ($skew_steps steps)"

# HOLD AT FF
# The FF pass lists the hold endpoints under the margin at FF, where no later stage repairs. Each gets a hold buffer
# at its pin where its setup slack at SS leaves room for the buffer's delay there.
set ff_hold_cells 0
foreach {name slack} $ff_hold_ends {
  set pin [get_pins $name]
  if {[get_property $pin slack_max] < $close_ff_hold_setup_ps} {
    puts [format "Close: no hold buffer at %s for FF (hold %.1f ps there, setup %.1f ps at SS)" $name $slack \
      [get_property $pin slack_max]]
    continue
  }
  insert_buffer -buffer_cell $close_hold_cell -load_pins $pin -buffer_name close_ff_hold_$ff_hold_cells \
    -net_name close_ff_hold_net_$ff_hold_cells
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
  puts [format "Close: close_ff_hold_%d at %s, hold %.1f ps at FF, setup %.1f ps at SS" $ff_hold_cells $name $slack \
    [get_property $pin slack_max]]
  incr ff_hold_cells
}
report_close "FF hold buffers ($ff_hold_cells)"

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
