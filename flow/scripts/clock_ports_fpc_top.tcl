set flow_corners {FF}
source flow/scripts/open.tcl
# After the routed repair (5_3) the stage steps the leaf drivers. The close stage runs it again on the final wires
# (CLOCK_PORTS_STAGE=close), where it may step the drivers above a leaf too.
set close_pass [expr {[info exists ::env(CLOCK_PORTS_STAGE)] && $::env(CLOCK_PORTS_STAGE) eq "close"}]
if {$close_pass} {
  read_db $out_dir/5_6_edge.odb
  set ::clock_tree_built 1
  read_spef $out_dir/5_7_close_input.spef
} else {
  read_db $out_dir/5_3_repair.odb
  set ::clock_tree_built 1
  read_spef $out_dir/5_3_repair.spef
}
read_constraints 0
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# PORT REGISTERS AT FF
# The routed repair holds the port registers to the mean at SS. Long clock wires scale less than cells at FF, so the
# result registers behind one far leaf buffer stood 30.6 ps after the mean at SS and 42.9 ps at FF, over the bar of
# 41.65 ps (run route-19). Here the leaf drivers of port registers beyond the bar less a margin at FF move by
# threshold voltage, which keeps every wire, toward the mean.
set port_registers [dict create]
foreach direction {input output} {
  set front {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [$bterm getName] eq "scan_en"} {
      continue
    }
    if {([$bterm getIoType] eq "INPUT") == ($direction eq "input")} {
      lappend front $net
    }
  }
  set seen [dict create]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {$direction eq "input" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
          continue
        }
        if {[[$inst getMaster] isSequential]} {
          dict set port_registers [$inst getName] 1
          continue
        }
        foreach other [$inst getITerms] {
          if {$direction eq "input" ? [$other isOutputSignal] : [$other isInputSignal]} {
            if {[$other getNet] ne "NULL" && ![[$other getNet] isSpecial]} {
              lappend next [$other getNet]
            }
          }
        }
      }
    }
    set front $next
  }
}

proc register_offset {inst_name mean} {
  # Midway between the early and late arrival, as sign-off measures it, after any cell change
  sta::worst_slack_cmd max
  set pin [sta::find_pin $inst_name/CLK]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times $::scan_core_clock]} {
    return ""
  }
  return [expr {[sta::time_sta_ui [lindex [dict values [dict get $times $::scan_core_clock]] 0]] - $mean}]
}

