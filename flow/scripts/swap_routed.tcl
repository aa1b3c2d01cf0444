# Threshold swaps keep a cell's outline, pins and wires, so this stage needs no routing. Hold is judged in sessions of
# one corner each, since with both corners loaded the registers behind a clock gate get the slow latency up to the
# gate at FF too: a swap of op_valid[3]'s flip-flop, judged so, left its scan path -17.6 ps at FF and -27.3 ps at SS.
set swap_pass [expr {[info exists ::env(SWAP_PASS)] ? $::env(SWAP_PASS) : "report"}]
set flow_corners [dict get {list {SS} hold {FF} setup {SS FF} verify {} slower {FF} slower_check {SS} report {SS}} $swap_pass]
if {$swap_pass eq "verify"} {
  set flow_corners [list $::env(SWAP_CORNER)]
}
source flow/scripts/open.tcl
read_db $out_dir/$::env(SWAP_SOURCE).odb
set ::clock_tree_built 1
set spef [expr {[info exists eco_routed] && $eco_routed ? "$out_dir/5_4_eco.spef" : "$out_dir/5_3_repair.spef"}]
set extraction_first [expr {!([info exists constraints_before_extraction] && $constraints_before_extraction)}]
if {!$extraction_first} {
  read_constraints
  set_propagated_clock [all_clocks]
}
foreach corner $flow_corners {
  if {[llength $flow_corners] == 1} {
    read_spef $spef
  } else {
    read_spef -corner $corner $spef
  }
}
if {$extraction_first} {
  read_constraints
  set_propagated_clock [all_clocks]
}
set_parasitic_estimates
set_dont_use $dont_use_cells
set block [ord::get_db_block]
if {![info exists hold_buffer_cells]} {
  set hold_buffer_cells {HB*}
}

