# LEAF BALANCING
# The tree builder does not balance the clock gates' branches against each other: the result buffers' word gates
# alone spread from 745 to 815 ps at SS, and the words shifting between them then needed over 1,000 hold buffers.
# Each leaf net of clk_core whose flip-flops' median arrival is early gets a chain of buffers in front of its driver,
# up to a target near the latest leaves.
set block [ord::get_db_block]
estimate_parasitics -placement

proc leaf_nets {clock_name} {
  # Leaf nets of one clock and their flip-flop clock pins, as a dict of net name to pin names.
  set leaves [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
      continue
    }
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins [$inst getName]/CLK]
    if {[lsearch -exact [lmap clock [get_property $pin clocks] {get_name $clock}] $clock_name] < 0} {
      continue
    }
    dict lappend leaves [[$iterm getNet] getName] [$inst getName]/CLK
  }
  return $leaves
}

proc median_arrival {pin_names} {
  set arrivals {}
  foreach name $pin_names {
    set arrival [get_property [get_pins $name] arrival_max_rise]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    return ""
  }
  return [lindex [lsort -real $arrivals] [expr {[llength $arrivals] / 2}]]
}

proc leaf_driver_input {net_name} {
  # The clock input of the cell that drives a leaf net: a buffer's A or a clock gate's CLK.
  set net [[ord::get_db_block] findNet $net_name]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
      return [$inst getName]/$input
    }
  }
  return ""
}

set balance_buffer [lindex [get_lib_cells */$clock_balance_buffer] 0]
set leaves [leaf_nets $scan_core_clock]
set medians {}
dict for {net pins} $leaves {
  set median [median_arrival $pins]
  if {$median ne ""} {
    lappend medians $median
  }
}
set sorted [lsort -real $medians]
set balance_target [lindex $sorted [expr {int([llength $sorted] * $clock_balance_percentile / 100.0)}]]
puts [format "Leaf balancing: %d leaf nets, medians %.1f to %.1f ps, target %.1f ps" \
  [llength $sorted] [lindex $sorted 0] [lindex $sorted end] $balance_target]
set balance_count 0
for {set pass 0} {$pass < 3} {incr pass} {
  set inserted 0
  dict for {net pins} $leaves {
    set median [median_arrival $pins]
    # The flip-flops' net now, which an earlier pass may have put behind a balancing buffer.
    set first [lindex $pins 0]
    set current [[[$block findInst [file dirname $first]] findITerm CLK] getNet]
    set input [leaf_driver_input [$current getName]]
    if {$median eq "" || $input eq ""} {
      continue
    }
    # A net that also drives clock buffers, gates or macros would delay their whole subtree with the leaf: there the
    # chain stands in front of the leaf's flip-flops alone. Run route-7 delayed nine result-stage leaves by 72 ps so,
    # and the result registers stood 52 ps from the mean of the port registers.
    set loads [expr {[llength [$current getITerms]] - 1}]
    set mixed [expr {$loads != [llength $pins]}]
    set needed [expr {int(($balance_target - $median) / $clock_balance_step_ps + 0.5)}]
    set box [[$block findInst [file dirname $input]] getBBox]
    set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    for {set index 0} {$index < $needed} {incr index} {
      if {$mixed && $index == 0} {
        set box [[$block findInst [file dirname $first]] getBBox]
        # One get_pins a name: the database's names carry escaped brackets that a list would escape again.
        insert_buffer -buffer_cell $balance_buffer -load_pins [lmap name $pins {get_pins $name}] \
          -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
          -buffer_name clock_balance_$balance_count -net_name clock_balance_net_$balance_count
        # The buffer's name gets a number appended, so its input is found from the flip-flops' new net.
        set input [leaf_driver_input [[[[$block findInst [file dirname $first]] findITerm CLK] getNet] getName]]
      } else {
        insert_buffer -buffer_cell $balance_buffer -load_pins [get_pins $input] -location $location \
          -buffer_name clock_balance_$balance_count -net_name clock_balance_net_$balance_count
      }
      incr balance_count
      incr inserted
    }
  }
  estimate_parasitics -placement
  puts "Leaf balancing: pass $pass, $inserted buffers"
  if {$inserted == 0} {
    break
  }
}
set medians {}
dict for {net pins} $leaves {
  set median [median_arrival $pins]
  if {$median ne ""} {
    lappend medians $median
  }
}
set sorted [lsort -real $medians]
puts [format "Leaf balancing: %d buffers, medians now %.1f to %.1f ps" $balance_count [lindex $sorted 0] [lindex $sorted end]]

source flow/scripts/partition_views.tcl

proc pin_arrival {pin_name} {
  set arrival [get_property [get_pins $pin_name] arrival_max_rise]
  if {$arrival eq ""} {
    error "partition clocks: no clock arrival at $pin_name"
  }
  return $arrival
}

