# ============================================================================
# open_outputs.tcl -- output pins on no net
# ============================================================================

# The parasitic annotation report counts an output on no net among the
# unannotated drivers, so the checks take these pins off its count. Spare
# gate outputs and unused adder carry outputs are such pins.

# ---- from the database ----
proc open_outputs_in_block {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] eq "NULL"} {
        incr count
      }
    }
  }
  return $count
}

# ---- from the timer ----
# Takes the text of report_parasitic_annotation -report_unannotated.
proc open_outputs_in_report {annotation} {
  set count 0
  foreach line [split $annotation "\n"] {
    set pin [get_pins -quiet [string trim $line]]
    if {$pin ne "" && [get_nets -quiet -of_objects $pin] in {"" NULL}} {
      incr count
    }
  }
  return $count
}
