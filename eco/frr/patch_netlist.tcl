source flow/scripts/open.tcl
read_db $::env(ECO_BASE)/6_final.odb
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set db [ord::get_db]
interp recursionlimit {} 20000

# PATCH
# The fill is taken out so that new cells find sites; final.tcl fills again. The netlist is patched inside the
# incremental global route, which then routes exactly the nets that changed. Registers, ports and macros keep their
# names in both netlists, but gate and net names do not.
remove_fillers
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -start_incremental

# NETLISTS
proc database_name {text} {
  set text [string trim $text]
  if {[string index $text 0] ne "\\"} {
    return $text
  }
  set text [string range $text 1 end]
  regsub {\s+(\[[0-9]+\])$} $text {\1} text
  return [string map {[ \\[ ] \\]} $text]
}

proc pin_direction {master_name pin} {
  global db pin_directions
  if {![info exists pin_directions($master_name/$pin)]} {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "eco: no master $master_name"
    }
    set pin_directions($master_name/$pin) [[$master findMTerm $pin] getIoType]
  }
  return $pin_directions($master_name/$pin)
}

proc cell_kind {master_name} {
  switch -regexp -- $master_name {
    {^(DFF|SDF)} { return flop }
    {^ICG} { return gate }
    {^TIE} { return tie }
    {^BUF} { return buffer }
    {^fake} { return macro }
  }
  return logic
}

