# ============================================================================
# edit.tcl -- lane hold netlist change on the routed layout
# ============================================================================

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(HOLD_START)
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

source $::env(HOLD_CHANGE)

# Nets that lose a pin lose their wires at the end, so that the router
# takes them anew. Nets that only gain pins keep their wires, which the
# router extends to the new pins, and every other wire stays.
set touched [dict create]

proc touch {net how} {
  if {$how eq "cut" || ![dict exists $::touched [$net getName]]} {
    dict set ::touched [$net getName] $how
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Place of the driver of a net of the layout
proc driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [centre [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return ""
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    puts "hold edit: FAIL, no net $name in the layout"
    exit 1
  }
  return $net
}

# ---- new cells ----
# Registers keep the names of the patched synthesis, so that the equivalence
# check pairs them. Gates and nets take names of their unit.
set new_cells {}
set pins_of [dict create]
foreach entry $hold_registers {
  lassign $entry name master d_net qn_net clocks
  dict set pins_of $name [list D $d_net QN $qn_net]
  dict set clocks_of $name $clocks
  lappend new_cells [list $name $master]
}
foreach entry $hold_gates {
  lassign $entry name master connections
  dict set pins_of $name $connections
  lappend new_cells [list $name $master]
}

set new_nets [dict create]
foreach cell $new_cells {
  foreach {pin net} [dict get $pins_of [lindex $cell 0]] {
    if {[$block findNet $net] eq "NULL"} {
      dict set new_nets $net 1
    }
  }
}
foreach net [dict keys $new_nets] {
  odb::dbNet_create $block $net
}

foreach cell $new_cells {
  lassign $cell name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL" || [$block findInst $name] ne "NULL"} {
    puts "hold edit: FAIL, cannot create $name ($master_name)"
    exit 1
  }
  odb::dbInst_create $block $master $name
}

# ---- places ----
# Each new cell goes to the centre of what it connects to: the drivers of
# the layout nets that it reads, the pins that a reconnection moves onto
# its output, and the other new cells on its nets, found over a few rounds.
set readers [dict create]
foreach entry $hold_reconnects {
  lassign $entry inst_name pin net
  dict lappend readers $net [centre [$block findInst $inst_name]]
}
set cells_on [dict create]
foreach cell $new_cells {
  foreach {pin net} [dict get $pins_of [lindex $cell 0]] {
    dict lappend cells_on $net [lindex $cell 0]
  }
}

set place [dict create]
for {set round 0} {$round < 12} {incr round} {
  set next [dict create]
  foreach cell $new_cells {
    set name [lindex $cell 0]
    set points {}
    foreach {pin net} [dict get $pins_of $name] {
      if {![dict exists $new_nets $net]} {
        set point [driver_place [$block findNet $net]]
        if {$point ne ""} {
          lappend points $point
        }
        continue
      }
      # The pins that a reconnection moves weigh eight times, so that the
      # added gate stands beside the logic whose path it lengthens
      if {[dict exists $readers $net]} {
        foreach point [dict get $readers $net] {
          lappend points {*}[lrepeat 8 $point]
        }
      }
      foreach other [dict get $cells_on $net] {
        if {$other ne $name && [dict exists $place $other]} {
          lappend points [dict get $place $other]
        }
      }
    }
    if {[llength $points] == 0} {
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    dict set next $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
  set place $next
}

# A tap buffer stands at the driver of the net that it taps, so that the
# net gains only a short stub.
foreach cell $new_cells {
  set name [lindex $cell 0]
  if {[string match *hold_eco_tap* $name]} {
    dict set place $name [driver_place [find_net [dict get [dict get $pins_of $name] A]]]
  }
  if {![dict exists $place $name] || [dict get $place $name] eq ""} {
    puts "hold edit: FAIL, no place found for $name"
    exit 1
  }
}

# ---- connections ----
# A layout signal with buffered copies is taken from the nearest copy, or,
# for a cell on a path of the layout, from the copy that arrives first at
# the cell, with a wire delay of a quarter of a picosecond a micron.
foreach cell $new_cells {
  set name [lindex $cell 0]
  set inst [$block findInst $name]
  set here [dict get $place $name]
  foreach {pin net_name} [dict get $pins_of $name] {
    if {[dict exists $hold_twins $net_name]} {
      lassign [dict get $hold_twins $net_name] choice twins
      set best ""
      foreach twin $twins {
        lassign $twin twin_name arrival
        set point [driver_place [find_net $twin_name]]
        if {$point eq ""} {
          continue
        }
        set gap [expr {double([distance $point $here]) / $dbu}]
        set cost [expr {$choice eq "nearest" ? $gap : $arrival + 0.25 * $gap}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $twin_name]
        }
      }
      set net_name [lindex $best 1]
    }
    set net [find_net $net_name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      puts "hold edit: FAIL, $name has no pin $pin"
      exit 1
    }
    $iterm connect $net
    touch $net grown
  }
}

foreach entry $hold_reconnects {
  lassign $entry inst_name pin net_name
  set iterm [[$block findInst $inst_name] findITerm $pin]
  touch [$iterm getNet] cut
  $iterm disconnect
  $iterm connect [find_net $net_name]
}
puts "hold edit: [llength $new_cells] cells and [dict size $new_nets] nets added, [llength $hold_reconnects] pins reconnected"

# ---- clock ----
# A register of the patched netlist on a clock gate joins a leaf net below a
# clock gate of the same enable, and a register on the free clock a leaf net
# of the root tree. The leaf is that of the nearest such register, so the
# new register hangs on its neighbours' branch.
proc clock_root {net} {
  set name [$net getName]
  if {[info exists ::root_of($name)]} {
    return $::root_of($name)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    set root [$bterm getName]
  }
  if {$root eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] findMTerm ENA] ne "NULL"} {
        set root [$inst getName]
      } else {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            set root [clock_root [$input getNet]]
          }
        }
      }
    }
  }
  set ::root_of($name) $root
  return $root
}

