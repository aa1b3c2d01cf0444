package require json

proc read_file {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc log_figure {text label} {
  if {![regexp -line "^$label\\s*:\\s*(\\S+)" $text -> value]} {
    error "no '$label' line"
  }
  return $value
}

# Worst instances of a rail, by the largest drop at any of their supply pins.
proc worst_instances {path rail supply count} {
  set worst [dict create]
  set channel [open $path r]
  gets $channel header
  if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
    close $channel
    error "unexpected header '$header' in $path"
  }
  while {[gets $channel line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 6} {
      close $channel
      error "unparsed line '$line' in $path"
    }
    lassign $fields instance terminal layer x y voltage
    set drop [expr {$rail eq "VDD" ? $supply - $voltage : $voltage}]
    if {![dict exists $worst $instance] || $drop > [lindex [dict get $worst $instance] 0]} {
      dict set worst $instance [list $drop $x $y]
    }
  }
  close $channel
  if {[dict size $worst] == 0} {
    error "no instance in $path"
  }
  set ranked [lsort -real -decreasing -index 1 [lmap {name figures} $worst {list $name [lindex $figures 0] {*}[lrange $figures 1 2]}]]
  return [lrange $ranked 0 [expr {$count - 1}]]
}

set output [lindex $argv 0]
set levels [lrange $argv 1 end]
if {[llength $levels] == 0 || [llength $levels] % 3 != 0} {
  puts "FAIL: expected a report path and triples of level, sign-off run and a list of recorded inputs and their files"
  exit 2
}

# LEVELS
# A sign-off run counts only if each named input it recorded has the hash of the file handed off in its place.
set lines {}
set failures 0
foreach {level run pairs} $levels {
  if {[catch {
    set report [json::json2dict [read_file $run/report.json]]
    set inputs [dict get $report inputs]
    foreach {recorded file} $pairs {
      if {![dict exists $inputs $recorded]} {
        error "sign-off run $run did not read $recorded"
      }
      set hash [lindex [exec sha256sum $file] 0]
      if {[dict get $inputs $recorded] ne $hash} {
        error "sign-off run $run judged another $recorded than $file (hash [string range [dict get $inputs $recorded] 0 11], here [string range $hash 0 11])"
      }
    }
    set ir [dict get $report checks ir]
    lappend lines "$level (sign-off run [file tail $run], verdict [dict get $report verdict], ir check [dict get $ir status])"
    foreach note [dict get $ir notes] {
      lappend lines "  $note"
    }

    # Macro powers as the locked limits give them, and the partitions' powers as the run counted them.
    set limits signoff/$level.limits.toml
    set section ""
    set macros {}
    foreach line [split [read_file $limits] "\n"] {
      if {[regexp {^\s*\[\[?([^\]]+)\]\]?\s*$} $line -> section]} {
        continue
      }
      if {$section eq "power.macro_mw" && [regexp {^\s*(\S+)\s*=\s*(\S+)\s*$} $line -> macro milliwatts]} {
        lappend macros "$macro $milliwatts mW"
      }
    }
    if {[llength $macros] == 0} {
      lappend lines "  no macro power in $limits"
    } else {
      lappend lines "  macro powers of $limits: [join $macros {, }]"
    }
    foreach note [dict get $report checks power notes] {
      if {[string match "each * counts with *" $note]} {
        lappend lines "  $note"
      }
    }
    foreach item [dict get $ir items] {
      lappend lines "  [dict get $item name]: [dict get $item status], [dict get $item text]"
      if {[dict get $item status] ne "pass"} {
        incr failures
      }
    }
    lappend lines ""
    lappend lines [format "  %-4s %10s %10s %10s %10s" Rail "Power (W)" "Worst (mV)" "Worst (%)" "Mean (mV)"]
    foreach rail {VDD VSS} {
      set text [read_file $run/ir/$rail.log]
      set supply [log_figure $text "Supply voltage"]
      set nominal [expr {$rail eq "VDD" ? $supply : [log_figure [read_file $run/ir/VDD.log] "Supply voltage"]}]
      lappend lines [format "  %-4s %10.4f %10.2f %10.3f %10.2f" $rail [log_figure $text "Total power"] \
        [expr {[log_figure $text "Worstcase IR drop"] * 1000}] [log_figure $text "Percentage drop"] \
        [expr {[log_figure $text "Average IR drop"] * 1000}]]
      set worst($rail) [worst_instances $run/ir/$rail.voltage.csv $rail $supply 5]
      set scale($rail) $nominal
    }
    foreach rail {VDD VSS} {
      lappend lines ""
      lappend lines "  Worst instances on $rail"
      foreach entry $worst($rail) {
        lassign $entry name drop x y
        lappend lines [format "    %-40s %7.2f mV %6.3f %%  at %s %s" $name [expr {$drop * 1000}] \
          [expr {$drop / $scale($rail) * 100}] $x $y]
      }
    }
    lappend lines ""
  } message]} {
    lappend lines "$level: FAIL, $message"
    lappend lines ""
    incr failures
  }
}

set channel [open $output w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
if {$failures > 0} {
  puts "HANDOFF IR: FAIL ($failures)"
  exit 1
}
puts "HANDOFF IR: PASS"
