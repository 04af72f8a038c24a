# ============================================================================
# edit.tcl -- spare modules on the routed layout
# ============================================================================

read_db $::env(SPARES_START)
set block [ord::get_db_block]
set db    [ord::get_db]

source $::env(SPARES_CHANGE)

# Nets that lose a pin lose their wires, so that the router takes them
# anew. Nets that only gain pins keep their wires, which the router extends.
set touched [dict create]

proc touch {net how} {
  if {$how eq "cut" || ![dict exists $::touched [$net getName]]} {
    dict set ::touched [$net getName] $how
  }
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    puts "spares edit: FAIL, no net $name in the layout"
    exit 1
  }
  return $net
}

# ---- cells ----
# Every cell stands where the plan put it, in sites that held fill.
set new_names [dict create]
foreach entry $spare_cells {
  lassign $entry name master_name x y orient tie pins leaf
  set master [$db findMaster $master_name]
  if {$master eq "NULL" || [$block findInst $name] ne "NULL"} {
    puts "spares edit: FAIL, cannot create $name ($master_name)"
    exit 1
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict set new_names $name 1
}

# ---- ties ----
# Each tie cell drives a net of its own, which holds every input of its
# module's gates and the data input of its flops. Outputs stay open.
foreach entry $spare_cells {
  lassign $entry name master_name
  if {[string match TIEHI* $master_name]} {
    set net [odb::dbNet_create $block ${name}_one]
    [[$block findInst $name] findITerm H] connect $net
  } elseif {[string match TIELO* $master_name]} {
    set net [odb::dbNet_create $block ${name}_zero]
    [[$block findInst $name] findITerm L] connect $net
  }
}
set tied 0
foreach entry $spare_cells {
  lassign $entry name master_name x y orient tie pins leaf
  if {$tie eq "-"} {
    continue
  }
  set suffix [expr {[string match *tiehi $tie] ? "one" : "zero"}]
  set net [find_net ${tie}_$suffix]
  foreach pin $pins {
    [[$block findInst $name] findITerm $pin] connect $net
    incr tied
  }
}

# Gates and tie cells are kept from later repair. Flops stay free, since
# the tree builder stops on a flop that is marked.
foreach entry $spare_cells {
  lassign $entry name master_name
  if {![string match SDFH* $master_name]} {
    [$block findInst $name] setDoNotTouch 1
  }
}

# ---- clock and scan ----
# A spare flop hangs on its planned leaf and goes into the chain right in
# front of a register of that leaf, whose scan enable it shares.
set linked 0
foreach entry $spare_links {
  lassign $entry name after chain
  set inst  [$block findInst $name]
  set other [$block findInst $after]
  if {$other eq "NULL"} {
    puts "spares edit: FAIL, no register $after"
    exit 1
  }
  foreach cell $spare_cells {
    if {[lindex $cell 0] eq $name} {
      set leaf [find_net [lindex $cell 7]]
    }
  }
  if {[[$other findITerm CLK] getNet] ne $leaf} {
    puts "spares edit: FAIL, $after is not on the leaf of $name"
    exit 1
  }
  [$inst findITerm CLK] connect $leaf
  touch $leaf grown
  set enable [[$other findITerm SE] getNet]
  [$inst findITerm SE] connect $enable
  touch $enable grown

  set successor_pin [$other findITerm SI]
  set in_net [$successor_pin getNet]
  $successor_pin disconnect
  [$inst findITerm SI] connect $in_net
  touch $in_net cut
  set out_net [odb::dbNet_create $block ${name}_scan]
  [$inst findITerm QN] connect $out_net
  $successor_pin connect $out_net
  incr linked
}
puts "spares edit: [dict size $new_names] cells added, $tied inputs tied, $linked flops linked into the chains"

# ---- fill ----
# Fill and decap cells under a new cell go. Every other start cell keeps
# its place, and the gaps left beside the new cells get new fill.
set taken [dict create]
foreach name [dict keys $new_names] {
  set box [[$block findInst $name] getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set removed 0
foreach inst [$block getInsts] {
  if {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {![dict exists $taken [$box yMin]]} {
    continue
  }
  foreach span [dict get $taken [$box yMin]] {
    if {[$box xMin] < [lindex $span 1] && [$box xMax] > [lindex $span 0]} {
      odb::dbInst_destroy $inst
      incr removed
      break
    }
  }
}

# Start cells are locked while the new cells are legalized, which leaves
# the planned places as they are.
set statuses [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $new_names [$inst getName]]} {
    continue
  }
  dict set statuses [$inst getName] [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] in {PLACED SUGGESTED}} {
    $inst setPlacementStatus LOCKED
  }
}
set planned [dict create]
foreach name [dict keys $new_names] {
  dict set planned $name [[$block findInst $name] getLocation]
}
detailed_placement
dict for {name status} $statuses {
  set inst [$block findInst $name]
  if {[$inst getPlacementStatus] ne $status} {
    $inst setPlacementStatus $status
  }
}
# The legalizer may shift a planned cell by a few sites where a cell edge
# rule asks for it. A move over a micron means that the plan was wrong.
set moved 0
set largest 0
dict for {name location} $planned {
  set now [[$block findInst $name] getLocation]
  set gap [expr {abs([lindex $now 0] - [lindex $location 0]) + abs([lindex $now 1] - [lindex $location 1])}]
  if {$gap > 0} {
    incr moved
    puts "spares place: $name moved from $location to $now"
  }
  set largest [expr {max($largest, $gap)}]
}
set largest [expr {double($largest) / [$block getDbUnitsPerMicron]}]
puts [format "spares place: %d new cells shifted by the legalizer, largest move %.3f um" $moved $largest]
if {$largest > 1.0} {
  puts "spares edit: FAIL, a new cell moved more than 1 um from its planned site"
  exit 1
}

filler_placement -prefix SPARE_FILL_ $::env(FILL_CELLS)
set added 0
foreach inst [$block getInsts] {
  if {[string match SPARE_FILL_* [$inst getName]]} {
    incr added
  }
}
puts "spares fill: $removed taken out under new cells, $added new around them"

# ---- new fill flavour ----
source [file join [file dirname [info script]] .. hold fill_flavour.tcl]
set flavoured [flavour_new_fill SPARE_FILL_]
puts "spares fill: $flavoured new fill cells took their neighbour's flavour"

global_connect
check_placement

# ---- wires ----
set destroyed 0
set grown 0
dict for {name how} $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} {
    continue
  }
  if {$how eq "cut"} {
    odb::dbWire_destroy $wire
    incr destroyed
  } else {
    incr grown
  }
}
puts "spares edit: [dict size $touched] nets touched, wires of $destroyed taken away, $grown kept and extended"

write_db $::env(SPARES_PLACED)