proc read_netlist {side path} {
  upvar #0 ${side}_master master ${side}_pins pins ${side}_driver driver ${side}_loads loads ${side}_ports ports
  set channel [open $path]
  set cell ""
  while {[gets $channel line] >= 0} {
    if {$cell eq ""} {
      if {[regexp {^\s*(input|output) (?:\[([0-9]+):([0-9]+)\] )?(\S+);} $line -> direction msb lsb name]} {
        if {$msb eq ""} {
          set ports($name) $direction
        } else {
          for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
            set ports($name\[$bit\]) $direction
          }
        }
      } elseif {[regexp {^  ([A-Za-z0-9_]+) (\\\S+ |\S+) \($} $line -> cell_master cell_name]} {
        set cell [database_name $cell_name]
        set master($cell) $cell_master
        set pins($cell) {}
      }
    } elseif {[regexp {^\s*\.([A-Za-z0-9_]+)\((.*)\),?$} $line -> pin text]} {
      # A macro's bus comes as a concatenation, most significant bit first.
      set bits [list $pin $text]
      if {[regexp {^\{(.*)\}$} [string trim $text] -> items]} {
        set items [split $items ,]
        set bits {}
        set index [llength $items]
        foreach item $items {
          lappend bits "$pin\[[incr index -1]\]" $item
        }
      }
      foreach {bit net} $bits {
        set net [database_name $net]
        if {$net eq ""} {
          continue
        }
        if {[regexp {^[0-9]+'|:} $net]} {
          error "eco: $net on $cell/$bit in $path cannot be read"
        }
        lappend pins($cell) $bit $net
        if {[pin_direction $master($cell) $bit] eq "OUTPUT"} {
          set driver($net) [list $cell $bit]
        } else {
          lappend loads($net) [list $cell $bit]
        }
      }
    } elseif {[regexp {^\s*\);} $line]} {
      set cell ""
    }
  }
  close $channel
  foreach {name direction} [array get ports] {
    if {$direction eq "input"} {
      set driver($name) [list "" $name]
    }
  }
}

proc cell_pin_net {side cell pin} {
  upvar #0 ${side}_pins pins
  if {![dict exists $pins($cell) $pin]} {
    return ""
  }
  return [dict get $pins($cell) $pin]
}

# SIGNATURES
# Each net is named by its function over what both netlists share (registers, ports and macro outputs) in two ways: an
# interned number for its structure, with buffers transparent, and its values under 1,024 random input patterns.
# Synthesis restructures logic far from the change, so most unchanged cones differ in structure and agree in value.
set signature_count 0
proc intern {text} {
  global signature_of signature_count
  if {![info exists signature_of($text)]} {
    set signature_of($text) [incr signature_count]
  }
  return $signature_of($text)
}

# Unnamed flip-flops of the revision take the name of the base flip-flop whose input has the same values.
proc flop_name {side cell} {
  global flop_alias
  if {![regexp {^_[0-9]+_$} $cell]} {
    return $cell
  }
  if {$side eq "base"} {
    return [expr {[info exists flop_alias] ? $cell : "unnamed"}]
  }
  if {[info exists flop_alias($cell)]} {
    return $flop_alias($cell)
  }
  return "unnamed"
}

proc input_pins {side cell} {
  upvar #0 ${side}_master master ${side}_pins pins
  set inputs {}
  foreach {pin net} [lsort -stride 2 -index 0 $pins($cell)] {
    if {[pin_direction $master($cell) $pin] eq "INPUT"} {
      lappend inputs $pin $net
    }
  }
  return $inputs
}

proc signature {side net} {
  upvar #0 ${side}_signature memo ${side}_driver driver ${side}_master master
  if {[info exists memo($net)]} {
    if {$memo($net) eq "pending"} {
      error "eco: combinational loop through $net in the $side netlist"
    }
    return $memo($net)
  }
  if {![info exists driver($net)]} {
    set memo($net) [intern "undriven"]
    return $memo($net)
  }
  set memo($net) pending
  lassign $driver($net) cell pin
  if {$cell eq ""} {
    set memo($net) [intern "port $net"]
    return $memo($net)
  }
  switch [cell_kind $master($cell)] {
    flop {
      set text "flop [flop_name $side $cell] $pin"
    }
    macro {
      set text "macro $cell $pin"
    }
    buffer {
      set memo($net) [signature $side [cell_pin_net $side $cell A]]
      return $memo($net)
    }
    default {
      set text "$master($cell) $pin"
      foreach {input input_net} [input_pins $side $cell] {
        append text " $input=[signature $side $input_net]"
      }
    }
  }
  set memo($net) [intern $text]
  return $memo($net)
}

# VALUES
# The first two patterns hold every leaf low and then high; the rest are random with a fixed seed.
set pattern_bits 1024
set pattern_mask [expr {(1 << $pattern_bits) - 1}]
expr {srand(1)}

proc leaf_value {key} {
  global leaf_values pattern_bits
  if {![info exists leaf_values($key)]} {
    set value 0
    for {set word 0} {$word < $pattern_bits / 16} {incr word} {
      set value [expr {($value << 16) | int(rand() * 65536)}]
    }
    set leaf_values($key) [expr {($value & ~3) | 2}]
  }
  return $leaf_values($key)
}

proc cell_function {master_name pin} {
  global cell_functions
  if {![info exists cell_functions($master_name/$pin)]} {
    set port [lindex [get_lib_pins */$master_name/$pin] 0]
    set text [string map {! ~ * & + |} [$port function]]
    if {$text eq ""} {
      error "eco: $master_name/$pin has no function in Liberty"
    }
    regsub -all {([A-Za-z_][A-Za-z0-9_]*)} $text {$value(\1)} text
    set cell_functions($master_name/$pin) $text
  }
  return $cell_functions($master_name/$pin)
}

proc evaluate {expression inputs} {
  array set value $inputs
  return [expr $expression]
}

proc simulate {side net} {
  global pattern_mask
  upvar #0 ${side}_value memo ${side}_driver driver ${side}_master master
  if {[info exists memo($net)]} {
    return $memo($net)
  }
  if {![info exists driver($net)]} {
    set memo($net) 0
    return 0
  }
  lassign $driver($net) cell pin
  if {$cell eq ""} {
    set memo($net) [leaf_value "port $net"]
    return $memo($net)
  }
  switch [cell_kind $master($cell)] {
    flop {
      set memo($net) [leaf_value "flop [flop_name $side $cell] $pin"]
    }
    macro {
      set memo($net) [leaf_value "macro $cell $pin"]
    }
    gate {
      set memo($net) [leaf_value "gate $side $cell"]
    }
    buffer {
      set memo($net) [simulate $side [cell_pin_net $side $cell A]]
    }
    default {
      set inputs {}
      foreach {input input_net} [input_pins $side $cell] {
        lappend inputs $input [simulate $side $input_net]
      }
      set memo($net) [expr {[evaluate [cell_function $master($cell) $pin] $inputs] & $pattern_mask}]
    }
  }
  return $memo($net)
}

# A net whose random patterns are nearly all 0 or all 1 (a wide compare) is matched by structure alone.
proc balanced {value} {
  global pattern_bits
  set ones [string length [string map {0 {}} [format %llb [expr {$value >> 2}]]]]
  return [expr {$ones > $pattern_bits / 20 && $ones < $pattern_bits * 19 / 20}]
}

set base_netlist $::env(ECO_BASE)/1_synth.v
set revision_netlist $out_dir/1_synth.v
read_netlist base $base_netlist
read_netlist revision $revision_netlist

proc flops_of {side} {
  upvar #0 ${side}_master master
  set flops {}
  foreach cell [array names master] {
    if {[cell_kind $master($cell)] eq "flop"} {
      lappend flops $cell
    }
  }
  return [lsort $flops]
}

# UNNAMED FLIP-FLOPS
set unnamed {}
foreach side {base revision} {
  foreach cell [flops_of $side] {
    if {[regexp {^_[0-9]+_$} $cell]} {
      dict lappend unnamed [simulate $side [cell_pin_net $side $cell D]] [list $side $cell]
    }
  }
}
dict for {value members} $unnamed {
  if {[llength $members] != 2 || [lindex $members 0 0] ne "base" || [lindex $members 1 0] ne "revision"} {
    error "eco: unnamed flip-flops cannot be paired: $members"
  }
  set flop_alias([lindex $members 1 1]) [lindex $members 0 1]
}
array unset base_value
array unset revision_value
array unset leaf_values

foreach side {base revision} {
  foreach cell [flops_of $side] {
    signature $side [cell_pin_net $side $cell D]
    simulate $side [cell_pin_net $side $cell D]
  }
}
foreach net [array names base_driver] {
  lappend base_nets_by_signature([signature base $net]) $net
  set value [simulate base $net]
  if {[balanced $value]} {
    lappend base_nets_by_value($value) $net
  }
}

proc same_function {net base_net} {
  global simulated_only
  if {[signature revision $net] == [signature base $base_net]} {
    return 1
  }
  if {[simulate revision $net] != [simulate base $base_net]} {
    return 0
  }
  incr simulated_only
  return 1
}
set simulated_only 0

# CHANGED ENDPOINTS
# Flip-flop data inputs, macro inputs and output ports whose function differs, and flip-flops that only the revision has.
set new_flops {}
set changed_flops {}
foreach cell [flops_of revision] {
  set name [flop_name revision $cell]
  if {![info exists base_master($name)]} {
    lappend new_flops $cell
  } elseif {![same_function [cell_pin_net revision $cell D] [cell_pin_net base $name D]]} {
    lappend changed_flops $cell
  }
}
foreach cell [flops_of base] {
  if {![info exists revision_master($cell)] && [lsearch -exact [array get flop_alias] $cell] < 0} {
    error "eco: the revision drops the flip-flop $cell, which this script does not remove"
  }
}
set changed_macro_pins {}
foreach cell [array names revision_master] {
  if {[cell_kind $revision_master($cell)] ne "macro"} {
    continue
  }
  foreach {pin net} [input_pins revision $cell] {
    if {![same_function $net [cell_pin_net base $cell $pin]]} {
      lappend changed_macro_pins [list $cell $pin]
    }
  }
}
set changed_ports {}
foreach {name direction} [array get revision_ports] {
  if {$direction eq "output" && ![same_function $name $name]} {
    lappend changed_ports $name
  }
}

# Clock gates are matched by the flip-flops that they clock, and must be unchanged.
proc gate_groups {side} {
  upvar #0 ${side}_master master ${side}_loads loads
  set groups {}
  foreach cell [array names master] {
    if {[cell_kind $master($cell)] eq "gate"} {
      set members {}
      foreach load $loads([cell_pin_net $side $cell GCLK]) {
        lassign $load member pin
        if {[cell_kind $master($member)] eq "flop"} {
          lappend members [flop_name $side $member]
        }
      }
      dict set groups $cell [lsort $members]
    }
  }
  return $groups
}
set base_gates [gate_groups base]
foreach {gate members} [gate_groups revision] {
  set match ""
  foreach {base_gate base_members} $base_gates {
    if {[llength $base_members] > 0 && [lsearch -exact $members [lindex $base_members 0]] >= 0} {
      set match $base_gate
    }
  }
  if {$match eq "" || ![same_function [cell_pin_net revision $gate ENA] [cell_pin_net base $match ENA]]} {
    error "eco: clock gate $gate of the revision has no unchanged counterpart in the base netlist"
  }
}
puts "ECO: [llength $new_flops] new flip-flops, [llength $changed_flops] changed flip-flops,\
  [llength $changed_macro_pins] changed macro inputs, [llength $changed_ports] changed output ports,\
  $simulated_only endpoints equal by simulation only"

# BASE NETS IN THE DATABASE
# A base net is found in the database by its driver, which keeps its name through repair; an input port is taken after
# its port buffer.
proc family {master_name} {
  regsub {x[0-9]*(p[0-9]+)?f?_ASAP7_75t_[A-Z]+$} $master_name {} name
  return $name
}

proc database_net {base_net} {
  global block base_driver base_master
  lassign $base_driver($base_net) cell pin
  if {$cell eq ""} {
    set net [[$block findBTerm $base_net] getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [cell_kind [[[lindex $loads 0] getInst] getMaster] getName]] eq "buffer"} {
      return [[[lindex $loads 0] getInst] getFirstOutput] getNet]
    }
    return $net
  }
  set inst [$block findInst $cell]
  if {$inst eq "NULL"} {
    return ""
  }
  set master_name [[$inst getMaster] getName]
  if {[cell_kind $base_master($cell)] eq "flop"} {
    if {[cell_kind $master_name] ne "flop"} {
      return ""
    }
  } elseif {[family $master_name] ne [family $base_master($cell)]} {
    return ""
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  return [$iterm getNet]
}

