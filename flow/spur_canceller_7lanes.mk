# ============================================================================
# spur_canceller_7lanes.mk -- layout flow settings of the seven-lane block
# ============================================================================
# The six-lane settings hold unless a stage below sets its own.

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# ---- design ----
# The lane count of the RTL comes from the design description's define.

# ---- floorplan ----
# Empty until the first synthesis fixes it
export FIXED_CORE_UM   =

# A seventh crossbar output meets the junction of the two gaps
export BANK_CENTRE_GAP = 12.96
export BANK_ROW_GAP    = 12.96

# ---- placement ----

# ---- clock tree ----

# ---- routing ----

# ---- final ----