proc leaf_driver {inst_name} {
  set net [[[[ord::get_db_block] findInst $inst_name] findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set limit [expr {0.05 * $clock_period_ps - $clock_port_margin_ps}]
set flavors {R L SL}
set mean [mean_clock_arrival $scan_core_clock]
set leaves [dict create]
dict for {name flag} $port_registers {
  set offset [register_offset $name $mean]
  if {$offset eq "" || abs($offset) <= $limit} {
    continue
  }
  set driver [leaf_driver $name]
  if {$driver eq "" || [string match ICG* [[$driver getMaster] getName]]} {
    continue
  }
  dict lappend leaves [$driver getName] $name
}
puts [format "Port registers at FF: mean %.1f ps, %d leaf drivers with port registers beyond %.1f ps" $mean \
  [dict size $leaves] $limit]
set steps 0
dict for {driver names} $leaves {
  while {1} {
    set worst 0.0
    foreach name $names {
      set offset [register_offset $name $mean]
      if {abs($offset) > abs($worst)} {
        set worst $offset
      }
    }
    if {abs($worst) <= $limit} {
      break
    }
    set cell [[[$block findInst $driver] getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $cell -> stem flavor]} {
      break
    }
    set index [expr {[lsearch $flavors $flavor] + ($worst > 0 ? 1 : -1)}]
    if {$index < 0 || $index >= [llength $flavors]} {
      break
    }
    replace_cell $driver $stem[lindex $flavors $index]
    incr steps
    puts [format "Port registers at FF: %s to %s, worst of its %d port registers was %.1f ps from the mean" \
      $driver $stem[lindex $flavors $index] [llength $names] $worst]
  }
}

# DRIVERS ABOVE THE LEAVES
# A leaf at the fastest threshold can move no further. The reorder memory's output registers hang on long clock wires
# from the spine, whose delay stays at FF while the cells' shrinks: after the leaves' steps their port registers stood
# up to 43.3 ps after the mean at FF (run route-23). In the close pass, the driver above each such leaf steps in its
# place, and then the one above that, while every port register below the driver stays within the bar on the other
# side too. Registers below the driver that are not port registers move with it, and the close stage's hold and
# setup repair follows.
proc subtree_registers {inst} {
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
          if {[[$other getMaster] isSequential] && ![string match ICG* [[$other getMaster] getName]]} {
            lappend found [$other getName]
          } elseif {![[$other getMaster] isBlock]} {
            lappend next $other
          }
        }
      }
    }
    set front $next
  }
  return [lsort -unique $found]
}
proc driver_above {inst} {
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
set driver_steps 0
if {$close_pass} {
  # A step moves every register below the driver, so it stays only while the worst hold slack at FF, which no later
  # stage repairs, stays at the close stage's margin or above its value before the steps.
  set hold_floor [expr {min([sta::worst_slack_cmd min], $close_hold_margin_ps * 1e-12)}]
  puts [format "Port registers at FF: hold %.1f ps before the drivers' steps" [expr {[sta::worst_slack_cmd min] * 1e12}]]
  dict for {leaf names} $leaves {
    # A clock gate's own clock pin stands early by design; only registers count here.
    set names [lmap name $names {expr {[string match ICG* [[[$block findInst $name] getMaster] getName]] ? [continue] : $name}}]
    if {[llength $names] == 0} {
      continue
    }
    set driver [$block findInst $leaf]
    for {set level 0} {$level < 3} {incr level} {
      set worst 0.0
      foreach name $names {
        set offset [register_offset $name $mean]
        if {abs($offset) > abs($worst)} {
          set worst $offset
        }
      }
      if {abs($worst) <= $limit} {
        break
      }
      set driver [driver_above $driver]
      if {$driver eq "" || [string match ICG* [[$driver getMaster] getName]]} {
        break
      }
      set below {}
      foreach name [subtree_registers $driver] {
        if {[dict exists $port_registers $name]} {
          lappend below $name
        }
      }
      while {1} {
        set cell [[$driver getMaster] getName]
        if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $cell -> stem flavor]} {
          break
        }
        set index [expr {[lsearch $flavors $flavor] + ($worst > 0 ? 1 : -1)}]
        if {$index < 0 || $index >= [llength $flavors]} {
          break
        }
        replace_cell [$driver getName] $stem[lindex $flavors $index]
        set far 0.0
        set near 0.0
        foreach name $below {
          set offset [register_offset $name $mean]
          if {$offset ne "" && abs($offset) > abs($far)} {
            set far $offset
          }
          if {$offset ne "" && $offset * $worst < 0 && abs($offset) > $limit} {
            set near $offset
          }
        }
        if {$near != 0.0} {
          replace_cell [$driver getName] $cell
          puts [format "Port registers at FF: %s kept as %s, a step would put a port register %.1f ps from the mean" \
            [$driver getName] $cell $near]
          break
        }
        set hold [sta::worst_slack_cmd min]
        if {$hold < $hold_floor} {
          replace_cell [$driver getName] $cell
          puts [format "Port registers at FF: %s kept as %s, a step would leave %.1f ps of hold at FF" \
            [$driver getName] $cell [expr {$hold * 1e12}]]
          break
        }
        incr driver_steps
        puts [format "Port registers at FF: %s to %s above %s, worst of its %d port registers now %.1f ps from the mean" \
          [$driver getName] $stem[lindex $flavors $index] $leaf [llength $below] $far]
        set worst 0.0
        foreach name $names {
          set offset [register_offset $name $mean]
          if {abs($offset) > abs($worst)} {
            set worst $offset
          }
        }
        if {abs($worst) <= $limit} {
          break
        }
      }
    }
  }
}