# NEW CELLS
set added_insts {}
set new_nets {}

proc clean_name {text} {
  regsub -all {[^A-Za-z0-9_.$]} [string map {\\ {}} $text] _ text
  return $text
}

proc new_net {name} {
  global block new_nets
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    error "eco: net $name exists already"
  }
  lappend new_nets $net
  return $net
}

foreach cell $new_flops {
  set master_name [dict get $scan_map $revision_master($cell)]
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $cell]
  if {$inst eq "NULL"} {
    error "eco: cannot create $cell"
  }
  lappend added_insts $inst
  [$inst findITerm QN] connect [new_net "frr_[clean_name $cell]_QN"]
}

# Each revision net is built from the nearest nets that the base database already has.
proc revision_net {net} {
  global block db revision_driver revision_master revision_pins base_nets_by_signature base_nets_by_value built added_insts
  if {[info exists built($net)]} {
    return $built($net)
  }
  lassign $revision_driver($net) cell pin
  if {$cell ne "" && [cell_kind $revision_master($cell)] eq "buffer"} {
    set built($net) [revision_net [cell_pin_net revision $cell A]]
    return $built($net)
  }
  set candidates {}
  set signature [signature revision $net]
  if {[info exists base_nets_by_signature($signature)]} {
    lappend candidates {*}$base_nets_by_signature($signature)
  }
  set value [simulate revision $net]
  if {[info exists base_nets_by_value($value)]} {
    lappend candidates {*}$base_nets_by_value($value)
  }
  foreach base_net $candidates {
    set found [database_net $base_net]
    if {$found ne ""} {
      set built($net) $found
      return $found
    }
  }
  if {[llength $candidates] > 0} {
    error "eco: $net matches base nets ($candidates) that the database no longer has"
  }
  if {$cell eq ""} {
    error "eco: port $net has no net in the database"
  }
  switch [cell_kind $revision_master($cell)] {
    flop {
      set inst [$block findInst [flop_name revision $cell]]
      if {$inst eq "NULL"} {
        error "eco: flip-flop $cell is missing from the database"
      }
      set built($net) [[$inst findITerm QN] getNet]
      return $built($net)
    }
    logic - tie {}
    default {
      error "eco: $net comes from $cell ($revision_master($cell)), which the patch cannot copy"
    }
  }
  set name "frr_[clean_name $cell]"
  set inst [odb::dbInst_create $block [$db findMaster $revision_master($cell)] $name]
  if {$inst eq "NULL"} {
    error "eco: cannot create $name"
  }
  lappend added_insts $inst
  set output [new_net "frr_[clean_name $net]"]
  set built($net) $output
  foreach {input input_net} $revision_pins($cell) {
    if {[pin_direction $revision_master($cell) $input] eq "OUTPUT"} {
      [$inst findITerm $input] connect $output
    } else {
      [$inst findITerm $input] connect [revision_net $input_net]
    }
  }
  return $output
}

