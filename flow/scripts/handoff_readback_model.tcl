set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "(no CORNER)"}]
set status 0
if {[catch {
  source flow/platform.tcl
  source flow/settings/fpc_top.tcl
  source flow/scripts/handoff_ports.tcl
  set_thread_count [expr {[info exists ::env(HANDOFF_THREADS)] ? $::env(HANDOFF_THREADS) : 2}]
  set handoff_dir $::env(HANDOFF_DIR)
  set work_dir $::env(HANDOFF_WORK)
  set abstract $handoff_dir/$top_module.lef
  set model $handoff_dir/${top_module}_$corner.lib
  set wrapper $work_dir/readback_top.v
  set constraints $work_dir/model_func_$corner.sdc
  set reference $handoff_dir/reports/ports_func_$corner.tsv
  set report_file $handoff_dir/reports/readback_$corner.rpt
  set partition_lefs [lmap name $partition_names {file join $handoff_dir $name $name.lef}]
  foreach file [concat $abstract $partition_lefs $model $wrapper $constraints $reference $report_file $work_dir/outline.txt] {
    if {![file exists $file]} {
      error "missing $file"
    }
  }

  # ABSTRACTS
  read_lef $tech_lef
  foreach file [concat $cell_lefs $macro_lefs $partition_lefs] {
    read_lef $file
  }
  read_lef $abstract
  set master [[ord::get_db] findMaster $top_module]
  if {$master eq "NULL" || ![$master isBlock]} {
    error "$abstract holds no block $top_module"
  }

  # The outline as the database gave it: left edge, bottom edge, and the notch at the upper right.
  set channel [open $work_dir/outline.txt r]
  set outline [read $channel]
  close $channel
  set xs [lmap {x y} $outline {set x}]
  set ys [lmap {x y} $outline {set y}]
  set width [tcl::mathfunc::max {*}$xs]
  set height [tcl::mathfunc::max {*}$ys]
  set notch_x [lindex [lsort -real -unique $xs] end-1]
  set notch_y [lindex [lsort -real -unique $ys] end-1]
  set problems {}
  if {abs([ord::dbu_to_microns [$master getWidth]] - $width) > 0.0005 ||
      abs([ord::dbu_to_microns [$master getHeight]] - $height) > 0.0005} {
    lappend problems "size [ord::dbu_to_microns [$master getWidth]] x [ord::dbu_to_microns [$master getHeight]] against $width x $height"
  }

  # Each edge: its side key, the coordinate of its line, its span, and the layers that pins on it may use.
  set edges [dict create \
    left [list x 0.0 0.0 $height {M4 M6}] \
    bottom [list y 0.0 0.0 $width {M5 M7}] \
    notch_side [list x $notch_x $notch_y $height {M4 M6}] \
    notch_bottom [list y $notch_y $notch_x $width {M5 M7}]]
  proc inside_notch {box} {
    upvar notch_x notch_x notch_y notch_y
    lassign $box x0 y0 x1 y1
    return [expr {$x1 > $notch_x + 0.0005 && $y1 > $notch_y + 0.0005}]
  }
  proc boxes {geometries} {
    lmap shape $geometries {
      list [ord::dbu_to_microns [$shape xMin]] [ord::dbu_to_microns [$shape yMin]] \
        [ord::dbu_to_microns [$shape xMax]] [ord::dbu_to_microns [$shape yMax]] [[$shape getTechLayer] getName]
    }
  }

  set signal_pins 0
  set supply_pins {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set shapes {}
    foreach mpin [$mterm getMPins] {
      set shapes [concat $shapes [boxes [$mpin getGeometry]]]
    }
    if {[llength $shapes] == 0} {
      lappend problems "$name has no shape"
      continue
    }
    foreach shape $shapes {
      if {[inside_notch $shape]} {
        lappend problems "$name has a shape in the notch ($shape)"
      }
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend supply_pins "$name ([$mterm getSigType], [llength $shapes] shapes on [lsort -unique [lmap shape $shapes {lindex $shape 4}]])"
      continue
    }
    incr signal_pins
    set side ""
    foreach {pattern pattern_side} $pin_sides {
      if {[string match $pattern $name]} {
        set side $pattern_side
        break
      }
    }
    if {$side eq ""} {
      lappend problems "$name has no side in the pin plan"
      continue
    }
    lassign [dict get $edges $side] axis line from to layers
    foreach shape $shapes {
      lassign $shape x0 y0 x1 y1 layer
      set touches [expr {$axis eq "x" ? (abs($x0 - $line) < 0.0005 || abs($x1 - $line) < 0.0005) && $y0 >= $from - 0.0005 && $y1 <= $to + 0.0005 \
        : (abs($y0 - $line) < 0.0005 || abs($y1 - $line) < 0.0005) && $x0 >= $from - 0.0005 && $x1 <= $to + 0.0005}]
      if {!$touches} {
        lappend problems "$name is off its $side edge ($x0 $y0 $x1 $y1)"
      }
      if {$layer ni $layers} {
        lappend problems "$name is on $layer, not on [join $layers { or }] of its $side edge"
      }
    }
  }
  set obstruction_layers {}
  foreach box [boxes [$master getObstructions]] {
    if {[inside_notch $box]} {
      lappend problems "obstruction in the notch ($box)"
    }
    lappend obstruction_layers [lindex $box 4]
  }
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    if {$layer ni $obstruction_layers} {
      lappend problems "no obstruction on $layer"
    }
  }
  if {[llength $supply_pins] != 2} {
    lappend problems "[llength $supply_pins] supply pins, not VDD and VSS"
  }

  # MODEL
  source $platform_dir/liberty_suppressions.tcl
  foreach file [concat [corner_libs $corner] $model] {
    read_liberty $file
  }
  read_verilog $wrapper
  link_design readback_top
  if {$signal_pins != [llength [get_ports *]]} {
    lappend problems "$signal_pins signal pins in the abstract, [llength [get_ports *]] ports in the netlist"
  }
  read_sdc $constraints
  set table $work_dir/ports_model_$corner.tsv
  write_port_table $table

  # COMPARISON
  # The model's setup and hold arcs are single values taken at an ideal edge, and the chip's driver then sees the
  # pin's capacitance alone, not the wire behind it. Both move a port's slack by a few ps. The model has one
  # clock-to-output arc, the late one, so hold at the outputs is reported and not judged.
  set tolerance_ps 5.0
  set channel [open $report_file a]
  puts $channel ""
  puts $channel "Abstract [file tail $abstract]: $signal_pins signal pins, supplies [join $supply_pins {, }]"
  puts $channel "  outline $width x $height um, notch from ($notch_x, $notch_y), obstructions on [join [lsort -unique $obstruction_layers] { }]"
  foreach problem $problems {
    puts $channel "  $problem"
  }
  puts $channel "  [llength $problems] problems"

  set model_channel [open $model r]
  set text [read $model_channel]
  close $model_channel
  puts $channel ""
  puts $channel "Clock insertion in [file tail $model] (ps)"
  foreach clock [all_clocks] {
    set port [get_full_name [lindex [get_property $clock sources] 0]]
    set start [string first "pin(\"$port\")" $text]
    set stop [string first "pin(" $text [expr {$start + 4}]]
    set pin_text [string range $text $start [expr {$stop < 0 ? "end" : $stop}]]
    set figures {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
      if {$start < 0 || ![regexp "timing_type : $type;\\s*cell_rise\\(scalar\\) .\\s*values\\(\"(\[^\"\]+)\"\\)\[^(\]*cell_fall\\(scalar\\) .\\s*values\\(\"(\[^\"\]+)\"\\)" $pin_text -> rise fall]} {
        error "no $type at $port in $model"
      }
      lappend figures $rise $fall
    }
    lassign $figures min_rise min_fall max_rise max_fall
    puts $channel [format "  %-10s min %8.1f  max %8.1f  (fall: min %8.1f  max %8.1f)" $port $min_rise $max_rise \
      $min_fall $max_fall]
    # The earliest sink cannot come after the latest: the models of run route-20 had that at clk_core.
    foreach edge {rise fall} {
      if {[set min_$edge] > [set max_$edge]} {
        set message "insertion of $port ($edge) has its minimum [set min_$edge] above its maximum [set max_$edge]"
        lappend problems $message
        puts $channel "  $message"
      }
    }
  }
  puts $channel ""
  puts $channel "Liberty model [file tail $model] with the abstract against the top's own report, within $tolerance_ps ps"
  close $channel
  # Ports under a maximum delay, the resets, are bounded without clock latency, which no arc of the model can hold.
  set channel [open $handoff_dir/$top_module.func.sdc r]
  set statements [split [string map [list "\\\n" " "] [read $channel]] "\n"]
  close $channel
  set bounded {}
  foreach statement [lsearch -all -inline -regexp $statements {^set_max_delay\s}] {
    foreach {match port} [regexp -all -inline {get_ports \{([^\}]+)\}} $statement] {
      lappend bounded $port
    }
  }
  # The scan ports carry no data in the functional mode that the model is written for, and their shift timing comes
  # from the netlist. Their long pin wires (21 fF at scan_in[0]) also reach the chip's driver as a lumped load.
  set scan_ports [lmap port [get_ports {scan_in[*] scan_out[*]}] {get_full_name $port}]
  set channel [open $report_file a]
  puts $channel "  Bounded by a maximum delay and not judged: [join [lsort -unique $bounded] {, }]"
  puts $channel "  Scan ports, not judged: [join [lsort -dictionary $scan_ports] {, }]"
  close $channel
  lassign [compare_port_tables $reference $table $tolerance_ps {input:setup input:hold output:setup} $report_file \
    [concat $bounded $scan_ports]] compared differing
  if {$compared == 0} {
    error "no port compared"
  }
  if {$differing > 0 || [llength $problems] > 0} {
    set status 1
  }
} message]} {
  puts "FAIL: read-back of the abstract and model could not run: $message"
  exit 2
}
if {$status != 0} {
  puts "READBACK model corner=$corner: FAIL (see $report_file)"
  exit 1
}
puts "READBACK model corner=$corner: PASS ($compared ports, $signal_pins pins)"
exit 0