# CLOCK REPEATERS
# A leaf can hang far from the driver above it, on a wire whose delay scales less than the cells' at FF. The core
# reset synchronizer's leaf stands by its port at the die's edge, 150 um from its driver; without a repeater it comes
# 45.6 ps after the mean at FF with every driver above it at the fastest threshold (run route-26). In the close pass,
# for each leaf whose port registers stay beyond the bar less the margin and whose driver above lies more than
# close_clock_repeater_um away, a repeater is tried on the wire between them: each cell of close_clock_repeater_cells
# at several points along the line from the driver to the leaf, with placement estimates for the two nets it splits.
# The try that brings the leaf's port registers nearest the mean stays if they stand within the bar less the margin,
# every other port register below the driver stands within that or no further from the mean than before, and the
# worst hold slack at FF stays at the floor. The estimate is optimistic: it puts the synchronizer 2.8 ps from the
# mean, where the routed wires put it 31.3 ps after it (run route-26). The room below is measured with the repeaters
# in place. The database is written without them: the close stage's edit pass inserts each one at the point named
# here once its incremental route has started, and routes both nets.
set clock_repeaters {}
if {$close_pass} {
  set_parasitic_estimates
  proc clock_input {inst} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        return $iterm
      }
    }
    return ""
  }
  proc estimate_nets {nets} {
    foreach net $nets {
      est::estimate_parasitic_net [get_nets [string map {\\ ""} [$net getName]]]
    }
  }
  proc insert_repeater {name cell x y leaf} {
    set block [ord::get_db_block]
    set input [clock_input $leaf]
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
    estimate_nets [list $above $net]
    return $inst
  }
  proc remove_repeater {inst leaf} {
    set input [clock_input $leaf]
    set net [$input getNet]
    set above [[$inst findITerm A] getNet]
    $input disconnect
    $input connect $above
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    estimate_nets [list $above]
  }
  proc port_offsets {names mean} {
    set offsets [dict create]
    foreach name $names {
      dict set offsets $name [register_offset $name $mean]
    }
    return $offsets
  }
  set mean [mean_clock_arrival $scan_core_clock]
  set hold_floor [expr {min([sta::worst_slack_cmd min], $close_hold_margin_ps * 1e-12)}]
  set reach [expr {$close_clock_repeater_um * [$block getDbUnitsPerMicron]}]
  set tried 0
  dict for {leaf_name names} $leaves {
    set names [lmap name $names {expr {[string match ICG* [[[$block findInst $name] getMaster] getName]] ? [continue] : $name}}]
    set leaf [$block findInst $leaf_name]
    set driver [driver_above $leaf]
    if {[llength $names] == 0 || $driver eq "" || [clock_input $leaf] eq ""} {
      continue
    }
    set worst 0.0
    foreach register $names {
      set offset [register_offset $register $mean]
      if {$offset ne "" && abs($offset) > abs($worst)} {
        set worst $offset
      }
    }
    if {abs($worst) <= $limit} {
      continue
    }
    lassign [$leaf getLocation] x_leaf y_leaf
    lassign [$driver getLocation] x_driver y_driver
    set span [expr {abs($x_leaf - $x_driver) + abs($y_leaf - $y_driver)}]
    if {$span <= $reach} {
      puts [format "Port registers at FF: %s lies %.1f um from %s above it, no repeater" $leaf_name \
        [expr {$span / double([$block getDbUnitsPerMicron])}] [$driver getName]]
      continue
    }
    set below {}
    foreach name [subtree_registers $driver] {
      if {[dict exists $port_registers $name] && [lsearch -exact $names $name] < 0} {
        lappend below $name
      }
    }
    set before [port_offsets $below $mean]
    set name clock_repeater_[llength $clock_repeaters]
    set best ""
    set best_worst 1e9
    foreach cell $close_clock_repeater_cells {
      foreach fraction {0.35 0.5 0.65} {
        set x [expr {round($x_driver + $fraction * ($x_leaf - $x_driver))}]
        set y [expr {round($y_driver + $fraction * ($y_leaf - $y_driver))}]
        set inst [insert_repeater $name $cell $x $y $leaf]
        incr tried
        set worst 0.0
        foreach register $names {
          set offset [register_offset $register $mean]
          if {$offset eq ""} {
            set worst 1e9
          } elseif {abs($offset) > abs($worst)} {
            set worst $offset
          }
        }
        set other ""
        dict for {register now} [port_offsets $below $mean] {
          set was [dict get $before $register]
          if {$now ne "" && $was ne "" && abs($now) > $limit && abs($now) > abs($was)} {
            set other [format "%s to %.1f ps" $register $now]
          }
        }
        set hold [sta::worst_slack_cmd min]
        set fits [expr {abs($worst) <= $limit && $other eq "" && $hold >= $hold_floor}]
        puts [format "Port registers at FF: %s at %.2f of the way from %s to %s puts its port registers %.1f ps from\
          the mean, hold %.1f ps%s" $cell $fraction [$driver getName] $leaf_name $worst [expr {$hold * 1e12}] \
          [expr {$fits ? "" : ", not taken[expr {$other eq "" ? "" : " ($other)"}]"}]]
        if {$fits && abs($worst) < abs($best_worst)} {
          set best [list $name $cell $x $y $leaf_name]
          set best_worst $worst
        }
        remove_repeater $inst $leaf
      }
    }
    if {$best eq ""} {
      puts [format "Port registers at FF: no repeater takes the port registers of %s within %.1f ps of the mean" \
        $leaf_name $limit]
      continue
    }
    lassign $best name cell x y
    insert_repeater $name $cell $x $y $leaf
    lappend clock_repeaters $best
    puts [format "Port registers at FF: %s, a %s at (%.2f, %.2f) um above %s, puts its port registers %.1f ps from\
      the mean" $name $cell [expr {$x / double([$block getDbUnitsPerMicron])}] \
      [expr {$y / double([$block getDbUnitsPerMicron])}] $leaf_name $best_worst]
  }
  if {$tried} {
    # The tries left estimates on the nets they split; the extracted wires stand again, and the kept repeaters' nets
    # keep their estimates.
    read_spef $out_dir/5_7_close_input.spef
    foreach repeater $clock_repeaters {
      set inst [$block findInst [lindex $repeater 0]]
      estimate_nets [list [[$inst findITerm A] getNet] [[$inst findITerm Y] getNet]]
    }
  }
}

