# PATH GROUPS
# Each group is a name, its start pins and its end pins; an empty list leaves that side free. The groups follow the
# interfaces of the top, the partitions' pins and the top's own registers and memory.
proc path_groups {} {
  global bank_instances front_instance
  set groups [list \
    "header inputs" [get_ports {hdr_valid hdr_data[*] hdr_length[*] hdr_dir hdr_timestamp[*]}] {} \
    "header ready" {} [get_ports hdr_ready] \
    "result outputs" {} [get_ports {res_valid res_data[*]}] \
    "result ready" [get_ports res_ready] {} \
    "register inputs" [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}] {} \
    "register outputs" {} [get_ports {reg_ack reg_rdata[*]}] \
    "scan inputs" [get_ports {scan_in[*]}] {} \
    "scan outputs" {} [get_ports {scan_out[*]}] \
    "resets" [get_ports {rst_core_n rst_reg_n}] {}]
  foreach instance [concat $bank_instances $front_instance] {
    set inputs [get_pins -of_objects [get_cells $instance] -filter "direction == input"]
    lappend groups "into $instance" {} $inputs "out of $instance" [get_pins $instance/clk_core] {}
  }
  # The partitions' timing views count as registers, so their pins are taken out of the top's own group.
  set memories [get_cells -filter "ref_name == fakeregfile_64x64"]
  set gates [get_cells -filter "ref_name =~ ICG*"]
  set starts [own_pins [concat [all_registers -clock_pins] [get_pins -of_objects $memories -filter "is_clock"]]]
  set ends [own_pins [concat [all_registers -data_pins] [get_pins -of_objects $memories -filter "direction == input"] \
    [get_pins -of_objects $gates -filter "direction == input"]]]
  lappend groups "inside the top" $starts $ends
  return $groups
}

proc own_pins {pins} {
  global bank_instances front_instance
  set partitions [concat $bank_instances $front_instance]
  lmap pin $pins {expr {[lindex [split [get_full_name $pin] /] 0] in $partitions ? [continue] : $pin}}
}

# The worst slack in ps over the paths between the given pins, or an empty string where no path is constrained.
proc group_slack {from to check} {
  set options [concat [expr {$from eq "" ? {} : [list -from $from]}] [expr {$to eq "" ? {} : [list -to $to]}]]
  set worst ""
  foreach end [find_timing_paths {*}$options -path_delay $check -group_path_count 1 -endpoint_path_count 1] {
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# PORT TABLE
# One line a port: name, direction, worst setup and hold slack in ps, "-" where no path is constrained. Clock ports
# are listed without figures, and supply ports, which only the database has, are left out.
proc write_port_table {path} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set ports [dict create]
  foreach port [get_ports *] {
    dict set ports [get_full_name $port] $port
  }
  set channel [open $path w]
  foreach name [lsort -dictionary [dict keys $ports]] {
    set port [dict get $ports $name]
    set direction [get_property $port direction]
    if {$direction in {power ground}} {
      continue
    }
    if {$name in $clock_ports} {
      puts $channel [join [list $name $direction clock clock] "\t"]
      continue
    }
    set figures {}
    foreach check {max min} {
      set slack [expr {$direction eq "input" ? [group_slack $port {} $check] : [group_slack {} $port $check]}]
      lappend figures [expr {$slack eq "" ? "-" : [format %.3f $slack]}]
    }
    puts $channel [join [concat $name $direction $figures] "\t"]
  }
  close $channel
}

proc read_port_table {path} {
  set rows [dict create]
  set channel [open $path r]
  while {[gets $channel line] >= 0} {
    set fields [split $line "\t"]
    if {[llength $fields] != 4} {
      close $channel
      error "unparsed line '$line' in $path"
    }
    dict set rows [lindex $fields 0] [lrange $fields 1 end]
  }
  close $channel
  return $rows
}

# Compares a port table with the reference one and appends the result to the report. judged lists the checks that
# must agree as DIRECTION:CHECK (input:setup, output:hold and so on), and the ports in unjudged are reported alone.
# Returns the number of ports compared and the number of disagreements.
proc compare_port_tables {reference_path table_path tolerance_ps judged report_path {unjudged {}}} {
  set reference [read_port_table $reference_path]
  set table [read_port_table $table_path]
  set lines {}
  set compared 0
  set differing 0
  set largest [dict create]
  foreach port [lsort -dictionary [lsort -unique [concat [dict keys $reference] [dict keys $table]]]] {
    if {![dict exists $reference $port] || ![dict exists $table $port]} {
      lappend lines "  $port: in only one of [file tail $reference_path] and [file tail $table_path]"
      incr differing
      continue
    }
    lassign [dict get $reference $port] direction reference_setup reference_hold
    lassign [dict get $table $port] table_direction table_setup table_hold
    if {$direction ne $table_direction} {
      lappend lines "  $port: $direction against $table_direction"
      incr differing
      continue
    }
    if {$direction eq "clock" || $reference_setup eq "clock"} {
      continue
    }
    incr compared
    foreach check {setup hold} expected [list $reference_setup $reference_hold] found [list $table_setup $table_hold] {
      set key $direction:$check
      if {$port in $unjudged} {
        set key "$port:$check"
      }
      set must [expr {$key in $judged}]
      if {$expected eq "-" || $found eq "-"} {
        if {$expected ne $found && $must} {
          lappend lines "  $port $check: $expected against $found"
          incr differing
        }
        continue
      }
      set difference [expr {$found - $expected}]
      if {![dict exists $largest $key] || abs($difference) > abs([lindex [dict get $largest $key] 0])} {
        dict set largest $key [list $difference $port]
      }
      if {$must && abs($difference) > $tolerance_ps} {
        lappend lines [format "  %s %s: %.3f ps against %.3f ps (%+.3f)" $port $check $found $expected $difference]
        incr differing
      }
    }
  }
  set channel [open $report_path a]
  puts $channel [format "  %-14s %-12s %s" Check "Largest (ps)" Port]
  foreach key [lsort [dict keys $largest]] {
    lassign [dict get $largest $key] difference port
    set note [expr {$key in $judged ? "" : " (not judged)"}]
    puts $channel [format "  %-14s %+12.3f %s%s" $key $difference $port $note]
  }
  puts $channel "  $compared ports compared, $differing disagreements"
  if {[llength $lines] > 0} {
    puts $channel [join [lrange $lines 0 199] "\n"]
    if {[llength $lines] > 200} {
      puts $channel "  ... [expr {[llength $lines] - 200}] more"
    }
  }
  close $channel
  return [list $compared $differing]
}

# The arrival behind a port's driver, at the loads of its net: the latest for max, the earliest for min. OpenSTA
# puts a driving cell's delay on the wires from the port, so the port itself reads the bare input delay.
proc port_load_arrival {port check edge} {
  set port_pin [sta::get_port_pin_error port $port]
  set found ""
  set connected [$port_pin connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {$other eq $port_pin || ![$other is_load]} {
      continue
    }
    set arrival [get_property $other arrival_${check}_$edge]
    if {![string is double -strict $arrival]} {
      continue
    }
    if {$found eq "" || ($check eq "max" ? $arrival > $found : $arrival < $found)} {
      set found $arrival
    }
  }
  $connected finish
  if {$found eq ""} {
    error "no arrival behind the driver of [get_full_name $port]"
  }
  return $found
}
