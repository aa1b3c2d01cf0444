# Extraction runs in a session of its own and ends without writing the database, because it drops the router's
# patches from the wires that it reads.
set repair_pass [expr {[info exists ::env(REPAIR_PASS)] ? $::env(REPAIR_PASS) : "repair"}]
set flow_corners [expr {$repair_pass eq "extract" ? {SS} : {SS FF}}]
source flow/scripts/open.tcl
source flow/scripts/route_changed.tcl
if {!([info exists repair_routed] && $repair_routed)} {
  if {$repair_pass ne "extract"} {
    puts "Routed repair: none at $level"
    file copy -force $out_dir/5_route.odb $out_dir/5_3_repair.odb
  }
  exit
}
read_db $out_dir/5_route.odb

# EXTRACTION
define_process_corner -ext_model_index 0 X
if {$repair_pass eq "extract"} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out_dir/5_3_repair_input.spef
  exit
}
# The extracted values come before the constraints: the port budgets are set from the register nearest the mean clock
# arrival when the constraints are read, and with no wires loaded the choice fell on another register, whose arrival
# put the header inputs' hold at FF 8 ps above sign-off's figure (run route-9).
# A level whose settings set constraints_before_extraction keeps the order that it signed off with.
set ::clock_tree_built 1
set extraction_first [expr {!([info exists constraints_before_extraction] && $constraints_before_extraction)}]
if {!$extraction_first} {
  read_constraints
  set_propagated_clock [all_clocks]
}
foreach corner $flow_corners {
  read_spef -corner $corner $out_dir/5_3_repair_input.spef
}
if {$extraction_first} {
  read_constraints
  set_propagated_clock [all_clocks]
}
set_parasitic_estimates
set_dont_use $dont_use_cells
set block [ord::get_db_block]

