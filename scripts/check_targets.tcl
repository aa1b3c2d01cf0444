set failures 0
set checks 0

proc report {ok message} {
  global failures checks
  incr checks
  if {$ok} {
    puts "PASS: $message"
  } else {
    puts "FAIL: $message"
    incr failures
  }
}

proc figure {name value} {
  puts [format "FIGURE %s %.2f" $name $value]
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc section {name body} {
  # A section that cannot be computed fails and the others still run.
  if {[catch {uplevel 1 $body} message]} {
    report 0 "$name could not be computed: $message"
  }
}

proc physical_only {master} {
  # Taps, fillers and decaps have supply pins alone.
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      return 0
    }
  }
  return 1
}

# TARGETS
# Figures of the specification, section Targets, that the sign-off command does not measure.
set slvt_limit_pct 32.0
set start_utilization_pct [dict create fpc_bank 52.0 fpc_front 54.0]
set utilization_tolerance_pct 2.0
set channel_limit_um 12.0
set planned_channels {{u_bank0 u_bank1} {u_bank2 u_bank3} {u_bank1 u_front}}
# Sign-off holds the registers on port paths of one level within 5% of the period of their mean clock arrival on
# ASAP7. The same bar is applied to the registers on both sides of a partition port.
set port_skew_limit_ps [expr {0.05 * 833.0}]

# SLVT SHARE
proc count_cells {block} {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [physical_only $master]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $cells $slvt]
}

proc check_slvt {block} {
  global level slvt_limit_pct partition_names
  lassign [count_cells $block] cells slvt
  set share [expr {$cells > 0 ? 100.0 * $slvt / $cells : 100.0}]
  figure slvt_share_pct $share
  report [expr {$cells > 0 && $share <= $slvt_limit_pct}] \
    [format "%s: %d of %d cells are SLVT, %.1f%% (at most %.0f%%)" $level $slvt $cells $share $slvt_limit_pct]
  save_figures [dict create cells $cells slvt $slvt]
  if {[llength $partition_names] == 0} {
    return
  }

  # Whole block: every placed copy of a partition counts with its own cells.
  set all_cells $cells
  set all_slvt $slvt
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $partition_names} {
      set inner [load_figures $master {cells slvt}]
      incr all_cells [dict get $inner cells]
      incr all_slvt [dict get $inner slvt]
    }
  }
  set share [expr {100.0 * $all_slvt / $all_cells}]
  figure all_levels_slvt_share_pct $share
  report [expr {$share <= $slvt_limit_pct}] \
    [format "all levels: %d of %d cells are SLVT, %.1f%% (at most %.0f%%)" $all_slvt $all_cells $share $slvt_limit_pct]
}

# UTILIZATION
# The floorplan stores the figure it started from. The final figure includes every repair buffer, so it may only
# lie above the start.
proc check_utilization {block} {
  global level start_utilization_pct utilization_tolerance_pct
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set macro_area 0.0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![physical_only $master]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  if {$cell_area <= 0.0 || $core_area <= $macro_area} {
    error [format "%.1f um2 of cells over %.1f um2 of core less %.1f um2 of macros" $cell_area $core_area $macro_area]
  }
  set final [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
  figure core_area_um2 $core_area
  figure macro_area_um2 $macro_area
  figure cell_area_um2 $cell_area
  set property [odb::dbDoubleProperty_find $block start_utilization]
  if {$property eq "NULL"} {
    error "the floorplan stored no starting utilization"
  }
  set start [expr {100.0 * [$property getValue]}]
  figure start_utilization_pct $start
  figure final_utilization_pct $final
  set target [dict get $start_utilization_pct $level]
  report [expr {abs($start - $target) <= $utilization_tolerance_pct}] \
    [format "%s: the floorplan started at %.1f%% (target %.0f%% +/- %.0f)" $level $start $target $utilization_tolerance_pct]
  report [expr {$final >= $start - $utilization_tolerance_pct && $final < 100.0}] \
    [format "%s: %.1f um2 of cells over %.1f um2 of core less %.1f um2 of macros, %.1f%% final against %.1f%% at the start" \
      $level $cell_area $core_area $macro_area $final $start]
}

# CHANNELS
# Partitions that face each other leave a plain channel, no narrower than the floorplan planned and no wider than
# the limit. The band between the bank rows is the spine, the top's logic area, and is reported only.
proc check_channels {block} {
  global bank_instances front_instance channel_um channel_limit_um planned_channels
  set partitions {}
  foreach name [concat $bank_instances [list $front_instance]] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![$inst isPlaced]} {
      error "$name is not placed in the database"
    }
    lappend partitions $inst
  }
  set found {}
  foreach first $partitions {
    set a [$first getBBox]
    set right {}
    set up {}
    foreach second $partitions {
      set b [$second getBBox]
      if {[$b xMin] >= [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend right [list [expr {[$b xMin] - [$a xMax]}] $second]
      } elseif {[$b yMin] >= [$a yMax] && [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]} {
        lappend up [list [expr {[$b yMin] - [$a yMax]}] $second]
      }
    }
    foreach candidates [list $right $up] direction {right up} {
      if {[llength $candidates] == 0} {
        continue
      }
      lassign [lindex [lsort -integer -index 0 $candidates] 0] gap second
      set pair [list [$first getName] [$second getName]]
      set width [microns $gap]
      if {$direction eq "up" && [string match u_bank* [$second getName]]} {
        figure spine_[join $pair _]_um $width
        puts [format "NOTE: %s to %s %.2f um is the spine" {*}$pair $width]
        continue
      }
      lappend found $pair
      figure channel_[join $pair _]_um $width
      report [expr {$width >= $channel_um && $width <= $channel_limit_um}] \
        [format "channel %s to %s %.2f um (planned %.2f, at most %.0f)" {*}$pair $width $channel_um $channel_limit_um]
    }
  }
  foreach pair $planned_channels {
    report [expr {$pair in $found}] "planned channel [join $pair { to }] [expr {$pair in $found ? {found} : {not found}}]"
  }
}

