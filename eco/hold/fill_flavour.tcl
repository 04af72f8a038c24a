# ============================================================================
# fill_flavour.tcl -- flavour of the fill that an edit adds
# ============================================================================

# New fill takes the flavour of the nearest logic cell on its left in the
# row (on its right at the row's start), as the leakage ECO set the old
# fill. Only rows that hold fill named with the prefix are read. Returns the
# number of fill cells swapped.
proc flavour_new_fill {prefix} {
  set block [ord::get_db_block]
  set db    [ord::get_db]

  # ---- rows with new fill ----
  set fill_rows [dict create]
  foreach inst [$block getInsts] {
    if {[string match ${prefix}* [$inst getName]]} {
      dict set fill_rows [lindex [$inst getLocation] 1] 1
    }
  }
  set rows [dict create]
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    if {[dict exists $fill_rows $y] && ![[$inst getMaster] isBlock]} {
      dict lappend rows $y [list $x $inst]
    }
  }

  # ---- neighbour's flavour ----
  set flavoured 0
  dict for {y entries} $rows {
    set row [lmap entry [lsort -integer -index 0 $entries] {lindex $entry 1}]
    set masters [lmap inst $row {[$inst getMaster] getName}]
    set count [llength $row]
    for {set index 0} {$index < $count} {incr index} {
      set inst [lindex $row $index]
      if {![string match ${prefix}* [$inst getName]]} {
        continue
      }
      set neighbour ""
      foreach step {-1 1} {
        for {set other [expr {$index + $step}]} {$other >= 0 && $other < $count} {incr other $step} {
          if {![regexp {^(FILLER|DECAP)} [lindex $masters $other]]} {
            set neighbour [lindex $masters $other]
            break
          }
        }
        if {$neighbour ne ""} {
          break
        }
      }
      if {![regexp {_ASAP7_75t_(SL|L|R)$} $neighbour -> vt]} {
        continue
      }
      set target [regsub {_ASAP7_75t_(SL|L|R)$} [lindex $masters $index] "_ASAP7_75t_$vt"]
      if {$target ne [lindex $masters $index]} {
        $inst swapMaster [$db findMaster $target]
        incr flavoured
      }
    }
  }
  return $flavoured
}