# ENDPOINTS
# A changed endpoint is reconnected ahead of any buffers that serve it alone, so that port and hold buffers stay.
proc endpoint_iterm {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] > 0} {
      return $iterm
    }
    set driver [[$iterm getInst] getMaster]
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set inst [$candidate getInst]
      }
    }
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return $iterm
    }
    set iterm [$inst findITerm A]
  }
}

set released_nets {}
set touched_nets {}
proc reconnect {iterm net} {
  global released_nets touched_nets
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend released_nets $old
    lappend touched_nets [$old getName]
  }
  $iterm connect $net
  lappend touched_nets [$net getName]
}

foreach cell $new_flops {
  [[$block findInst $cell] findITerm D] connect [revision_net [cell_pin_net revision $cell D]]
}
foreach cell $changed_flops {
  set inst [$block findInst [flop_name revision $cell]]
  reconnect [endpoint_iterm [$inst findITerm D]] [revision_net [cell_pin_net revision $cell D]]
}
foreach item $changed_macro_pins {
  lassign $item cell pin
  reconnect [endpoint_iterm [[$block findInst $cell] findITerm $pin]] [revision_net [cell_pin_net revision $cell $pin]]
}
foreach name $changed_ports {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal]} {
      set driver $candidate
    }
  }
  set inst [$driver getInst]
  if {![regexp {^BUF} [[$inst getMaster] getName]]} {
    error "eco: output $name has no port buffer"
  }
  reconnect [endpoint_iterm [$inst findITerm A]] [revision_net $name]
}

