set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "(no CORNER)"}]
set status 0
if {[catch {
  source flow/platform.tcl
  source flow/settings/fpc_top.tcl
  source flow/scripts/handoff_ports.tcl
  sta::set_thread_count [expr {[info exists ::env(HANDOFF_THREADS)] ? $::env(HANDOFF_THREADS) : 2}]
  set handoff_dir $::env(HANDOFF_DIR)
  set work_dir $::env(HANDOFF_WORK)
  set tolerance_ps 0.1
  set netlist $handoff_dir/$top_module.v
  set parasitics $handoff_dir/${top_module}_$corner.spef
  set constraints $handoff_dir/$top_module.func.sdc
  set reference $handoff_dir/reports/ports_func_$corner.tsv
  set libraries [concat [corner_libs $corner] $macro_libs]
  foreach name $partition_names {
    lappend libraries $handoff_dir/$name/${name}_$corner.lib
  }
  foreach file [concat $libraries $netlist $parasitics $constraints $reference] {
    if {![file exists $file]} {
      error "missing $file"
    }
  }

  # VIEWS
  # The handed-off netlist, SPEF and constraints with the kit's and the partitions' Liberty. The figures must equal
  # the top's own report, since they describe the same design.
  foreach file $libraries {
    read_liberty $file
  }
  read_verilog $netlist
  link_design $top_module
  read_spef $parasitics
  set ::clock_tree_built 1
  read_sdc $constraints

  # PORTS
  file mkdir $work_dir
  set table $work_dir/ports_netlist_$corner.tsv
  write_port_table $table
  set report_file $handoff_dir/reports/readback_$corner.rpt
  set channel [open $report_file w]
  puts $channel "Read-back of $top_module at $corner"
  puts $channel ""
  puts $channel "Netlist, SPEF and functional constraints against the top's own report, within $tolerance_ps ps"
  close $channel
  lassign [compare_port_tables $reference $table $tolerance_ps {input:setup input:hold output:setup output:hold} $report_file] compared differing
  if {$compared == 0} {
    error "no port compared"
  }
  if {$differing > 0} {
    set status 1
  }

  # CONSTRAINTS FOR THE MODEL
  # The model holds the clock latency inside its arcs, so each budget that counts from a register's clock arrival is
  # given from the clock port instead: the register's late arrival for -max and its early arrival for -min. The
  # model carries the derates already, and the partition pins under case analysis are inside it. Its arcs count from
  # the clock pins, so the clock ports lose their driving cell and get the driver's delay here as source latency.
  set channel [open $constraints r]
  set lines [split [read $channel] "\n"]
  close $channel
  set model_lines {}
  set latency_lines {}
  set arrivals [dict create]
  set clock_ports {}
  set sources [dict create]
  foreach clock [all_clocks] {
    set port [lindex [get_property $clock sources] 0]
    lappend clock_ports [get_full_name $port]
    foreach side {min max} option {-early -late} {
      dict set sources [get_name $clock] $side [port_load_arrival $port $side rise]
      lappend latency_lines [format "set_clock_latency -source %s %.4f \[get_clocks {%s}\]" $option \
        [dict get $sources [get_name $clock] $side] [get_name $clock]]
    }
  }
  foreach line $lines {
    if {[regexp {^(set_(input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]*)\}\] (.*)$} $line \
        -> command kind value middle pin rest]} {
      set side [expr {[regexp {(^| )-min( |$)} $middle] ? "min" : "max"}]
      if {![dict exists $arrivals $pin $side]} {
        set arrival [get_property [get_pins $pin] arrival_${side}_rise]
        if {![string is double -strict $arrival]} {
          error "no $side arrival at $pin"
        }
        dict set arrivals $pin $side $arrival
      }
      set arrival [dict get $arrivals $pin $side]
      # A port's budget starts and ends at the clock's edge, and that edge now comes with the source latency: the
      # late one launches and the early one captures for setup, the other way round for hold.
      if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $middle -> clock_name]} {
        error "no clock in '$line'"
      }
      set other [expr {$side eq "max" ? "min" : "max"}]
      set shifted [expr {$kind eq "input" ? $value + $arrival - [dict get $sources $clock_name $side] \
        : $value - $arrival + [dict get $sources $clock_name $other]}]
      lappend model_lines [format "%s %.4f %s %s" $command $shifted $middle $rest]
    } elseif {[regexp {^(current_design|set_timing_derate)\s} $line] || [regexp {^set_case_analysis .*get_pins} $line]} {
      continue
    } elseif {[regexp {^set_driving_cell .*\[get_ports \{([^\}]+)\}\]$} $line -> port] && $port in $clock_ports} {
      continue
    } else {
      lappend model_lines $line
    }
  }
  if {[dict size $arrivals] == 0} {
    error "no budget with a reference register in $constraints"
  }
  set channel [open $work_dir/model_func_$corner.sdc w]
  puts $channel [join [concat $model_lines $latency_lines] "\n"]
  close $channel
  set channel [open $report_file a]
  puts $channel ""
  puts $channel "Clock arrivals at the budgets' reference registers (ps)"
  dict for {pin sides} $arrivals {
    puts $channel [format "  %-40s early %8.1f  late %8.1f" $pin [dict get $sides min] [dict get $sides max]]
  }
  close $channel

  # WRAPPER
  # A top of one instance of the block, with the block's ports, for the model's session.
  set buses [dict create]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
      dict lappend buses $base [list $index $direction]
    } else {
      dict set buses $name [list [list "" $direction]]
    }
  }
  set declarations {}
  set connections {}
  dict for {base bits} $buses {
    set direction [lindex $bits 0 1]
    if {[lindex $bits 0 0] eq ""} {
      lappend declarations "  $direction $base;"
    } else {
      set indices [lmap bit $bits {lindex $bit 0}]
      lappend declarations "  $direction \[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] $base;"
    }
    lappend connections "    .$base\($base\)"
  }
  set channel [open $work_dir/readback_top.v w]
  puts $channel "module readback_top ([join [dict keys $buses] {, }]);"
  puts $channel [join $declarations "\n"]
  puts $channel "  $top_module block ("
  puts $channel [join $connections ",\n"]
  puts $channel "  );"
  puts $channel "endmodule"
  close $channel
} message]} {
  puts "FAIL: read-back of the netlist could not run: $message"
  exit 2
}
if {$status != 0} {
  puts "READBACK netlist corner=$corner: FAIL (see $report_file)"
  exit 1
}
puts "READBACK netlist corner=$corner: PASS ($compared ports)"
exit 0
