# ============================================================================
# post_cts.tcl -- timing repair on the built clock tree
# ============================================================================

# ---- constraints on the tree ----
# The port budgets count from the mean clock arrival at the registers, which
# exists only once the tree is built, so the SDC is read again here.
set ::clock_tree_built 1
read_sdc $::env(REPAIR_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ---- repair ----
repair_timing_helper
detailed_placement
check_placement -verbose

report_worst_slack -max
report_worst_slack -min
report_tns
