# ============================================================================
# common.tcl -- derates and input drive common to every mode
# ============================================================================

# ---- on-chip variation ----
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are characterized at the typical corner only, so their
# delays carry 10% in place of 5% at every corner.
foreach macro {fakeram_256x64 fakeregfile_64x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# ---- input drive ----
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
