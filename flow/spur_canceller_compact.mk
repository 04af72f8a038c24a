# ============================================================================
# spur_canceller_compact.mk -- layout settings of the compact revision
# ============================================================================
# The six-lane settings hold unless a stage below sets its own. The figures
# are derived in the floorplan document, section 13.

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# ---- design ----
# The RTL is the twice-patched copy, which the design description names.

# ---- libraries ----
# Repair turned 563 clock gates to SLVT at this density (release 1.0.1: 220),
# and leakage recovery leaves clock gates as they are, so run r14b cut
# leakage by 27% only. With SLVT gates barred, repair took the DC gates,
# whose clock pin is 2.7 times as large, and the clock's power rose by
# 1.4 mW (run r14c). Both are barred, so the enables fall to small LVT gates
# and to logic that recovery can raise.
override DONT_USE_CELLS += ICG*_ASAP7_75t_SL ICG*DC_ASAP7_75t_*

# ---- floorplan ----
# The outline of the revision, fixed before its first synthesis: the largest
# 1.2:1 core in whole rows whose die is within 80% of the six-lane die
export FIXED_CORE_UM = 193.428 161.190

# Release 1.5 placed 63% of the band cells north of the bank block.
export BANK_NORTH_SHARE = 0.633

# The first global route overflowed where the read-data pins at the foot of
# the lower banks met the thinner south band. The lower row is turned over
# so that every read-data pin faces the row gap and the crossbar, and the
# pin channels are widened for the write data and addresses that now run
# down them to the foot of the lower banks.
export BANK_LOWER_ROW_FLIPPED = 1
export BANK_PIN_CHANNEL       = 12.96

# Floorplan check of this outline: about 61% at the start, and the region
# limit at legalized placement fixed from release 1.5's routed layout
export FLOORPLAN_UTILIZATION_BAND = 58 64
export FLOORPLAN_REGION_LIMIT     = 66

# ---- placement ----
# The spare modules are planned from the globally placed cells and fixed
# before detailed placement. The hook then stitches the scan chains, with
# the spare flops in them.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/spares.tcl
export SPARES_PLAN_DIR       = $(BUILD_DIR)/spares

# Target density just above the lane columns' 61%, the densest region that
# release 1.5's cells give at this outline with the six-lane gaps
export PLACE_DENSITY = 0.63

# ---- clock tree ----

# ---- routing ----

# ---- final ----
