# ============================================================================
# scan_order.tcl -- scan chains reordered by clock leaf after the tree
# ============================================================================

set block [ord::get_db_block]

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
# New order
# ----------------------------------------------------------------------------
# The first and last flop keep their places, so the ports, their buffers and
# the rule on the reset synchronizer's first stage are not touched. Leaves
# are taken nearest first from the first flop's leaf and end with the last
# flop's leaf. A leaf that holds both ends is split between them by distance.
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

proc leaf_order {chain} {
  set head [lindex $chain 0]
  set tail [lindex $chain end]
  set groups [dict create]
  foreach flop [lrange $chain 1 end-1] {
    dict lappend groups [clock_leaf $flop] $flop
  }

  # End groups
  set head_leaf [clock_leaf $head]
  set tail_leaf [clock_leaf $tail]
  set head_group {}
  set tail_group {}
  if {[dict exists $groups $head_leaf]} {
    set head_group [dict get $groups $head_leaf]
    dict unset groups $head_leaf
  }
  if {$tail_leaf ne $head_leaf && [dict exists $groups $tail_leaf]} {
    set tail_group [dict get $groups $tail_leaf]
    dict unset groups $tail_leaf
  }
  if {$tail_leaf eq $head_leaf && [dict size $groups] > 0} {
    set shared $head_group
    set head_group {}
    foreach flop $shared {
      set position [centre $flop]
      if {[distance $position [centre $head]] <= [distance $position [centre $tail]]} {
        lappend head_group $flop
      } else {
        lappend tail_group $flop
      }
    }
  }

  # Head leaf, then the nearest leaf each time
  set order [list $head {*}[nearest_path $head_group [centre $head]]]
  set position [centre [lindex $order end]]
  while {[dict size $groups] > 0} {
    set best ""
    set best_distance -1
    dict for {leaf flops} $groups {
      set d [distance $position [group_centre $flops]]
      if {$best_distance < 0 || $d < $best_distance} {
        set best $leaf
        set best_distance $d
      }
    }
    set path [nearest_path [dict get $groups $best] $position]
    lappend order {*}$path
    set position [centre [lindex $path end]]
    dict unset groups $best
  }

  # Tail leaf, walked backwards from the last flop
  set back [nearest_path $tail_group [centre $tail]]
  lappend order {*}[lreverse $back] $tail
  return $order
}

# ----------------------------------------------------------------------------
# Restitch
# ----------------------------------------------------------------------------
# Buffers that drove only a scan input are removed once every chain is
# stitched again, because until then a net may still gain a load. Nets are
# kept by name, as removing one buffer can remove the net of another.
proc drop_dead_buffers {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    set driver [$iterm getInst]
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    return
  }
  set input [[$driver findITerm A] getNet]
  odb::dbNet_destroy $net
  odb::dbInst_destroy $driver
  if {$input ne "NULL"} {
    drop_dead_buffers $input
  }
}

set hops_before 0
set hops_after 0
set fewest_hops 0
set old_nets {}
set moved 0
foreach chain $chains {
  set order [leaf_order $chain]
  if {[llength $order] != [llength $chain] || [lsort $order] ne [lsort $chain]} {
    utl::error FLW 314 "Reordering changed the members of the chain from [[lindex $chain 0] getName]"
  }
  incr hops_before [cross_leaf_hops $chain]
  incr hops_after [cross_leaf_hops $order]
  set leaves [lsort -unique [lmap flop $chain {clock_leaf $flop}]]
  incr fewest_hops [expr {[llength $leaves] - 1}]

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

set dropped [llength [$block getInsts]]
foreach name [lsort -unique $old_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    drop_dead_buffers $net
  }
}
set dropped [expr {$dropped - [llength [$block getInsts]]}]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
puts "Scan order: [llength $chains] chains, $scan_flops flops, $moved scan inputs moved, $dropped scan buffers removed"
puts "Scan order: cross-leaf hops $hops_before before, $hops_after after, $fewest_hops at least"
