# Threshold swaps keep a cell's outline and pins, so they need no routing. Only the hold buffers that follow are new
# cells, and only their nets are routed again. The swaps see both corners in one session. Hold is repaired in a
# session of the fast corner alone, because with both corners loaded the registers behind a clock gate get the slow
# latency up to the gate at FF too, which hid hold misses of 10 ps at the top's header inputs.
set eco_pass [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : "hold"}]
set flow_corners [expr {$eco_pass eq "swap" ? {SS FF} : {FF}}]
source flow/scripts/open.tcl
source flow/scripts/route_changed.tcl
if {!([info exists eco_routed] && $eco_routed)} {
  if {$eco_pass eq "hold"} {
    puts "Routed ECO: none at $level"
    # file copy keeps the source's time, which make would read as older than its input.
    file copy -force $out_dir/5_3_repair.odb $out_dir/5_4_eco.odb
    file mtime $out_dir/5_4_eco.odb [clock seconds]
  }
  exit
}
read_db [expr {$eco_pass eq "swap" ? "$out_dir/5_3_repair.odb" : "$out_dir/5_4_eco_swap.odb"}]
set ::clock_tree_built 1
# A level whose settings set constraints_before_extraction keeps the order that it signed off with.
set extraction_first [expr {!([info exists constraints_before_extraction] && $constraints_before_extraction)}]
if {!$extraction_first} {
  read_constraints
  set_propagated_clock [all_clocks]
}
proc read_extraction {spef} {
  global flow_corners
  if {[llength $flow_corners] == 1} {
    read_spef $spef
    return
  }
  foreach corner $flow_corners {
    read_spef -corner $corner $spef
  }
}
proc corner_scene {corner} {
  global flow_corners
  return [expr {[llength $flow_corners] == 1 ? [sta::cmd_scene] : [sta::find_scene $corner]}]
}
# The extracted values come before the constraints, whose port budgets follow the register nearest the mean clock
# arrival as the wires give it, as in sign-off.
read_extraction $out_dir/5_3_repair.spef
if {$extraction_first} {
  read_constraints
  set_propagated_clock [all_clocks]
}
set_parasitic_estimates
set_dont_use $dont_use_cells
set block [ord::get_db_block]