# CLOCK TREE AT PORT REGISTERS
proc clock_buffers {block} {
  set count 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV|CKINV|CKBUF)} [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst getFirstOutput]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
      incr count
    }
  }
  return $count
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}]
}

proc registers_behind {starts} {
  # Registers reached through logic from each {net direction}: forward from an INPUT, backward from an OUTPUT.
  set registers [dict create]
  set pending $starts
  set seen [dict create]
  while {[llength $pending] > 0} {
    lassign [lindex $pending end] net direction
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen $direction,[$net getName]]} {
      continue
    }
    dict set seen $direction,[$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set forward [expr {$direction eq "INPUT" && [$iterm isInputSignal]}]
      set backward [expr {$direction eq "OUTPUT" && [$iterm isOutputSignal]}]
      if {!$forward && !$backward} {
        continue
      }
      if {[is_register $inst]} {
        dict set registers [$inst getName] 1
      } elseif {![[$inst getMaster] isBlock]} {
        foreach other [$inst getITerms] {
          set follow [expr {$forward ? [$other isOutputSignal] : [$other isInputSignal]}]
          if {$follow && [$other getNet] ne "NULL" && [[$other getNet] getSigType] ni {POWER GROUND CLOCK}} {
            lappend pending [list [$other getNet] $direction]
          }
        }
      }
    }
  }
  return [dict keys $registers]
}

proc data_pin {name} {
  # Clock and scan pins are no port paths in the functional mode.
  return [expr {![regexp {^(clk_|scan_)} $name]}]
}

proc port_registers {block} {
  set starts {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND CLOCK} || ![data_pin [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    lappend starts [list [$bterm getNet] [$bterm getIoType]]
  }
  return [registers_behind $starts]
}

proc partition_registers {inst} {
  # The top's registers on the far side of a partition's data pins.
  set starts {}
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm getSigType] in {POWER GROUND CLOCK} || ![data_pin $pin] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend starts [list [$iterm getNet] [expr {[$iterm getIoType] eq "INPUT" ? "OUTPUT" : "INPUT"}]]
  }
  return [registers_behind $starts]
}

