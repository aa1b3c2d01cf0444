# SCAN ENABLE BRANCH
# Sourced at global placement once the chains are stitched, where the settings name scan_enable_branch_clock. The
# scan enables of the flip-flops and clock gates on that clock's tree leave scan_en's net for a net of their own behind
# one buffer, so that repair buffers them apart from the rest of the tree.
set block [ord::get_db_block]
set enable_net [[$block findBTerm scan_en] getNet]
set clock_term [$block findBTerm $scan_enable_branch_clock]
if {$enable_net eq "NULL" || $clock_term eq "NULL"} {
  error "scan enable branch: no scan_en or $scan_enable_branch_clock port"
}
set branch_pins {}
set tree_nets [list [$clock_term getNet]]
while {[llength $tree_nets]} {
  set next_nets {}
  foreach tree_net $tree_nets {
    foreach iterm [$tree_net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set enable_pin [$inst findITerm SE]
      if {$enable_pin ne "NULL" && [$enable_pin getNet] eq $enable_net} {
        lappend branch_pins $enable_pin
      }
      set master_name [[$inst getMaster] getName]
      if {[string match BUF* $master_name] || [string match ICG* $master_name]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next_nets [$output getNet]
          }
        }
      }
    }
  }
  set tree_nets $next_nets
}
if {[llength $branch_pins] == 0} {
  error "scan enable branch: no scan enable on the $scan_enable_branch_clock tree"
}
set branch_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_enable_branch_cell] scan_en_branch]
set branch_net [odb::dbNet_create $block scan_en_branch_net]
foreach enable_pin $branch_pins {
  $enable_pin disconnect
  $enable_pin connect $branch_net
}
[$branch_buffer findITerm A] connect $enable_net
[$branch_buffer findITerm Y] connect $branch_net
global_connect
puts "Scan enable branch: [llength $branch_pins] enables on $scan_enable_branch_clock"