set beyond 0
set mean [mean_clock_arrival $scan_core_clock]
dict for {driver names} $leaves {
  foreach name $names {
    set offset [register_offset $name $mean]
    if {abs($offset) > 0.05 * $clock_period_ps} {
      puts [format "Port registers at FF: %s still %.1f ps from the mean" $name $offset]
      incr beyond
    }
  }
}
if {$close_pass} {
  puts [format "Port registers at FF: hold %.1f ps after the steps" [expr {[sta::worst_slack_cmd min] * 1e12}]]
}
puts "Port registers at FF: $steps threshold steps of leaves, $driver_steps of drivers above them, $beyond port registers\
  beyond [format %.2f [expr {0.05 * $clock_period_ps}]] ps"
if {$close_pass} {
  # ROOM AT FF
  # The close stage's edit pass times SS alone. For each register it gets the clock offset from the port registers'
  # mean and the worst hold slack of its data and scan inputs at FF, and the FF hold endpoints under its margin.
  set channel [open $out_dir/5_7_close_room.tcl w]
  puts $channel "# Written by flow/scripts/clock_ports_fpc_top.tcl in the close stage: per register, whether it is a port\
    register, its clock offset from the mean and its worst input hold slack at FF (ps)."
  puts $channel "set ff_room \[dict create\]"
  set registers 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
      continue
    }
    set name [$inst getName]
    set offset [register_offset $name $mean]
    if {$offset eq ""} {
      continue
    }
    set hold 1e6
    foreach term {D SI} {
      set pin [sta::find_pin $name/$term]
      if {$pin ne "NULL"} {
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack < $hold} {
          set hold $slack
        }
      }
    }
    puts $channel [list dict set ff_room $name [list [dict exists $port_registers $name] $offset $hold]]
    incr registers
  }
  # A slower threshold adds less delay at FF than at SS. For the drivers of the port registers' clock leaves and the
  # two drivers above each, the delay that each slower step adds at FF is measured here, and the edit pass holds it
  # against the room.
  set step_drivers {}
  dict for {name flag} $port_registers {
    set inst [$block findInst $name]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set driver [leaf_driver $name]
    for {set level 0} {$level < 3 && $driver ne ""} {incr level} {
      if {[string match ICG* [[$driver getMaster] getName]]} {
        break
      }
      if {[lsearch -exact $step_drivers $driver] < 0} {
        lappend step_drivers $driver
      }
      set driver [driver_above $driver]
    }
  }
  puts $channel "set ff_steps \[dict create\]"
  foreach driver $step_drivers {
    set cell [[$driver getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $cell -> stem flavor]} {
      continue
    }
    set below [subtree_registers $driver]
    if {[llength $below] == 0} {
      continue
    }
    set probe ""
    foreach name $below {
      if {[register_offset $name 0.0] ne ""} {
        set probe $name
        break
      }
    }
    if {$probe eq ""} {
      continue
    }
    set before [register_offset $probe 0.0]
    set steps {}
    for {set index [expr {[lsearch $flavors $flavor] - 1}]} {$index >= 0} {incr index -1} {
      replace_cell [$driver getName] $stem[lindex $flavors $index]
      lappend steps [lindex $flavors $index] [expr {[register_offset $probe 0.0] - $before}]
    }
    replace_cell [$driver getName] $cell
    if {[llength $steps]} {
      puts $channel [list dict set ff_steps [$driver getName] $steps]
    }
  }
  set hold_ends {}
  foreach end [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 \
      -slack_max $close_hold_margin_ps] {
    set pin [[$end path] pin]
    lappend hold_ends [get_full_name $pin] [get_property $pin slack_min]
  }
  puts $channel [list set ff_hold_ends $hold_ends]
  # Clock repeaters for the edit pass: name, cell, location (database units) and the leaf that it drives.
  puts $channel [list set ff_clock_repeaters $clock_repeaters]
  close $channel
  puts "Port registers at FF: room of $registers registers and [expr {[llength $hold_ends] / 2}] hold endpoints under\
    $close_hold_margin_ps ps written"
  foreach repeater $clock_repeaters {
    remove_repeater [$block findInst [lindex $repeater 0]] [$block findInst [lindex $repeater 4]]
  }
  write_db $out_dir/5_7_close_ports.odb
} else {
  write_db $out_dir/5_3_repair.odb
}
