source flow/scripts/open.tcl

# REVISED ABSTRACT
# The top stays as the base built it. Its final database is read, and each bank instance takes the revised bank's
# abstract as its master in place, whose obstructions end 18 nm short of the base's at the right edge (run route-18),
# so that only the bank's master changes and the macros check compares the layout with the abstract that it holds.
# Read again from the base's DEF, the same layout extracted with 151,343 resistors where the database gives 233,892,
# and the revision's SPEF and timing views differed from the base's by up to 36 ps (run release-1.0); in place, the
# extraction equals the base flow's own.
read_db $::env(ECO_BASE)/6_final.odb
set revised_lef $out_dir/fpc_bank_frr.lef
file copy -force $build_root/fpc_bank/views/fpc_bank.lef $revised_lef
read_lef $revised_lef
set revised_lib [[ord::get_db] findLib fpc_bank_frr]
if {$revised_lib eq "NULL" || [$revised_lib findMaster fpc_bank] eq "NULL"} {
  error "Revision top: no master fpc_bank in $revised_lef"
}
set revised_master [$revised_lib findMaster fpc_bank]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fpc_bank" && [$inst getMaster] ne $revised_master} {
    set location [$inst getLocation]
    set orient [$inst getOrient]
    if {![$inst swapMaster $revised_master] || [$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      error "Revision top: [$inst getName] did not take the revised abstract in place"
    }
    incr swapped
  }
}
if {$swapped != [llength $bank_instances]} {
  error "Revision top: $swapped bank instances took the revised abstract, not [llength $bank_instances]"
}
# The base's abstract leaves the database, so that the bank's master is found by its name in the revised abstract
# alone: with both kept, sign-off's macros check compared the base's obstructions with the revised LEF.
foreach lib [[ord::get_db] getLibs] {
  if {$lib ne $revised_lib && [$lib findMaster fpc_bank] ne "NULL"} {
    if {[llength [$lib getMasters]] != 1} {
      error "Revision top: [$lib getName] holds more than the base bank's master"
    }
    odb::dbLib_destroy $lib
  }
}
if {[[[ord::get_db] findMaster fpc_bank] getLib] ne $revised_lib} {
  error "Revision top: the bank's master is not the revised abstract's"
}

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
puts "Revision top: $instances instances, $wired nets with wires, read from $::env(ECO_BASE)/6_final.odb"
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
