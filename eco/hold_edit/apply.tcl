# ============================================================================
# apply.tcl -- hold edit change applied to the open database
# ============================================================================
# Sourced by the estimate session, or run alone with MAP_DB, MAP_CHANGE and
# MAP_EDITED set to write the edited netlist for the equivalence proof. The
# database on disk is never written.

proc hold_edit_apply {block path} {
  set file [open $path]
  set nets 0
  set pins 0
  set errors {}
  set number 0
  while {[gets $file line] >= 0} {
    incr number
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] == 0 || [string index [lindex $words 0] 0] eq "#"} {
      continue
    }
    switch -- [lindex $words 0] {
      net {
        set name [lindex $words 1]
        if {[llength $words] != 2 || [$block findNet $name] ne "NULL"} {
          lappend errors "line $number: net $name is malformed or exists"
          continue
        }
        odb::dbNet_create $block $name
        incr nets
      }
      connect {
        lassign $words - inst_name pin_name net_name
        set inst [$block findInst $inst_name]
        set net  [$block findNet $net_name]
        if {[llength $words] != 4 || $inst eq "NULL" || $net eq "NULL"} {
          lappend errors "line $number: unknown instance or net in '$line'"
          continue
        }
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL"} {
          lappend errors "line $number: $inst_name has no pin $pin_name"
          continue
        }
        # Spares are don't-touch, which forbids any connection, so the mark
        # is lifted for the edit and set again after it.
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        if {[$iterm getNet] ne "NULL"} {
          $iterm disconnect
        }
        $iterm connect $net
        $inst setDoNotTouch $held
        incr pins
      }
      default {
        lappend errors "line $number: unknown command [lindex $words 0]"
      }
    }
  }
  close $file

  # Each new net has one driver and a load
  foreach net [$block getNets] {
    if {![string match hold_edit_* [$net getName]]} {
      continue
    }
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        incr drivers
      } else {
        incr loads
      }
    }
    if {$drivers != 1 || $loads == 0} {
      lappend errors "net [$net getName] has $drivers drivers and $loads loads"
    }
  }
  foreach error $errors {
    puts "hold edit apply: $error"
  }
  puts "hold edit apply: $nets nets made, $pins pins connected, [llength $errors] errors"
  return [llength $errors]
}

# ---- alone ----
if {[info exists ::env(MAP_EDITED)]} {
  read_db $::env(MAP_DB)
  set block [ord::get_db_block]
  if {[hold_edit_apply $block $::env(MAP_CHANGE)] > 0} {
    exit 1
  }

  # Cells without a signal pin are left out, as in the layout's netlist.
  set physical {}
  foreach library [[ord::get_db] getLibs] {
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
  write_verilog -remove_cells $physical $::env(MAP_EDITED)
  puts "hold edit apply: PASS"
}