# PARTITION TAPS AND TRUNK
# Each partition's clock pin goes back on the root net, where the tree builder's register and gate trees part, through
# a tap buffer there. The top's own trees then get a chain of buffers ahead of them, on the path that all their
# registers share, until their median arrival is the latest that a partition's tree middle needs behind its tap.
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set root_net [[$block findBTerm $scan_core_clock] getNet]
while {[llength [net_loads $root_net]] == 1} {
  set inst [[lindex [net_loads $root_net] 0] getInst]
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} {
    break
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set root_net [$iterm getNet]
    }
  }
}
set root_driver [net_driver $root_net]
if {$root_driver ne ""} {
  set root_box [$root_driver getBBox]
} else {
  set root_box [[$block findBTerm $scan_core_clock] getBBox]
}
set root_location [list [ord::dbu_to_microns [$root_box xMin]] [ord::dbu_to_microns [$root_box yMin]]]
puts "Partition clocks: root net [$root_net getName], [llength [net_loads $root_net]] loads"
foreach entry $::partition_clock_pins {
  [[$block findInst [lindex $entry 0]] findITerm $scan_core_clock] connect $root_net
}
estimate_parasitics -placement
foreach entry $::partition_clock_pins {
  set name [lindex $entry 0]
  insert_buffer -buffer_cell [lindex [get_lib_cells */$clock_root_buffer] 0] -load_pins [get_pins $name/$scan_core_clock] \
    -location $root_location -buffer_name ${name}_clock_tap -net_name ${name}_clock_tap_net
  # Repeaters on the way to a far partition, which a single tap drove at up to 170 ps of wire delay.
  set box [[[$block findInst $name] findITerm $scan_core_clock] getBBox]
  set pin_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set pin_y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  lassign $root_location root_x root_y
  set distance [expr {abs($pin_x - $root_x) + abs($pin_y - $root_y)}]
  set segments [expr {int(ceil($distance / $clock_repeater_um))}]
  for {set index 1} {$index < $segments} {incr index} {
    set fraction [expr {double($index) / $segments}]
    insert_buffer -buffer_cell [lindex [get_lib_cells */$clock_root_buffer] 0] -load_pins [get_pins $name/$scan_core_clock] \
      -location [list [expr {$root_x + $fraction * ($pin_x - $root_x)}] [expr {$root_y + $fraction * ($pin_y - $root_y)}]] \
      -buffer_name ${name}_clock_repeater_$index -net_name ${name}_clock_repeater_net_$index
  }
  # A strong driver at the pin itself. The partition's clock pin loads about 30 fF, and a delay buffer driving it
  # directly gave a 100 ps edge and 45 ps more delay on the routed wires than the placement estimate (run route-15).
  insert_buffer -buffer_cell [lindex [get_lib_cells */$clock_root_buffer] 0] -load_pins [get_pins $name/$scan_core_clock] \
    -location [list $pin_x $pin_y] -buffer_name ${name}_clock_driver -net_name ${name}_clock_driver_net
}
estimate_parasitics -placement

proc top_median {} {
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
      continue
    }
    set pin [sta::find_pin [$inst getName]/CLK]
    if {$pin eq "" || [lsearch -exact [lmap clock [get_property $pin clocks] {get_name $clock}] $::scan_core_clock] < 0} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    error "partition clocks: no top flip-flop has a clock arrival"
  }
  return [lindex [lsort -real $arrivals] [expr {[llength $arrivals] / 2}]]
}

proc partition_need {} {
  # The latest of the partitions' tap arrivals plus their tree middles.
  global partition_names
  set need 0.0
  foreach entry $::partition_clock_pins {
    set name [lindex $entry 0]
    set master [[[ord::get_db_block] findInst $name] getMaster]
    lassign [view_clock_paths [$master getName]] shortest longest
    set need [expr {max($need, [pin_arrival $name/$::scan_core_clock] + $::partition_clock_derate * ($shortest + $longest) / 2)}]
  }
  return $need
}

set trunk_buffer [lindex [get_lib_cells */$clock_balance_buffer] 0]
set trunk_count 0
puts [format "Partition clocks: top median %.1f ps, partitions need %.1f ps" [top_median] [partition_need]]
while {[top_median] < [partition_need] - $clock_balance_step_ps / 2 && $trunk_count < $clock_trunk_max_buffers} {
  set tree_pins {}
  foreach iterm [net_loads $root_net] {
    set name [[$iterm getInst] getName]
    if {![string match *_clock_tap* $name]} {
      lappend tree_pins $name/[[$iterm getMTerm] getName]
    }
  }
  insert_buffer -buffer_cell $trunk_buffer -load_pins [get_pins $tree_pins] -location $root_location \
    -buffer_name clock_trunk_$trunk_count -net_name clock_trunk_net_$trunk_count
  incr trunk_count
  estimate_parasitics -placement
}
puts [format "Partition clocks: %d trunk buffers, top median %.1f ps" $trunk_count [top_median]]

# PARTITION CLOCK ALIGNMENT
# A chain of buffers behind each partition's tap moves the middle of its tree, halfway between the view's shortest
# and longest clock paths, to the median arrival of the top's flip-flops.
set target [top_median]
puts [format "Partition clocks: median arrival of the top's flip-flops %.1f ps" $target]

# DELAY CHAINS
# The chain stands in front of the pin's driver, so that each of its buffers drives a short wire and adds its own
# delay. A buffer stays only if it brings the tree middle nearer to the target than it was.
set buffer [lindex [get_lib_cells */$partition_clock_buffer] 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] ni $partition_names} {
    continue
  }
  set name [$inst getName]
  lassign [view_clock_paths [$master getName]] shortest longest
  set middle [expr {$partition_clock_derate * ($shortest + $longest) / 2}]
  set clock_pin $name/$scan_core_clock
  set driver [net_driver [[$inst findITerm $scan_core_clock] getNet]]
  set driver_name [$driver getName]
  set driver_input [get_pins $driver_name/A]
  set location [list [ord::dbu_to_microns [lindex [$driver getLocation] 0]] \
    [ord::dbu_to_microns [lindex [$driver getLocation] 1]]]
  set offset [expr {[dict exists $partition_clock_offset_ps $name] ? [dict get $partition_clock_offset_ps $name] : 0.0}]
  set goal [expr {$target + $offset - $middle}]
  set before [pin_arrival $clock_pin]
  set added 0
  while {[pin_arrival $clock_pin] < $goal && $added < $partition_clock_max_buffers} {
    set error_before [expr {$goal - [pin_arrival $clock_pin]}]
    set chain_net [[[$block findInst $driver_name] findITerm A] getNet]
    insert_buffer -buffer_cell $buffer -load_pins $driver_input -location $location \
      -buffer_name ${name}_clock_delay_$added -net_name ${name}_clock_delay_net_$added
    estimate_parasitics -placement
    if {[pin_arrival $clock_pin] - $goal > $error_before} {
      # Overshot by more than it was short: the new buffer goes again.
      set chain_driver [net_driver [[[$block findInst $driver_name] findITerm A] getNet]]
      remove_buffers [$chain_driver getName]
      estimate_parasitics -placement
      break
    }
    incr added
  }

  # DRIVER SIZE
  # What the chain leaves, up to half a buffer's delay, is taken up by the driver's size and threshold voltage.
  set best_cell [[$driver getMaster] getName]
  set best_error [expr {abs([pin_arrival $clock_pin] - $goal)}]
  foreach cell $partition_clock_drivers {
    replace_cell $driver_name $cell
    estimate_parasitics -placement
    set error [expr {abs([pin_arrival $clock_pin] - $goal)}]
    if {$error < $best_error} {
      set best_cell $cell
      set best_error $error
    }
  }
  replace_cell $driver_name $best_cell
  estimate_parasitics -placement
  puts [format "Partition clocks: %s pin %.1f -> %.1f ps (goal %.1f ps), tree middle %.1f ps, offset %.1f ps, %d buffers, driver %s" \
    $name $before [pin_arrival $clock_pin] $goal $middle $offset $added $best_cell]
}

# MEMORY WRITE CLOCK
# The reorder memory's write port is fed from the write arbiter in the spine, about 50 um away, while the tree brought
# its clock pins 75 ps ahead of the top's registers (run route-4). Its write clock alone gets a chain up to the
# registers' median and an offset; the read clock stays early, ahead of the output registers that it feeds.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match $reorder_pattern [$inst getName]]} {
    continue
  }
  set pin [$inst getName]/$memory_write_clock_pin
  set box [[$inst findITerm $memory_write_clock_pin] getBBox]
  set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  set before [pin_arrival $pin]
  set added 0
  while {[pin_arrival $pin] < $target + $memory_write_clock_offset_ps - $partition_clock_step_ps / 2 \
      && $added < $partition_clock_max_buffers} {
    insert_buffer -buffer_cell $buffer -load_pins [get_pins $pin] -location $location \
      -buffer_name memory_clock_delay_$added -net_name memory_clock_delay_net_$added
    incr added
    estimate_parasitics -placement
  }
  puts [format "Memory clock: %s %.1f -> %.1f ps, %d buffers" $pin $before [pin_arrival $pin] $added]
}

detailed_placement
estimate_parasitics -placement
