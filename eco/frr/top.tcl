source flow/scripts/open.tcl

# REVISED ABSTRACT
# The top stays as the base built it. Its final layout is read again from its DEF over the revised bank's abstract,
# whose obstructions end 18 nm short of the base's at the right edge (run route-18), so that only the bank's master
# changes and the macros check compares the layout with the abstract that it holds.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach name $partition_names {
  read_lef $build_root/$name/views/$name.lef
}
read_def $::env(ECO_BASE)/6_final.def

# SAME LAYOUT
# Every instance keeps its master, place and orientation, the banks aside, and every net keeps its wires.
set block [ord::get_db_block]
set instances 0
set wired 0
foreach inst [$block getInsts] {
  incr instances
}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL" || [llength [$net getSWires]] > 0} {
    incr wired
  }
}
puts "Revision top: $instances instances, $wired nets with wires, read from $::env(ECO_BASE)/6_final.def"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] in $partition_names} {
    puts "Revision top: [$inst getName] is [$master getName] from [[$master getLib] getName]"
  }
}

write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def
write_verilog $out_dir/6_final.v
write_verilog -include_pwr_gnd $out_dir/6_final_power.v
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/6_final.spef