set clock_sinks {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$inst findITerm SI] eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  lappend clock_sinks [list $inst [centre $inst] [clock_root [$clock_pin getNet]]]
}

# A new register slows its leaf a little, and with it the paths that start
# there. Of the leaf nets that serve registers within reach, the one whose
# registers start the paths with the most setup slack is taken.
set net_slack [dict create]
set slack_file [open $::env(HOLD_SLACK)]
while {[gets $slack_file line] >= 0} {
  if {[string index $line 0] ne "#"} {
    dict set net_slack [lindex $line 0] [lindex $line 1]
  }
}
close $slack_file

set launch_slack [dict create]
foreach sink $clock_sinks {
  set inst [lindex $sink 0]
  set leaf [[[$inst findITerm CLK] getNet] getName]
  set output [[$inst findITerm QN] getNet]
  set slack 1e9
  if {$output ne "NULL" && [dict exists $net_slack [$output getName]]} {
    set slack [dict get $net_slack [$output getName]]
  }
  if {![dict exists $launch_slack $leaf] || $slack < [dict get $launch_slack $leaf]} {
    dict set launch_slack $leaf $slack
  }
}

set reach [expr {40 * $dbu}]
dict for {name clocks} $clocks_of {
  set here [dict get $place $name]
  set nearest ""
  set best ""
  foreach sink $clock_sinks {
    lassign $sink inst point root
    if {[lsearch -exact $clocks $root] < 0} {
      continue
    }
    set gap [distance $point $here]
    if {$nearest eq "" || $gap < [lindex $nearest 0]} {
      set nearest [list $gap $inst]
    }
    if {$gap > $reach} {
      continue
    }
    set slack [dict get $launch_slack [[[$inst findITerm CLK] getNet] getName]]
    if {$best eq "" || $slack > [lindex $best 0] || ($slack == [lindex $best 0] && $gap < [lindex $best 1])} {
      set best [list $slack $gap $inst]
    }
  }
  if {$best eq ""} {
    set best $nearest
  }
  if {$best eq ""} {
    puts "hold edit: FAIL, no clock leaf for $name among $clocks"
    exit 1
  }
  set neighbour [lindex $best end]
  set net [[$neighbour findITerm CLK] getNet]
  set inst [$block findInst $name]
  [$inst findITerm CLK] connect $net
  touch $net grown
  [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
  touch [[$neighbour findITerm SE] getNet] grown
  puts "hold clock: $name on [$net getName] beside [$neighbour getName]"
}

# ---- scan ----
# A chain is followed from each scan input through the scan data pins and
# the buffers and inverters of its links. A new register goes into the
# chain of its nearest register that has room, right in front of that
# register's scan input.
set chain_of [dict create]
set chains [dict create]

proc scan_successor {net} {
  # The pin on a register's output that leads to the next scan input,
  # directly or through buffers
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
      return [list $iterm [$iterm getInst]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set found [scan_successor [$output getNet]]
          if {$found ne ""} {
            return [list $iterm [lindex $found 1]]
          }
        }
      }
    }
  }
  return ""
}

foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} {
    continue
  }
  set chain [$bterm getName]
  set length 0
  set found [scan_successor [$bterm getNet]]
  while {$found ne ""} {
    set inst [lindex $found 1]
    if {[dict exists $chain_of [$inst getName]]} {
      break
    }
    dict set chain_of [$inst getName] $chain
    incr length
    set found [scan_successor [[$inst findITerm QN] getNet]]
  }
  dict set chains $chain $length
}
puts "hold scan: [dict size $chains] chains, [dict size $chain_of] registers"
set members {}
foreach name [dict keys $chain_of] {
  set inst [$block findInst $name]
  lappend members [list $inst [centre $inst]]
}

