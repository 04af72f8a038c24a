# ============================================================================
# post_cts.tcl -- SRAM clock hook-up and timing repair on the tree
# ============================================================================

# ---- SRAM clock pins ----
# Each SRAM clock pin that cts.tcl took off is hung on the register tree of
# its own branch. The pins load 25 fF each, as much as fifty flops, so they
# get a buffer of their own beside the macro. It is fed from the net that
# drives the nearest leaf buffer, which clocks the SRAM with the registers of
# that leaf, one stage down. Repair then takes up what skew is left.
proc clock_leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set clocks_registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      } elseif {[regexp {^(SDF|DFF)} $master]} {
        set clocks_registers 1
      }
    }
    if {$clocks_registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc box_centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set block [ord::get_db_block]
set sram_pins [dict create]
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name root_name
  dict lappend sram_pins [list $inst_name $root_name] $pin_name
}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set count 0
dict for {key pins} $sram_pins {
  lassign $key inst_name root_name
  set inst [$block findInst $inst_name]
  lassign [box_centre [[$inst findITerm [lindex $pins 0]] getBBox]] pin_x pin_y

  set feed [$block findNet $root_name]
  set best_distance -1
  foreach leaf [clock_leaf_nets $feed] {
    set driver [net_driver $leaf]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [box_centre [$driver getBBox]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best_distance $distance
      set feed [[$driver findITerm A] getNet]
    }
  }

  set buffer [odb::dbInst_create $block $buffer_master "sram_clkbuf_$count"]
  set net [odb::dbNet_create $block "sram_clknet_$count"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    [$inst findITerm $pin] connect $net
  }
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  incr count
  puts [format "SRAM clock %-52s from %-28s %7.2f um" "$inst_name ($pins)" \
          [$feed getName] [expr {double($best_distance) / $dbu}]]
}
global_connect
detailed_placement

# ---- constraints on the tree ----
# The port budgets count from the mean clock arrival at the registers, which
# exists only once the tree is built, so the SDC is read again here.
set ::clock_tree_built 1
read_sdc $::env(REPAIR_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ---- scan order ----
# The chains were stitched by location before the tree existed. They are
# stitched again along the tree, or hops between leaves on distant branches
# cost hold buffers. The order takes the clock arrivals, so it follows the
# constraints.
source [file join [file dirname [info script]] scan_order.tcl]
estimate_parasitics -placement
report_clock_skew
report_clock_skew -hold

# ---- repair ----
repair_timing_helper
detailed_placement
check_placement -verbose

report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
