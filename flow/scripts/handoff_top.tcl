source flow/platform.tcl
source flow/settings/fpc_top.tcl
set_thread_count [expr {[info exists ::env(HANDOFF_THREADS)] ? $::env(HANDOFF_THREADS) : 2}]
set handoff_dir $::env(HANDOFF_DIR)
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]

# NETLIST
write_verilog $handoff_dir/$top_module.v
write_verilog -include_pwr_gnd $handoff_dir/${top_module}_power.v

# ABSTRACT
# The bloated abstract obstructs the bounding box on every layer. Its obstructions are redrawn as the notched outline,
# so that the MAC in the notch meets no blockage, and the bump layer above M9 is left free for the chip's bumps.
set outline {}
set vertices [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$vertices size]} {incr i} {
  set vertex [$vertices get $i]
  lappend outline [format %.3f [ord::dbu_to_microns [$vertex getX]]] [format %.3f [ord::dbu_to_microns [$vertex getY]]]
}
if {[llength $outline] < 12} {
  error "handoff: the die of [$block getName] is not notched ([expr {[llength $outline] / 2}] vertices)"
}
file mkdir $::env(HANDOFF_WORK)
set channel [open $::env(HANDOFF_WORK)/outline.txt w]
puts $channel $outline
close $channel
set die [$block getDieArea]
set die_box [list 0.0 0.0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

set raw_lef $handoff_dir/$top_module.bloated.lef
write_abstract_lef -bloat_occupied_layers $raw_lef
set channel [open $raw_lef r]
set lines [split [read $channel] "\n"]
close $channel
file delete $raw_lef

set output {}
set in_obstruction 0
set layer ""
set redrawn 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
  }
  if {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    if {$layer ne "Pad"} {
      lappend output $line
    }
    continue
  }
  if {$in_obstruction && [regexp {^\s*RECT\s} $line]} {
    if {![regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
      error "handoff: unparsed obstruction '[string trim $line]'"
    }
    foreach value [list $x0 $y0 $x1 $y1] edge $die_box {
      if {abs($value - $edge) > 0.0005} {
        error "handoff: obstruction '[string trim $line]' on $layer is not the die's box"
      }
    }
    if {$layer ne "Pad"} {
      lappend output "     POLYGON  [join $outline { }] ;"
      incr redrawn
    }
    continue
  }
  lappend output $line
}
if {$redrawn == 0} {
  error "handoff: no obstruction found in the abstract"
}
set channel [open $handoff_dir/$top_module.lef w]
puts -nonewline $channel [join $output "\n"]
close $channel
puts "handoff: abstract with $redrawn obstruction layers on the notched outline"

# PARASITICS
# The kit's extraction rules hold one corner, so the same values serve every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $handoff_dir/$top_module.spef
