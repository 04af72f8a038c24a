# ============================================================================
# scan_order.tcl -- scan chains regrouped along the clock tree
# ============================================================================

source [file join [file dirname [info script]] netlist_edits.tcl]

set block [ord::get_db_block]
set max_length 300

# ----------------------------------------------------------------------------
# Chains as stitched
# ----------------------------------------------------------------------------
# Placement repair may have put buffers on the scan nets, so the chain is
# followed through them.
proc scan_loads {net} {
  set flops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend flops $inst
    } elseif {[string match BUF* [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend flops {*}[scan_loads [$output getNet]]
        }
      }
    }
  }
  return $flops
}

proc clock_leaf {flop} {
  set net [[$flop findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  return [$net getName]
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc cross_leaf_hops {chain} {
  set hops 0
  set previous [clock_leaf [lindex $chain 0]]
  foreach flop [lrange $chain 1 end] {
    set leaf [clock_leaf $flop]
    if {$leaf ne $previous} {
      incr hops
    }
    set previous $leaf
  }
  return $hops
}

proc chain_wire {chain} {
  set wire 0
  set position [centre [lindex $chain 0]]
  foreach flop [lrange $chain 1 end] {
    set next [centre $flop]
    incr wire [distance $position $next]
    set position $next
  }
  return $wire
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    incr scan_flops
  }
}

set chains {}
set seen [dict create]
for {set index 0} {[$block findInst "scan_in_buffer_$index"] ne "NULL"} {incr index} {
  set net [[[$block findInst "scan_in_buffer_$index"] findITerm Y] getNet]
  set chain {}
  while {1} {
    set next [scan_loads $net]
    if {[llength $next] == 0} {
      break
    }
    if {[llength $next] > 1} {
      utl::error FLW 311 "Scan chain $index forks after [llength $chain] flops"
    }
    set flop [lindex $next 0]
    if {[dict exists $seen $flop]} {
      utl::error FLW 312 "Scan chain $index runs into [$flop getName] a second time"
    }
    dict set seen $flop $index
    lappend chain $flop
    set net [[$flop findITerm QN] getNet]
  }
  lappend chains $chain
}
if {[dict size $seen] != $scan_flops} {
  utl::error FLW 313 "The chains hold [dict size $seen] of $scan_flops scan flops"
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# A hop from one flop to the scan input of the next needs hold buffers where
# the two clock paths part high in the tree, because the early and late
# derates then apply to most of both paths, and where the second clock
# arrives later than the first. Arrivals are taken at the fast corner, where
# hold is tightest.
proc clock_parent {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    foreach pin {CLK A} {
      set input [$driver findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        return [[$input getNet] getName]
      }
    }
  }
  return ""
}

set clocks [all_clocks]
if {[llength $clocks] == 0 || ![get_property [lindex $clocks 0] is_propagated]} {
  utl::error FLW 318 "Scan order needs the propagated clock of the built tree"
}
set arrival [dict create]
set members [dict create]
foreach flop [dict keys $seen] {
  set pin [get_pins -of_objects [get_cells [$flop getName]] -filter "name == CLK"]
  set time [get_property $pin arrival_min_rise]
  if {![string is double -strict $time]} {
    utl::error FLW 317 "No clock arrival at [$flop getName]"
  }
  dict set arrival $flop $time
  dict lappend members [clock_leaf $flop] $flop
}

set branches [dict create]
set roots {}
set pending [dict keys $members]
set visited [dict create]
foreach name $pending {
  dict set visited $name 1
}
while {[llength $pending] > 0} {
  set name [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set parent [clock_parent $name]
  if {$parent eq ""} {
    lappend roots $name
    continue
  }
  if {![dict exists $visited $parent]} {
    dict set visited $parent 1
    lappend pending $parent
  }
  dict lappend branches $parent $name
}

# ----------------------------------------------------------------------------
# Tree order
# ----------------------------------------------------------------------------
# The tree is walked from the root and each branch is taken whole, so that
# neighbours in the order share all but the last stages of their clock.
# Below each net the branch with the latest mean arrival comes first.
# Returns the mean arrival, the flop count and the leaves in order.
proc tree_order {name members branches arrival} {
  set parts {}
  if {[dict exists $members $name]} {
    set flops [dict get $members $name]
    set sum 0.0
    foreach flop $flops {
      set sum [expr {$sum + [dict get $arrival $flop]}]
    }
    lappend parts [list [expr {$sum / [llength $flops]}] [llength $flops] [list [list $name $flops]]]
  }
  if {[dict exists $branches $name]} {
    foreach child [dict get $branches $name] {
      lappend parts [tree_order $child $members $branches $arrival]
    }
  }
  set sum 0.0
  set count 0
  set leaves {}
  foreach part [lsort -real -decreasing -index 0 $parts] {
    lassign $part mean size part_leaves
    set sum [expr {$sum + $mean * $size}]
    incr count $size
    lappend leaves {*}$part_leaves
  }
  list [expr {$count > 0 ? $sum / $count : 0.0}] $count $leaves
}

set leaves {}
foreach part [lsort -real -decreasing -index 0 [lmap root $roots {tree_order $root $members $branches $arrival}]] {
  lappend leaves {*}[lindex $part 2]
}

proc nearest_path {flops from} {
  set path {}
  set position $from
  while {[llength $flops] > 0} {
    set best 0
    set best_distance -1
    for {set i 0} {$i < [llength $flops]} {incr i} {
      set d [distance $position [centre [lindex $flops $i]]]
      if {$best_distance < 0 || $d < $best_distance} {
        set best $i
        set best_distance $d
      }
    }
    set flop [lindex $flops $best]
    lappend path $flop
    set position [centre $flop]
    set flops [lreplace $flops $best $best]
  }
  return $path
}

proc group_centre {flops} {
  set sum_x 0
  set sum_y 0
  foreach flop $flops {
    lassign [centre $flop] x y
    incr sum_x $x
    incr sum_y $y
  }
  list [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]
}

# ----------------------------------------------------------------------------
# New chains
# ----------------------------------------------------------------------------
# The first and last flop of each chain keep their places beside its ports,
# so the port buffers and the rule on the reset synchronizer's first stage
# are not touched. All other flops are taken in tree order, each leaf
# nearest first, and cut into one run of equal length a chain. The runs are
# dealt to the chains from west to east.
set ends [dict create]
foreach chain $chains {
  dict set ends [lindex $chain 0] 1
  dict set ends [lindex $chain end] 1
}
set path {}
set position [centre [lindex $leaves 0 1 0]]
foreach leaf $leaves {
  set flops {}
  foreach flop [lindex $leaf 1] {
    if {![dict exists $ends $flop]} {
      lappend flops $flop
    }
  }
  if {[llength $flops] == 0} {
    continue
  }
  set walk [nearest_path $flops $position]
  lappend path {*}$walk
  set position [centre [lindex $walk end]]
}

set count [llength $chains]
set runs {}
for {set i 0} {$i < $count} {incr i} {
  set run [lrange $path [expr {$i * [llength $path] / $count}] [expr {($i + 1) * [llength $path] / $count - 1}]]
  lappend runs [list [lindex [group_centre $run] 0] $run]
}
set heads {}
for {set i 0} {$i < $count} {incr i} {
  lappend heads [list [lindex [centre [lindex $chains $i 0]] 0] $i]
}
set orders [lrepeat $count {}]
foreach head [lsort -integer -index 0 $heads] run [lsort -integer -index 0 $runs] {
  set chain [lindex $chains [lindex $head 1]]
  lset orders [lindex $head 1] [list [lindex $chain 0] {*}[lindex $run 1] [lindex $chain end]]
}

set placed [dict create]
foreach chain $chains order $orders {
  if {[llength $order] > $max_length} {
    utl::error FLW 314 "The chain from [[lindex $chain 0] getName] would hold [llength $order] flops, more than $max_length"
  }
  if {[lindex $order 0] ne [lindex $chain 0] || [lindex $order end] ne [lindex $chain end]} {
    utl::error FLW 315 "The chain from [[lindex $chain 0] getName] lost its first or last flop"
  }
  foreach flop $order {
    dict incr placed $flop
  }
}
if {[dict size $placed] != $scan_flops || [lsort -unique [dict values $placed]] ne "1"} {
  utl::error FLW 316 "The new chains do not hold each of the $scan_flops scan flops once"
}

# ----------------------------------------------------------------------------
# Restitch
# ----------------------------------------------------------------------------
set hops_before 0
set hops_after 0
set wire_before 0
set wire_after 0
set old_nets {}
set moved 0
foreach chain $chains order $orders {
  incr hops_before [cross_leaf_hops $chain]
  incr hops_after [cross_leaf_hops $order]
  incr wire_before [chain_wire $chain]
  incr wire_after [chain_wire $order]

  for {set i 1} {$i < [llength $order]} {incr i} {
    set flop [lindex $order $i]
    set source [[[lindex $order [expr {$i - 1}]] findITerm QN] getNet]
    set si [$flop findITerm SI]
    set old [$si getNet]
    if {$old eq $source} {
      continue
    }
    if {$old ne "NULL"} {
      $si disconnect
      lappend old_nets [$old getName]
    }
    $si connect $source
    incr moved
  }
}

# Buffers that drove only a scan input are removed once every chain is
# stitched again, because until then a net may still gain a load. Nets are
# kept by name, as removing one buffer can remove the net of another.
set dropped [llength [$block getInsts]]
foreach name [lsort -unique $old_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    drop_dead_driver $net {^BUF}
  }
}
set dropped [expr {$dropped - [llength [$block getInsts]]}]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set lengths [lsort -integer [lmap order $orders {llength $order}]]
set dbu [$block getDbUnitsPerMicron]
puts "Scan order: [llength $chains] chains of [lindex $lengths 0] to [lindex $lengths end] flops, $moved scan inputs moved, $dropped scan buffers removed"
puts "Scan order: cross-leaf hops $hops_before before, $hops_after after"
puts [format "Scan order: hop length %.0f um before, %.0f um after" \
        [expr {double($wire_before) / $dbu}] [expr {double($wire_after) / $dbu}]]
