# ============================================================================
# finish.tcl -- result files of the lane hold layout
# ============================================================================

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(HOLD_ROUTED)
set block [ord::get_db_block]
set db    [ord::get_db]

check_placement

# ---- parasitics ----
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef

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
