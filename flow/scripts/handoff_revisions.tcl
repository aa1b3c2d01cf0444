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

# An abstract from its macro on: outline, pins, supply pins and obstructions.
proc abstract {path} {
  set text [read_file $path]
  set start [string first "MACRO " $text]
  if {$start < 0} {
    error "no macro in $path"
  }
  return [string range $text $start end]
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