proc report_eco {label} {
  global flow_corners
  foreach corner $flow_corners {
    set scene [corner_scene $corner]
    puts [format "Routed ECO %s: %s setup %.1f ps (TNS %.1f ps), hold %.1f ps" $label $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
  }
  sta::with_output_to_variable violations {
    report_check_types -max_slew -max_capacitance -violators -format end
  }
  set pins [llength [lsearch -all [split $violations \n] *VIOLATED*]]
  puts "Routed ECO $label: $pins slew and capacitance violations"
}
report_eco before

# CELLS AND NETS BEFORE THE ECO
proc cell_state {inst} {
  set master [$inst getMaster]
  set pins {}
  foreach mterm [$master getMTerms] {
    set box [$mterm getBBox]
    lappend pins [$mterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  return [list [$master getWidth] $pins [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set cells_before [dict create]
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

# INCREMENTAL ROUTE
# The global router follows every cell change from here on; without it a swap stops in its callback.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
# The ECO's global route may take its own capacity margin: the nets that it routes again find the rest routed.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer \
  [expr {[info exists eco_routing_adjustment] ? $eco_routing_adjustment : $routing_adjustment}]
global_route -start_incremental

if {$eco_pass eq "swap"} {
  # THRESHOLD SWAPS FOR SETUP
  # The swaps keep every wire, so the extracted values are read again afterwards for the nets that the swaps touched.
  # Hold buffers stay as they are: a swap once turned one into a plain SLVT buffer, and the hold pass then put a new
  # one on the same path.
  set hold_buffers {}
  foreach pattern $hold_buffer_cells {
    foreach inst [$block getInsts] {
      if {[string match $pattern [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
        lappend hold_buffers $inst
      }
    }
  }
  repair_timing -setup -sequence vt_swap -setup_margin $eco_setup_margin_ps -skip_last_gasp
  foreach inst $hold_buffers {
    $inst setDoNotTouch 0
  }
  read_extraction $out_dir/5_3_repair.spef
  set swaps 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters_before $name] && [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
      incr swaps
    }
  }
  puts "Routed ECO: $swaps cells swapped to another threshold voltage"
  report_eco swapped

  # SLEW BY THRESHOLD
  # The driver of each net over the slew limit takes the fastest threshold of its own cell, which drives harder with the
  # same pins and wires, unless hold at FF then falls below its floor. Resized drivers and repeaters, timed on placement
  # estimates, came back from the router with up to 17 slew misses and once with a setup miss of 63 ps (run route-6).
  proc slew_drivers {} {
    sta::with_output_to_variable report {
      report_check_types -max_slew -max_capacitance -violators
    }
    set drivers {}
    foreach line [split $report \n] {
      if {![string match *VIOLATED* $line]} {
        continue
      }
      set net [get_nets -of_objects [get_pins [lindex $line 0]]]
      foreach pin [get_pins -of_objects $net -filter "direction==output"] {
        lappend drivers [get_full_name [$pin instance]]
      }
    }
    return [lsort -unique $drivers]
  }
  set fastest [lindex $vt_flavours end]
  set fastest_suffix [dict get $vt_suffix $fastest]
  set hold_floor [expr {min([sta::worst_slack_scene [sta::find_scene FF] min], 0.0)}]
  set slew_swaps 0
  foreach name [slew_drivers] {
    set cell [get_name [lindex [get_lib_cells -of_objects [get_cells $name]] 0]]
    if {![regexp {^(.*_ASAP7_75t_)([A-Z]+)$} $cell -> stem suffix] || $suffix eq $fastest_suffix
        || [llength [get_lib_cells */$stem$fastest_suffix]] == 0} {
      continue
    }
    replace_cell $name $stem$fastest_suffix
    if {[sta::worst_slack_scene [sta::find_scene FF] min] < $hold_floor} {
      replace_cell $name $cell
      continue
    }
    incr slew_swaps
  }
  puts "Routed ECO: $slew_swaps drivers swapped to $fastest for slew"
  report_eco "slew swapped"

  # PINS STILL OVER THE SLEW LIMIT
  # The hold pass, which sees the fast corner alone, gives their nets repeaters. Sign-off's extraction read two pins
  # over the limit that the flow's put 1 ps under it (run route-6), so the list takes a margin.
  if {[info exists eco_slew_margin_pct]} {
    set_max_transition [expr {$eco_slew_limit_ps * (1.0 - $eco_slew_margin_pct / 100.0)}] [current_design]
  }
  sta::with_output_to_variable report {
    report_check_types -max_slew -violators
  }
  set slew_pins {}
  foreach line [split $report \n] {
    if {[string match *VIOLATED* $line]} {
      lappend slew_pins [lindex $line 0]
    }
  }
  set channel [open $out_dir/5_4_eco_slew_pins.txt w]
  puts $channel [join [lsort -unique $slew_pins] \n]
  close $channel
  puts "Routed ECO: [llength [lsort -unique $slew_pins]] pins over the slew limit after the swaps"

  # HOLD BUFFERS ON PATHS THAT MISS SETUP
  # A hold buffer on a path that still misses setup at SS takes the next faster threshold of its own cell, which keeps
  # its outline, pins and wires, while hold at FF through it keeps the margin and the worst hold at FF does not fall
  # below its floor. At the top, three HB2xp67 of the regular flavour on res_ready's paths into the skid and result
  # registers left setup at -11.7 ps, with 25 ps of hold at FF (run route-7).
  set faster [dict create R [list L SL] L [list SL]]
  set hold_floor [expr {min([sta::worst_slack_scene [sta::find_scene FF] min], 0.0)}]
  set hold_swaps 0
  # The paths are read out first: a swap deletes the path objects that the search returned.
  set candidates {}
  foreach end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
    foreach pin [[$end path] pins] {
      set inst [$pin instance]
      set name [get_full_name $inst]
      # A port's pin belongs to the top instance, which has no cell.
      if {$name eq "" || [llength [get_cells -quiet $name]] != 1} {
        continue
      }
      set cell [get_name [lindex [get_lib_cells -of_objects [get_cells $name]] 0]]
      foreach pattern $hold_buffer_cells {
        if {[string match $pattern $cell] && [lsearch -exact $candidates $name] < 0} {
          lappend candidates $name
        }
      }
    }
  }
  foreach name $candidates {
    set cell [get_name [lindex [get_lib_cells -of_objects [get_cells $name]] 0]]
    if {![regexp {^(.*_ASAP7_75t_)([A-Z]+)$} $cell -> stem suffix] || ![dict exists $faster $suffix]} {
      continue
    }
    foreach next [dict get $faster $suffix] {
      if {[llength [get_lib_cells -quiet */$stem$next]] == 0} {
        continue
      }
      set before [get_name [lindex [get_lib_cells -of_objects [get_cells $name]] 0]]
      replace_cell $name $stem$next
      # Pin slack is in the Liberty time unit, ps.
      set pin_hold [get_property [lindex [get_pins -of_objects [get_cells $name] -filter "direction==output"] 0] slack_min]
      if {[sta::worst_slack_scene [sta::find_scene FF] min] < $hold_floor
          || ($pin_hold ne "" && $pin_hold < $eco_hold_margin_ps)} {
        replace_cell $name $before
        break
      }
      incr hold_swaps
    }
  }
  puts "Routed ECO: $hold_swaps threshold swaps of hold buffers on paths that miss setup"
  report_eco "hold buffers swapped"

  # SETUP-CRITICAL NETS
  # The hold pass sees the fast corner alone, so every net whose driver has less setup slack at SS than a hold
  # buffer's delay there is listed for it to leave alone. Slack is in the Liberty time unit, ps. Listing only the
  # worst path of each endpoint let a hold buffer onto a header input 7 ps from its setup limit.
  set critical_nets {}
  foreach driver [get_pins -hierarchical * -filter "direction==output"] {
    set slack [get_property $driver slack_max]
    if {$slack ne "" && $slack < $eco_hold_guard_ps} {
      foreach net [get_nets -quiet -of_objects $driver] {
        set db_net [sta::sta_to_db_net $net]
        if {$db_net ne "NULL"} {
          lappend critical_nets [$db_net getName]
        }
      }
    }
  }
  foreach port [get_ports * -filter "direction==input"] {
    set slack [get_property $port slack_max]
    set bterm [$block findBTerm [get_name $port]]
    if {$slack ne "" && $slack < $eco_hold_guard_ps && $bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend critical_nets [[$bterm getNet] getName]
    }
  }
  set critical_nets [lsort -unique $critical_nets]
  set channel [open $out_dir/5_4_eco_setup_nets.txt w]
  puts $channel [join $critical_nets \n]
  close $channel
  puts "Routed ECO: [llength $critical_nets] nets on paths within $eco_hold_guard_ps ps of setup at SS"
  write_db $out_dir/5_4_eco_swap.odb
  exit
}

# SLEW REPEATERS
# The loads still over the slew limit sit on long nets from small drivers, 50 to 116 um, where the wire's resistance
# sets the slew, so a stronger driver did not help (run route-6). Loads over the limit within eco_slew_cluster_um of
# each other get one repeater, together with the net's other loads near them, half way between the driver and their
# centre and off the macros: a repeater that repair_design dropped over a memory was legalized 80 um away, onto a
# critical path (run route-6). Their paths had over 100 ps of setup slack at SS.
# Loads over the limit itself are read on the extracted wires, before the estimates take over.
sta::with_output_to_variable report {
  report_check_types -max_slew -violators
}
set over_limit [dict create]
foreach line [split $report \n] {
  if {[string match *VIOLATED* $line]} {
    dict set over_limit [string map {\\ {}} [lindex $line 0]] 1
  }
}
puts "Routed ECO: [dict size $over_limit] pins over the slew limit"
est::set_parasitics_src placement
if {[info exists eco_slew_repeater_cell]} {
  set channel [open $out_dir/5_4_eco_slew_pins.txt]
  set slew_pins [lsearch -all -inline -not [split [read $channel] \n] {}]
  close $channel
  set repeater_master [[ord::get_db] findMaster $eco_slew_repeater_cell]
  if {$repeater_master eq "NULL"} {
    error "eco_routed: no cell $eco_slew_repeater_cell"
  }
  set dbu [$block getDbUnitsPerMicron]
  set radius [expr {round($eco_slew_cluster_um * $dbu)}]
  set macro_margin [expr {round($eco_slew_macro_margin_um * $dbu)}]
  set macro_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macro_boxes [list [expr {[$box xMin] - $macro_margin}] [expr {[$box yMin] - $macro_margin}] \
        [expr {[$box xMax] + $macro_margin}] [expr {[$box yMax] + $macro_margin}]]
    }
  }
  set core [$block getCoreArea]
  # A cell's pin counts at the cell's centre, a partition's or memory's pin at the pin itself.
  proc iterm_xy {iterm} {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        return [list $x $y]
      }
    }
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
  }
  # The point nearest half way from the driver to the loads, inside the core and off the macros, on the straight line
  # or on either of the two right-angled paths between them.
  proc path_point {from to route t} {
    lassign $from x0 y0
    lassign $to x1 y1
    if {$route eq "line"} {
      return [list [expr {round($x0 + $t * ($x1 - $x0))}] [expr {round($y0 + $t * ($y1 - $y0))}]]
    }
    # A right-angled path: along x first ("xy") or along y first ("yx").
    if {$route eq "yx"} {
      lassign [path_point [list $y0 $x0] [list $y1 $x1] xy $t] y x
      return [list $x $y]
    }
    set first [expr {abs($x1 - $x0)}]
    set along [expr {$t * ($first + abs($y1 - $y0))}]
    if {$along <= $first && $first > 0} {
      return [list [expr {round($x0 + ($x1 > $x0 ? $along : -$along))}] $y0]
    }
    set rest [expr {$along - $first}]
    return [list $x1 [expr {round($y0 + ($y1 > $y0 ? $rest : -$rest))}]]
  }
  # Points nearest the middle come first. For a load over the limit itself whose middle lies over the memories, the
  # search goes on towards the driver, to within 2% of it: the repeater then drives the wire across the memory.
  proc repeater_point {from to {driver_side 0}} {
    upvar macro_boxes macro_boxes core core macro_margin margin
    for {set step 0} {$step <= ($driver_side ? 24 : 17)} {incr step} {
      set points [list [expr {0.5 + 0.02 * $step}] line [expr {0.5 - 0.02 * $step}] line \
        [expr {0.5 + 0.02 * $step}] xy [expr {0.5 - 0.02 * $step}] xy \
        [expr {0.5 + 0.02 * $step}] yx [expr {0.5 - 0.02 * $step}] yx]
      if {$step > 17} {
        set points [list [expr {0.5 - 0.02 * $step}] line [expr {0.5 - 0.02 * $step}] xy [expr {0.5 - 0.02 * $step}] yx]
      }
      foreach {t route} $points {
        lassign [path_point $from $to $route $t] x y
        if {$x < [$core xMin] + $margin || $x > [$core xMax] - $margin || $y < [$core yMin] + $margin \
            || $y > [$core yMax] - $margin} {
          continue
        }
        # Beside the driver the channel between two memories counts in full, since the driver already stands there.
        set inset [expr {$step > 17 ? $margin : 0}]
        set free 1
        foreach box $macro_boxes {
          lassign $box x0 y0 x1 y1
          if {$x > $x0 + $inset && $x < $x1 - $inset && $y > $y0 + $inset && $y < $y1 - $inset} {
            set free 0
          }
        }
        if {$free} {
          return [list $x $y]
        }
      }
    }
    return {}
  }
  set by_net [dict create]
  foreach name $slew_pins {
    # A port over the limit has its own buffer at the pin and gets no repeater.
    if {[llength [get_pins -quiet $name]] == 0 && [$block findBTerm $name] ne "NULL"} {
      puts "Routed ECO: port $name gets no repeater"
      continue
    }
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    if {$iterm eq "" || $iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco_routed: slew pin $name has no net"
    }
    if {[$iterm getIoType] eq "OUTPUT"} {
      puts "Routed ECO: $name drives its net and gets no repeater"
      continue
    }
    dict lappend by_net [[$iterm getNet] getName] $iterm
  }
  set repeaters 0
  set repeater_index 0
  dict for {net_name loads} $by_net {
    set net [$block findNet $net_name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "eco_routed: slew net $net_name has no driving cell"
    }
    set source [iterm_xy $driver]
    set taken $loads
    set pending $loads
    while {[llength $pending] > 0} {
      set seed [lindex [lsort -command [list apply {{source a b} {
        expr {[distance [iterm_xy $b] $source] - [distance [iterm_xy $a] $source]}
      }} $source] $pending] 0]
      set cluster {}
      set rest {}
      foreach iterm $pending {
        if {[distance [iterm_xy $iterm] [iterm_xy $seed]] <= $radius} {
          lappend cluster $iterm
        } else {
          lappend rest $iterm
        }
      }
      set pending $rest
      set sx 0
      set sy 0
      foreach iterm $cluster {
        lassign [iterm_xy $iterm] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
      set centre [list [expr {$sx / [llength $cluster]}] [expr {$sy / [llength $cluster]}]]
      foreach iterm [$net getITerms] {
        if {$iterm eq $driver || [lsearch -exact $taken $iterm] >= 0} {
          continue
        }
        set xy [iterm_xy $iterm]
        if {[distance $xy $centre] <= $radius && 2 * [distance $xy $source] > [distance $centre $source]} {
          lappend cluster $iterm
          lappend taken $iterm
        }
      }
      if {[distance $centre $source] < $eco_slew_min_reach_um * $dbu} {
        puts [format "Routed ECO: %d loads on %s stand %.1f um from the driver and get no repeater" [llength $cluster] \
          $net_name [expr {[distance $centre $source] / double($dbu)}]]
        continue
      }
      set driver_side 0
      foreach iterm $cluster {
        if {[dict exists $over_limit [string map {\\ {}} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]} {
          set driver_side 1
        }
      }
      set point [repeater_point $source $centre $driver_side]
      if {$point eq ""} {
        puts "Routed ECO: [llength $cluster] loads on $net_name have no place off the macros for a repeater and get none"
        continue
      }
      # A revision routed after the base's own ECO finds that ECO's names taken.
      while {[$block findInst slew_repeater_$repeater_index] ne "NULL" || [$block findNet slew_net_$repeater_index] ne "NULL"} {
        incr repeater_index
      }
      set name slew_repeater_$repeater_index
      set repeater [odb::dbInst_create $block $repeater_master $name]
      set repeated [odb::dbNet_create $block slew_net_$repeater_index]
      incr repeater_index
      foreach iterm $cluster {
        $iterm disconnect
        $iterm connect $repeated
      }
      [$repeater findITerm A] connect $net
      [$repeater findITerm Y] connect $repeated
      $repeater setLocation [expr {[lindex $point 0] - [$repeater_master getWidth] / 2}] [lindex $point 1]
      $repeater setPlacementStatus PLACED
      puts [format "Routed ECO: %s on %s drives %d loads from (%.1f, %.1f) um, %.1f um from the driver" $name $net_name \
        [llength $cluster] [expr {[lindex $point 0] / double($dbu)}] [expr {[lindex $point 1] / double($dbu)}] \
        [expr {[distance $point $source] / double($dbu)}]]
      incr repeaters
    }
  }
  puts "Routed ECO: $repeaters repeaters on [dict size $by_net] nets over the slew limit"
  report_eco "slew repeaters"
}

# SLEW NETS ROUTED AGAIN
# The nets of the loads still over the slew limit lose their wires and are routed again.
set forced_nets [dict create]
if {[info exists eco_slew_reroute] && $eco_slew_reroute} {
  set channel [open $out_dir/5_4_eco_slew_pins.txt]
  foreach name [lsearch -all -inline -not [split [read $channel] \n] {}] {
    set bterm [$block findBTerm $name]
    if {[llength [get_pins -quiet $name]] == 0 && $bterm ne "NULL"} {
      dict set forced_nets [[$bterm getNet] getName] 1
      continue
    }
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    if {$iterm eq "" || $iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco_routed: slew pin $name has no net"
    }
    dict set forced_nets [[$iterm getNet] getName] 1
  }
  close $channel
  puts "Routed ECO: [dict size $forced_nets] nets over the slew limit to route again"
}

# HOLD
# Hold buffers are timed on placement estimates until they are routed.
foreach pattern $hold_buffer_cells {
  unset_dont_use [get_lib_cells */$pattern]
}
if {![info exists eco_hold_untouched_nets] && [info exists hold_untouched_nets]} {
  set eco_hold_untouched_nets $hold_untouched_nets
}
if {[info exists eco_hold_untouched_nets]} {
  set_dont_touch [get_nets $eco_hold_untouched_nets]
}
set channel [open $out_dir/5_4_eco_setup_nets.txt]
set critical_nets [lsearch -all -inline -not [split [read $channel] \n] {}]
close $channel
foreach name $critical_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_routed: setup-critical net $name missing"
  }
  $net setDoNotTouch 1
}
repair_timing -hold -hold_margin $eco_hold_margin_ps

# PARTITION OUTPUTS
# Flat timing read hold from the front's outputs into the top's skid registers 7 ps worse than the top's own timing on
# the front's view (run route-14). Endpoints of paths that start in a partition get a hold buffer at the register
# while their hold slack is under eco_partition_hold_margin_ps, unless their net is setup-critical.
if {[info exists eco_partition_hold_margin_ps]} {
  set partition_clock_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $partition_names} {
      lappend partition_clock_pins [get_pins [$inst getName]/clk_core]
    }
  }
  set partition_ends {}
  foreach end [find_timing_paths -path_delay min -from $partition_clock_pins -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max $eco_partition_hold_margin_ps] {
    lappend partition_ends [get_full_name [$end pin]]
  }
  set partition_buffers 0
  foreach name [lsort -unique $partition_ends] {
    set pin [get_pins $name]
    set db_net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {$db_net eq "NULL" || [$db_net isDoNotTouch]} {
      puts "Routed ECO: $name left as it is, its net is setup-critical"
      continue
    }
    insert_buffer -buffer_cell $eco_partition_hold_cell -load_pins $pin -buffer_name partition_hold_$partition_buffers \
      -net_name partition_hold_net_$partition_buffers
    incr partition_buffers
  }
  puts "Routed ECO: $partition_buffers hold buffers behind partition outputs"
}
foreach name $critical_nets {
  [$block findNet $name] setDoNotTouch 0
}
if {[info exists eco_hold_untouched_nets]} {
  unset_dont_touch [get_nets $eco_hold_untouched_nets]
}
foreach pattern $hold_buffer_cells {
  set_dont_use [get_lib_cells */$pattern]
}
report_eco repaired

