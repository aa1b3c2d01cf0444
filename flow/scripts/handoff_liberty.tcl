# One corner per session: with several corners loaded, the fast view would get the slow clock-to-output.
source flow/platform.tcl
source flow/settings/fpc_top.tcl
source flow/scripts/handoff_ports.tcl
set_thread_count [expr {[info exists ::env(HANDOFF_THREADS)] ? $::env(HANDOFF_THREADS) : 2}]
set handoff_dir $::env(HANDOFF_DIR)
set work_dir $::env(HANDOFF_WORK)
set corner $::env(CORNER)

source $platform_dir/liberty_suppressions.tcl
set partition_views {}
foreach name $partition_names {
  lappend partition_views $handoff_dir/$name/${name}_$corner.lib
}
foreach lib [concat [corner_libs $corner] $macro_libs $partition_views] {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
read_spef $handoff_dir/${top_module}_$corner.spef

# CONSTRAINTS
# The model is written from the functional constraints for the chip without their driving cells and port budgets.
# With a driving cell on the clock ports, write_timing_model counts that cell's delay into every arc. The model's
# session leaves its timing changed (clock-to-output read 29 ps short at reg_rdata[10] afterwards), so the derated
# arcs below are taken in a session of their own.
file mkdir $work_dir
set channel [open $handoff_dir/$top_module.func.sdc r]
set lines [split [read $channel] "\n"]
close $channel
if {[llength [lsearch -all -regexp $lines {^\s*set_driving_cell\s}]] == 0} {
  error "handoff: no set_driving_cell in $handoff_dir/$top_module.func.sdc"
}
# Each corner writes constraint files of its own, since make runs the corners side by side.
set view_sdc $work_dir/$top_module.func.view_$corner.sdc
set channel [open $view_sdc w]
puts $channel [join [lsearch -all -inline -not -regexp $lines {^\s*(set_driving_cell|set_input_delay|set_output_delay)\s}] "\n"]
close $channel
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# MODEL
set raw_model $work_dir/${top_module}_$corner.raw.lib
if {$::env(LIBERTY_PASS) eq "model"} {
  write_timing_model -library_name ${top_module}_$corner -cell_name $top_module $raw_model
  exit
}

if {$::env(LIBERTY_PASS) eq "insertion"} {
  # CLOCK INSERTION
  # write_timing_model picks the earliest and the latest sink of each clock by their latency with the partitions'
  # own clock-tree paths added, but writes the latency without them. Where a partition's pin is the latest sink, the
  # maximum then holds only the top's tree up to that pin: the base's models of run route-20 read 284.8 ps for the
  # minimum and 150.2 ps for the maximum of clk_core at FF. Each clock's figures are therefore taken in a session of
  # their own from OpenSTA's latency report with the internal latency included and without the derates, which the
  # model leaves out as well, and written over the model's.
  unset_timing_derate
  set insertion [dict create]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set port [get_full_name [lindex [get_property $clock sources] 0]]
    sta::redirect_string_begin
    report_clock_latency -include_internal_latency -clock $clock -digits 5
    set report [sta::redirect_string_end]
    set edge ""
    foreach line [split $report "\n"] {
      if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> from to]} {
        set edge [expr {$from eq $to ? $from : ""}]
      } elseif {$edge ne "" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency$} $line -> early late]} {
        dict set insertion [list $port min_clock_tree_path $edge] $early
        dict set insertion [list $port max_clock_tree_path $edge] $late
        set edge ""
      }
    }
    foreach type {min_clock_tree_path max_clock_tree_path} {
      foreach edge {rise fall} {
        if {![dict exists $insertion [list $port $type $edge]]} {
          error "handoff: no $edge latency of clock $name in its report:\n$report"
        }
      }
    }
    puts [format "handoff: insertion of %s at %s: rise %.1f to %.1f ps, fall %.1f to %.1f ps" $name $corner \
      [dict get $insertion [list $port min_clock_tree_path rise]] [dict get $insertion [list $port max_clock_tree_path rise]] \
      [dict get $insertion [list $port min_clock_tree_path fall]] [dict get $insertion [list $port max_clock_tree_path fall]]]
  }
  set channel [open $raw_model r]
  set model_lines [split [read $channel] "\n"]
  close $channel
  set pin ""
  set type ""
  set table ""
  set written {}
  set output {}
  foreach line $model_lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set type ""
    } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
    } elseif {[regexp {^\s*(\w+)\((scalar|\w+)\) \{} $line -> table]} {
    } elseif {[regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head values tail] &&
        $type in {min_clock_tree_path max_clock_tree_path}} {
      set edge [expr {$table eq "cell_rise" ? "rise" : "fall"}]
      set key [list $pin $type $edge]
      if {$table ni {cell_rise cell_fall} || ![dict exists $insertion $key] || [lsearch -exact $written $key] >= 0} {
        error "handoff: unexpected clock-tree table $table of $type at $pin in $raw_model"
      }
      set line [format "%s%.5f%s" $head [dict get $insertion $key] $tail]
      lappend written $key
    }
    lappend output $line
  }
  if {[llength $written] != [dict size $insertion]} {
    error "handoff: [llength $written] of [dict size $insertion] clock-tree figures written in $raw_model"
  }
  set channel [open $raw_model w]
  puts -nonewline $channel [join $output "\n"]
  close $channel
  exit
}
set lib_file $handoff_dir/${top_module}_$corner.lib

