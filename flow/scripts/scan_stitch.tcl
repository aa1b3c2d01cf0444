# SCAN STITCHING
# Chains are cut from the globally placed flip-flops by location: each core chain takes a strip across the port edge,
# runs away from the edge in one half of it and back in the other, so it starts and ends near its ports. At the top,
# each core chain first passes through the partitions in the order of scan_segments. Flip-flops on clk_reg form their
# own chain. Flip-flops without a scan twin (reset synchronizers) stay out.

set block [ord::get_db_block]

proc clock_root {iterm} {
  # Follows a clock pin back through clock gates and buffers to its port.
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set iterm [$inst findITerm $input]
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc data_driver {inst} {
  # The instance that drives the D pin, looking through buffers.
  set iterm [$inst findITerm D]
  for {set depth 0} {$depth < 8} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    if {[llength [$net getBTerms]] > 0} {
      return "port"
    }
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
        if {![string match BUF* [[$driver getMaster] getName]]} {
          return $driver
        }
        set iterm [$driver findITerm A]
      }
    }
  }
  return ""
}

proc output_net {inst pin} {
  global block
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc connect_input {iterm net} {
  # An input that the RTL tied or left open is moved onto the chain.
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc release_net {net} {
  # Removes the tie-off and buffers that drove a net nothing reads any more, then the net itself.
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^(TIE|BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    foreach other [$inst getITerms] {
      if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
        lappend inputs [$other getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    release_net $input
  }
}

proc connect_output_port {bterm net} {
  # The port moves onto the chain's last net. A net that the RTL drives from a partition's scan_out keeps its loads on
  # the chain and gets a name of its own, because a net named like the port would be written as the port.
  set old [$bterm getNet]
  if {$old eq $net} {
    return
  }
  $bterm disconnect
  $bterm connect $net
  if {[llength [$old getITerms]] > 0} {
    $old rename "scan_chain_[string map {[ _ ] {}} [$bterm getName]]"
  }
  release_net $old
}

# FLIP-FLOPS BY CLOCK
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL" && ![[$inst getMaster] isBlock]} {
    set root [clock_root [$inst findITerm CLK]]
    dict lappend flops $root $inst
  }
}
foreach root [dict keys $flops] {
  puts "Scan: [llength [dict get $flops $root]] scan flip-flops on $root"
}

# FIRST SYNCHRONIZER STAGES
# A flip-flop fed by another clock's register or by a port is a first stage; no chain may end on one.
set first_stages {}
dict for {root members} $flops {
  foreach inst $members {
    set driver [data_driver $inst]
    if {$driver eq "port"} {
      if {$root ne $scan_core_clock} {
        dict set first_stages [$inst getName] 1
      }
    } elseif {$driver ne "" && [$driver findITerm CLK] ne "NULL" && [clock_root [$driver findITerm CLK]] ne $root} {
      dict set first_stages [$inst getName] 1
    }
  }
}

proc edge_coordinates {inst} {
  # Position along the port edge, and depth away from it.
  global block scan_port_side
  set box [$inst getBBox]
  set die [$block getDieArea]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  switch $scan_port_side {
    top    { return [list $x [expr {[$die yMax] - $y}]] }
    bottom { return [list $x $y] }
    left   { return [list $y $x] }
    right  { return [list $y [expr {[$die xMax] - $x}]] }
  }
}

proc order_chain {members} {
  # Away from the port edge in the first half of the strip, back towards it in the second.
  global first_stages
  set along [lsort -integer -index 1 [lmap inst $members {list $inst {*}[edge_coordinates $inst]}]]
  set half [expr {[llength $along] / 2}]
  set out [lsort -integer -index 2 [lrange $along 0 [expr {$half - 1}]]]
  set back [lsort -integer -index 2 -decreasing [lrange $along $half end]]
  set chain [lmap entry [concat $out $back] {lindex $entry 0}]
  for {set count 0} {$count < [llength $chain]} {incr count} {
    if {![dict exists $first_stages [[lindex $chain end] getName]]} {
      break
    }
    set chain [linsert [lrange $chain 0 end-1] 0 [lindex $chain end]]
  }
  return $chain
}

proc split_strips {members count} {
  # Equal strips of flip-flops across the port edge.
  set along [lsort -integer -index 1 [lmap inst $members {list $inst {*}[edge_coordinates $inst]}]]
  set strips {}
  set total [llength $along]
  for {set k 0} {$k < $count} {incr k} {
    set first [expr {$k * $total / $count}]
    set last [expr {($k + 1) * $total / $count - 1}]
    lappend strips [lmap entry [lrange $along $first $last] {lindex $entry 0}]
  }
  return $strips
}

proc stitch {chain_index members segments} {
  # scan_in[k], each segment's scan_in[k] to scan_out[k], the members, then scan_out[k]. The partitions come first,
  # as the RTL already chains them from scan_in[k], so their scan inputs stay as synthesized.
  global block
  set net [[$block findBTerm "scan_in\[$chain_index\]"] getNet]
  foreach segment $segments {
    set inst [$block findInst $segment]
    connect_input [$inst findITerm "scan_in\[$chain_index\]"] $net
    set net [output_net $inst "scan_out\[$chain_index\]"]
  }
  foreach inst $members {
    connect_input [$inst findITerm SI] $net
    set net [output_net $inst QN]
  }
  connect_output_port [$block findBTerm "scan_out\[$chain_index\]"] $net
  puts "Scan: chain $chain_index has [llength $members] flip-flops and [llength $segments] partitions"
}

# CHAIN ENDS
# The last flip-flop of a chain drives scan_out, so in the functional mode it is a port register and must be clocked
# near the other port registers. Where the settings name output ports (scan_end_ports), each core chain ends on a
# flip-flop that already drives one of them.
proc port_flop {bterm} {
  # The scan flip-flop that drives an output port, looking through buffers and inverters.
  set net [$bterm getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[$driver findITerm SI] ne "NULL"} {
      return $driver
    }
    if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set core_members [expr {[dict exists $flops $scan_core_clock] ? [dict get $flops $scan_core_clock] : {}}]
set chain_ends {}
if {[info exists scan_end_ports]} {
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || ![string match $scan_end_ports [$bterm getName]]} {
      continue
    }
    set inst [port_flop $bterm]
    if {$inst ne "" && [lsearch -exact $core_members $inst] >= 0 && [lsearch -exact $chain_ends $inst] < 0 \
        && ![dict exists $first_stages [$inst getName]]} {
      lappend chain_ends $inst
    }
    if {[llength $chain_ends] == $scan_chains} {
      break
    }
  }
  if {[llength $chain_ends] < $scan_chains} {
    error "scan: [llength $chain_ends] flip-flops drive $scan_end_ports, $scan_chains chains need one each"
  }
  set core_members [lmap inst $core_members {expr {[lsearch -exact $chain_ends $inst] < 0 ? $inst : [continue]}}]
}

set chain_index 0
foreach strip [split_strips $core_members $scan_chains] {
  set chain [order_chain $strip]
  if {[llength $chain_ends] > 0} {
    lappend chain [lindex $chain_ends $chain_index]
  }
  stitch $chain_index $chain $scan_segments
  incr chain_index
}
foreach root [dict keys $flops] {
  if {$root eq $scan_core_clock} {
    continue
  }
  if {![dict exists $scan_clock_chains $root]} {
    error "scan: flip-flops on $root have no chain"
  }
  stitch [dict get $scan_clock_chains $root] [order_chain [dict get $flops $root]] {}
}
