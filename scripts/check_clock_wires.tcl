proc wire_paths {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set paths {}
  set path {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
        $odb::dbWireDecoder_VWIRE]} {
      if {$path ne ""} {
        lappend paths $path
      }
      set layer [$decoder getLayer]
      set path [list [expr {$layer eq "NULL" ? "-" : [$layer getName]}]]
      if {$op != $odb::dbWireDecoder_PATH} {
        lappend path [list branch $op [$decoder getJunctionValue]]
      }
    } elseif {$op == $odb::dbWireDecoder_POINT} {
      lappend path [$decoder getPoint]
    } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
      lappend path [$decoder getPoint_ext]
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      lappend path [list via [[$decoder getVia] getName]]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      lappend path [list via [[$decoder getTechVia] getName]]
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      # The decoder's rectangle is not readable from Tcl; its four offsets are the data of this op and the next three.
      set index [$decoder getJunctionId]
      lappend path [list rect {*}[lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]]
    } elseif {$op == $odb::dbWireDecoder_RULE} {
      lappend path [list rule [[[$decoder getRule] getNonDefaultRule] getName]]
    } elseif {$op == $odb::dbWireDecoder_ITERM} {
      lappend path [list pin [[[$decoder getITerm] getInst] getName]/[[[$decoder getITerm] getMTerm] getName]]
    } elseif {$op == $odb::dbWireDecoder_BTERM} {
      lappend path [list pin [[$decoder getBTerm] getName]]
    } else {
      lappend path [list op $op]
    }
  }
  if {$path ne ""} {
    lappend paths $path
  }
  return [lsort $paths]
}