proc report_repair {label} {
  global flow_corners
  foreach corner $flow_corners {
    set scene [sta::find_scene $corner]
    puts [format "Routed repair %s: %s setup %.1f ps (TNS %.1f ps), hold %.1f ps" $label $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
  }
  set slew_pins 0
  sta::with_output_to_variable violations {
    report_check_types -max_slew -max_capacitance -violators -format end
  }
  foreach line [split $violations \n] {
    if {[string match *VIOLATED* $line]} {
      incr slew_pins
    }
  }
  puts "Routed repair $label: $slew_pins slew and capacitance violations"
}
report_repair before

# CELLS AND NETS BEFORE REPAIR
# A cell swapped for another threshold voltage keeps its outline and pins, so it counts as unchanged and keeps its
# wires.
proc footprint {master} {
  global footprints
  set name [$master getName]
  if {![info exists footprints($name)]} {
    set pins {}
    foreach mterm [$master getMTerms] {
      set box [$mterm getBBox]
      lappend pins [$mterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    set footprints($name) [list [$master getWidth] [$master getHeight] $pins]
  }
  return $footprints($name)
}
proc cell_state {inst} {
  return [list [footprint [$inst getMaster]] [$inst getLocation] [$inst getOrient]]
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
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

# Nets whose pins changed or moved lose their wires, and the router takes them up again.
proc destroy_changed_wires {} {
  global cells_before nets_before
  set block [ord::get_db_block]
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
    set changed [expr {![dict exists $nets_before [$net getName]] || [dict get $nets_before [$net getName]] ne [net_pins $net]}]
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
  return [list [dict size $changed_cells] $changed_nets]
}

# INCREMENTAL ROUTE
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -start_incremental

# CLOCK ARRIVALS
# Times are the slow corner's late arrivals over the 5% derate, which gives the midpoint that the port skew check
# takes. The macros are no sinks of the tree.
proc clock_sinks {} {
  set arrivals [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      dict set arrivals [get_full_name $pin] [expr {[get_property $pin arrival_max_rise] / 1.05}]
    }
  }
  return $arrivals
}
proc mean_arrival {arrivals} {
  return [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
}
proc pin_location {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  return [list $x $y]
}
proc driver_pin {net} {
  return [lindex [get_pins -of_objects $net -filter "direction==output"] 0]
}
proc centroid {pins} {
  set x 0
  set y 0
  foreach pin $pins {
    lassign [pin_location $pin] pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  return [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
}
# Nets that the clock repair changes get a placement estimate until they are routed.
proc estimate_around {pin} {
  set net [get_nets -of_objects $pin]
  est::estimate_parasitic_net $net
  foreach input [get_pins -of_objects [[driver_pin $net] instance] -filter "direction==input"] {
    est::estimate_parasitic_net [get_nets -of_objects $input]
  }
}

# Port registers are those that an input reaches or an output is reached from without another register. scan_en
# only changes between shift and capture, and the functional mode holds it.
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
          dict set port_registers [string map {\\ ""} [$inst getName]] 1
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
set port_skew_limit [expr {0.05 * $clock_period_ps - $repair_port_skew_margin_ps}]
proc port_skew {arrivals mean} {
  global port_registers
  set late {}
  set early {}
  dict for {name arrival} $arrivals {
    if {![dict exists $port_registers [file dirname $name]]} {
      continue
    }
    if {$arrival - $mean > $::port_skew_limit} {
      lappend late $name
    } elseif {$mean - $arrival > $::port_skew_limit} {
      lappend early $name
    }
  }
  return [list $late $early]
}
set arrivals [clock_sinks]
set mean [mean_arrival $arrivals]
lassign [port_skew $arrivals $mean] late early
puts [format "Clock repair: %d registers, mean %.1f ps; %d port registers late and %d early beyond %.1f ps" \
  [dict size $arrivals] $mean [llength $late] [llength $early] $port_skew_limit]
set clock_buffer [lindex [get_lib_cells */$repair_clock_buffer] 0]
set clock_count 0

# CLOCK DOMAINS
# Registers may change leaf nets only within one domain: behind copies of one clock gate (same enable), or behind no
# gate at all. Gates themselves may move between the nets of the main tree that feed gates.
proc clock_gate {iterm} {
  while {1} {
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return $inst
    }
    set iterm ""
    foreach other [$inst getITerms] {
      if {[$other isInputSignal]} {
        set iterm $other
      }
    }
    if {$iterm eq ""} {
      return ""
    }
  }
}
proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc sta_pin {iterm} {
  return [get_pins [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
}
proc driver_distance {net x y} {
  lassign [[driver_iterm $net] getAvgXY] found driver_x driver_y
  return [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
}
proc driver_arrival {net} {
  return [get_property [sta_pin [driver_iterm $net]] arrival_max_rise]
}
# Of the candidate nets, the one whose driver is nearest to (x, y) within reach and whose driver arrival lies in the
# window, or none.
proc nearest_net {candidates current x y reach earliest latest} {
  set best ""
  set best_distance $reach
  foreach net $candidates {
    if {$net eq $current} {
      continue
    }
    set distance [driver_distance $net $x $y]
    if {$distance >= $best_distance} {
      continue
    }
    set arrival [driver_arrival $net]
    if {$arrival >= $earliest && $arrival <= $latest} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}
proc move_sink {iterm net} {
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  foreach changed [list $old $net] {
    est::estimate_parasitic_net [get_nets [string map {\\ ""} [$changed getName]]]
  }
}
set domain_nets [dict create]
set net_domain [dict create]
dict for {name arrival} $arrivals {
  set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
  if {[dict exists $net_domain [$net getName]]} {
    continue
  }
  set gate [clock_gate [sta::sta_to_db_pin [get_pins $name]]]
  set domain free
  if {$gate ne ""} {
    set domain [[[$gate findITerm ENA] getNet] getName]/[[[$gate findITerm SE] getNet] getName]
  }
  dict set net_domain [$net getName] $domain
  dict lappend domain_nets $domain $net
}
set gate_nets [dict create]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    dict set gate_nets [[$inst findITerm CLK] getNet] 1
  }
}
set gate_nets [dict keys $gate_nets]
set reach [expr {round($repair_clock_reach_um * [$block getDbUnitsPerMicron])}]

# FAR CLOCK SINKS
# A leaf net that reaches a few registers far from its driver gives them a slow edge. Each such register moves to the
# nearest leaf net of its domain whose driver arrives no later and at most repair_clock_shift_ps earlier; a register
# without one gets a buffer beside it.
set far_sinks [dict create]
dict for {name arrival} $arrivals {
  set pin [get_pins $name]
  if {[get_property $pin slew_max] <= $repair_clock_pin_slew_ps} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set late_arrival [get_property $pin arrival_max_rise]
  lassign [$iterm getAvgXY] found x y
  set target [nearest_net [dict get $domain_nets [dict get $net_domain [$net getName]]] $net $x $y \
    [driver_distance $net $x $y] [expr {$late_arrival - $repair_clock_shift_ps}] $late_arrival]
  if {$target ne ""} {
    move_sink $iterm $target
    puts "Clock repair: $name moved from [$net getName] to [$target getName]"
    incr clock_count
  } else {
    dict lappend far_sinks [get_full_name [get_nets -of_objects $pin]] $pin
  }
}
dict for {net_name pins} $far_sinks {
  lassign [centroid $pins] x y
  insert_buffer -buffer_cell $clock_buffer -load_pins $pins -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name clock_split_$clock_count -net_name clock_split_net_$clock_count
  estimate_around [lindex $pins 0]
  puts "Clock repair: buffer beside [llength $pins] registers of $net_name"
  incr clock_count
}

# LATE PORT REGISTERS
# A clock gate whose port registers arrive late takes its clock from a nearer net of the main tree that arrives early
# enough. The main tree's branch nets run long around the macros, and the gates at their far ends got edges of up to
# 200 ps.
set arrivals [clock_sinks]
set mean [mean_arrival $arrivals]
lassign [port_skew $arrivals $mean] late early
set late_gates [dict create]
foreach name $late {
  set gate [clock_gate [sta::sta_to_db_pin [get_pins $name]]]
  set deviation [expr {[dict get $arrivals $name] - $mean}]
  if {$gate eq ""} {
    puts "Clock repair: $name is late by [format %.1f $deviation] ps behind no clock gate"
  } elseif {![dict exists $late_gates [$gate getName]] || [dict get $late_gates [$gate getName]] < $deviation} {
    dict set late_gates [$gate getName] $deviation
  }
}
dict for {gate_name deviation} $late_gates {
  set iterm [[$block findInst $gate_name] findITerm CLK]
  set late_arrival [get_property [sta_pin $iterm] arrival_max_rise]
  set latest [expr {$late_arrival - 1.05 * ($deviation - $port_skew_limit)}]
  lassign [$iterm getAvgXY] found x y
  set target [nearest_net $gate_nets [$iterm getNet] $x $y $reach [expr {$latest - $repair_clock_shift_ps}] $latest]
  if {$target eq ""} {
    puts "Clock repair: no net of the main tree near $gate_name arrives by [format %.1f $latest] ps"
    continue
  }
  set source [[$iterm getNet] getName]
  move_sink $iterm $target
  puts "Clock repair: $gate_name moved from $source to [$target getName]"
  incr clock_count
}

# EARLY PORT REGISTERS
# A delay buffer goes between the leaf driver and the early registers of each leaf net.
set arrivals [clock_sinks]
set mean [mean_arrival $arrivals]
lassign [port_skew $arrivals $mean] late early
set early_leaves [dict create]
foreach name $early {
  dict set early_leaves [get_full_name [get_nets -of_objects [get_pins $name]]] 1
}
set delay_buffer [lindex [get_lib_cells */$repair_clock_delay_buffer] 0]
foreach net_name [dict keys $early_leaves] {
  set pins {}
  foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction==input"] {
    if {[dict exists $arrivals [get_full_name $pin]] && $mean - [dict get $arrivals [get_full_name $pin]] > $port_skew_limit} {
      lappend pins $pin
    }
  }
  # A register more than 50 um from the centre of the others gets a delay buffer of its own, since a shared buffer at
  # the centre would leave it a slow edge. A chain's last flip-flop stands at its scan_out port, far from its leaf.
  set alone {}
  while {[llength $pins] > 1} {
    lassign [centroid $pins] x y
    set farthest ""
    set farthest_distance 0
    foreach pin $pins {
      lassign [pin_location $pin] pin_x pin_y
      set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
      if {$distance > $farthest_distance} {
        set farthest $pin
        set farthest_distance $distance
      }
    }
    if {$farthest_distance <= 50 * [$block getDbUnitsPerMicron]} {
      break
    }
    lappend alone $farthest
    set pins [lsearch -all -inline -not -exact $pins $farthest]
  }
  foreach group [concat [list $pins] [lmap pin $alone {list $pin}]] {
    lassign [centroid $group] x y
    insert_buffer -buffer_cell $delay_buffer -load_pins $group -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clock_delay_$clock_count -net_name clock_delay_net_$clock_count
    estimate_around [lindex $group 0]
    puts "Clock repair: delay buffer before [llength $group] registers of $net_name"
    incr clock_count
  }
}
set arrivals [clock_sinks]
set mean [mean_arrival $arrivals]
lassign [port_skew $arrivals $mean] late early
puts [format "Clock repair: %d changes, mean %.1f ps; %d port registers late and %d early" $clock_count $mean \
  [llength $late] [llength $early]]

# PORT BUFFERS
# Each listed port gets a buffer of its own: an input in front of its loads, an output behind its driver.
if {[llength $repair_port_buffers]} {
  set port_master [[ord::get_db] findMaster $port_buffer_cell]
  foreach name $repair_port_buffers {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    set safe [regsub -all {[][]} [$bterm getName] _]
    set buffer [odb::dbInst_create $block $port_master port_$safe]
    set buffered_net [odb::dbNet_create $block port_net_$safe]
    if {[$bterm getIoType] eq "INPUT"} {
      foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $buffered_net
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $buffered_net
    } else {
      # The driver's net keeps its loads inside the block and gets a name of its own, because a net named like the
      # port would be written as the port, which then drives its own buffer.
      $bterm disconnect
      $bterm connect $buffered_net
      $net rename port_driver_$safe
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $buffered_net
    }
    set box [$bterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    foreach changed [list $net $buffered_net] {
      est::estimate_parasitic_net [get_nets [string map {\\ ""} [$changed getName]]]
    }
    puts "Port buffer: [$bterm getName]"
  }
}

# PORT BUFFERS AT THEIR PINS
# Each listed buffer moves into the row nearest its port's pin, and the legalizer gives it the nearest free site there.
# The global placer had put res_ready's buffer beside its loads, 63 um from the pin, and that wire, driven by the
# port's driving cell, took 47 ps of the result budget (run route-10).
if {[info exists repair_buffers_at_pins]} {
  foreach name $repair_buffers_at_pins {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "repair_routed: no port buffer $name"
    }
    set bterm ""
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [llength [$net getBTerms]] == 1} {
        set bterm [lindex [$net getBTerms] 0]
      }
    }
    if {$bterm eq ""} {
      error "repair_routed: $name meets no port"
    }
    set pin_box [$bterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best ""
    set best_distance ""
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {$pin_x < [$box xMin] || $pin_x > [$box xMax]} {
        continue
      }
      set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $row
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "repair_routed: no row under the pin of [$bterm getName]"
    }
    set site_width [[$best getSite] getWidth]
    set row_box [$best getBBox]
    set width [[$inst getMaster] getWidth]
    set x [expr {[$row_box xMin] + round(($pin_x - $width / 2 - [$row_box xMin]) / double($site_width)) * $site_width}]
    set x [expr {min(max($x, [$row_box xMin]), [$row_box xMax] - $width)}]
    lassign [$inst getLocation] old_x old_y
    $inst setLocation $x [$row_box yMin]
    $inst setOrient [$best getOrient]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        est::estimate_parasitic_net [get_nets [string map {\\ ""} [[$iterm getNet] getName]]]
      }
    }
    puts [format "Port buffer %s: moved from (%.1f, %.1f) to (%.1f, %.1f) um, beside the pin of %s" $name \
      [ord::dbu_to_microns $old_x] [ord::dbu_to_microns $old_y] [ord::dbu_to_microns $x] \
      [ord::dbu_to_microns [$row_box yMin]] [$bterm getName]]
  }
}

# The repair commands estimate the nets that they change from placement and keep the extracted values of the others.
# On the detailed-routing source they rebuild each changed net from the global router's guides, which miss pins of
# some nets here (RSZ-0074), and insert_buffer legalizes each new cell before the legalizer has a grid.
est::set_parasitics_src placement

# SETUP, SLEW, CAPACITANCE AND HOLD
# Setup repair only sizes and swaps cells, and a cell of another threshold voltage keeps its wires. On this routed
# database it can stop (GRT-0703) at a net whose global route misses a pin, so a stop is reported and the sizes
# made so far are kept. Hold repair comes last and guards setup.
# Removing a buffer merges two routed nets, which the incremental global route could not follow at the top (GRT-0703 at
# the first move, run route-9); the repair then runs again without that move, except at a level that keeps the order
# it signed off with.
if {[catch {repair_timing -setup -setup_margin $repair_setup_margin_ps -skip_buffering -skip_gate_cloning} message]} {
  puts "Routed repair: setup repair stopped: $message"
  if {$extraction_first && [string match *GRT-0703* $message]} {
    if {[catch {repair_timing -setup -setup_margin $repair_setup_margin_ps -skip_buffering -skip_gate_cloning \
        -skip_buffer_removal} message]} {
      puts "Routed repair: setup repair without buffer removal stopped: $message"
    }
  }
}
repair_design -slew_margin $repair_slew_margin_pct -cap_margin $repair_slew_margin_pct
if {![info exists hold_buffer_cells]} {
  set hold_buffer_cells {HB*}
}
foreach pattern $hold_buffer_cells {
  unset_dont_use [get_lib_cells */$pattern]
}
if {[info exists hold_untouched_nets]} {
  set_dont_touch [get_nets $hold_untouched_nets]
}
repair_timing -hold -hold_margin $repair_hold_margin_ps -setup_margin $repair_setup_margin_ps \
  -max_buffer_percent $repair_hold_buffer_percent
if {[info exists hold_untouched_nets]} {
  unset_dont_touch [get_nets $hold_untouched_nets]
}
foreach pattern $hold_buffer_cells {
  set_dont_use [get_lib_cells */$pattern]
}
report_repair repaired

# LEGALIZATION
# Only new and resized cells move; the others are locked for the legalizer.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name] \
      && [dict get $cells_before $name] eq [cell_state $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement $repair_displacement_um
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
if {[info exists repair_buffers_at_pins]} {
  foreach name $repair_buffers_at_pins {
    lassign [[$block findInst $name] getLocation] x y
    puts [format "Port buffer %s: legalized at (%.1f, %.1f) um" $name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
}

# WIRES OF CHANGED NETS
set changed_nets [destroy_changed_wires]
puts "Routed repair: [lindex $changed_nets 0] cells new, resized or moved, [lindex $changed_nets 1] nets to route again"
global_route -end_incremental -allow_congestion -congestion_report_file $out_dir/reports/5_3_repair_congestion.rpt

# DETAILED ROUTE
set start [clock seconds]
route_changed $out_dir/reports/5_3_repair_drc.rpt $out_dir/logs/5_3_repair.log 3
puts "Routed repair: detailed route [expr {[clock seconds] - $start}] s"
write_db $out_dir/5_3_repair.odb

# EXTRACTED RESULT
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/5_3_repair.spef
foreach corner $flow_corners {
  read_spef -corner $corner $out_dir/5_3_repair.spef
}
report_repair after