# DERATED ARCS
# write_timing_model leaves out set_timing_derate, so its arcs lack the 5% OCV that sign-off applies inside the
# block, and it takes an ideal edge at every input: at the routed top the inputs' setup and hold read about 20 ps
# better than the top's own run. Each input's setup and hold arcs are therefore taken from this session's derated
# timing, with the specification's driver on the port and its delay taken out, since the chip's session adds it again.
# Each clock-to-output table is shifted to the derated arrival at the specification's load, to which the chip's
# session adds the pin's own capacitance.
set boundary_sdc $work_dir/$top_module.func.boundary_$corner.sdc
set channel [open $boundary_sdc w]
puts $channel [join [lsearch -all -inline -regexp $lines {^\s*(set_driving_cell|set_load)\s}] "\n"]
close $channel
read_sdc $boundary_sdc
set loads [dict create]
foreach line [lsearch -all -inline -regexp $lines {^\s*set_load\s}] {
  if {![regexp {^set_load -pin_load (\S+) \[get_ports \{([^\}]+)\}\]$} $line -> load port]} {
    error "handoff: unparsed line '$line'"
  }
  dict set loads $port $load
}

set_clock_uncertainty 0 [all_clocks]
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports [get_full_name [lindex [get_property $clock sources] 0]]
}

proc same_clock_ends {options} {
  set found {}
  foreach end [find_timing_paths {*}$options -group_path_count 1 -endpoint_path_count 1] {
    if {[$end is_path_delay] || [$end target_clk] eq "NULL"} {
      continue
    }
    set clock [get_name [$end target_clk]]
    if {[get_name [sta::get_property $end startpoint_clock]] eq $clock} {
      lappend found $clock $end
    }
  }
  return $found
}

# The arcs count from the clock pin, behind the clock port's driver, whose delay the chip's session gives again.
report_worst_slack -max -digits 1
set clock_drivers [dict create]
foreach clock [all_clocks] {
  set port [lindex [get_property $clock sources] 0]
  dict set clock_drivers [get_name $clock] [list [port_load_arrival $port min rise] [port_load_arrival $port max rise]]
}

# CLOCK-TO-OUTPUT
set arcs [dict create]
set outputs [all_outputs]
set first 1
foreach clock [all_clocks] {
  set_output_delay 0 -clock $clock {*}[expr {$first ? {} : {-add_delay}}] $outputs
  set first 0
}
foreach port $outputs {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    foreach {clock end} [same_clock_ends [list -${edge}_to $port -path_delay max]] {
      dict set arcs [list $name $clock rising_edge $edge] \
        [expr {[sta::time_sta_ui [$end data_arrival_time]] - [lindex [dict get $clock_drivers $clock] 1]}]
    }
  }
}

# SETUP AND HOLD
set inputs [lmap port [all_inputs] {expr {[get_full_name $port] in $clock_ports ? [continue] : $port}}]
set first 1
foreach clock [all_clocks] {
  set_input_delay 0 -clock $clock {*}[expr {$first ? {} : {-add_delay}}] $inputs
  set first 0
}
foreach port $inputs {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    foreach check {max min} type {setup_rising hold_rising} {
      foreach {clock end} [same_clock_ends [list -${edge}_from $port -path_delay $check]] {
        set slack [sta::time_sta_ui [$end slack]]
        lassign [dict get $clock_drivers $clock] clock_early clock_late
        set value [expr {$check eq "max" ? [get_property [get_clocks $clock] period] - $slack + $clock_early \
          : -$slack - $clock_late}]
        set key [list $name $clock $type $edge]
        if {![dict exists $arcs $key] || $value > [dict get $arcs $key]} {
          dict set arcs $key $value
        }
      }
    }
  }
}