proc scene_of {corner} {
  global flow_corners
  return [expr {[llength $flow_corners] == 1 ? [sta::cmd_scene] : [sta::find_scene $corner]}]
}
proc report_swap {label} {
  global flow_corners
  foreach corner $flow_corners {
    set scene [scene_of $corner]
    puts [format "Swaps %s: %s setup %.1f ps (TNS %.1f ps), hold %.1f ps" $label $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
  }
}
proc cell_of {name} {
  return [get_name [lindex [get_lib_cells -of_objects [get_cells $name]] 0]]
}
# Each swap as its cell, the master before and the master after.
set swaps_file $out_dir/5_5_swap_cells.txt
proc write_swaps {swapped} {
  global swaps_file
  set channel [open $swaps_file w]
  foreach swap $swapped {
    puts $channel [join $swap " "]
  }
  close $channel
}
proc read_swaps {} {
  global swaps_file
  set channel [open $swaps_file]
  set swapped [lmap line [split [read $channel] \n] {expr {[llength $line] == 3 ? $line : [continue]}}]
  close $channel
  return $swapped
}
# A swap keeps every wire: a net left without one stops the stage.
proc check_wires {} {
  set unrouted {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  if {[llength $unrouted] > 0} {
    error "swap_routed: [llength $unrouted] nets without wires, among them [lrange $unrouted 0 4]"
  }
}
# Pin slack is in the Liberty time unit, ps.
proc output_hold {name} {
  set worst ""
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction==output"] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

# PARTITION INPUT MARGIN
# The partitions' timing views carry no derate on their check arcs, so paths into a partition read 30 to 70 ps
# better at the top than in flat timing. The flow holds them to a larger setup uncertainty at the partitions' clock pins.
if {[info exists swap_partition_uncertainty_ps]} {
  set partition_clock_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $partition_names} {
      lappend partition_clock_pins [get_pins [$inst getName]/clk_core]
    }
  }
  if {[llength $partition_clock_pins] == 0} {
    error "swap_routed: no partition clock pin at $level"
  }
  set_clock_uncertainty -setup $swap_partition_uncertainty_ps $partition_clock_pins
}
report_swap before

# NONE AT THIS LEVEL
if {![info exists swap_hold_inputs] && ![info exists swap_partition_uncertainty_ps]} {
  error "swap_routed: $level sets neither swap_hold_inputs nor swap_partition_uncertainty_ps"
}

# HOLD BUFFERS ON INPUT PATHS
# The list pass names the hold buffers on paths from these inputs whose setup slack at SS is under the margin, worst
# path first. The hold pass gives each the next faster threshold of its own cell while hold at FF through it keeps
# swap_hold_margin_ps and the worst hold at FF does not fall below its floor.
set candidates_file $out_dir/5_5_swap_candidates.txt
if {$swap_pass eq "list" && [info exists swap_hold_inputs]} {
  set candidates {}
  set paths 0
  foreach end [find_timing_paths -from [get_ports $swap_hold_inputs] -path_delay max -group_path_count 5000 \
      -endpoint_path_count 1 -slack_max $swap_input_margin_ps] {
    incr paths
    foreach pin [[$end path] pins] {
      set name [get_full_name [$pin instance]]
      if {$name eq "" || [llength [get_cells -quiet $name]] != 1} {
        continue
      }
      foreach pattern $hold_buffer_cells {
        if {[string match $pattern [cell_of $name]] && [lsearch -exact $candidates $name] < 0} {
          lappend candidates $name
        }
      }
    }
  }
  set channel [open $candidates_file w]
  puts $channel [join $candidates \n]
  close $channel
  puts "Swaps: $paths paths from the inputs under $swap_input_margin_ps ps at SS, [llength $candidates] hold buffers on them"
  exit
}
if {$swap_pass eq "hold" && [info exists swap_hold_inputs]} {
  set channel [open $candidates_file]
  set candidates [lsearch -all -inline -not [split [read $channel] \n] {}]
  close $channel
  foreach pattern $hold_buffer_cells {
    unset_dont_use [get_lib_cells */$pattern]
  }
  set faster [dict create R [list L SL] L [list SL]]
  set hold_floor [expr {min([sta::worst_slack_scene [sta::cmd_scene] min], 0.0)}]
  set swaps 0
  set held 0
  set swapped {}
  foreach name $candidates {
    set cell [cell_of $name]
    if {![regexp {^(.*_ASAP7_75t_)([A-Z]+)$} $cell -> stem suffix] || ![dict exists $faster $suffix]} {
      continue
    }
    set next [lindex [dict get $faster $suffix] 0]
    replace_cell $name $stem$next
    set pin_hold [output_hold $name]
    if {[sta::worst_slack_scene [sta::cmd_scene] min] < $hold_floor || ($pin_hold ne "" && $pin_hold < $swap_hold_margin_ps)} {
      replace_cell $name $cell
      incr held
      continue
    }
    lappend swapped [list $name $cell $stem$next]
    incr swaps
  }
  write_swaps $swapped
  puts "Swaps: $swaps hold buffers to a faster threshold, $held kept by hold at FF"
  report_swap "hold buffers swapped"
  check_wires
  write_db $out_dir/5_5_swap.odb
  exit
}

# PATHS INTO PARTITIONS
# Threshold swaps for setup against the margin above. The repair leaves the hold buffers as they are, as in the routed
# ECO, since it once turned one into a plain buffer; they are swapped afterwards on their own.
if {$swap_pass eq "setup" && [info exists swap_partition_uncertainty_ps]} {
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
  global_route -start_incremental
  set masters_before [dict create]
  foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
    foreach pattern $hold_buffer_cells {
      if {[string match $pattern [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
      }
    }
  }
  repair_timing -setup -sequence vt_swap -setup_margin $eco_setup_margin_ps -skip_last_gasp
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
  report_swap "cells swapped"

  # A hold buffer on a path that still misses the margin takes the next faster threshold of its own cell while hold
  # at FF through it keeps swap_hold_margin_ps. The top's routed ECO put an HB2xp67 on hdr_timestamp[31] ahead of
  # its port buffer for the hold of the top's own now[31], so it stood on the front's path too (-1.9 ps in flat timing).
  set faster [dict create R [list L SL] L [list SL]]
  set fast_scene [sta::find_scene FF]
  set hold_floor [expr {min([sta::worst_slack_scene $fast_scene min], 0.0)}]
  set candidates {}
  foreach end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
    foreach pin [[$end path] pins] {
      set name [get_full_name [$pin instance]]
      if {$name eq "" || [llength [get_cells -quiet $name]] != 1} {
        continue
      }
      foreach pattern $hold_buffer_cells {
        if {[string match $pattern [cell_of $name]] && [lsearch -exact $candidates $name] < 0} {
          lappend candidates $name
        }
      }
    }
  }
  foreach name $candidates {
    set cell [cell_of $name]
    if {![regexp {^(.*_ASAP7_75t_)([A-Z]+)$} $cell -> stem suffix] || ![dict exists $faster $suffix]} {
      continue
    }
    foreach next [dict get $faster $suffix] {
      set before [cell_of $name]
      replace_cell $name $stem$next
      set pin_hold [output_hold $name]
      if {[sta::worst_slack_scene $fast_scene min] < $hold_floor || ($pin_hold ne "" && $pin_hold < $swap_hold_margin_ps)} {
        replace_cell $name $before
        break
      }
    }
  }
  set swapped {}
  foreach inst [$block getInsts] {
    set before [dict get $masters_before [$inst getName]]
    if {$before ne [[$inst getMaster] getName]} {
      lappend swapped [list [$inst getName] $before [[$inst getMaster] getName]]
    }
  }
  write_swaps $swapped
  puts "Swaps: [llength $swapped] cells to a faster threshold"
  report_swap swapped
  # The repair's undone moves leave nets without their wires, so only its list of swaps is kept. The verify passes
  # make the swaps again on the routed database.
  exit
}

# HOLD AT EACH CORNER
# Every swap is undone, and each is made again only while the worst hold of the corner stays above its floor and the
# cell's outputs keep swap_hold_margin_ps of hold, or what they had without it.
if {$swap_pass eq "verify"} {
  set swapped [read_swaps]
  foreach swap $swapped {
    lassign $swap name before after
    if {[cell_of $name] ne $before} {
      replace_cell $name $before
    }
  }
  set hold_floor [expr {min([sta::worst_slack_scene [sta::cmd_scene] min], 0.0)}]
  set kept {}
  foreach swap $swapped {
    lassign $swap name before after
    set unswapped [output_hold $name]
    replace_cell $name $after
    set swapped_hold [output_hold $name]
    if {[sta::worst_slack_scene [sta::cmd_scene] min] < $hold_floor
        || ($swapped_hold ne "" && $swapped_hold < min($swap_hold_margin_ps, $unswapped eq "" ? $swap_hold_margin_ps : $unswapped))} {
      replace_cell $name $before
      puts [format "Swaps: %s kept as %s, hold at %s %.1f ps swapped" $name $before $::env(SWAP_CORNER) $swapped_hold]
      continue
    }
    lappend kept $swap
  }
  write_swaps $kept
  puts "Swaps: [llength $kept] of [llength $swapped] swaps kept by hold at $::env(SWAP_CORNER)"
  report_swap "verified"
  check_wires
  write_db $out_dir/5_5_swap.odb
  exit
}

# HOLD MISSES AT FF
# Where the routed ECO found no hold buffer within its setup guard (RSZ-0064), a path can still miss hold at FF. Its
# cells, from the register back, take the next slower threshold one at a time until the path keeps swap_hold_margin_ps.
# A session at SS then keeps each of these swaps only while the cell's outputs keep positive setup slack there.
set slower_file $out_dir/5_5_swap_slower.txt
if {$swap_pass eq "slower"} {
  set slower [dict create SL L L R]
  set swapped {}
  # A swap changes the timing graph under every path found before it, so each endpoint's path is found again when
  # its turn comes. Reading the second of two stale paths stopped OpenSTA on an assertion (run route-22).
  set end_names {}
  foreach end [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -slack_max 0] {
    lappend end_names [get_full_name [[$end path] pin]]
  }
  foreach end_name $end_names {
    set end [lindex [find_timing_paths -path_delay min -to [get_pins $end_name] -group_path_count 1 \
      -endpoint_path_count 1] 0]
    if {$end eq ""} {
      error "swaps: no hold path to $end_name"
    }
    set names {}
    foreach pin [[$end path] pins] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      set name [get_full_name [$pin instance]]
      if {$inst ne "NULL" && ![[$inst getMaster] isBlock] && ![[$inst getMaster] isSequential]
          && [lsearch -exact $names $name] < 0} {
        lappend names $name
      }
    }
    set endpoint [get_pins [get_full_name [[$end path] pin]]]
    # The path's pins run from its end back to its start.
    foreach name $names {
      if {[get_property $endpoint slack_min] >= $swap_hold_margin_ps} {
        break
      }
      set cell [cell_of $name]
      if {![regexp {^(.*_ASAP7_75t_)([A-Z]+)$} $cell -> stem suffix] || ![dict exists $slower $suffix]} {
        continue
      }
      replace_cell $name $stem[dict get $slower $suffix]
      lappend swapped [list $name $cell [cell_of $name]]
      puts [format "Swaps: %s from %s to %s, hold at %s %.1f ps" $name $cell [cell_of $name] \
        [get_full_name $endpoint] [get_property $endpoint slack_min]]
    }
  }
  set channel [open $slower_file w]
  puts $channel [join [lmap swap $swapped {join $swap " "}] \n]
  close $channel
  puts "Swaps: [llength $swapped] cells to a slower threshold for hold at FF"
  report_swap "slower"
  check_wires
  write_db $out_dir/5_5_swap.odb
  exit
}
if {$swap_pass eq "slower_check"} {
  set channel [open $slower_file]
  set swapped [lmap line [split [read $channel] \n] {expr {[llength $line] == 3 ? $line : [continue]}}]
  close $channel
  set kept 0
  foreach swap [lreverse $swapped] {
    lassign $swap name before after
    set worst ""
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction==output"] {
      set slack [get_property $pin slack_max]
      if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
        set worst $slack
      }
    }
    if {$worst ne "" && $worst <= 0} {
      replace_cell $name $before
      puts [format "Swaps: %s back to %s, setup at SS %.1f ps" $name $before $worst]
      continue
    }
    incr kept
  }
  puts "Swaps: $kept of [llength $swapped] slower swaps kept by setup at SS"
  report_swap "slower checked"
  check_wires
  write_db $out_dir/5_5_swap.odb
  exit
}

# RESULT
# The paths still under the margins, for the stage's log; the final reports give the database's slack.
if {$swap_pass eq "report"} {
  if {[info exists swap_hold_inputs]} {
    set under 0
    foreach end [find_timing_paths -from [get_ports $swap_hold_inputs] -path_delay max -group_path_count 5000 \
        -endpoint_path_count 1 -slack_max $swap_input_margin_ps] {
      incr under
    }
    puts "Swaps: $under paths from the inputs still under $swap_input_margin_ps ps at SS"
    report_checks -from [get_ports $swap_hold_inputs] -path_delay max -format full
  }
  if {[info exists swap_partition_uncertainty_ps]} {
    set partition_inputs [get_pins -of_objects [get_cells [lmap pin $partition_clock_pins {file dirname [get_full_name $pin]}]] \
      -filter "direction==input"]
    report_checks -to $partition_inputs -path_delay max -format full
    report_checks -path_delay max -group_path_count 10 -format end
  }
  exit
}
error "swap_routed: pass $swap_pass has nothing to do at $level"
