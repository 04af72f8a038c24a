# ============================================================================
# extract.tcl -- parasitics of the routed base layout
# ============================================================================
# A swap between flavours keeps every cell's place and every wire, so these
# parasitics hold for each round of the ECO and for its result.

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ECO_BASE)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
