# ============================================================================
# netlist_edits.tcl -- drivers removed once their net has no load
# ============================================================================

# A net that reaches no port and no input is removed together with its
# driver when the driver's master matches the pattern, and the driver's own
# inputs are followed back in turn. A net whose driver does not match is
# kept, since removing it would leave a cell output open.
proc drop_dead_driver {net masters} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    set driver [$iterm getInst]
  }
  if {$driver eq "" || ![regexp $masters [[$driver getMaster] getName]]} {
    return
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbNet_destroy $net
  odb::dbInst_destroy $driver
  foreach input $inputs {
    drop_dead_driver $input $masters
  }
}
