source flow/scripts/open.tcl
source flow/scripts/route_changed.tcl
read_db $out_dir/5_1_eco_patch.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# GUIDES OF THE CHANGED NETS
# Every other net keeps the guides of the base's own route.
set channel [open $out_dir/5_1_eco_guides.txt]
set lines [split [string trim [read $channel]] \n]
close $channel
set guided [dict create]
foreach line $lines {
  lassign $line name layer via x0 y0 x1 y1 congested jumper to_term
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "route: guide for a net that the patched database lacks: $name"
  }
  if {![dict exists $guided $name]} {
    $net clearGuides
    dict set guided $name 1
  }
  set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] \
    [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
  $guide setIsJumper $jumper
  $guide setIsConnectedToTerm $to_term
}
puts "ECO: [llength $lines] guides on [dict size $guided] changed nets"

# CLOCK WIRES
# The clock tree keeps the base's wires, apart from the clock leaves that the patch left without wires. From its fourth
# pass on, the detailed router rips up and routes again existing nets at its violations, clock nets included, and it
# writes back every net that it read. A net whose wire is of type FIXED is never written back and never picked for a
# rip-up, though from the 24th pass on the router may still move it in its own view. So each clock wire is written
# again as FIXED, path by path, and stays so in the later stages, whose routes then leave it alone too. The new wire
# must match the old one op for op, apart from the type of each path.
proc hold_wire {net {type FIXED}} {
  set wire [$net getWire]
  set before {}
  for {set index 0} {$index < [$wire count]} {incr index} {
    lappend before [list [$wire getOpcode $index] [$wire getData $index]]
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set steps {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_PATH} {
      set layer [$decoder getLayer]
      set rule NULL
      if {[$decoder peek] == $odb::dbWireDecoder_RULE} {
        $decoder next
        set rule [$decoder getRule]
      }
      lappend steps [list path $layer $rule]
    } elseif {$op == $odb::dbWireDecoder_POINT} {
      lappend steps [list point {*}[$decoder getPoint]]
    } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
      lappend steps [list point {*}[$decoder getPoint_ext]]
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      lappend steps [list via [$decoder getVia]]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      lappend steps [list tech_via [$decoder getTechVia]]
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      # The decoder's rectangle is not readable from Tcl; its four offsets are the data of this op and the next three.
      set index [$decoder getJunctionId]
      lappend steps [list rect {*}[lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]]
    } else {
      error "route: clock net [$net getName] has wire op $op, which is not written again"
    }
  }
  odb::dbWire_destroy $wire
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach step $steps {
    set values [lrange $step 1 end]
    switch [lindex $step 0] {
      path {
        lassign $values layer rule
        if {$rule eq "NULL"} {
          $encoder newPath $layer $type
        } else {
          $encoder newPath $layer $type $rule
        }
      }
      point {
        $encoder addPoint {*}$values
      }
      via {
        $encoder addVia {*}$values
      }
      tech_via {
        $encoder addTechVia {*}$values
      }
      rect {
        $encoder addRect {*}$values
      }
    }
  }
  $encoder end
  # A path op keeps its type in its upper three bits: 0x60 for ROUTED, 0x40 for FIXED.
  set type_bits [dict get {FIXED 0x40 ROUTED 0x60} $type]
  set index 0
  foreach pair $before {
    lassign $pair op data
    if {($op & 0x1F) == 0} {
      set op [expr {($op & 0x1F) | $type_bits}]
    }
    if {$index >= [$wire count] || [$wire getOpcode $index] != $op || [$wire getData $index] != $data} {
      error "route: the $type wire of clock net [$net getName] differs from its base wire at op $index"
    }
    incr index
  }
  if {$index != [$wire count]} {
    error "route: the $type wire of clock net [$net getName] is longer than its base wire"
  }
}
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
    hold_wire $net
    lappend held $net
  }
}
puts "ECO: [llength $held] clock nets keep the base's wires as FIXED"

# DETAILED ROUTE
# The router keeps existing wires as they are and crowds the changed nets into the middle column beside them: after
# four passes 4,402 violations remained there (run route-18). With every signal wire removed and the guides kept it
# negotiates all signal nets afresh, as in the base's own route, around the clock wires.
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
puts "ECO: $unrouted more nets lose their wires"
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set start [clock seconds]

# Once any net is fixed, the router turns each of its passes that rip up every net (17, 25 and every eighth after, as
# its log numbers them) into an incremental pass. That pass rips up every net that had no wires when the route started,
# and keeps its result even where it is worse, so the violations rise again there by a factor of 15 to 20. The first
# route therefore ends with pass 15, and a second one, in which every net has wires, repairs what is left.
set end_iterations $droute_end_iterations
set droute_end_iterations 15
route_changed $out_dir/reports/5_route_drc_first.rpt $out_dir/logs/5_2_eco_route.log 3
# The second route of run route-22 stood at 10 violations from about its 25th pass to its 60th.
set droute_end_iterations 24
route_changed $out_dir/reports/5_route_drc.rpt $out_dir/logs/5_2_eco_route.log 3
set droute_end_iterations $end_iterations
puts "ECO: detailed route [expr {[clock seconds] - $start}] s"

# RELEASED CLOCK NETS
# Where the second route leaves violations with a clock net among their sources, that clock net's wire is written
# again as ROUTED, so that a third route may move it, and the route runs once more. Such nets no longer keep the base's
# wires: they are listed in reports/5_route_released.txt, and the clock-wire check reports them as changed. With
# every clock wire held, the second route stopped at 10 violations in the band above the half-density strip, two of
# them against clock wires (run route-22).
proc drc_sources {report} {
  set sources {}
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*srcs:\s*(.*)$} $line -> names]} {
      foreach name $names {
        if {[regexp {^net:(.+)$} $name -> net_name]} {
          lappend sources $net_name
        }
      }
    }
  }
  close $channel
  return $sources
}
set released {}
set sources [drc_sources $out_dir/reports/5_route_drc.rpt]
foreach net $held {
  if {[lsearch -exact $sources [$net getName]] >= 0} {
    hold_wire $net ROUTED
    lappend released $net
  }
}
set channel [open $out_dir/reports/5_route_released.txt w]
puts $channel [join [lmap net $released {$net getName}] \n]
close $channel
if {[llength $released]} {
  puts "ECO: [llength $released] clock nets released: [join [lmap net $released {$net getName}] {, }]"
  route_changed $out_dir/reports/5_route_drc.rpt $out_dir/logs/5_2_eco_route.log 3
  puts "ECO: detailed route with released clock nets [expr {[clock seconds] - $start}] s"
} else {
  puts "ECO: no clock net released"
}

# A pin without access point makes route_changed remove the wires of that pin's net and route it again, which must
# not happen to a clock net.
foreach net $held {
  if {[lsearch -exact $released $net] >= 0} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  if {[$net getWire] eq "NULL"} {
    error "route: clock net [$net getName] lost its wires"
  }
  $decoder begin [$net getWire]
  $decoder next
  if {[$decoder getWireType] ne "FIXED"} {
    error "route: clock net [$net getName] was routed again"
  }
}
write_db $out_dir/5_route.odb
