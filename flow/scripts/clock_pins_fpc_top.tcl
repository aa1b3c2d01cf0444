set flow_corners {SS}
source flow/scripts/open.tcl
read_db $out_dir/5_3_repair.odb
set ::clock_tree_built 1
read_spef $out_dir/5_3_repair.spef
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# PARTITION CLOCK PINS
# The tree stage brings each partition's tree middle to the top registers' median arrival on estimated wires. On the
# routed wires bank 1's pin still came out 17 ps later than bank 3's, after the two had met within 4 ps at the tree
# stage (run route-19). The same rule is applied again here on the extracted wires, by threshold voltage alone on the
# buffers between each tap and its pin, so that no cell changes its outline and no wire moves.
source flow/scripts/partition_views.tcl

proc view_middle {master_name} {
  lassign [view_clock_paths $master_name] shortest longest
  return [expr {$::partition_clock_derate * ($shortest + $longest) / 2}]
}

proc pin_arrival {pin_name} {
  set arrival [get_property [get_pins $pin_name] arrival_max_rise]
  if {$arrival eq ""} {
    error "partition clock pins: no clock arrival at $pin_name"
  }
  return $arrival
}

proc register_median {} {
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
    error "partition clock pins: no top flip-flop has a clock arrival"
  }
  return [lindex [lsort -real $arrivals] [expr {[llength $arrivals] / 2}]]
}

proc path_buffers {inst_name} {
  # The partition's own buffers from its pin back to its tap.
  set block [ord::get_db_block]
  set net [[[$block findInst $inst_name] findITerm $::scan_core_clock] getNet]
  set buffers {}
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match ${inst_name}_clock_* [$driver getName]]} {
      break
    }
    lappend buffers [$driver getName]
    set net [[$driver findITerm A] getNet]
  }
  return $buffers
}

# THRESHOLD STEPS
# Each step moves one buffer to the next threshold voltage, toward SLVT for a late pin and toward RVT for an early
# one, and the step that brings the pin nearest its goal is taken while it brings it nearer.
set flavors {R L SL}
set tolerance_ps 3.0
set target [register_median]
puts [format "Partition clock pins: median arrival of the top's flip-flops %.1f ps" $target]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] ni $partition_names} {
    continue
  }
  set name [$inst getName]
  set offset [expr {[dict exists $partition_clock_offset_ps $name] ? [dict get $partition_clock_offset_ps $name] : 0.0}]
  set goal [expr {$target + $offset - [view_middle [$master getName]]}]
  set clock_pin $name/$scan_core_clock
  set before [pin_arrival $clock_pin]
  set buffers [path_buffers $name]
  if {[llength $buffers] == 0} {
    error "partition clock pins: no buffer of $name's own drives its clock pin"
  }
  set steps 0
  while {abs([pin_arrival $clock_pin] - $goal) > $tolerance_ps} {
    set error [expr {[pin_arrival $clock_pin] - $goal}]
    set direction [expr {$error > 0 ? 1 : -1}]
    set best ""
    set best_error [expr {abs($error)}]
    foreach buffer $buffers {
      set cell [[[$block findInst $buffer] getMaster] getName]
      if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $cell -> stem flavor]} {
        continue
      }
      set index [expr {[lsearch $flavors $flavor] + $direction}]
      if {$index < 0 || $index >= [llength $flavors]} {
        continue
      }
      replace_cell $buffer $stem[lindex $flavors $index]
      set trial [expr {abs([pin_arrival $clock_pin] - $goal)}]
      replace_cell $buffer $cell
      if {$trial < $best_error} {
        set best [list $buffer $stem[lindex $flavors $index]]
        set best_error $trial
      }
    }
    if {$best eq ""} {
      break
    }
    replace_cell {*}$best
    incr steps
  }
  puts [format "Partition clock pins: %s pin %.1f -> %.1f ps (goal %.1f ps), %d threshold steps on %d buffers" \
    $name $before [pin_arrival $clock_pin] $goal $steps [llength $buffers]]
}

write_db $out_dir/5_3_repair.odb
