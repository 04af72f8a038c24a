# ============================================================================
# spur_canceller_7lanes.mk -- layout flow settings of the seven-lane block
# ============================================================================
# The six-lane settings hold unless a stage below sets its own.

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# ---- design ----
# The lane count of the RTL comes from the design description's define.

# ---- floorplan ----
# Fixed from the first seven-lane synthesis: 13,561.8 um2 of cells (flops
# as scan twins) and 7,256.5 um2 of macros over 0.48, at 1.2:1
export FIXED_CORE_UM   = 228.150 190.080

# A seventh crossbar output meets the junction of the two gaps
export BANK_CENTRE_GAP = 12.96
export BANK_ROW_GAP    = 12.96

# ---- placement ----

# ---- clock tree ----

# ---- routing ----

# ---- final ----