# DEAD GATES
# Gates left without a load are removed, back through their inputs; registers, macros and clock cells stay.
set removed_names {}
proc release {net} {
  global removed_names touched_nets
  if {[$net isSpecial] || [llength [$net getBTerms]] > 0} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    set driver [$iterm getInst]
  }
  if {$driver eq "" || [cell_kind [[$driver getMaster] getName]] ni {logic buffer tie}} {
    return
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  lappend removed_names "[$driver getName] [[$driver getMaster] getName]"
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    lappend touched_nets [$input getName]
    release $input
  }
}
foreach name [lsort -unique [lmap net $released_nets {$net getName}]] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    release $net
  }
}

# LOAD ISOLATION
# An existing net that gains more than two new loads drives them through one new buffer. Its own timing then changes by
# a single pin, and repair can size and buffer the new side without touching an existing cell.
foreach net $new_nets {
  set is_new([$net getName]) 1
}
foreach inst $added_insts {
  set is_added([$inst getName]) 1
}
set isolation_count 0
set new_loads {}
foreach inst $added_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal] && ![info exists is_new([$net getName])]} {
      dict lappend new_loads [$net getName] $iterm
    }
  }
}
dict for {name loads} $new_loads {
  if {[llength $loads] <= 2} {
    continue
  }
  set net [$block findNet $name]
  set buffer_name "frr_isolation_[incr isolation_count]"
  set buffer [odb::dbInst_create $block [$db findMaster $driver_cell] $buffer_name]
  set output [new_net "frr_isolated_$isolation_count"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  lappend added_insts $buffer
  set is_added($buffer_name) 1
  set is_new([$output getName]) 1
}

# PLACEMENT
# New cells start at the mean of the pins that they connect to, relaxed over the new cells, and are legalized with
# every other cell locked, so that only they move.
proc center {iterm} {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set added_names [lmap inst $added_insts {$inst getName}]
foreach inst $added_insts {
  set position([$inst getName]) ""
}
foreach net $new_nets {
  set is_new([$net getName]) 1
}
# On an existing net only its driver, or the loads of a new driver, count; a wide net would pull to its middle.
proc terminals {inst} {
  global is_new position
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set output [$iterm isOutputSignal]
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} {
        continue
      }
      if {![info exists is_new([$net getName])] && [$other isOutputSignal] == $output} {
        continue
      }
      set other_name [$other_inst getName]
      if {![info exists position($other_name)]} {
        lappend points [center $other]
      } elseif {$position($other_name) ne ""} {
        lappend points $position($other_name)
      }
    }
  }
  return $points
}

