# ============================================================================
# route.tcl -- routing of the nets that the lane hold touched
# ============================================================================

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(HOLD_PLACED)
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)

# ---- global route ----
# The stage's own layers and capacities. Nets that kept their wires are
# loaded as they are, and only the others are taken by the detailed router.
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt

# ---- detailed route ----
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
    incr unrouted
  }
}
puts "hold route: $unrouted nets without wires before the detailed route"
detailed_route -output_drc $::env(REPORTS_DIR)/route_drc.rpt -verbose 1
write_db $::env(HOLD_ROUTED)
