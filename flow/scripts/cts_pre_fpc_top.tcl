# PARTITION CLOCK PINS
# The tree builder puts the partitions' clock pins on one tree with the clock gates and pads the top's registers to
# the banks' longest internal path, which left the top's registers 820 ps behind the clock port and every register
# pair 60 ps of hold short at SS under the 5% derates. The pins are taken off the clock net here and fed after the
# tree from a tap beside the root.
set block [ord::get_db_block]
set ::partition_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ni $partition_names} {
    continue
  }
  set iterm [$inst findITerm $scan_core_clock]
  lappend ::partition_clock_pins [list [$inst getName] [[$iterm getNet] getName]]
  $iterm disconnect
}
puts "Partition clocks: [llength $::partition_clock_pins] partition clock pins taken off the tree"