for {set pass 0} {$pass < 20} {incr pass} {
  foreach inst $added_insts {
    set points [terminals $inst]
    if {[llength $points] == 0} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach point $points {
      lassign $point x y
      incr sum_x $x
      incr sum_y $y
    }
    set position([$inst getName]) [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
  }
}

# SPREADING
# Left at their centres the new cells took the middle column's 5 um bins to about 90%, and 122 of them went into the
# half-density strip above the rate macros. A cell whose bin would pass 75% of its row area, or that touches the strip,
# moves to the centre of the bin nearby with room that adds least wire to its terminals. The strip is made again for
# this step and then dropped, as in global placement, because the legalizer would take its sites as blocked.
if {[file exists flow/scripts/blockages_$level.tcl]} {
  source flow/scripts/blockages_$level.tcl
}
set bin_size [expr {5 * [$block getDbUnitsPerMicron]}]
set spread_density 0.75
set die [$block getDieArea]
set bin_columns [expr {([$die xMax] + $bin_size - 1) / $bin_size}]
set bin_rows [expr {([$die yMax] + $bin_size - 1) / $bin_size}]

proc add_overlap {array_name box weight} {
  upvar $array_name bins
  global bin_size bin_columns bin_rows
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  for {set column [expr {$x0 / $bin_size}]} {$column <= min(($x1 - 1) / $bin_size, $bin_columns - 1)} {incr column} {
    for {set row [expr {$y0 / $bin_size}]} {$row <= min(($y1 - 1) / $bin_size, $bin_rows - 1)} {incr row} {
      set width [expr {min($x1, ($column + 1) * $bin_size) - max($x0, $column * $bin_size)}]
      set height [expr {min($y1, ($row + 1) * $bin_size) - max($y0, $row * $bin_size)}]
      if {$width <= 0 || $height <= 0} {
        continue
      }
      if {![info exists bins($column,$row)]} {
        set bins($column,$row) 0.0
      }
      set bins($column,$row) [expr {$bins($column,$row) + $weight * double($width) * $height}]
    }
  }
}

array set room {}
foreach row [$block getRows] {
  add_overlap room [$row getBBox] $spread_density
}
foreach blockage [$block getBlockages] {
  add_overlap strip [$blockage getBBox] 1.0
}
foreach key [array names strip] {
  set room($key) 0.0
}
foreach inst [$block getInsts] {
  if {[info exists position([$inst getName])] || ![$inst isPlaced] || [[$inst getMaster] isBlock]} {
    continue
  }
  add_overlap room [$inst getBBox] -1.0
}

proc wire_cost {x y points} {
  set cost 0
  foreach point $points {
    lassign $point px py
    incr cost [expr {abs($x - $px) + abs($y - $py)}]
  }
  return $cost
}

set spread_count 0
set spread_distance 0
foreach inst $added_insts {
  set name [$inst getName]
  if {$position($name) eq ""} {
    continue
  }
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  lassign $position($name) x y
  set column [expr {min(max($x / $bin_size, 0), $bin_columns - 1)}]
  set row [expr {min(max($y / $bin_size, 0), $bin_rows - 1)}]
  if {[info exists room($column,$row)] && $room($column,$row) >= $area} {
    set room($column,$row) [expr {$room($column,$row) - $area}]
    continue
  }
  set points [terminals $inst]
  set best ""
  for {set radius 2} {$best eq "" && $radius <= max($bin_columns, $bin_rows)} {incr radius 2} {
    for {set other_column [expr {$column - $radius}]} {$other_column <= $column + $radius} {incr other_column} {
      for {set other_row [expr {$row - $radius}]} {$other_row <= $row + $radius} {incr other_row} {
        if {![info exists room($other_column,$other_row)] || $room($other_column,$other_row) < $area} {
          continue
        }
        set target_x [expr {$other_column * $bin_size + $bin_size / 2}]
        set target_y [expr {$other_row * $bin_size + $bin_size / 2}]
        set cost [wire_cost $target_x $target_y $points]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $other_column $other_row $target_x $target_y]
        }
      }
    }
  }
  if {$best eq ""} {
    error "eco: no room for $name"
  }
  lassign $best cost other_column other_row target_x target_y
  set room($other_column,$other_row) [expr {$room($other_column,$other_row) - $area}]
  set position($name) [list $target_x $target_y]
  incr spread_count
  incr spread_distance [expr {abs($target_x - $x) + abs($target_y - $y)}]
}
puts [format "ECO: %d new cells spread, %.1f um on average" $spread_count \
  [expr {$spread_count ? $spread_distance / 1000.0 / $spread_count : 0}]]
