# ============================================================================
# views.tcl -- hand-off views of the final layout at one corner
# ============================================================================
# One session a corner, so that no view takes the clock-to-output of another.

set corner $::env(VIEW_CORNER)
set out    $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)

# ---- design ----
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# ---- constraints ----
# The views are written without the input driver, which the parent block
# supplies itself, to avoid counting the driving cell into every arc.
rename set_driving_cell ::set_driving_cell_unused
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(REPAIR_SDC_FILE)
set_propagated_clock [all_clocks]
rename set_driving_cell {}
rename ::set_driving_cell_unused set_driving_cell

# ---- parasitics and timing model ----
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/${design}_$corner.spef
write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib

# ---- corner-free views ----
if {$corner eq "slow"} {
  write_abstract_lef $out/$design.lef
  write_verilog $out/$design.v
  write_sdc -no_timestamp $out/$design.sdc
}
