# REGIONAL CLOCK GATES
# Every clock gate of the bank drives registers all over the outline, because the queue entries and read registers
# fill the pin channels as well as the band. Each gate is copied once for every group of its registers, split at the
# median along the longer side until a group is small and compact, and each copy stands at the middle of its group.
# The long distribution then belongs to the main tree, which balances the copies together, and the gated leaf nets
# stay short. A group below twice the smallest size is not split for its span, because every copy brings a root
# buffer of its own.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set max_sinks $clock_gate_region_sinks
set min_sinks $clock_gate_region_min_sinks
set max_span [expr {round($clock_gate_region_um * $dbu)}]

proc split_sinks {sinks max_sinks min_sinks max_span} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [lindex $sink 1] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $sinks]
  if {$count <= $max_sinks && (max($width, $height) <= $max_span || $count < 2 * $min_sinks)} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index [list 1 $axis] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $max_sinks $min_sinks $max_span] \
    [split_sinks [lrange $sorted $half end] $max_sinks $min_sinks $max_span]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set copies 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [list $iterm [[$iterm getInst] getLocation]]
    }
  }
  set groups [split_sinks $sinks $max_sinks $min_sinks $max_span]
  set index 0
  foreach group $groups {
    set x 0
    set y 0
    foreach sink $group {
      lassign [lindex $sink 1] sink_x sink_y
      incr x $sink_x
      incr y $sink_y
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]

    # The first group keeps the original gate and net.
    if {$index == 0} {
      $gate setLocation $x $y
      $gate setPlacementStatus PLACED
      incr index
      continue
    }
    set name [$gate getName]_region_$index
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block [$gated_net getName]_region_$index]
    [$copy findITerm GCLK] connect $net
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $net
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr index
    incr copies
  }
  puts [format "Clock gates: %s drives %d registers in %d regions" [$gate getName] [llength $sinks] [llength $groups]]
}
puts "Clock gates: [llength $gates] gates, $copies regional copies added"

global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement
