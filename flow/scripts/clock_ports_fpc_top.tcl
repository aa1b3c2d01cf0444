set flow_corners {FF}
source flow/scripts/open.tcl
read_db $out_dir/5_3_repair.odb
set ::clock_tree_built 1
read_spef $out_dir/5_3_repair.spef
read_constraints 0
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# PORT REGISTERS AT FF
# The routed repair holds the port registers to the mean at SS. Long clock wires scale less than cells at FF, so the
# result registers behind one far leaf buffer stood 30.6 ps after the mean at SS and 42.9 ps at FF, over the bar of
# 41.65 ps (run route-19). Here the leaf drivers of port registers beyond the bar less a margin at FF move by
# threshold voltage, which keeps every wire, toward the mean.
set port_registers [dict create]
foreach direction {input output} {
  set front {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [$bterm getName] eq "scan_en"} {
      continue
    }
    if {([$bterm getIoType] eq "INPUT") == ($direction eq "input")} {
      lappend front $net
    }
  }
  set seen [dict create]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {$direction eq "input" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
          continue
        }
        if {[[$inst getMaster] isSequential]} {
          dict set port_registers [$inst getName] 1
          continue
        }
        foreach other [$inst getITerms] {
          if {$direction eq "input" ? [$other isOutputSignal] : [$other isInputSignal]} {
            if {[$other getNet] ne "NULL" && ![[$other getNet] isSpecial]} {
              lappend next [$other getNet]
            }
          }
        }
      }
    }
    set front $next
  }
}

proc register_offset {inst_name mean} {
  # Midway between the early and late arrival, as sign-off measures it, after any cell change
  sta::worst_slack_cmd max
  set pin [sta::find_pin $inst_name/CLK]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times $::scan_core_clock]} {
    return ""
  }
  return [expr {[sta::time_sta_ui [lindex [dict values [dict get $times $::scan_core_clock]] 0]] - $mean}]
}

proc leaf_driver {inst_name} {
  set net [[[[ord::get_db_block] findInst $inst_name] findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set limit [expr {0.05 * $clock_period_ps - $clock_port_margin_ps}]
set flavors {R L SL}
set mean [mean_clock_arrival $scan_core_clock]
set leaves [dict create]
dict for {name flag} $port_registers {
  set offset [register_offset $name $mean]
  if {$offset eq "" || abs($offset) <= $limit} {
    continue
  }
  set driver [leaf_driver $name]
  if {$driver eq "" || [string match ICG* [[$driver getMaster] getName]]} {
    continue
  }
  dict lappend leaves [$driver getName] $name
}
puts [format "Port registers at FF: mean %.1f ps, %d leaf drivers with port registers beyond %.1f ps" $mean \
  [dict size $leaves] $limit]
set steps 0
dict for {driver names} $leaves {
  while {1} {
    set worst 0.0
    foreach name $names {
      set offset [register_offset $name $mean]
      if {abs($offset) > abs($worst)} {
        set worst $offset
      }
    }
    if {abs($worst) <= $limit} {
      break
    }
    set cell [[[$block findInst $driver] getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $cell -> stem flavor]} {
      break
    }
    set index [expr {[lsearch $flavors $flavor] + ($worst > 0 ? 1 : -1)}]
    if {$index < 0 || $index >= [llength $flavors]} {
      break
    }
    replace_cell $driver $stem[lindex $flavors $index]
    incr steps
    puts [format "Port registers at FF: %s to %s, worst of its %d port registers was %.1f ps from the mean" \
      $driver $stem[lindex $flavors $index] [llength $names] $worst]
  }
}
dict for {driver names} $leaves {
  foreach name $names {
    set offset [register_offset $name $mean]
    if {abs($offset) > 0.05 * $clock_period_ps} {
      puts [format "Port registers at FF: %s still %.1f ps from the mean" $name $offset]
    }
  }
}
puts "Port registers at FF: $steps threshold steps"
write_db $out_dir/5_3_repair.odb