# LEGALIZATION
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name] \
      && [dict get $cells_before $name] eq [cell_state $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# A new cell that stands over a macro can be further from a free site than the usual reach.
if {[catch {detailed_placement -max_displacement $repair_displacement_um}]} {
  detailed_placement -max_displacement $eco_far_displacement_um
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# WIRES OF CHANGED NETS
set changed_cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_state $inst]} {
    dict set changed_cells $name 1
  }
}
set changed_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set changed [expr {![dict exists $nets_before [$net getName]] || [dict get $nets_before [$net getName]] ne [net_pins $net]
    || [dict exists $forced_nets [$net getName]]}]
  foreach iterm [$net getITerms] {
    if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
      set changed 1
    }
  }
  if {$changed} {
    incr changed_nets
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "Routed ECO: [dict size $changed_cells] cells new, resized or moved, $changed_nets nets to route again"
global_route -end_incremental -allow_congestion -congestion_report_file $out_dir/reports/5_4_eco_congestion.rpt

# DETAILED ROUTE
set start [clock seconds]
route_changed $out_dir/reports/5_4_eco_drc.rpt $out_dir/logs/5_4_eco.log 3
puts "Routed ECO: detailed route [expr {[clock seconds] - $start}] s"
write_db $out_dir/5_4_eco.odb

# EXTRACTED RESULT
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/5_4_eco.spef
read_extraction $out_dir/5_4_eco.spef
report_eco after
