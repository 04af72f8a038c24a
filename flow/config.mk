# ============================================================================
# config.mk -- layout flow settings for spur_canceller on ASAP7
# ============================================================================
# Read by the flow's make, which the top Makefile calls with WORK_HOME,
# BUILD_DIR, NUM_CORES and the tool variables set.

FLOW_DIR    := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))
BUILD_DIR   ?= $(PROJECT_DIR)/build/flow

# ---- design ----
export DESIGN_NAME         = spur_canceller
export PLATFORM            = asap7
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/synth/synth.v
export SDC_FILE            = $(PROJECT_DIR)/constraints/spur_canceller.flow.sdc
# The flow unsets SDC_FILE before the clock tree step, where it is read again.
export REPAIR_SDC_FILE     = $(SDC_FILE)

# ---- libraries and corners ----
# LVT is the base flavour and gives the flops, taps and fill. SLVT and RVT
# are loaded so that synthesis and repair can use them.
export ASAP7_USE_VT = LVT SLVT RVT
export CORNER       = WC
export CORNERS      = slow fast

MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
             $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
             $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

export ADDITIONAL_LEFS = $(MACRO_LEFS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# The platform bars the scan flops and clock gates and its own value wins
# over a plain assignment. Scan twins and clock gates stay usable here so
# that repair can size them. DFFHQx4 is barred because it has no scan twin.
export override DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* \
                                 DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*

# ---- floorplan ----
# The outline is worked out from the synthesized area before the floorplan
# is initialized, so the floorplan script runs ahead of it. The core size
# (um) was fixed at RTL freeze.
export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/floorplan.tcl
export FIXED_CORE_UM       = 217.080 180.900
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
# Pins are placed once the macros stand, so that none lands beside one.
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pins.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl

export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# Gaps of the bank block (um): the pin channel between facing banks, the
# crossbar's centre gap and the row gap
export BANK_PIN_CHANNEL = 10.8
export BANK_CENTRE_GAP  = 10.8
export BANK_ROW_GAP     = 10.8

# Share of the free height that lies north of the bank block, where the
# ingress, basis generator and sequencer stand
export BANK_NORTH_SHARE = 0.6

# Must equal the width of scan_in and scan_out in the RTL.
export SCAN_CHAINS = 64

# ---- placement ----
export PRE_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/placement.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl

# ---- clock tree ----
# Timing is repaired only after the SDC is read again on the built tree,
# where the port budgets take the mean clock arrival.
export PRE_CTS_TCL            = $(FLOW_DIR)/cts.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# The tree is built of BUFx12f alone. CTS_TOOL_ARGS carries the skew bound,
# which is an option of the router's own tree builder.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -root_buf BUFx12f_ASAP7_75t_L -buf_list BUFx12f_ASAP7_75t_L \
                  $(CTS_TOOL_ARGS)

# ---- repair ----
# Margins in ps. The hold margin covers the gap between the flow's
# estimates and sign-off at the fast corner.
export HOLD_SLACK_MARGIN  = 10
export SETUP_SLACK_MARGIN = 0

# ---- routing ----
# Signals on M2 to M7 (M1 for pin access only), supply mesh on M8 and M9.
export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M7
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route.tcl

# The rows are filled ahead of detailed routing, so that the router keeps
# clear of the M1 inside the decap cells. The flow's own fill step after
# routing then finds no gap left.
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/fill.tcl
# Each flavour needs its own cells, since a gap takes the implant of its
# neighbours.
FILL_MASTERS               := DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5
export override FILL_CELLS  = $(foreach vt,L SL R, \
                                $(foreach cell,$(FILL_MASTERS),$(cell)_ASAP7_75t_$(vt)))

# ---- final ----
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final.tcl

# Neither SRAM view ships a layout, so the merge takes both as empty cells.
export GDS_ALLOW_EMPTY = fake.*
