set output [lindex $argv 0]
set base [lindex $argv 1]
set revised [lindex $argv 2]
set corners [lrange $argv 3 end]

proc read_file {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

# Pins with their direction, and each timing arc as pin, related pin and type, from a written timing model.
proc arcs {path} {
  set pin ""
  set related ""
  set found {}
  foreach line [split [read_file $path] "\n"] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set related ""
    } elseif {[regexp {^\s*direction : (\w+);} $line -> direction]} {
      lappend found "pin $pin $direction"
    } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
    } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
      lappend found "arc $pin $related $type"
    }
  }
  if {[llength $found] == 0} {
    error "no pin in $path"
  }
  return [lsort $found]
}

# An abstract from its macro on: outline, pins, supply pins and obstructions. LEF gives the order of PIN statements no
# meaning, and the revision's top, read from the base's DEF, lists its supply pins first, so the pins are taken in the
# order of their names; everything else, each pin's own text included, stays as written.
proc abstract {path} {
  set text [read_file $path]
  set start [string first "MACRO " $text]
  if {$start < 0} {
    error "no macro in $path"
  }
  set head {}
  set pins [dict create]
  set tail {}
  set pin ""
  foreach line [split [string range $text $start end] "\n"] {
    if {$pin eq "" && [regexp {^  PIN (\S+)\s*$} $line -> pin]} {
      if {[dict exists $pins $pin]} {
        error "pin $pin twice in $path"
      }
      if {[llength $tail] > 0} {
        error "pin $pin after the obstructions in $path"
      }
      dict set pins $pin [list $line]
    } elseif {$pin ne ""} {
      dict lappend pins $pin $line
      if {$line eq "  END $pin"} {
        set pin ""
      }
    } elseif {[dict size $pins] == 0} {
      lappend head $line
    } else {
      lappend tail $line
    }
  }
  if {$pin ne ""} {
    error "pin $pin without its END in $path"
  }
  if {[dict size $pins] == 0} {
    error "no pin in $path"
  }
  set sorted {}
  foreach name [lsort [dict keys $pins]] {
    lappend sorted {*}[dict get $pins $name]
  }
  return [join [concat $head $sorted $tail] "\n"]
}

set lines {}
set failures 0
if {[catch {
  if {[abstract $base/fpc_top.lef] eq [abstract $revised/fpc_top.lef]} {
    lappend lines "fpc_top.lef: same outline, pins, supply pins and obstructions"
  } else {
    lappend lines "fpc_top.lef: the revisions' abstracts differ"
    incr failures
  }
  foreach corner $corners {
    set base_arcs [arcs $base/fpc_top_$corner.lib]
    set revised_arcs [arcs $revised/fpc_top_$corner.lib]
    set only_base [lmap entry $base_arcs {expr {$entry in $revised_arcs ? [continue] : $entry}}]
    set only_revised [lmap entry $revised_arcs {expr {$entry in $base_arcs ? [continue] : $entry}}]
    # Bit 58 of the result is the revision's own, so an arc of res_data[58] alone may differ.
    set other [lsearch -all -inline -not -regexp [concat $only_base $only_revised] {res_data\[58\]}]
    lappend lines "fpc_top_$corner.lib: [llength $base_arcs] pins and arcs, [llength $only_base] only in the base,\
      [llength $only_revised] only in the fast-reroute revision, [llength $other] of them apart from res_data\[58\]"
    foreach entry $other {
      lappend lines "  $entry"
    }
    incr failures [llength $other]
  }
} message]} {
  lappend lines "FAIL: the revisions could not be compared: $message"
  incr failures
}
set channel [open $output w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
if {$failures > 0} {
  puts "HANDOFF REVISIONS: FAIL ($failures)"
  exit 1
}
puts "HANDOFF REVISIONS: PASS"