proc clock_arrival {pin} {
  # Midway between the early and the late arrival of the rising edge, as the port budgets count it.
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

proc register_arrivals {names} {
  set arrivals {}
  foreach name $names {
    set pin [get_pins -quiet $name/CLK]
    if {$pin eq ""} {
      error "register $name has no clock pin CLK"
    }
    lappend arrivals [clock_arrival $pin]
  }
  return $arrivals
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc check_clock_tree {block database} {
  global level platform_dir macro_libs partition_names port_skew_limit_ps
  set buffers [clock_buffers $block]
  if {$buffers == 0} {
    error "no clock tree in $database"
  }
  foreach lib [concat [corner_libs SS] $macro_libs [partition_libs SS]] {
    if {![file exists $lib]} {
      error "no Liberty $lib"
    }
    read_liberty $lib
  }
  # A partition is measured as its timing view is written, without a driver at its clock pin, because the top's
  # tree drives that pin.
  set ::clock_tree_built 1
  set ::flow_timing_view [expr {[llength $partition_names] == 0}]
  read_sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/$level.func.sdc"}]
  set_propagated_clock [all_clocks]
  set spef [file rootname $database].spef
  if {[file exists $spef]} {
    read_spef $spef
  } else {
    # Before extraction the wires are estimated as the flow does, data on M2 to M5 and the clock on M5.
    source $platform_dir/setRC.tcl
    set_wire_rc -signal -layers {M2 M3 M4 M5}
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  # Arrivals exist only once the timing graph is built.
  report_worst_slack -max

  # OWN PORT REGISTERS
  set arrivals [register_arrivals [port_registers $block]]
  if {[llength $arrivals] == 0} {
    error "no port registers found"
  }
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set middle [mean $arrivals]
  figure port_insertion_min_ps $low
  figure port_insertion_max_ps $high
  figure port_insertion_mean_ps $middle
  puts [format "NOTE: %s: insertion delay %.1f to %.1f ps, mean %.1f ps, at %d port registers under %d clock buffers (%s)" \
    $level $low $high $middle [llength $arrivals] $buffers [expr {[file exists $spef] ? "extracted" : "estimated wires"}]]
  save_figures [dict create insertion_min $low insertion_max $high insertion_mean $middle port_registers [llength $arrivals]]

  # ACROSS LEVELS
  # A partition's port registers run at the top's arrival at its clock pin plus its own insertion, and the top's
  # registers across its ports must lie within the skew figure of the mean of both sides.
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $partition_names} {
      continue
    }
    set name [$inst getName]
    section "$name: port skew across levels" {
      set inner [load_figures $master {port_registers insertion_min insertion_max insertion_mean}]
      set pin_arrival [clock_arrival [get_pins $name/clk_core]]
      set outer [register_arrivals [partition_registers $inst]]
      if {[llength $outer] == 0} {
        error "no registers of the top face its ports"
      }
      set count [dict get $inner port_registers]
      set inner_low [expr {$pin_arrival + [dict get $inner insertion_min]}]
      set inner_high [expr {$pin_arrival + [dict get $inner insertion_max]}]
      set inner_mean [expr {$pin_arrival + [dict get $inner insertion_mean]}]
      set both_mean [expr {($count * $inner_mean + [tcl::mathop::+ {*}$outer]) / ($count + [llength $outer])}]
      set worst 0.0
      foreach arrival [concat $inner_low $inner_high $outer] {
        set worst [expr {max($worst, abs($arrival - $both_mean))}]
      }
      figure ${name}_clock_pin_ps $pin_arrival
      figure ${name}_port_insertion_ps $inner_mean
      figure ${name}_top_side_mean_ps [mean $outer]
      figure ${name}_port_skew_ps $worst
      report [expr {$worst <= $port_skew_limit_ps}] [format \
        "%s: port registers %.1f to %.1f ps (clock pin %.1f ps), %d top registers %.1f to %.1f ps, at most %.1f ps from their mean (limit %.2f)" \
        $name $inner_low $inner_high $pin_arrival [llength $outer] [tcl::mathfunc::min {*}$outer] [tcl::mathfunc::max {*}$outer] \
        $worst $port_skew_limit_ps]
    }
  }
}

# FIGURES OF A PARTITION
# Each partition's run leaves its figures for the top's run, tied to the database they came from.
proc figures_file {name} {
  global build_root
  set folder [expr {[info exists ::env(CHECK_FIGURES)] ? $::env(CHECK_FIGURES) : "$build_root/checks/targets"}]
  return $folder/$name.figures
}

proc save_figures {values} {
  global level database
  set file [figures_file $level]
  set figures [dict create database $database mtime [file mtime $database]]
  if {[file exists $file]} {
    set handle [open $file]
    set figures [read $handle]
    close $handle
  }
  set figures [dict merge $figures $values]
  file mkdir [file dirname $file]
  set handle [open $file w]
  puts $handle $figures
  close $handle
}

proc load_figures {name keys} {
  set file [figures_file $name]
  if {![file exists $file]} {
    error "no figures of $name yet: run this check on its database first"
  }
  set handle [open $file]
  set figures [read $handle]
  close $handle
  set source [dict get $figures database]
  if {![file exists $source] || [file mtime $source] != [dict get $figures mtime]} {
    error "the figures of $name come from $source, which has changed since"
  }
  # The top sees each partition through views written from that stage's database.
  set view_source [expr {[info exists ::env(FLOW_VIEW_SOURCE)] ? $::env(FLOW_VIEW_SOURCE) : "6_final"}]
  if {[file tail $source] ne "$view_source.odb"} {
    error "the figures of $name come from [file tail $source], not from $view_source.odb, which its views come from"
  }
  foreach key $keys {
    if {![dict exists $figures $key]} {
      error "the check on $source left no $key"
    }
  }
  return $figures
}

# MAIN
# A check that cannot run fails.
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "(no LEVEL)"}]
if {[catch {
  set database $::env(CHECK_DB)
  source flow/platform.tcl
  source flow/settings/$level.tcl
  set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]
  read_db $database
  set block [ord::get_db_block]
  file delete [figures_file $level]
  puts "check_targets: $level, $database"
} message]} {
  puts "FAIL: the check could not run: $message"
  puts "CHECK TARGETS $level: FAIL"
  exit 2
}
section "$level: SLVT share" {
  check_slvt $block
}
if {[dict exists $start_utilization_pct $level]} {
  section "$level: utilization" {
    check_utilization $block
  }
}
if {[llength $partition_names] > 0} {
  section "$level: channels" {
    check_channels $block
  }
}
section "$level: clock tree at port registers" {
  check_clock_tree $block $database
}
if {$failures > 0} {
  puts "CHECK TARGETS $level: FAIL ($failures of $checks)"
  exit 1
}
puts "CHECK TARGETS $level: PASS ($checks checks)"
exit 0