# INPUT DRIVERS
# The chip's session drives each input pin from the specification's driver into the pin's capacitance in the model,
# lumped and without the block's derates, so that delay alone is taken out of the arcs. The arrival over the extracted
# wire would take out the wire from the pin to its first cell as well. In run route-23, reg_addr[5] runs 57 um on M2 to
# its first cell, which its derated arrival reaches at 50.3 ps at SS, against 40.5 ps for the lumped driver.
set channel [open $raw_model r]
set model_lines [split [read $channel] "\n"]
close $channel
# A bus's own capacitance of 0 follows the last pin of the bus before it, so each pin keeps its first figure.
set pin ""
set capacitances [dict create]
foreach line $model_lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
  } elseif {[regexp {^\s*capacitance : ([0-9.eE+-]+);} $line -> capacitance] && ![dict exists $capacitances $pin]} {
    dict set capacitances $pin $capacitance
  }
}
unset_timing_derate
set input_ports [dict create]
foreach port $inputs {
  set name [get_full_name $port]
  if {![dict exists $capacitances $name]} {
    error "handoff: no capacitance of $name in $raw_model"
  }
  dict set input_ports $name $port
  sta::set_pi_model $port 0 0 [dict get $capacitances $name]
  set port_pin [sta::get_port_pin_error port $port]
  set connected [$port_pin connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {$other ne $port_pin && [$other is_load]} {
      sta::set_elmore $port $other 0
    }
  }
  $connected finish
}
dict for {key value} $arcs {
  lassign $key name clock type edge
  if {$type eq "setup_rising"} {
    dict set arcs $key [expr {$value - [port_load_arrival [dict get $input_ports $name] max $edge]}]
  } elseif {$type eq "hold_rising"} {
    dict set arcs $key [expr {$value + [port_load_arrival [dict get $input_ports $name] min $edge]}]
  }
}

# REWRITE
# The model's value at a load, between the table's points or beyond its first two.
proc table_value {indices values load} {
  for {set i 1} {$i < [llength $indices] - 1 && [lindex $indices $i] < $load} {incr i} {}
  set x0 [lindex $indices $i-1]
  set x1 [lindex $indices $i]
  set y0 [lindex $values $i-1]
  set y1 [lindex $values $i]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

set pin ""
set related ""
set type ""
set table ""
set indices {}
set capacitance 0.0
set replaced 0
set shifted 0
set kept 0
set output {}
foreach line $model_lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set related ""
    set type ""
    set capacitance 0.0
  } elseif {[regexp {^\s*capacitance : ([0-9.eE+-]+);} $line -> capacitance]} {
  } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
  } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
  } elseif {[regexp {^\s*(\w+)\((scalar|\w+)\) \{} $line -> table]} {
    set indices {}
  } elseif {[regexp {^\s*index_1\("([^"]*)"\);} $line -> index_text]} {
    set indices [lmap value [split $index_text ,] {string trim $value}]
  } elseif {[regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head values tail]} {
    set edge [expr {$table in {rise_constraint cell_rise} ? "rise" : "fall"}]
    set key [list $pin $related $type $edge]
    if {$type in {setup_rising hold_rising} && $table in {rise_constraint fall_constraint}} {
      if {[dict exists $arcs $key]} {
        set line [format "%s%.5f%s" $head [dict get $arcs $key] $tail]
        incr replaced
      } else {
        incr kept
      }
    } elseif {$type eq "rising_edge" && $table in {cell_rise cell_fall}} {
      if {![dict exists $arcs $key] || ![dict exists $loads $pin] || [llength $indices] < 2} {
        error "handoff: no derated arrival, load or index for the $edge delay of $pin"
      }
      set numbers [lmap value [split $values ,] {string trim $value}]
      set load [expr {[dict get $loads $pin] + $capacitance}]
      set shift [expr {[dict get $arcs $key] - [table_value $indices $numbers $load]}]
      set line "$head[join [lmap value $numbers {format %.5f [expr {$value + $shift}]}] {,}]$tail"
      incr shifted
    }
  }
  lappend output $line
}
if {$replaced == 0 || $shifted == 0} {
  error "handoff: $replaced constraint arcs replaced and $shifted delay tables shifted in $lib_file"
}

# SLEW LIMIT
# Each input pin gets the cells' slew limit of 320 ps, which the written model leaves out, so that the chip's
# wires reach the block as the block's own sign-off assumed.
set text [join $output "\n"]
set count [regsub -all {(\n(\s*)direction : input;)} $text "\\1\n\\2max_transition : 320;" text]
if {$count == 0} {
  error "handoff: no input pin in $lib_file"
}
set channel [open $lib_file w]
puts -nonewline $channel $text
close $channel
puts "handoff: $lib_file written with $replaced derated constraint arcs ($kept kept), $shifted shifted delay tables,\
  $count input pins limited to 320 ps of slew"
