# ============================================================================
# pins.tcl -- port placement by interface and edge
# ============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
set core_uy [ord::dbu_to_microns [$core yMax]]
set core_w  [expr {$core_ux - $core_lx}]
set core_h  [expr {$core_uy - $core_ly}]

set horizontal_layer M4
set vertical_layer   M5

# Keep-out beside a macro that stands at the edge (um)
set macro_clearance 3.0

# ----------------------------------------------------------------------------
# Port and edge queries
# ----------------------------------------------------------------------------
# Ports whose names start with the prefix, bus bits in ascending order
proc ports_with_prefix {prefix} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string first $prefix $name] != 0} {
      continue
    }
    set index -1
    regexp {\[([0-9]+)\]$} $name -> index
    lappend found [list [regsub {\[[0-9]+\]$} $name {}] $index $name]
  }
  lmap entry [lsort -index 1 -integer [lsort -index 0 $found]] {lindex $entry 2}
}

# Spans of one edge that no flush macro covers, inside [low, high]
proc free_spans {edge low high clearance} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set blocked {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    switch $edge {
      left   {set touches [expr {[$box xMin] <= [$core xMin]}]}
      right  {set touches [expr {[$box xMax] >= [$core xMax]}]}
      bottom {set touches [expr {[$box yMin] <= [$core yMin]}]}
      top    {set touches [expr {[$box yMax] >= [$core yMax]}]}
    }
    if {!$touches} {
      continue
    }
    if {$edge in {left right}} {
      lappend blocked [list [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
    } else {
      lappend blocked [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
    }
  }
  set spans [list [list $low $high]]
  foreach cut $blocked {
    lassign $cut cut_lo cut_hi
    set cut_lo [expr {$cut_lo - $clearance}]
    set cut_hi [expr {$cut_hi + $clearance}]
    set next {}
    foreach span $spans {
      lassign $span lo hi
      if {$cut_hi <= $lo || $cut_lo >= $hi} {
        lappend next $span
        continue
      }
      if {$cut_lo > $lo} {
        lappend next [list $lo $cut_lo]
      }
      if {$cut_hi < $hi} {
        lappend next [list $cut_hi $hi]
      }
    }
    set spans $next
  }
  return $spans
}

# Spread the ports evenly over the spans of one edge
proc spread_pins {names edge layer spans} {
  set die [[ord::get_db_block] getDieArea]
  set die_ux [ord::dbu_to_microns [$die xMax]]
  set die_uy [ord::dbu_to_microns [$die yMax]]
  set total 0.0
  foreach span $spans {
    set total [expr {$total + [lindex $span 1] - [lindex $span 0]}]
  }
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set step [expr {$total / $count}]
  set offset [expr {$step / 2}]
  foreach name $names {
    set along $offset
    foreach span $spans {
      lassign $span lo hi
      if {$along <= $hi - $lo} {
        set position [expr {$lo + $along}]
        break
      }
      set along [expr {$along - ($hi - $lo)}]
    }
    switch $edge {
      left   {set location [list 0 $position]}
      right  {set location [list $die_ux $position]}
      bottom {set location [list $position 0]}
      top    {set location [list $position $die_uy]}
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set offset [expr {$offset + $step}]
  }
}

# Pins must stay clear of macros that stand at an edge, so this script needs
# the macros placed.
set placed_macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst isPlaced]} {
    incr placed_macros
  }
}
if {$placed_macros == 0} {
  utl::warn FLW 112 "No macro is placed yet, so pins may stand beside edge macros; run this script after macro placement"
}

# ----------------------------------------------------------------------------
# Receive in: west, lower third
# ----------------------------------------------------------------------------
set lower_third [list $core_ly [expr {$core_ly + $core_h / 3}]]
spread_pins [ports_with_prefix rx_] left $horizontal_layer \
  [free_spans left {*}$lower_third $macro_clearance]

# ----------------------------------------------------------------------------
# Cleaned out: east, lower third
# ----------------------------------------------------------------------------
spread_pins [ports_with_prefix clean_] right $horizontal_layer \
  [free_spans right {*}$lower_third $macro_clearance]

# ----------------------------------------------------------------------------
# Reference in: north, middle half, around the clock and reset
# ----------------------------------------------------------------------------
set centre_x [expr {$core_lx + $core_w / 2}]
set reference [ports_with_prefix ref_]
set half [expr {[llength $reference] / 2}]
spread_pins [lrange $reference 0 [expr {$half - 1}]] top $vertical_layer \
  [list [list [expr {$core_lx + $core_w / 4}] [expr {$centre_x - 2.0}]]]
spread_pins [list clk rst_n] top $vertical_layer [list [list [expr {$centre_x - 2.0}] [expr {$centre_x + 2.0}]]]
spread_pins [lrange $reference $half end] top $vertical_layer \
  [list [list [expr {$centre_x + 2.0}] [expr {$core_lx + 3 * $core_w / 4}]]]

# ----------------------------------------------------------------------------
# Scan: south, chain inputs and outputs side by side
# ----------------------------------------------------------------------------
set scan_inputs  [ports_with_prefix scan_in]
set scan_outputs [ports_with_prefix scan_out]
set scan_pins {}
foreach scan_in $scan_inputs scan_out $scan_outputs {
  lappend scan_pins $scan_in $scan_out
  if {[llength $scan_pins] == [llength $scan_inputs]} {
    lappend scan_pins scan_en
  }
}
spread_pins $scan_pins bottom $vertical_layer [free_spans bottom $core_lx $core_ux $macro_clearance]

# ----------------------------------------------------------------------------
# Every port placed
# ----------------------------------------------------------------------------
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  utl::error FLW 111 "Ports without a side: $unplaced"
}
