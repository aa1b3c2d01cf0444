# PARTITION CLOCK ALIGNMENT
# The tree builder brings every partition's clock pin to about the same arrival and balances the top's registers
# against the partitions' deepest leaves, so a partition's own registers run ahead of the top registers that face
# its ports (the bank by about 180 ps, the front by about 300 ps at SS). A chain of buffers in front of each
# partition's clock pin moves the middle of its tree, halfway between the view's shortest and longest clock paths,
# to the median arrival of the top's flip-flops.
set block [ord::get_db_block]
estimate_parasitics -placement

proc view_clock_paths {lib_file} {
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  set paths {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set pattern [string cat "timing_type : " $kind {;\s*cell_rise\(scalar\)\s*.\s*values\("([0-9.eE+-]+)"\)}]
    if {![regexp $pattern $text -> value]} {
      error "partition clocks: no $kind in $lib_file"
    }
    lappend paths $value
  }
  return $paths
}

proc pin_arrival {pin_name} {
  set arrival [get_property [get_pins $pin_name] arrival_max_rise]
  if {$arrival eq ""} {
    error "partition clocks: no clock arrival at $pin_name"
  }
  return $arrival
}

# TOP REGISTERS
# The median of the flip-flops' clock arrivals, so that the few register-clock flip-flops do not move it.
set arrivals {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
    continue
  }
  set arrival [get_property [sta::find_pin [$inst getName]/CLK] arrival_max_rise]
  if {$arrival ne ""} {
    lappend arrivals $arrival
  }
}
if {[llength $arrivals] == 0} {
  error "partition clocks: no top flip-flop has a clock arrival"
}
set target [lindex [lsort -real $arrivals] [expr {[llength $arrivals] / 2}]]
puts [format "Partition clocks: %d top flip-flops, median arrival %.1f ps" [llength $arrivals] $target]

# DELAY CHAINS
set buffer [lindex [get_lib_cells */$partition_clock_buffer] 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] ni $partition_names} {
    continue
  }
  set name [$inst getName]
  lassign [view_clock_paths [lindex [partition_libs SS] [lsearch $partition_names [$master getName]]]] shortest longest
  set middle [expr {($shortest + $longest) / 2}]
  set clock_pin $name/$scan_core_clock
  set box [[$inst findITerm $scan_core_clock] getBBox]
  set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  set before [pin_arrival $clock_pin]
  set added 0
  while {[pin_arrival $clock_pin] + $middle < $target - $partition_clock_step_ps / 2 && $added < $partition_clock_max_buffers} {
    insert_buffer -buffer_cell $buffer -load_pins [get_pins $clock_pin] -location $location \
      -buffer_name ${name}_clock_delay_$added -net_name ${name}_clock_delay_net_$added
    incr added
    estimate_parasitics -placement
  }
  puts [format "Partition clocks: %s pin %.1f -> %.1f ps, tree middle %.1f ps, %d buffers" \
    $name $before [pin_arrival $clock_pin] $middle $added]
}
detailed_placement
estimate_parasitics -placement