foreach blockage [$block getBlockages] {
  if {![$blockage isSystemReserved]} {
    odb::dbBlockage_destroy $blockage
  }
}
foreach inst $added_insts {
  if {$position([$inst getName]) eq ""} {
    error "eco: [$inst getName] has no placed neighbour"
  }
  lassign $position([$inst getName]) x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

set held {}
foreach inst [$block getInsts] {
  if {![info exists position([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
    lappend held $inst
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement

# CLOCK LEAVES
# Each new flip-flop joins the leaf net nearest to it among the leaves of its own clock gate's copies.
proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set leaf_report {}
foreach cell $new_flops {
  set inst [$block findInst $cell]
  set here [center [$inst findITerm CLK]]
  set clock_net [cell_pin_net revision $cell CLK]
  set best ""
  set best_distance ""
  foreach load $revision_loads($clock_net) {
    lassign $load sibling pin
    if {$sibling eq $cell || [cell_kind $revision_master($sibling)] ne "flop" || [lsearch -exact $new_flops $sibling] >= 0} {
      continue
    }
    set sibling_inst [$block findInst [flop_name revision $sibling]]
    if {$sibling_inst eq "NULL"} {
      continue
    }
    set leaf [[$sibling_inst findITerm CLK] getNet]
    set gap [distance $here [center [$sibling_inst findITerm CLK]]]
    if {$best eq "" || $gap < $best_distance} {
      set best $leaf
      set best_distance $gap
    }
  }
  if {$best eq ""} {
    error "eco: no clock leaf for $cell"
  }
  [$inst findITerm CLK] connect $best
  lappend touched_nets [$best getName]
  lappend leaf_report "$cell [$best getName] [format %.1f [expr {$best_distance / 1000.0}]] um"
}

# SCAN CHAINS
# Each new flip-flop goes into the chain just ahead of the nearest scan flip-flop, and takes its scan enable.
set chain_report {}
foreach cell $new_flops {
  set inst [$block findInst $cell]
  set here [center [$inst findITerm CLK]]
  set best ""
  set best_distance ""
  foreach other [$block getInsts] {
    if {$other eq $inst || [$other findITerm SI] eq "NULL" || [[$other findITerm SI] getNet] eq "NULL"} {
      continue
    }
    set gap [distance $here [center [$other findITerm SI]]]
    if {$best eq "" || $gap < $best_distance} {
      set best $other
      set best_distance $gap
    }
  }
  set next_input [$best findITerm SI]
  set chain_net [$next_input getNet]
  $next_input disconnect
  [$inst findITerm SI] connect $chain_net
  $next_input connect [[$inst findITerm QN] getNet]
  set enable_net [[$best findITerm SE] getNet]
  [$inst findITerm SE] connect $enable_net
  lappend touched_nets [$chain_net getName] [$enable_net getName]
  lappend chain_report "$cell ahead of [$best getName] ([format %.1f [expr {$best_distance / 1000.0}]] um)"
}

global_connect
foreach inst $added_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend touched_nets [[$iterm getNet] getName]
    }
  }
}
set touched_nets [lsort -unique $touched_nets]
set touched_nets [lmap name $touched_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set net
}]

# REPORT
set report [open $out_dir/reports/eco_patch.rpt w]
puts $report "base netlist      $base_netlist"
puts $report "revision netlist  $revision_netlist"
puts $report "new flip-flops    [llength $new_flops]"
puts $report "changed flip-flops [llength $changed_flops]"
puts $report "changed macro inputs [llength $changed_macro_pins]"
puts $report "changed outputs   [llength $changed_ports] ([join $changed_ports {, }])"
puts $report "cells added       [llength $added_insts]"
puts $report "cells removed     [llength $removed_names]"
puts $report "nets rerouted     [llength $touched_nets]"
puts $report ""
puts $report "CLOCK LEAVES"
puts $report [join $leaf_report \n]
puts $report ""
puts $report "SCAN CHAINS"
puts $report [join $chain_report \n]
puts $report ""
puts $report "ADDED"
foreach inst $added_insts {
  set outline [$inst getBBox]
  puts $report "[$inst getName] [[$inst getMaster] getName] [expr {[$outline xMin] / 1000.0}] [expr {[$outline yMin] / 1000.0}]"
}
puts $report ""
puts $report "REMOVED"
puts $report [join $removed_names \n]
close $report
puts "ECO: [llength $added_insts] cells added, [llength $removed_names] removed, [llength $touched_nets] nets to reroute"

# ROUTING
# Wires of every net whose pins changed are destroyed, so the detailed router connects them afresh.
foreach net $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -allow_congestion -congestion_report_file $out_dir/reports/5_congestion_eco.rpt

set channel [open $out_dir/eco_added.txt w]
puts $channel [join [lmap inst $added_insts {$inst getName}] \n]
close $channel
write_db $out_dir/5_1_eco_patch.odb
