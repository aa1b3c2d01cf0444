proc missing_parasitics {file} {
  # Drivers that the annotation report lists, less those with no load, such as the tree's dummy loads.
  set handle [open $file]
  set lines [split [read $handle] "\n"]
  close $handle
  set missing {}
  set kind ""
  foreach line $lines {
    if {[regexp {^Found [0-9]+ (partially )?unannotated drivers} $line -> partial]} {
      set kind [expr {$partial eq "" ? "none" : "partial"}]
      continue
    }
    if {$kind eq "" || ![regexp {^ (\S.*)$} $line -> name]} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      error "unparsed line '$line' in $file"
    }
    set loads 0
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
      set other [$connected next]
      if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
        incr loads
      }
    }
    $connected finish
    if {$loads > 0} {
      lappend missing $name
    }
  }
  if {$kind eq ""} {
    error "no annotation figures in $file"
  }
  return $missing
}

proc sdc_commands {file} {
  # Complete commands of an SDC file with their first line numbers, comments left out
  set handle [open $file]
  set lines [split [read $handle] "\n"]
  close $handle
  set commands {}
  set command ""
  set number 0
  foreach line $lines {
    incr number
    if {$command eq ""} {
      if {[regexp {^\s*(#.*)?$} $line]} {
        continue
      }
      set first $number
    }
    append command $line "\n"
    if {[info complete $command]} {
      lappend commands $first [regsub -all {\s+} [string trim $command] " "]
      set command ""
    }
  }
  if {$command ne ""} {
    error "$file ends inside a command that starts on line $first"
  }
  return $commands
}

proc partition_constraints {file top_file} {
  # Flat, a partition keeps only the derates of its own library cells; its clocks, budgets and drivers are the top's.
  # An exception, case analysis on an inner pin or a global derate other than the top's would be lost, so each stops
  # the check.
  set exceptions {set_false_path set_multicycle_path set_max_delay set_min_delay set_disable_timing
    create_generated_clock set_clock_groups set_clock_latency set_sense set_data_check}
  set top_derates {}
  foreach {number command} [sdc_commands $top_file] {
    if {[lindex [split $command " "] 0] eq "set_timing_derate"} {
      lappend top_derates $command
    }
  }
  set applied {}
  foreach {number command} [sdc_commands $file] {
    if {[regexp "\\m([join $exceptions |])\\M" $command -> exception]} {
      error "$file line $number: $exception inside a partition is not carried into flat timing"
    }
    foreach {case object} [regexp -all -inline {set_case_analysis \S+ (\S+)} $command] {
      if {$object ne {[get_ports}} {
        error "$file line $number: case analysis inside a partition is not carried into flat timing"
      }
    }
    set name [lindex [split $command " "] 0]
    if {$name ne "set_timing_derate"} {
      continue
    }
    if {[string match {*\[get_lib_cells *} $command]} {
      uplevel #0 $command
      lappend applied "$file line $number: $command"
    } elseif {$command ni $top_derates} {
      error "$file line $number: '$command' differs from the derates of $top_file"
    }
  }
  return $applied
}

proc unconditional_clock_gates {source target} {
  # Copy of a Liberty file in which the output pin of every integrated clock gate loses its conditions
  set input [open $source]
  set output [open $target w]
  set gate 0
  set gate_output 0
  set removed 0
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*cell\s*\(} $line]} {
      set gate 0
      set gate_output 0
    } elseif {[regexp {^\s*clock_gating_integrated_cell\s*:} $line]} {
      set gate 1
    } elseif {[regexp {^\s*pin\s*\(} $line]} {
      set gate_output 0
    } elseif {$gate && [regexp {^\s*clock_gate_out_pin\s*:\s*true} $line]} {
      set gate_output 1
    } elseif {$gate_output && [regexp {^\s*(when|sdf_cond)\s*:} $line]} {
      incr removed
      continue
    }
    puts $output $line
  }
  close $input
  close $output
  return $removed
}

proc worst_figures {min_max} {
  # Worst slack over every path group, the top's ports included, with its path's ends and the total negative slack
  set ends [find_timing_paths -path_delay $min_max -sort_by_slack -group_path_count 1]
  if {[llength $ends] == 0} {
    error "no constrained $min_max path"
  }
  set worst [lindex $ends 0]
  set slack [sta::time_sta_ui [$worst slack]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $min_max]]
  set start [get_full_name [get_property $worst startpoint]]
  set end [get_full_name [get_property $worst endpoint]]
  return [list [format "%.1f" $slack] [format "%.1f" $total] $start $end]
}

proc boundary_windows {copies path} {
  # Worst setup and hold slack through each partition copy's inputs and from its outputs, to show how much of each
  # side of the copy's boundary is left. A partition's clock can move only both sides at once, so where its inputs
  # miss setup while its outputs keep little, no clock placement at the top mends the inputs.
  set handle [open $path w]
  puts $handle "Boundary windows: worst slack in ps through each partition copy's inputs and outputs"
  dict for {level names} $copies {
    foreach name $names {
      foreach direction {input output} {
        set pins [get_pins -hierarchical $name/* -filter "direction == $direction"]
        if {[llength $pins] == 0} {
          close $handle
          error "no $direction pin of $name"
        }
        set line [format "%-8s %-7s %5d pins" $name ${direction}s [llength $pins]]
        foreach check {max min} {
          set ends [find_timing_paths -through $pins -path_delay $check -sort_by_slack -group_path_count 1]
          if {[llength $ends] == 0} {
            append line [format "  %s: no path" [expr {$check eq "max" ? "setup" : "hold"}]]
            continue
          }
          set worst [lindex $ends 0]
          append line [format "  %s %.1f to %s" [expr {$check eq "max" ? "setup" : "hold"}] \
            [sta::time_sta_ui [$worst slack]] [get_full_name [get_property $worst endpoint]]]
        }
        puts $handle $line
      }
    }
  }
  close $handle
}

# MAIN
# The partitions are linked from their own final netlists, each copy with its own parasitics. A check that cannot
# run fails.
set mode [expr {[info exists ::env(FLAT_MODE)] ? $::env(FLAT_MODE) : "(no FLAT_MODE)"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "(no CORNER)"}]
set revision [expr {[info exists ::env(FLAT_REVISION)] ? $::env(FLAT_REVISION) : "base"}]
set label "revision=$revision mode=$mode corner=$corner"
if {[catch {
  source flow/platform.tcl
  if {$mode ni {func shift}} {
    error "FLAT_MODE must be func or shift, not $mode"
  }
  if {$corner ni {SS FF}} {
    error "CORNER must be SS or FF, not $corner"
  }
  if {$revision ni {base frr}} {
    error "FLAT_REVISION must be base or frr, not $revision"
  }
  set stage [expr {[info exists ::env(FLAT_STAGE)] ? $::env(FLAT_STAGE) : "6_final"}]
  set out_dir [expr {[info exists ::env(FLAT_OUT)] ? $::env(FLAT_OUT) : "$build_root/checks"}]
  set report_file $out_dir/flat_${revision}_${mode}_$corner.rpt
  # At one thread OpenSTA stopped with a segmentation fault in the reports on the routed databases of run route-19,
  # and ran through at two, so the check takes at least two.
  sta::set_thread_count [expr {max(2, [info exists ::env(THREADS)] ? $::env(THREADS) : 2)}]

  # FILES
  # The fast-reroute revision takes the revised bank, the revision's top and its constraints, which make writes as a
  # patched copy of the committed ones.
  set top fpc_top
  set partitions {fpc_bank fpc_front}
  set committed_sdc constraints/$top.$mode.sdc
  if {$revision eq "frr"} {
    set folders [dict create fpc_top $build_root/frr/fpc_top fpc_bank $build_root/frr/fpc_bank \
      fpc_front $build_root/fpc_front]
    set top_sdc $build_root/frr/sdc/constraints/$top.$mode.sdc
  } else {
    set folders [dict create fpc_top $build_root/fpc_top fpc_bank $build_root/fpc_bank fpc_front $build_root/fpc_front]
    set top_sdc $committed_sdc
  }
  foreach {level variable} {fpc_top FLAT_TOP fpc_bank FLAT_BANK fpc_front FLAT_FRONT} {
    if {[info exists ::env($variable)]} {
      dict set folders $level $::env($variable)
    }
  }
  if {[info exists ::env(FLAT_SDC)]} {
    set top_sdc $::env(FLAT_SDC)
  }
  set libraries [concat [corner_libs $corner] $macro_libs]
  set files [concat $libraries $top_sdc $committed_sdc]
  foreach level $partitions {
    lappend files constraints/$level.$mode.sdc
  }
  foreach level [concat $top $partitions] {
    lappend files [dict get $folders $level]/$stage.v [dict get $folders $level]/$stage.spef
  }
  set absent {}
  foreach file $files {
    if {![file exists $file]} {
      lappend absent $file
    }
  }
  if {[llength $absent] > 0} {
    error "missing [join $absent {, }]"
  }

  # MODE
  # The revision's copy must hold the ports by case analysis exactly as the committed constraints of its mode do.
  if {$revision eq "frr"} {
    set port_cases {}
    foreach file [list $committed_sdc $top_sdc] {
      set cases {}
      foreach {number command} [sdc_commands $file] {
        lappend cases {*}[regexp -all -inline {set_case_analysis \S+ \[get_ports [^\]]*\]} $command]
      }
      lappend port_cases [lsort $cases]
    }
    if {[lindex $port_cases 0] ne [lindex $port_cases 1]} {
      error "case analysis on the ports in $top_sdc differs from $committed_sdc"
    }
  }

  # LIBRARIES AND NETLISTS
  # The kit gives its clock gates a rising CLK to GCLK arc only without a condition, and OpenSTA drops that arc once
  # another arc's condition holds, as SE at 1 does in shift mode. The gates are read from copies of the kit's Liberty
  # without those conditions, so that the registers behind them are timed.
  set gate_conditions 0
  foreach file $libraries {
    if {[string match *_SEQ_* [file tail $file]]} {
      close [file tempfile copy [file tail $file]]
      incr gate_conditions [unconditional_clock_gates $file $copy]
      read_liberty $copy
      file delete $copy
    } else {
      read_liberty $file
    }
  }
  if {$gate_conditions == 0} {
    error "no clock gate conditions found in the kit's sequential Liberty"
  }
  # No partition view is read, so each partition resolves to the module of its own netlist.
  foreach level [concat $top $partitions] {
    read_verilog [dict get $folders $level]/$stage.v
  }
  link_design $top

  # LINK
  # Taps, fillers and decaps have no Liberty and stay empty. Any other cell without timing fails the check.
  set physical [concat $tap_cell $fill_cells]
  set unlinked [dict create]
  set empty 0
  foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] ne "NULL"} {
      continue
    }
    set cell [[$inst cell] name]
    if {$cell in $physical} {
      incr empty
    } else {
      dict lappend unlinked $cell [get_full_name $inst]
    }
  }
  if {[dict size $unlinked] > 0} {
    set listed {}
    dict for {cell names} $unlinked {
      lappend listed "$cell ([llength $names], such as [lindex $names 0])"
    }
    error "unlinked instances: [join $listed {; }]"
  }
  set copies [dict create]
  foreach inst [get_cells *] {
    set cell [get_property $inst ref_name]
    if {$cell in $partitions} {
      dict lappend copies $cell [get_full_name $inst]
    }
  }
  foreach level $partitions {
    if {![dict exists $copies $level]} {
      error "$top holds no copy of $level"
    }
  }
  puts "flat_timing: $label, [sta::network_leaf_instance_count] leaf instances ($empty without timing: taps, fillers, decaps)"

  # PARASITICS
  # Each copy's SPEF is joined to the top's at the partition pins. A loaded net that neither covers fails the check.
  read_spef [dict get $folders $top]/$stage.spef
  dict for {level names} $copies {
    foreach name $names {
      read_spef -path $name [dict get $folders $level]/$stage.spef
    }
  }
  file mkdir $out_dir
  set annotation $out_dir/flat_${revision}_${mode}_${corner}_annotation.rpt
  report_parasitic_annotation -report_unannotated > $annotation
  set missing [missing_parasitics $annotation]
  if {[llength $missing] > 0} {
    error "[llength $missing] loaded nets without parasitics, such as [join [lrange $missing 0 4] {, }] (see $annotation)"
  }

  # CONSTRAINTS
  set ::clock_tree_built 1
  read_sdc $top_sdc
  set carried {}
  foreach level $partitions {
    set carried [concat $carried [partition_constraints constraints/$level.$mode.sdc $top_sdc]]
  }
  set_propagated_clock [all_clocks]

  # REPORTS
  set handle [open $report_file w]
  puts $handle "Flat timing of $top, $label, from $stage: [join [dict keys $copies] { and }] linked from their netlists"
  foreach level [concat $top $partitions] {
    set instances [expr {[dict exists $copies $level] ? [join [dict get $copies $level] {, }] : "top"}]
    puts $handle "$level ($instances): [dict get $folders $level]/$stage.v and .spef"
  }
  puts $handle "Constraints: $top_sdc"
  puts $handle "Clock gates: read from copies of the kit's Liberty without their $gate_conditions conditions"
  foreach line $carried {
    puts $handle "From $line"
  }
  close $handle
  report_parasitic_annotation >> $report_file
  sta::redirect_string_begin
  check_setup -verbose
  set constraint_report [sta::redirect_string_end]
  set handle [open $report_file a]
  puts -nonewline $handle $constraint_report
  close $handle
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 >> $report_file
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $report_file
  report_checks -path_delay min_max -slack_max 0.0 -group_path_count 100000 -format summary -digits 1 >> $report_file

  # VERDICT
  # Every path counts, the top's ports included. The kit's scan flip-flops check SI whatever SE holds, so func mode
  # times the scan links at the core clock too. A finding of check_setup, such as an unconstrained endpoint, fails
  # the check, since its paths go untimed.
  set findings [regexp -all -inline -line {^Warning: .*$} $constraint_report]
  lassign [worst_figures max] setup_wns setup_tns setup_start setup_end
  lassign [worst_figures min] hold_wns hold_tns hold_start hold_end
  set summary "FLAT $label setup_wns=$setup_wns hold_wns=$hold_wns setup_tns=$setup_tns hold_tns=$hold_tns"
  append summary " setup_worst=$setup_start->$setup_end hold_worst=$hold_start->$hold_end"
  append summary " constraint_findings=[llength $findings]"
  set handle [open $report_file a]
  puts $handle $summary
  close $handle
  puts $summary
  boundary_windows $copies $out_dir/flat_${revision}_${mode}_${corner}_boundary.rpt
} message]} {
  puts "FAIL: flat timing could not run: $message"
  puts "FLAT $label: FAIL"
  exit 2
}
set reasons {}
if {$setup_wns < 0 || $hold_wns < 0} {
  lappend reasons "negative slack"
}
foreach finding $findings {
  regexp {^Warning: (?:There (?:is|are) )?(.*?)\.?$} $finding -> text
  lappend reasons $text
}
if {[llength $reasons] > 0} {
  puts "FLAT $label: FAIL ([join $reasons {; }], see $report_file)"
  exit 1
}
puts "FLAT $label: PASS ($report_file)"
exit 0
