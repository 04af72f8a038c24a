# ============================================================================
# flatten.tcl -- flat netlist of a synthesized netlist
# ============================================================================
# Linking gives the cells the same path names as in the layout, so that the
# netlist difference can be read against the routed database.

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_verilog $::env(HOLD_NETLIST)
link_design $::env(DESIGN_NAME)
write_verilog $::env(HOLD_FLAT)
