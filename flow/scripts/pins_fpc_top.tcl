# Header data enters across the notch's lower edge, straight above the front's own pins; the header controls enter on
# the notch's side edge next to the corner, in the order of the front's pins. Results and the core chains' scan ports
# are on the bottom edge under the result stage, and the register port, clocks, resets
# and the other scan ports on the left edge beside the spine.
# Every pin is placed here, because the pin placer fails on region constraints with a notched outline.
set block [ord::get_db_block]
set front [$block findInst $front_instance]
set die [$block getDieArea]
set die_polygon [$block getDieAreaPolygon]
set points [$die_polygon getPoints]
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  if {[$point x] != [$die xMin] && [$point x] != [$die xMax] && [$point y] != [$die yMin] && [$point y] != [$die yMax]} {
    set notch_x [ord::dbu_to_microns [$point x]]
    set notch_y [ord::dbu_to_microns [$point y]]
  }
}
set pin_step 0.192
set pin_depth 0.084
set pin_width 0.024

proc natural_order {names} {
  # Bus bits in index order after their bus name.
  return [lsort -command {apply {{a b} {
    regexp {^([^\[]*)(?:\[(\d+)\])?$} $a -> name_a index_a
    regexp {^([^\[]*)(?:\[(\d+)\])?$} $b -> name_b index_b
    set order [string compare $name_a $name_b]
    if {$order != 0} {
      return $order
    }
    return [expr {($index_a eq "" ? -1 : $index_a) - ($index_b eq "" ? -1 : $index_b)}]
  }}} $names]
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_name $port]
    }
  }
  return [natural_order [lsort -unique $names]]
}

proc place_along {names edge start fixed} {
  # One pin every pin_step from start along a vertical (left) or horizontal (bottom) edge, from the track next to start.
  global pin_step pin_depth pin_width side_layer edge_layer
  set layer [expr {$edge eq "vertical" ? $side_layer : $edge_layer}]
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set tracks [expr {$edge eq "vertical" ? [$grid getGridY] : [$grid getGridX]}]
  set origin [ord::dbu_to_microns [lindex $tracks 0]]
  set track_pitch [ord::dbu_to_microns [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]
  set position [expr {$origin + $track_pitch * round(($start - $origin) / $track_pitch)}]
  foreach name $names {
    if {$edge eq "vertical"} {
      place_pin -pin_name $name -layer $side_layer -location [list $fixed $position] -pin_size [list $pin_depth $pin_width] -placed_status
    } else {
      place_pin -pin_name $name -layer $edge_layer -location [list $position $fixed] -pin_size [list $pin_width $pin_depth] -placed_status
    }
    set position [expr {$position + $pin_step}]
  }
}

# HEADER
set control_pins {}
foreach iterm [$front getITerms] {
  set name [[$iterm getMTerm] getName]
  if {![string match hdr_* $name]} {
    continue
  }
  set box [$iterm getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  if {[string match hdr_data* $name]} {
    place_pin -pin_name $name -layer $edge_layer -location [list $x [expr {$notch_y - $pin_depth / 2}]] \
      -pin_size [list $pin_width $pin_depth] -placed_status
  } else {
    lappend control_pins [list $name $x]
  }
}
place_along [lmap entry [lsort -real -index 1 $control_pins] {lindex $entry 0}] vertical [expr {$notch_y + 1.0}] [expr {$notch_x - $pin_depth / 2}]

# RESULTS
# Result pins stand on every tenth M5 track under the result stage and keep 0.3 um from the M5 supply straps, whose
# pairs the grid centres at the strap offset and pitch from the core's left edge. Off-track pins, or pins against a
# strap, left the detailed router without a path (DRT-0255, run route-3).
# The core chains' scan ports stand beside them, since each chain starts at the front, above the result stage, and
# ends on a result output register.
set scan_names {}
foreach direction {in out} {
  for {set k 0} {$k < $scan_chains} {incr k} {
    lappend scan_names "scan_$direction\[$k\]"
  }
}
set result_names [concat [port_names {res_*}] $scan_names]
set result_center [ord::dbu_to_microns [expr {([[$front getBBox] xMin] + [$die xMax]) / 2}]]
set m5_tracks [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
set core_left [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set candidates {}
foreach track [$m5_tracks getGridX] {
  set x [ord::dbu_to_microns $track]
  if {abs($x - $result_center) > 80.0} {
    continue
  }
  set phase [expr {fmod($x - $core_left - $m5_strap_offset_um + $m5_strap_width_um / 2 + $m5_strap_pitch_um, $m5_strap_pitch_um)}]
  if {$phase < $m5_strap_pair_um + $result_strap_clearance_um || $phase > $m5_strap_pitch_um - $result_strap_clearance_um} {
    continue
  }
  lappend candidates $x
}
set candidates [lmap {x skip1 skip2 skip3 skip4 skip5 skip6 skip7 skip8 skip9} $candidates {set x}]
set first 0
foreach x $candidates {
  if {$x >= $result_center} {
    break
  }
  incr first
}
set first [expr {max(0, $first - [llength $result_names] / 2)}]
if {$first + [llength $result_names] > [llength $candidates]} {
  error "pins: no room for [llength $result_names] result pins on the bottom edge"
}
set result_y [expr {[ord::dbu_to_microns [$die yMin]] + $pin_depth / 2}]
foreach name $result_names x [lrange $candidates $first [expr {$first + [llength $result_names] - 1}]] {
  place_pin -pin_name $name -layer $edge_layer -location [list $x $result_y] -pin_size [list $pin_width $pin_depth] -placed_status
}

# LEFT EDGE
# Centred on the spine, where the register port and the reset synchronizers sit.
set lower_bank [$block findInst [lindex $bank_instances 0]]
set upper_bank [$block findInst [lindex $bank_instances 2]]
set spine_center [ord::dbu_to_microns [expr {([[$lower_bank getBBox] yMax] + [[$upper_bank getBBox] yMin]) / 2}]]
set left_names [port_names [list clk_core rst_core_n clk_reg rst_reg_n reg_* scan_en scan_mode "scan_in\[$scan_chains\]" \
  "scan_out\[$scan_chains\]"]]
place_along $left_names vertical [expr {$spine_center - $pin_step * [llength $left_names] / 2}] [expr {[ord::dbu_to_microns [$die xMin]] + $pin_depth / 2}]

# SCAN ENABLE BRANCH
# At global placement the chains are stitched before the ports are placed; the floorplan has no scan enables yet.
if {[llength [info procs stitch]] && [info exists scan_enable_branch_clock]} {
  source flow/scripts/scan_branch.tcl
}
