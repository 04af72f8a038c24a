# ============================================================================
# finish.tcl -- fill flavours and the ECO's result files
# ============================================================================

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ECO_DB)
set block [ord::get_db_block]
set db    [ord::get_db]

# ---- fill flavours ----
# Each filler and decap cell takes the flavour of the nearest logic cell on
# its left in the row (on its right at the row's start), as the flow's
# filler placement does, so that a gap carries the implant of its
# neighbours. Only the master changes: every fill cell keeps its name and
# place, and the decap cells of all flavours have the same metal.
proc is_fill {master} {
  regexp {^(FILLER|DECAP)} $master
}

set rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend rows $y [list $x $inst]
}

set changed 0
dict for {y entries} $rows {
  set row [lmap entry [lsort -integer -index 0 $entries] {lindex $entry 1}]
  set masters [lmap inst $row {[$inst getMaster] getName}]
  set count [llength $row]
  for {set index 0} {$index < $count} {incr index} {
    set master [lindex $masters $index]
    if {![is_fill $master]} {
      continue
    }
    set neighbour ""
    for {set left [expr {$index - 1}]} {$left >= 0} {incr left -1} {
      if {![is_fill [lindex $masters $left]]} {
        set neighbour [lindex $masters $left]
        break
      }
    }
    if {$neighbour eq ""} {
      for {set right [expr {$index + 1}]} {$right < $count} {incr right} {
        if {![is_fill [lindex $masters $right]]} {
          set neighbour [lindex $masters $right]
          break
        }
      }
    }
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $neighbour -> vt]} {
      continue
    }
    set target [regsub {_ASAP7_75t_(SL|L|R)$} $master "_ASAP7_75t_$vt"]
    if {$target ne $master} {
      set new [$db findMaster $target]
      if {$new eq "NULL" || ![[lindex $row $index] swapMaster $new]} {
        puts "ECO fill: FAIL, no swap of [[lindex $row $index] getName] to $target"
        exit 1
      }
      incr changed
    }
  }
}
puts "ECO fill: $changed filler and decap cells changed flavour"
check_placement

# ---- result ----
write_db  $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def

# The netlist leaves out cells without a signal pin (taps, fillers and
# decaps), as the flow's own does.
set physical {}
foreach library [$db getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(RESULTS_DIR)/6_final.v
