# ============================================================================
# design.tcl -- ECO database, parasitics and constraints at one corner
# ============================================================================
# Sourced by the ECO's sessions with ECO_CORNER (slow or fast), ECO_MODE
# (func or shift), ECO_DB and ECO_SPEF set. Each session times one corner
# and one mode, as sign-off does.

set corner $::env(ECO_CORNER)
set mode   $::env(ECO_MODE)

# ---- libraries and layout ----
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ECO_DB)
set block [ord::get_db_block]

# ---- parasitics ----
# The swaps keep every wire, so the extraction of the base layout serves
# every round. ASAP7 has one set of extraction rules for all corners.
read_spef $::env(ECO_SPEF)

# ---- constraints ----
set ::clock_tree_built 1
read_sdc constraints/spur_canceller.$mode.sdc
set_propagated_clock [all_clocks]
set_cmd_units -time ps -capacitance fF

if {[info exists ::env(ECO_TIMER_TCL)]} {
  source $::env(ECO_TIMER_TCL)
}