# Manhattan length of the paths' points, in um.
proc paths_length {paths dbu} {
  set length 0
  foreach path $paths {
    set last ""
    foreach item [lrange $path 1 end] {
      if {![string is integer -strict [lindex $item 0]]} {
        continue
      }
      lassign $item x y
      if {$last ne ""} {
        set length [expr {$length + abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
      }
      set last [list $x $y]
    }
  }
  return [expr {double($length) / $dbu}]
}

proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc path_types {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set types {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_PATH} {
      lappend types [$decoder getWireType]
    }
  }
  return [lsort -unique $types]
}

if {[catch {
  # INPUTS
  foreach name {BASE_DB CHECK_DB} {
    if {![info exists ::env($name)]} {
      error "$name is not set"
    }
  }
  set base_file $::env(BASE_DB)
  set check_file $::env(CHECK_DB)
  set report_file [expr {[info exists ::env(PATCH_REPORT)] ? $::env(PATCH_REPORT)
    : "[file dirname $check_file]/reports/eco_patch.rpt"}]
  foreach file [list $base_file $check_file $report_file] {
    if {![file isfile $file]} {
      error "no $file"
    }
  }

  # CLOCK LEAVES OF THE PATCH
  set channel [open $report_file]
  set lines [split [read $channel] \n]
  close $channel
  set start [lsearch -exact $lines "CLOCK LEAVES"]
  if {$start < 0} {
    error "$report_file has no CLOCK LEAVES section"
  }
  set leaves [dict create]
  foreach line [lrange $lines [expr {$start + 1}] end] {
    if {[string trim $line] eq ""} {
      break
    }
    if {![regexp {^(\S+) on (\S+) beside (\S+)$} $line -> register leaf neighbour]} {
      error "unparsed line in the CLOCK LEAVES section of $report_file: $line"
    }
    dict lappend leaves $leaf $register
  }
  if {[dict size $leaves] == 0} {
    error "the CLOCK LEAVES section of $report_file is empty"
  }

  # DATABASES
  foreach side {base check} {
    set database($side) [odb::dbDatabase_create]
    odb::read_db $database($side) [set ${side}_file]
    if {[$database($side) getChip] eq "NULL" || [[$database($side) getChip] getBlock] eq "NULL"} {
      error "no block in [set ${side}_file]"
    }
    set block($side) [[$database($side) getChip] getBlock]
  }
  set dbu [$block(base) getDbUnitsPerMicron]
} message]} {
  puts "FAIL clock wires: the check could not run: $message"
  exit 1
}

# COMPARISON
set failures 0
set identical 0
set compared 0
set rerouted 0
set unchanged_leaves 0
set shapes 0
set fixed 0
set base_clock_nets [dict create]
if {[catch {
  foreach net [$block(base) getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set name [$net getName]
    dict set base_clock_nets $name 1
    set revised [$block(check) findNet $name]
    if {$revised eq "NULL"} {
      puts "FAIL net $name: missing from the revision"
      incr failures
      continue
    }
    set before [expr {[$net getWire] eq "NULL" ? {} : [wire_paths [$net getWire]]}]
    set after [expr {[$revised getWire] eq "NULL" ? {} : [wire_paths [$revised getWire]]}]
    if {[dict exists $leaves $name]} {
      if {$after eq ""} {
        puts "FAIL leaf $name: not routed in the revision"
        incr failures
        continue
      }
      set added [llength [lmap pin [net_pins $revised] {expr {$pin in [net_pins $net] ? [continue] : $pin}}]]
      puts [format "LEAF %s: %.2f um before, %.2f um after, %d paths before, %d after, %d pins added (%s)" $name \
        [paths_length $before $dbu] [paths_length $after $dbu] [llength $before] [llength $after] $added \
        [join [dict get $leaves $name] ", "]]
      if {$before eq $after} {
        incr unchanged_leaves
      } else {
        incr rerouted
      }
      continue
    }
    if {[$revised getSigType] ne "CLOCK"} {
      puts "FAIL net $name: of type [$revised getSigType] in the revision"
      incr failures
    }
    if {[net_pins $net] ne [net_pins $revised]} {
      puts "FAIL net $name: its pins differ from the base's, and it is no clock leaf of the patch"
      incr failures
      continue
    }
    if {$before ne ""} {
      incr compared
    }
    if {$before ne $after} {
      set lost [llength [lmap path $before {expr {$path in $after ? [continue] : $path}}]]
      set gained [llength [lmap path $after {expr {$path in $before ? [continue] : $path}}]]
      puts [format "FAIL net %s: %d of %d base paths missing, %d new paths, %.2f um before, %.2f um after" $name \
        $lost [llength $before] $gained [paths_length $before $dbu] [paths_length $after $dbu]]
      incr failures
      continue
    }
    incr identical
    incr shapes [llength $before]
    if {$after ne "" && [path_types [$revised getWire]] eq "FIXED"} {
      incr fixed
    }
  }
  foreach leaf [dict keys $leaves] {
    if {![dict exists $base_clock_nets $leaf]} {
      puts "FAIL leaf $leaf: no clock net of that name in the base"
      incr failures
    }
  }
  foreach net [$block(check) getNets] {
    if {[$net getSigType] eq "CLOCK" && ![dict exists $base_clock_nets [$net getName]]} {
      puts "FAIL net [$net getName]: a clock net that the base lacks"
      incr failures
    }
  }
} message]} {
  puts "FAIL clock wires: the check could not run: $message"
  exit 1
}

# VERDICT
puts "Clock nets in the base: [dict size $base_clock_nets], with wires compared: $compared, paths identical: $shapes,\
  wires held as FIXED in the revision: $fixed"
if {$compared == 0} {
  puts "FAIL clock wires: no clock wire was compared"
  exit 1
}
set leaf_note [expr {$unchanged_leaves > 0 ? ", $unchanged_leaves of the patch's leaves unchanged" : ""}]
if {$failures > 0} {
  puts "FAIL clock wires: $failures differences, $identical nets identical, $rerouted leaves rerouted$leaf_note"
  exit 1
}
puts "PASS clock wires: $identical nets identical, $rerouted leaves rerouted$leaf_note"