# Registers on the new register's own leaf net come first, then those of
# its clock root, so that the scan links see little skew. Among them, a
# register whose scan input net has 100 ps of setup slack or more comes
# first, because that net is routed anew to the new register and often
# carries a functional output too.
foreach entry $hold_registers {
  set name [lindex $entry 0]
  set here [dict get $place $name]
  set clock_net [[[$block findInst $name] findITerm CLK] getNet]
  set best ""
  foreach member $members {
    lassign $member inst point
    if {[dict get $chains [dict get $chain_of [$inst getName]]] >= 300} {
      continue
    }
    set member_net [[$inst findITerm CLK] getNet]
    if {$member_net eq $clock_net} {
      set rank 0
    } elseif {[clock_root $member_net] eq [clock_root $clock_net]} {
      set rank 1
    } else {
      set rank 2
    }
    set rank [expr {2 * $rank}]
    set in_net [[$inst findITerm SI] getNet]
    if {[dict exists $net_slack [$in_net getName]] && [dict get $net_slack [$in_net getName]] < 100} {
      incr rank
    }
    set gap [distance $point $here]
    if {$best eq "" || $rank < [lindex $best 0] || ($rank == [lindex $best 0] && $gap < [lindex $best 1])} {
      set best [list $rank $gap $inst]
    }
  }
  set best [lrange $best 1 end]
  set after [lindex $best 1]
  set successor_pin [$after findITerm SI]
  set in_net [$successor_pin getNet]
  set inst [$block findInst $name]
  [$inst findITerm SI] connect $in_net
  touch $in_net cut
  $successor_pin disconnect
  $successor_pin connect [[$inst findITerm QN] getNet]
  touch [[$inst findITerm QN] getNet] grown
  set chain [dict get $chain_of [$after getName]]
  dict set chain_of $name $chain
  dict incr chains $chain
  puts "hold scan: $name ahead of [$after getName] in $chain, now [dict get $chains $chain] registers"
}

# ---- placement ----
# Fillers and decaps go, every start cell is locked, the new cells are
# legalized into the free sites, and the fill comes back wherever no new
# cell stands. Gaps left around the new cells get new fill.
set fill_records {}
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend fill_records [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] \
                               [$inst getPlacementStatus]]
  }
}
foreach record $fill_records {
  odb::dbInst_destroy [$block findInst [lindex $record 0]]
}

set new_names [dict create]
foreach cell $new_cells {
  dict set new_names [lindex $cell 0] 1
}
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
foreach cell $new_cells {
  set inst [$block findInst [lindex $cell 0]]
  lassign [dict get $place [lindex $cell 0]] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

detailed_placement

dict for {name status} $statuses {
  set inst [$block findInst $name]
  if {[$inst getPlacementStatus] ne $status} {
    $inst setPlacementStatus $status
  }
}

set moved 0
foreach cell $new_cells {
  set inst [$block findInst [lindex $cell 0]]
  set gap [distance [centre $inst] [dict get $place [lindex $cell 0]]]
  set moved [expr {max($moved, $gap)}]
}
puts [format "hold place: %d cells legalized, largest move from the target %.2f um" \
        [llength $new_cells] [expr {double($moved) / $dbu}]]

set taken [dict create]
foreach cell $new_cells {
  set box [[$block findInst [lindex $cell 0]] getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set kept 0
set removed 0
foreach record $fill_records {
  lassign $record name master_name x y orient status
  set master [$db findMaster $master_name]
  set right [expr {$x + [$master getWidth]}]
  set clash 0
  if {[dict exists $taken $y]} {
    foreach span [dict get $taken $y] {
      if {$x < [lindex $span 1] && $right > [lindex $span 0]} {
        set clash 1
      }
    }
  }
  if {$clash} {
    incr removed
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  incr kept
}
filler_placement -prefix HOLD_FILL_ $::env(FILL_CELLS)
set added 0
foreach inst [$block getInsts] {
  if {[string match HOLD_FILL_* [$inst getName]]} {
    incr added
  }
}
puts "hold fill: $kept kept in place, $removed taken out under new cells, $added new around them"

# ---- new fill flavour ----
source [file join [file dirname [info script]] fill_flavour.tcl]
set flavoured [flavour_new_fill HOLD_FILL_]
puts "hold fill: $flavoured new fill cells took their neighbour's flavour"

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
puts "hold edit: [dict size $touched] nets touched, wires of $destroyed taken away, $grown kept and extended"

write_db $::env(HOLD_PLACED)
