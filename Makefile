# ============================================================================
# Makefile -- synthesis, layout, sign-off and views of spur_canceller
# ============================================================================

DESIGN    := spur_canceller
NUM_CORES := 8

# ---- design choice ----
# The six-lane block is the default. LANES=7 builds the seven-lane
# derivative from the same RTL and scripts, with its own design description,
# flow settings and sign-off configuration, in a build folder of its own.
# REVISION=compact builds release 1.6, the six-lane block at 80% of its
# area, from the twice-patched RTL copy (the hold edit's design description),
# with its own flow settings and sign-off configuration, in build/compact.
LANES    ?= 6
REVISION ?= base
ifeq ($(LANES)$(REVISION),6base)
CONFIG_NAME  := $(DESIGN)
DESIGN_JSON  := design.json
FLOW_CONFIG  := flow/config.mk
FLOW_CONFIG_FILES := flow/config.mk
BUILD        := $(CURDIR)/build
else ifeq ($(LANES)$(REVISION),6compact)
CONFIG_NAME  := $(DESIGN)_compact
DESIGN_JSON  := designs/$(DESIGN)_hold_edit.json
FLOW_CONFIG  := flow/$(CONFIG_NAME).mk
FLOW_CONFIG_FILES := flow/config.mk $(FLOW_CONFIG)
BUILD        := $(CURDIR)/build/compact
else ifeq ($(LANES)$(REVISION),7base)
CONFIG_NAME  := $(DESIGN)_7lanes
DESIGN_JSON  := designs/$(CONFIG_NAME).json
FLOW_CONFIG  := flow/$(CONFIG_NAME).mk
FLOW_CONFIG_FILES := flow/config.mk $(FLOW_CONFIG)
BUILD        := $(CURDIR)/build/7lanes
else
$(error LANES must be 6 or 7, and REVISION base or compact with 6 lanes)
endif

FLOW_OUT  := $(BUILD)/flow
STAMPS    := $(FLOW_OUT)/stamps

FLOW_HOME    ?= /opt/orfs/flow
export FLOW_HOME
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
MACRO_LIBS   := $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeregfile_64x64.lib

SHELL       := /bin/bash
.SHELLFLAGS := -e -o pipefail -c

comma := ,
empty :=
space := $(empty) $(empty)

# A plain make builds every result: the layout and the hand-off views.
.DEFAULT_GOAL := all

include tools/tools.mk

# ---- sources ----
# The RTL order is the one the testbench configuration gives.
RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif

# Defines of the RTL and of the testbench, as NAME=VALUE words
defines_of = python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); d = d["bench"] if sys.argv[2] == "bench" else d; \
               print(" ".join("%s=%s" % item for item in (d.get("defines") or {}).items()))' $(DESIGN_JSON)
RTL_DEFINES   := $(shell $(defines_of) design 2>/dev/null)
BENCH_DEFINES := $(shell $(defines_of) bench 2>/dev/null)

CONSTRAINTS := $(sort $(wildcard constraints/*))
FLOW_SDC    := constraints/$(DESIGN).flow.sdc
SIGNOFF     := signoff/$(CONFIG_NAME).toml
SIGNOFF_ECO := signoff/$(DESIGN)_eco.toml

# ---- stage bookkeeping ----
# A stage is redone only when the hash of its inputs differs from the one in
# its stamp. The stamp of a stage is an input of the next one.
# $(call stage,NAME,INPUT_FILES,COMMANDS)
define stage
	@mkdir -p $(STAMPS)
	@hash=$$(cat $(2) | sha256sum | cut -c1-32); \
	if [ -f $(STAMPS)/$(1) ] && [ "$$(cat $(STAMPS)/$(1))" = "$$hash" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(STAMPS)/$(1); \
	  $(3); \
	  echo "$$hash" > $(STAMPS)/$(1); \
	fi
endef

# ---- layout flow ----
ORFS_RESULTS := $(FLOW_OUT)/orfs/results/asap7/$(DESIGN)/base
ORFS_LOGS    := $(FLOW_OUT)/orfs/logs/asap7/$(DESIGN)/base
FLOW_VARS    := DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) WORK_HOME=$(FLOW_OUT)/orfs \
                BUILD_DIR=$(FLOW_OUT) NUM_CORES=$(NUM_CORES) $(FLOW_TOOL_VARS)

# Earlier stages are passed with -o, so the flow's make takes their saved
# databases as they are and never runs its own synthesis.
KEEP_synth     := 1_2_yosys.v 1_2_yosys.sdc
KEEP_floorplan := $(KEEP_synth) 1_synth.odb 1_synth.sdc
KEEP_place     := $(KEEP_floorplan) 2_floorplan.odb 2_floorplan.sdc
KEEP_cts       := $(KEEP_place) 3_place.odb 3_place.sdc
KEEP_route     := $(KEEP_cts) 4_cts.odb 4_cts.sdc
KEEP_finish    := $(KEEP_route) 5_route.odb 5_route.sdc

# $(call flow,TARGET,KEPT_STAGE)
flow = $(MAKE) -f $(FLOW_HOME)/Makefile $(FLOW_VARS) $(addprefix -o $(ORFS_RESULTS)/,$(KEEP_$(2))) $(1)

# A stage depends on the common settings and its own section of the flow
# configuration, so a routing setting does not redo the placement.
settings = tools/tools.mk <(python3 scripts/stage_settings.py $(1) $(FLOW_CONFIG_FILES) || echo missing)
HOOKS_floorplan := $(addprefix flow/,floorplan.tcl macros.tcl pins.tcl pdn.tcl scan_swap.tcl netlist_edits.tcl)
HOOKS_place     := flow/placement.tcl flow/scan_stitch.tcl flow/netlist_edits.tcl \
                   $(if $(filter compact,$(REVISION)),flow/spares.tcl flow/spare_plan.py eco/spares/plan.py)
HOOKS_cts       := flow/cts.tcl flow/post_cts.tcl flow/scan_order.tcl flow/netlist_edits.tcl
HOOKS_route     := flow/route.tcl flow/fill.tcl
HOOKS_final     := flow/final.tcl

.PHONY: all synth floorplan place cts route final eco signoff early equivalence placed \
        bench sim cases check-cases views check-views timing-model integration-tables clean \
        test landing-checks check-tools

# The compact revision synthesizes the twice-patched copy of the RTL.
synth: $(if $(filter compact,$(REVISION)),hold-edit-sources)
	@test -n "$(strip $(RTL_FILES))" || { echo "synth: no RTL found"; exit 1; }
	$(call stage,synth,$(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl <(echo $(RTL_DEFINES)), \
	  $(call synthesize,$(FLOW_OUT)/synth,$(FLOW_SDC),$(RTL_FILES)) > $(FLOW_OUT)/synth.log 2>&1 || { tail -30 $(FLOW_OUT)/synth.log; exit 1; }; \
	  cat $(FLOW_OUT)/synth/reports/units.txt)

floorplan: synth
	$(call stage,floorplan,$(STAMPS)/synth $(call settings,floorplan) $(HOOKS_floorplan), \
	  rm -rf $(ORFS_RESULTS)/[1-6]_* $(ORFS_LOGS)/[1-6]_*; \
	  mkdir -p $(ORFS_RESULTS); \
	  cp $(FLOW_OUT)/synth/synth.v $(ORFS_RESULTS)/1_2_yosys.v; \
	  cp $(FLOW_SDC) $(ORFS_RESULTS)/1_2_yosys.sdc; \
	  $(call flow,floorplan,synth))

place: floorplan
	$(call stage,place,$(STAMPS)/floorplan $(call settings,place) $(HOOKS_place), \
	  rm -rf $(ORFS_RESULTS)/[3-6]_* $(ORFS_LOGS)/[3-6]_*; \
	  $(call flow,place,place))

cts: place
	$(call stage,cts,$(STAMPS)/place $(call settings,cts) $(HOOKS_cts) $(CONSTRAINTS), \
	  rm -rf $(ORFS_RESULTS)/[4-6]_* $(ORFS_LOGS)/[4-6]_*; \
	  $(call flow,cts,cts))

route: cts
	$(call stage,route,$(STAMPS)/cts $(call settings,route) $(HOOKS_route), \
	  rm -rf $(ORFS_RESULTS)/[5-6]_* $(ORFS_LOGS)/[5-6]_*; \
	  $(call flow,route,route))

final: route
	$(call stage,final,$(STAMPS)/route $(call settings,final) $(HOOKS_final), \
	  rm -rf $(ORFS_RESULTS)/6_* $(ORFS_LOGS)/6_*; \
	  $(call flow,finish,finish))

# ---- ECO ----
# Leakage recovery on the routed base layout, which stays as the flow
# writes it. Each round moves cells one flavour up where setup allows and is
# then timed in both modes at SS and FF. The stage reruns when the base
# database or a file of the ECO changes.
ECO_DIR     := $(BUILD)/eco
ECO_SCRIPTS := $(sort $(wildcard eco/*.tcl))
ECO_BASE    := $(ORFS_RESULTS)/6_final.odb
ECO_SPEF    := $(ECO_DIR)/6_final.spef
ECO_MARGIN  := 10
ECO_VARS    := RESULTS_DIR=$(ECO_DIR) LOG_DIR=$(ECO_DIR)/logs REPORTS_DIR=$(ECO_DIR)/reports \
               OBJECTS_DIR=$(ECO_DIR)/objects ECO_SPEF=$(ECO_SPEF) ECO_SETUP_MARGIN=$(ECO_MARGIN) \
               $(ECO_TOOL_VARS)

# $(call eco_session,SCRIPT,LOG,VARIABLES)
eco_session = $(call flow,run,finish) $(ECO_VARS) RUN_SCRIPT=$(CURDIR)/eco/$(1) RUN_LOG_NAME_STEM=$(2) \
                $(3) > /dev/null 2>&1 || { tail -20 $(ECO_DIR)/logs/$(2).log; exit 1; }

# $(call eco_checks,DATABASE,LOG_PREFIX): both modes at SS and FF, side by side
define eco_checks
	status=0; pids=""; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    ( $(call eco_session,check.tcl,$(2)_$${mode}_$$corner,NUM_CORES=3 ECO_DB=$(1) ECO_MODE=$$mode ECO_CORNER=$$corner) ) & \
	    pids="$$pids $$!"; \
	  done; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h '^ECO timing .*:' $(ECO_DIR)/logs/$(2)_*.log; \
	[ $$status -eq 0 ]
endef

# $(call eco_round,NUMBER,FROM,TO,DATABASE)
define eco_round
	$(call eco_session,vt_round.tcl,round_$(1),ECO_DB=$(4) ECO_OUT=$(ECO_DIR)/round_$(1).odb ECO_FROM=$(2) ECO_TO=$(3)); \
	grep -h '^ECO ' $(ECO_DIR)/logs/round_$(1).log; \
	$(call eco_checks,$(ECO_DIR)/round_$(1).odb,round_$(1))
endef

# The compact revision's spares keep their place and flavour through the
# rounds, being don't-touch. After them, the fast pair of each module takes
# SLVT or LVT by the SLVT share that recovery left in its region, and the
# planned spare map is rewritten with those masters. The built clock tree's
# leaves are then surveyed for the map's check of each spare flop's clock.
SPARE_PLAN       := $(FLOW_OUT)/spares
ECO_SPARE_PLAN   := $(ECO_DIR)/spare_plan
ECO_SPARE_INPUTS := $(if $(filter compact,$(REVISION)),eco/compact/spare_vt.tcl eco/spares/survey.tcl $(SPARE_PLAN)/spare_map.txt)
ECO_LAST         := $(ECO_DIR)/$(if $(filter compact,$(REVISION)),spare_vt,round_2).odb
eco_spares = \
	  mkdir -p $(ECO_SPARE_PLAN); \
	  $(call eco_session,compact/spare_vt.tcl,spare_vt,ECO_DB=$(ECO_DIR)/round_2.odb ECO_OUT=$(ECO_DIR)/spare_vt.odb \
	    SPARES_MAP=$(SPARE_PLAN)/spare_map.txt SPARES_MAP_OUT=$(ECO_SPARE_PLAN)/spare_map.txt); \
	  grep -h '^spares' $(ECO_DIR)/logs/spare_vt.log;
eco_spare_clock = \
	  ; $(call eco_session,spares/survey.tcl,spare_survey,ECO_DB=$(ECO_DIR)/6_final.odb ECO_MODE=func ECO_CORNER=slow \
	    SPARES_SURVEY=$(ECO_DIR)/spare_survey); \
	  cat $(SPARE_PLAN)/clock.txt $(ECO_DIR)/spare_survey/clock.txt > $(ECO_SPARE_PLAN)/clock.txt

eco: final
	$(call stage,eco,$(ECO_BASE) $(ECO_SCRIPTS) $(ECO_SPARE_INPUTS) $(CONSTRAINTS) tools/tools.mk tools/views_timer.tcl, \
	  rm -rf $(ECO_DIR); mkdir -p $(ECO_DIR)/logs; \
	  $(call eco_session,extract.tcl,extract,ECO_BASE=$(ECO_BASE)); \
	  $(call eco_round,1,SL,L,$(ECO_BASE)); \
	  $(call eco_round,2,L,R,$(ECO_DIR)/round_1.odb); \
	  $(if $(filter compact,$(REVISION)),$(eco_spares)) \
	  $(call eco_session,finish.tcl,finish,ECO_DB=$(ECO_LAST)); \
	  grep -h '^ECO ' $(ECO_DIR)/logs/finish.log; \
	  $(call flow,do-gds,finish) $(ECO_VARS) > $(ECO_DIR)/logs/gds.out 2>&1 || { tail -20 $(ECO_DIR)/logs/gds.out; exit 1; } \
	  $(if $(filter compact,$(REVISION)),$(eco_spare_clock)))

# ---- lane hold ----
# Release 1.3 adds the lane hold mask as a functional ECO on the leakage
# ECO's layout. Its RTL and testbench are patched copies in build/hold/src,
# so that rtl/ and the testbench stay as the released block has them.
HOLD_DIR := $(CURDIR)/build/hold
HOLD_SRC := $(HOLD_DIR)/src

# The copies are made aside and only files whose content differs are
# replaced, so that a run reading them is never left without them. Each
# make has a scratch folder of its own, because the test lines make the
# copies side by side, and the copy into place is taken one at a time.
.PHONY: hold-sources
hold-sources:
	@mkdir -p $(HOLD_DIR)
	@scratch=$$(mktemp -d $(HOLD_DIR)/src.new.XXXXXX); \
	cp -r rtl tb $$scratch/; \
	for patch_file in eco/hold/rtl.patch $(wildcard eco/hold/bench.patch); do \
	  patch -s -p1 -d $$scratch --no-backup-if-mismatch < $$patch_file || { rm -rf $$scratch; exit 1; }; \
	done; \
	mkdir -p $(HOLD_SRC); \
	flock $(HOLD_DIR)/sources.lock rsync -rc --delete $$scratch/ $(HOLD_SRC)/; \
	status=$$?; rm -rf $$scratch; exit $$status

# ---- lane hold unit test ----
# One lane's updates under the hold mask, on the patched core. A run that
# ends without PASS, or that cannot start, fails.
HOLD_UNIT := $(CURDIR)/build/hold_unit

.PHONY: hold-unit
hold-unit: hold-sources
	@mkdir -p $(HOLD_UNIT)
	@printf '%s\n' --timescale 1ns/1ps $(HOLD_SRC)/rtl/*.sv $(HOLD_SRC)/tb/models/*.v \
	  $(CURDIR)/tests/unit/lane_hold_tb.sv > $(HOLD_UNIT)/files.f
	@status=0; \
	timeout 300 $(call simulate,$(HOLD_UNIT)/files.f,lane_hold_tb,1) > $(HOLD_UNIT)/run.log 2>&1 || status=$$?; \
	grep -E '^(ERROR|lane hold)' $(HOLD_UNIT)/run.log || true; \
	if [ $$status -eq 0 ] && grep -qx PASS $(HOLD_UNIT)/run.log; then \
	  echo PASS; \
	else \
	  grep -q '^lane hold' $(HOLD_UNIT)/run.log || tail -5 $(HOLD_UNIT)/run.log; \
	  echo "FAIL (simulator exit $$status, log in $(HOLD_UNIT)/run.log)"; \
	  exit 1; \
	fi

# ---- lane hold latencies ----
# Both fixed latencies on the patched core, as own-latency gives them for the
# released block. The adaptation loop bench drives the core's ports itself,
# so its copy gets the two new hold inputs tied low.
HOLD_LATENCY := $(HOLD_DIR)/latency

.PHONY: hold-latency
hold-latency: hold-sources
	@mkdir -p $(HOLD_LATENCY) $(HOLD_SRC)/tests
	@cp -r tests/unit $(HOLD_SRC)/tests/
	@patch -s -p1 -d $(HOLD_SRC) --no-backup-if-mismatch < eco/hold/unit.patch
	@for bench in $(LATENCY_BENCHES); do \
	  printf '%s\n' --timescale 1ns/1ps $(HOLD_SRC)/rtl/*.sv $(HOLD_SRC)/tb/models/*.v \
	    $(HOLD_SRC)/tests/unit/$${bench}_tb.sv > $(HOLD_LATENCY)/$$bench.f; \
	  status=0; \
	  timeout 900 $(call simulate,$(HOLD_LATENCY)/$$bench.f,$${bench}_tb,1) \
	    > $(HOLD_LATENCY)/$$bench.log 2>&1 || status=$$?; \
	  echo "SIMULATOR EXIT $$status" >> $(HOLD_LATENCY)/$$bench.log; \
	done
	python3 scripts/fixed_latencies.py $(foreach bench,$(LATENCY_BENCHES),$(HOLD_LATENCY)/$(bench).log)

# ---- lane hold layout ----
# The patched RTL is synthesized as the released block was. The netlist
# change is derived from that netlist against the leakage ECO's routed
# layout, whose slack decides where new logic may tap, and proven equal to
# the patched synthesis before it is applied to that layout: new cells
# placed in free sites, fill taken out only under them, and the touched
# nets routed. Both modes are timed at SS and FF.
HOLD_RTL_FILES := $(subst rtl/,build/hold/src/rtl/,$(RTL_FILES))
HOLD_SYNTH     := $(HOLD_DIR)/synth
HOLD_DERIVE    := $(HOLD_DIR)/derive
HOLD_SCRIPTS   := $(sort $(wildcard eco/hold/*.tcl eco/hold/*.py))

# The sign-off goal is +10 ps of setup in func at SS. The flow's timer read
# a lane hold layout 8.4 ps under sign-off (+6.8 against +15.2 ps), so the
# stage stops under +5 ps in its own timer.
HOLD_MARGIN    := 5
HOLD_VARS      := RESULTS_DIR=$(HOLD_DIR) LOG_DIR=$(HOLD_DIR)/logs REPORTS_DIR=$(HOLD_DIR)/reports \
                  OBJECTS_DIR=$(HOLD_DIR)/objects $(ECO_TOOL_VARS)

# $(call hold_session,SCRIPT,LOG,VARIABLES)
hold_session = $(call flow,run,finish) $(HOLD_VARS) RUN_SCRIPT=$(CURDIR)/$(1) RUN_LOG_NAME_STEM=$(2) \
                 $(3) > /dev/null 2>&1 || { tail -20 $(HOLD_DIR)/logs/$(2).log; exit 1; }

.PHONY: hold-synth hold
hold-synth: hold-sources
	$(call stage,hold-synth,eco/hold/rtl.patch $(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl <(echo $(RTL_DEFINES)), \
	  mkdir -p $(HOLD_DIR); \
	  $(call synthesize,$(HOLD_SYNTH),$(FLOW_SDC),$(HOLD_RTL_FILES)) > $(HOLD_DIR)/synth.log 2>&1 || { tail -30 $(HOLD_DIR)/synth.log; exit 1; }; \
	  cat $(HOLD_SYNTH)/reports/units.txt)

hold: eco hold-synth
	$(call stage,hold,$(STAMPS)/eco $(STAMPS)/hold-synth $(HOLD_SCRIPTS) eco/check.tcl eco/design.tcl \
	    $(CONSTRAINTS) tools/tools.mk tools/views_timer.tcl, \
	  rm -rf $(HOLD_DIR)/6_* $(HOLD_DIR)/logs $(HOLD_DIR)/reports $(HOLD_DIR)/objects $(HOLD_DERIVE); \
	  mkdir -p $(HOLD_DIR)/logs $(HOLD_DERIVE); \
	  $(call hold_session,eco/hold/flatten.tcl,flatten,HOLD_NETLIST=$(HOLD_SYNTH)/synth.v HOLD_FLAT=$(HOLD_DERIVE)/patched.v); \
	  $(call hold_session,eco/hold/slack.tcl,slack,ECO_DB=$(ECO_DIR)/6_final.odb ECO_SPEF=$(ECO_DIR)/6_final.spef \
	    ECO_MODE=func ECO_CORNER=slow HOLD_SLACK=$(HOLD_DERIVE)/slack.txt HOLD_PIN_SLACK=$(HOLD_DERIVE)/pin_slack.txt); \
	  python3 eco/hold/derive.py --layout $(ECO_DIR)/6_final.v --patched $(HOLD_DERIVE)/patched.v \
	    $(addprefix --lib ,$(EQUIV_LIBS)) --ignore-port scan_out --slack $(HOLD_DERIVE)/slack.txt \
	    --pin-slack $(HOLD_DERIVE)/pin_slack.txt --out $(HOLD_DERIVE)/change.tcl --report $(HOLD_DERIVE)/report.txt \
	    --netlist-out $(HOLD_DERIVE)/changed.v > $(HOLD_DERIVE)/derive.log 2>&1 || { tail -30 $(HOLD_DERIVE)/derive.log; exit 1; }; \
	  sed -n '/^cells:/$(comma)$$p' $(HOLD_DERIVE)/report.txt; \
	  $(call prove_change,$(HOLD_SYNTH)/synth.v,$(HOLD_DERIVE)/changed.v,$(HOLD_DERIVE)/proof) \
	    || { echo "hold: the derived change is not proven equal to the patched synthesis"; exit 1; }; \
	  $(call hold_session,eco/hold/edit.tcl,edit,HOLD_START=$(ECO_DIR)/6_final.odb HOLD_CHANGE=$(HOLD_DERIVE)/change.tcl \
	    HOLD_SLACK=$(HOLD_DERIVE)/slack.txt HOLD_PLACED=$(HOLD_DIR)/hold_placed.odb); \
	  grep -h '^hold \(edit\|place\|fill\)' $(HOLD_DIR)/logs/edit.log; \
	  $(call hold_session,eco/hold/route.tcl,route,HOLD_PLACED=$(HOLD_DIR)/hold_placed.odb \
	    HOLD_SDC=$(ORFS_RESULTS)/6_final.sdc HOLD_ROUTED=$(HOLD_DIR)/hold_routed.odb); \
	  $(call hold_session,eco/hold/finish.tcl,finish,HOLD_ROUTED=$(HOLD_DIR)/hold_routed.odb); \
	  $(call flow,do-gds,finish) $(HOLD_VARS) > $(HOLD_DIR)/logs/gds.out 2>&1 || { tail -20 $(HOLD_DIR)/logs/gds.out; exit 1; }; \
	  status=0; pids=""; \
	  for mode in func shift; do \
	    for corner in slow fast; do \
	      ( $(call hold_session,eco/check.tcl,check_$${mode}_$$corner,NUM_CORES=3 ECO_DB=$(HOLD_DIR)/6_final.odb \
	          ECO_SPEF=$(HOLD_DIR)/6_final.spef ECO_MODE=$$mode ECO_CORNER=$$corner ECO_SETUP_MARGIN=$(HOLD_MARGIN)) ) & \
	      pids="$$pids $$!"; \
	    done; \
	  done; \
	  for pid in $$pids; do wait $$pid || status=1; done; \
	  grep -h '^ECO timing .*:' $(HOLD_DIR)/logs/check_*.log; \
	  [ $$status -eq 0 ])

# ---- spare cells ----
# Release 1.4 adds an array of spare cells to the lane hold's routed layout.
# The survey reads the start layout's rows, cells, clock leaves and chains,
# the plan fixes every module's place, leaves and chain links from it, and
# the edit creates the cells in free sites, ties their inputs, hangs the
# spare flops on their leaves and in the chains and puts fill back around
# them. Only the touched nets are routed, as for the lane hold.
SPARES_DIR     := $(CURDIR)/build/spares
SPARES_PLAN    := $(SPARES_DIR)/plan
SPARES_SCRIPTS := $(sort $(wildcard eco/spares/*.tcl eco/spares/*.py))
SPARES_VARS    := RESULTS_DIR=$(SPARES_DIR) LOG_DIR=$(SPARES_DIR)/logs REPORTS_DIR=$(SPARES_DIR)/reports \
                  OBJECTS_DIR=$(SPARES_DIR)/objects $(ECO_TOOL_VARS)
SPARES_START   := ECO_DB=$(HOLD_DIR)/6_final.odb ECO_SPEF=$(HOLD_DIR)/6_final.spef ECO_MODE=func

# $(call spares_session,SCRIPT,LOG,VARIABLES)
spares_session = $(call flow,run,finish) $(SPARES_VARS) RUN_SCRIPT=$(CURDIR)/$(1) RUN_LOG_NAME_STEM=$(2) \
                   $(3) > /dev/null 2>&1 || { tail -20 $(SPARES_DIR)/logs/$(2).log; exit 1; }

# The lane hold's registers, whose leaves take no spare flop
SPARES_HOLD_REGISTERS := u_canceller_core/filter_hold* u_canceller_core/operand_hold* u_ref_ingress/hold* \
                         u_ref_ingress/entry_hold* u_ref_ingress/sample_hold*

# The goal is +10 ps of setup in func at SS. The stage stops under +5 ps in
# the flow's timer, which read the lane hold layout 8.4 ps under sign-off.
SPARES_MARGIN := 5

.PHONY: spares
spares: hold
	$(call stage,spares,$(STAMPS)/hold $(SPARES_SCRIPTS) eco/hold/route.tcl eco/hold/finish.tcl eco/hold/fill_flavour.tcl \
	    eco/check.tcl eco/design.tcl $(CONSTRAINTS) tools/tools.mk tools/views_timer.tcl <(echo $(SPARES_HOLD_REGISTERS)), \
	  rm -rf $(SPARES_DIR); mkdir -p $(SPARES_DIR)/logs $(SPARES_PLAN); \
	  ( $(call spares_session,eco/spares/survey.tcl,survey,$(SPARES_START) ECO_CORNER=slow SPARES_SURVEY=$(SPARES_PLAN)) ) & survey=$$!; \
	  ( $(call spares_session,eco/spares/slew.tcl,slew,$(SPARES_START) ECO_CORNER=typical \
	      TYPICAL_LIB_FILES="$(MODEL_LIBS) $(MACRO_LIBS)" SPARES_SLEW=$(SPARES_PLAN)/slew.txt) ) & slew=$$!; \
	  wait $$survey; wait $$slew; \
	  python3 eco/spares/plan.py --survey $(SPARES_PLAN) $(addprefix --hold-register ,$(SPARES_HOLD_REGISTERS)) \
	    --out $(SPARES_PLAN)/plan.tcl --report $(SPARES_PLAN)/report.txt --map $(SPARES_PLAN)/spare_map.txt; \
	  grep -v '^\(region\|master\|module\)' $(SPARES_PLAN)/report.txt; \
	  $(call spares_session,eco/spares/edit.tcl,edit,SPARES_START=$(HOLD_DIR)/6_final.odb \
	    SPARES_CHANGE=$(SPARES_PLAN)/plan.tcl SPARES_PLACED=$(SPARES_DIR)/spares_placed.odb); \
	  grep -h '^spares \(edit\|fill\|place: [0-9]\)' $(SPARES_DIR)/logs/edit.log; \
	  $(call spares_session,eco/hold/route.tcl,route,HOLD_PLACED=$(SPARES_DIR)/spares_placed.odb \
	    HOLD_SDC=$(ORFS_RESULTS)/6_final.sdc HOLD_ROUTED=$(SPARES_DIR)/spares_routed.odb); \
	  $(call spares_session,eco/hold/finish.tcl,finish,HOLD_ROUTED=$(SPARES_DIR)/spares_routed.odb); \
	  $(call flow,do-gds,finish) $(SPARES_VARS) > $(SPARES_DIR)/logs/gds.out 2>&1 || { tail -20 $(SPARES_DIR)/logs/gds.out; exit 1; }; \
	  status=0; pids=""; \
	  for mode in func shift; do \
	    for corner in slow fast; do \
	      ( $(call spares_session,eco/check.tcl,check_$${mode}_$$corner,NUM_CORES=3 ECO_DB=$(SPARES_DIR)/6_final.odb \
	          ECO_SPEF=$(SPARES_DIR)/6_final.spef ECO_MODE=$$mode ECO_CORNER=$$corner ECO_SETUP_MARGIN=$(SPARES_MARGIN)) ) & \
	      pids="$$pids $$!"; \
	    done; \
	  done; \
	  for pid in $$pids; do wait $$pid || status=1; done; \
	  grep -h '^ECO timing .*:' $(SPARES_DIR)/logs/check_*.log; \
	  [ $$status -eq 0 ])

# ---- spare trial ----
# The SET_HOLD decoder and hold register of the lane hold mapped onto the
# spares of the spare layout, as a metal fix would take them, with the
# distances and an estimate of the setup slack through them.
SPARES_TRIAL := $(SPARES_DIR)/trial

# REVISION=compact takes the compact revision's trial, in the next section.
.PHONY: spares-trial
ifeq ($(REVISION),compact)
spares-trial: spares-trial-compact
else
spares-trial: spares
	@mkdir -p $(SPARES_TRIAL)
	$(call spares_session,eco/hold/slack.tcl,trial_slack,ECO_DB=$(SPARES_DIR)/6_final.odb ECO_SPEF=$(SPARES_DIR)/6_final.spef \
	  ECO_MODE=func ECO_CORNER=slow HOLD_SLACK=$(SPARES_TRIAL)/slack.txt HOLD_PIN_SLACK=$(SPARES_TRIAL)/pin_slack.txt)
	python3 scripts/spare_trial.py --slack $(SPARES_TRIAL)/slack.txt --pin-slack $(SPARES_TRIAL)/pin_slack.txt \
	  --change $(HOLD_DERIVE)/change.tcl --spare-map $(SPARES_PLAN)/spare_map.txt --clock $(SPARES_PLAN)/clock.txt \
	  --layout $(SPARES_DIR)/6_final.def --out $(SPARES_TRIAL)/trial.txt
endif

# ---- compact spare trial ----
# The same fix on the spares of the compact revision. Its taps are nets of
# release 1.1's netlist, so each is first restated as the compact net of the
# same function over the registers and ports behind it, and the compact's
# own next-state logic of the hold register, which the fix replaces, leaves
# the register's loads. The compact's spare map was planned before the clock
# tree, so each spare flop takes the leaf that it hangs on in the layout.
# COMPACT_TRIAL_BOUND (um) holds every connection of a fix cell to a bound.
ifeq ($(REVISION),compact)
COMPACT_TRIAL       := $(BUILD)/spares_trial
COMPACT_TRIAL_BOUND ?=
BASE_ECO_NETLIST    := $(CURDIR)/build/eco/6_final.v

.PHONY: spares-trial-compact
spares-trial-compact: eco
	@for input in $(HOLD_DERIVE)/change.tcl $(BASE_ECO_NETLIST); do \
	  test -f $$input || { echo "spares-trial: $$input is missing; the six-lane hold stage makes it"; exit 1; }; \
	done
	@mkdir -p $(COMPACT_TRIAL)/logs
	$(call flow,run,finish) $(ECO_TOOL_VARS) RESULTS_DIR=$(COMPACT_TRIAL) LOG_DIR=$(COMPACT_TRIAL)/logs \
	  REPORTS_DIR=$(COMPACT_TRIAL)/reports OBJECTS_DIR=$(COMPACT_TRIAL)/objects RUN_SCRIPT=$(CURDIR)/eco/hold/slack.tcl \
	  RUN_LOG_NAME_STEM=slack ECO_DB=$(ECO_DIR)/6_final.odb ECO_SPEF=$(ECO_DIR)/6_final.spef ECO_MODE=func ECO_CORNER=slow \
	  HOLD_SLACK=$(COMPACT_TRIAL)/slack.txt HOLD_PIN_SLACK=$(COMPACT_TRIAL)/pin_slack.txt \
	  > /dev/null 2>&1 || { tail -20 $(COMPACT_TRIAL)/logs/slack.log; exit 1; }
	python3 scripts/translate_change.py --change $(HOLD_DERIVE)/change.tcl --source $(BASE_ECO_NETLIST) \
	  --target $(ECO_DIR)/6_final.v --layout $(ECO_DIR)/6_final.def $(addprefix --lib ,$(EQUIV_LIBS)) \
	  --slack $(COMPACT_TRIAL)/slack.txt --clock $(ECO_SPARE_PLAN)/clock.txt --out $(COMPACT_TRIAL)/change.tcl \
	  --report $(COMPACT_TRIAL)/translation.txt > $(COMPACT_TRIAL)/logs/translation.log 2>&1 \
	  || { tail -20 $(COMPACT_TRIAL)/logs/translation.log; exit 1; }
	sed -n '/^summary/,$$p' $(COMPACT_TRIAL)/translation.txt
	python3 scripts/spare_trial.py --slack $(COMPACT_TRIAL)/slack.txt --pin-slack $(COMPACT_TRIAL)/pin_slack.txt \
	  --change $(COMPACT_TRIAL)/change.tcl --spare-map $(ECO_SPARE_PLAN)/spare_map.txt --clock $(ECO_SPARE_PLAN)/clock.txt \
	  --built-leaves --layout $(ECO_DIR)/6_final.def $(if $(COMPACT_TRIAL_BOUND),--bound $(COMPACT_TRIAL_BOUND)) \
	  --out $(COMPACT_TRIAL)/trial.txt
endif

# ---- hold edit ----
# Release 1.5 adds the packet HOLD_EDIT as a metal-only fix on the spare
# layout. Its RTL and testbench are copies with the lane hold's patches and
# then the hold edit's applied, in build/hold_edit/src.
HOLD_EDIT_DIR     := $(CURDIR)/build/hold_edit
HOLD_EDIT_SRC     := $(HOLD_EDIT_DIR)/src
HOLD_EDIT_PATCHES := eco/hold/rtl.patch eco/hold/bench.patch eco/hold_edit/rtl.patch \
                     $(wildcard eco/hold_edit/bench.patch)

.PHONY: hold-edit-sources
hold-edit-sources:
	@mkdir -p $(HOLD_EDIT_DIR)
	@scratch=$$(mktemp -d $(HOLD_EDIT_DIR)/src.new.XXXXXX); \
	cp -r rtl tb $$scratch/; \
	for patch_file in $(HOLD_EDIT_PATCHES); do \
	  patch -s -p1 -d $$scratch --no-backup-if-mismatch < $$patch_file || { rm -rf $$scratch; exit 1; }; \
	done; \
	mkdir -p $(HOLD_EDIT_SRC); \
	flock $(HOLD_EDIT_DIR)/sources.lock rsync -rc --delete $$scratch/ $(HOLD_EDIT_SRC)/; \
	status=$$?; rm -rf $$scratch; exit $$status

# The twice-patched RTL is synthesized as the released block was. That
# netlist is the reference of the fix's equivalence proof and sign-off.
HOLD_EDIT_RTL_FILES := $(subst rtl/,build/hold_edit/src/rtl/,$(RTL_FILES))
HOLD_EDIT_SYNTH     := $(HOLD_EDIT_DIR)/synth

.PHONY: hold-edit-synth
hold-edit-synth: hold-edit-sources
	$(call stage,hold-edit-synth,eco/hold/rtl.patch eco/hold_edit/rtl.patch $(RTL_FILES) $(CONSTRAINTS) \
	    tools/synth.tcl <(echo $(RTL_DEFINES)), \
	  mkdir -p $(HOLD_EDIT_DIR); \
	  $(call synthesize,$(HOLD_EDIT_SYNTH),$(FLOW_SDC),$(HOLD_EDIT_RTL_FILES)) > $(HOLD_EDIT_DIR)/synth.log 2>&1 \
	    || { tail -30 $(HOLD_EDIT_DIR)/synth.log; exit 1; }; \
	  cat $(HOLD_EDIT_SYNTH)/reports/units.txt)

# ---- hold edit mapping ----
# Spare gate inputs that the router cannot reach once they leave their tie
# net, probed one input of each gate at a time, for the mapping to avoid.
# The probe reads only the spare layout and the layout scripts, so it runs
# ahead of the mapping and again only when those change. A probe's routing
# session stops at its first closed pin and names them all, and a session
# that stops for any other reason fails the stage.
HOLD_EDIT_ACCESS         := $(HOLD_EDIT_DIR)/access
HOLD_EDIT_ACCESS_MODULES := $(shell awk 'NR > 2 && ($$7 == "ingress" || $$7 == "basis" || $$7 == "sequencer") \
                              {print $$8}' views/spares/$(DESIGN)_spares_map.txt 2>/dev/null | sort -u)
HOLD_EDIT_ACCESS_SCRIPTS := $(addprefix eco/hold_edit/,access.py layout.py plan.py route.tcl)
HOLD_EDIT_CLOSED_PINS    := $(HOLD_EDIT_ACCESS)/closed_pins.txt

.PHONY: hold-edit-access
hold-edit-access:
	$(call stage,hold-edit-access,$(STAMPS)/spares views/spares/$(DESIGN)_spares_map.txt $(HOLD_EDIT_ACCESS_SCRIPTS) \
	    tools/tools.mk, \
	  rm -rf $(HOLD_EDIT_ACCESS); mkdir -p $(HOLD_EDIT_ACCESS); \
	  python3 eco/hold_edit/access.py --def $(SPARES_DIR)/6_final.def $(addprefix --module ,$(HOLD_EDIT_ACCESS_MODULES)) \
	    --out $(HOLD_EDIT_ACCESS) || exit 1; \
	  for probe in $(HOLD_EDIT_ACCESS)/probe_*.txt; do \
	    work=$${probe%.txt}; \
	    mkdir -p $$work/logs; \
	    python3 eco/hold_edit/plan.py --def $(SPARES_DIR)/6_final.def --change $$probe --scratch $$work/scratch.def \
	      --plan $$work/plan.txt --report $$work/report.txt > $$work/plan.log 2>&1 || { tail -5 $$work/plan.log; exit 1; }; \
	    status=0; \
	    $(call flow,run,finish) RESULTS_DIR=$$work LOG_DIR=$$work/logs REPORTS_DIR=$$work OBJECTS_DIR=$$work \
	      NUM_CORES=4 RUN_SCRIPT=$(CURDIR)/eco/hold_edit/route.tcl RUN_LOG_NAME_STEM=route \
	      HOLD_EDIT_SCRATCH=$$work/scratch.def HOLD_EDIT_PLAN=$$work/plan.txt HOLD_EDIT_ROUTED=$$work/routed.def \
	      > /dev/null 2>&1 || status=1; \
	    $(call closed_pins,$$work/logs/route.log) > $$work/closed.txt; \
	    if [ $$status -ne 0 ] && [ ! -s $$work/closed.txt ]; then tail -5 $$work/logs/route.log; exit 1; fi; \
	    rm -f $$work/scratch.def $$work/routed.def; \
	  done; \
	  cat $(HOLD_EDIT_ACCESS)/probe_*/closed.txt | sort -u > $(HOLD_EDIT_CLOSED_PINS); \
	  cat $(HOLD_EDIT_CLOSED_PINS); \
	  echo "hold-edit-access: $$(wc -l < $(HOLD_EDIT_CLOSED_PINS)) spare inputs closed in")

# The changed cone of the twice-patched RTL mapped onto the spare gates of
# release 1.4 before any layout. The survey reads the spare layout with
# its timing, the mapping writes the change file, the report and estimated
# parasitics, leaving the probe's closed inputs on their ties, and each
# mapping is routed on trial. The change applied to the database gives the
# netlist that is proven equal to the patched synthesis, and the edited
# netlist is timed at SS in mode func. The stage fails when a gate has no
# spare within the bound, when the proof fails or when the estimate misses
# its margin.
HOLD_EDIT_MAP         := $(HOLD_EDIT_DIR)/map
HOLD_EDIT_MAP_SCRIPTS := $(addprefix eco/hold_edit/,map.py survey.tcl apply.tcl estimate.tcl layout.py plan.py route.tcl)
HOLD_EDIT_TRIAL       := $(HOLD_EDIT_MAP)/trial
HOLD_EDIT_MAP_VARS    := RESULTS_DIR=$(HOLD_EDIT_MAP) LOG_DIR=$(HOLD_EDIT_MAP)/logs REPORTS_DIR=$(HOLD_EDIT_MAP)/reports \
                         OBJECTS_DIR=$(HOLD_EDIT_MAP)/objects $(ECO_TOOL_VARS)
HOLD_EDIT_MAP_START   := MAP_DB=$(SPARES_DIR)/6_final.odb MAP_SPEF=$(SPARES_DIR)/6_final.spef

# Timing is surveyed for drivers inside this window (um), which holds the
# ingress, the hold registers and every module that the mapping may use.
HOLD_EDIT_MAP_WINDOW := 60 125 165 185

# The estimate keeps +5 ps through the fix in the flow's timer, which read
# the spare layout 8 ps under sign-off, against the goal of +10 ps.
HOLD_EDIT_MAP_MARGIN := 5

# $(call map_session,SCRIPT,LOG,VARIABLES)
map_session = $(call flow,run,finish) $(HOLD_EDIT_MAP_VARS) NUM_CORES=4 RUN_SCRIPT=$(CURDIR)/$(1) \
                RUN_LOG_NAME_STEM=$(2) $(3) > /dev/null 2>&1 || { tail -20 $(HOLD_EDIT_MAP)/logs/$(2).log; exit 1; }

# $(call map_cone,OUT_DIR,OPTIONS)
map_cone = python3 eco/hold_edit/map.py map --survey $(HOLD_EDIT_MAP)/survey.txt --def $(SPARES_DIR)/6_final.def \
             --spef $(SPARES_DIR)/6_final.spef --spare-map views/spares/$(DESIGN)_spares_map.txt \
             --set-rc $(PLATFORM_DIR)/setRC.tcl $(addprefix --lib ,$(EQUIV_LIBS)) \
             --closed-pins $(HOLD_EDIT_CLOSED_PINS) --closed-pins $(HOLD_EDIT_MAP)/closed_ties.txt \
             --closed-taps $(HOLD_EDIT_MAP)/closed_taps.txt --out $(1) $(2)

# Each mapping is routed once as the layout stage routes it. A stub that
# the router leaves in violation of a held wire where it leaves its anchor
# pin closes that tap. A violation on a tie net, where the wire cut from a
# spare input leaves too little metal on the next one, closes that input.
# The cone is then mapped again, at most this many times in all.
HOLD_EDIT_MAP_ROUNDS := 1 2 3 4 5 6

# $(call stub_anchors,PLAN,SCRATCH_DEF,STUB_NETS): NET INSTANCE PIN of each
# stub's anchor, which the plan puts first on the stub net
stub_anchors = awk -v stubs="$(3)" 'BEGIN { split(stubs, list, " "); for (i in list) wanted[list[i]] = 1 } \
                 FILENAME == ARGV[1] && $$1 == "route" && ($$2 in wanted) { net[$$2] = $$3; next } \
                 FILENAME == ARGV[2] && $$1 == "-" && ($$2 in net) && $$3 == "(" { print net[$$2], $$4, $$5 }' $(1) $(2)

.PHONY: hold-edit-map hold-edit-map-without-ingress
hold-edit-map: hold-edit-access hold-edit-synth
	$(call stage,hold-edit-map,$(STAMPS)/spares $(STAMPS)/hold-edit-synth views/spares/$(DESIGN)_spares_map.txt \
	    $(HOLD_EDIT_CLOSED_PINS) $(HOLD_EDIT_MAP_SCRIPTS) $(CONSTRAINTS) tools/tools.mk tools/views_timer.tcl tools/prove_change.sh, \
	  rm -rf $(HOLD_EDIT_MAP); mkdir -p $(HOLD_EDIT_MAP)/logs $(HOLD_EDIT_TRIAL)/logs; \
	  $(call map_session,eco/hold_edit/survey.tcl,survey,$(HOLD_EDIT_MAP_START) \
	    MAP_SURVEY=$(HOLD_EDIT_MAP)/survey.txt MAP_WINDOW="$(HOLD_EDIT_MAP_WINDOW)"); \
	  : > $(HOLD_EDIT_MAP)/closed_taps.txt; : > $(HOLD_EDIT_MAP)/closed_ties.txt; \
	  for round in $(HOLD_EDIT_MAP_ROUNDS); do \
	    $(call map_cone,$(HOLD_EDIT_MAP)) > $(HOLD_EDIT_MAP)/logs/map.log 2>&1 \
	      || { tail -20 $(HOLD_EDIT_MAP)/logs/map.log; exit 1; }; \
	    cat $(HOLD_EDIT_MAP)/logs/map.log; \
	    python3 eco/hold_edit/plan.py --def $(SPARES_DIR)/6_final.def --change $(HOLD_EDIT_MAP)/change.txt \
	      --blocked $(HOLD_EDIT_CLOSED_PINS) --scratch $(HOLD_EDIT_TRIAL)/scratch.def --plan $(HOLD_EDIT_TRIAL)/plan.txt \
	      --report $(HOLD_EDIT_TRIAL)/report.txt > $(HOLD_EDIT_TRIAL)/plan.log 2>&1 \
	      || { tail -20 $(HOLD_EDIT_TRIAL)/plan.log; exit 1; }; \
	    status=0; rm -f $(HOLD_EDIT_TRIAL)/hold_edit_route_drc.rpt; \
	    $(call flow,run,finish) RESULTS_DIR=$(HOLD_EDIT_TRIAL) LOG_DIR=$(HOLD_EDIT_TRIAL)/logs \
	      REPORTS_DIR=$(HOLD_EDIT_TRIAL) OBJECTS_DIR=$(HOLD_EDIT_TRIAL) NUM_CORES=4 \
	      RUN_SCRIPT=$(CURDIR)/eco/hold_edit/route.tcl RUN_LOG_NAME_STEM=route \
	      HOLD_EDIT_SCRATCH=$(HOLD_EDIT_TRIAL)/scratch.def HOLD_EDIT_PLAN=$(HOLD_EDIT_TRIAL)/plan.txt \
	      HOLD_EDIT_ROUTED=$(HOLD_EDIT_TRIAL)/routed.def > /dev/null 2>&1 || status=1; \
	    touch $(HOLD_EDIT_TRIAL)/hold_edit_route_drc.rpt; \
	    stubs=$$($(call violation_nets,$(HOLD_EDIT_TRIAL)/hold_edit_route_drc.rpt) \
	      | grep '^hold_edit_stub_' | tr '\n' ' ' || true); \
	    if [ $$status -ne 0 ]; then break; fi; \
	    $(call stub_anchors,$(HOLD_EDIT_TRIAL)/plan.txt,$(HOLD_EDIT_TRIAL)/scratch.def,$$stubs) | sort -u \
	      | comm -23 - <(sort -u $(HOLD_EDIT_MAP)/closed_taps.txt) > $(HOLD_EDIT_TRIAL)/closed_taps.new; \
	    $(call violation_boxes,$(HOLD_EDIT_TRIAL)/hold_edit_route_drc.rpt) > $(HOLD_EDIT_TRIAL)/violations.txt; \
	    python3 eco/hold_edit/map.py closed-ties --survey $(HOLD_EDIT_MAP)/survey.txt --change $(HOLD_EDIT_MAP)/change.txt \
	      --violations $(HOLD_EDIT_TRIAL)/violations.txt | sort -u \
	      | comm -23 - <(sort -u $(HOLD_EDIT_MAP)/closed_ties.txt) > $(HOLD_EDIT_TRIAL)/closed_ties.new; \
	    if [ ! -s $(HOLD_EDIT_TRIAL)/closed_taps.new ] && [ ! -s $(HOLD_EDIT_TRIAL)/closed_ties.new ]; then \
	      [ -z "$$stubs" ] && break; \
	      echo "hold-edit-map: stubs left in violation: $$stubs"; exit 1; \
	    fi; \
	    if [ $$round = $(lastword $(HOLD_EDIT_MAP_ROUNDS)) ]; then \
	      echo "hold-edit-map: the trial route still closes taps or inputs after $$round mappings"; exit 1; \
	    fi; \
	    sed 's/^/hold edit map: closed tap /' $(HOLD_EDIT_TRIAL)/closed_taps.new; \
	    sed 's/^/hold edit map: closed input /' $(HOLD_EDIT_TRIAL)/closed_ties.new; \
	    cat $(HOLD_EDIT_TRIAL)/closed_taps.new >> $(HOLD_EDIT_MAP)/closed_taps.txt; \
	    cat $(HOLD_EDIT_TRIAL)/closed_ties.new >> $(HOLD_EDIT_MAP)/closed_ties.txt; \
	  done; \
	  rm -f $(HOLD_EDIT_TRIAL)/scratch.def $(HOLD_EDIT_TRIAL)/routed.def; \
	  $(call map_session,eco/hold_edit/apply.tcl,apply,MAP_DB=$(SPARES_DIR)/6_final.odb \
	    MAP_CHANGE=$(HOLD_EDIT_MAP)/change.txt MAP_EDITED=$(HOLD_EDIT_MAP)/edited.v); \
	  python3 eco/hold_edit/map.py proof-netlist --netlist $(HOLD_EDIT_MAP)/edited.v --out $(HOLD_EDIT_MAP)/candidate.v; \
	  $(call prove_change,$(HOLD_EDIT_SYNTH)/synth.v,$(HOLD_EDIT_MAP)/candidate.v,$(HOLD_EDIT_MAP)/proof) \
	    || { echo "hold-edit-map: the change is not proven equal to the patched synthesis"; exit 1; }; \
	  $(call map_session,eco/hold_edit/estimate.tcl,estimate,$(HOLD_EDIT_MAP_START) \
	    MAP_CHANGE=$(HOLD_EDIT_MAP)/change.txt MAP_ESTIMATE_SPEF=$(HOLD_EDIT_MAP)/estimate.spef \
	    MAP_TIMING=$(HOLD_EDIT_MAP)/timing.txt MAP_PATHS=$(HOLD_EDIT_MAP)/paths.txt MAP_MARGIN=$(HOLD_EDIT_MAP_MARGIN)); \
	  grep -h '^hold edit estimate' $(HOLD_EDIT_MAP)/logs/estimate.log; \
	  python3 eco/hold_edit/map.py report --dir $(HOLD_EDIT_MAP) --timing $(HOLD_EDIT_MAP)/timing.txt \
	    --paths $(HOLD_EDIT_MAP)/paths.txt)

# The bound shown to fail: without the ingress modules no spare lies
# within the stub bound of the old next state's driver, and the mapping
# must stop. The target passes only when the mapping fails.
hold-edit-map-without-ingress: hold-edit-map
	@mkdir -p $(HOLD_EDIT_MAP)/without_ingress
	@if $(call map_cone,$(HOLD_EDIT_MAP)/without_ingress,--without-region ingress) \
	    > $(HOLD_EDIT_MAP)/without_ingress/map.log 2>&1; then \
	  echo "hold-edit-map-without-ingress: the mapping passed without the ingress modules"; exit 1; \
	fi
	@cat $(HOLD_EDIT_MAP)/without_ingress/map.log
	@echo "hold-edit-map-without-ingress: the mapping fails without the ingress modules, as it must"

# ---- hold edit bench ----
# The hold edit's configuration runs the locked and lane hold cases on the
# twice-patched copy, with the hold edit cases behind four of its runs.
.PHONY: hold-edit-landing-checks
hold-edit-landing-checks: hold-edit-sources
	signoff validate $(SIGNOFF_HOLD_EDIT)
	signoff run $(SIGNOFF_HOLD_EDIT) --out $(CURDIR)/build/signoff/hold_edit_landing \
	  --only lock,design,bench -j $(NUM_CORES)

# The sign-off command's draw of mutants may miss the few lines of the hold
# edit, so written mutants of the patched ingress run the hold edit cases.
# Every one must be killed, and the unchanged copy must pass.
.PHONY: hold-edit-mutants
hold-edit-mutants: hold-edit-sources
	python3 eco/hold_edit/mutants.py --verilate '$(VERILATE)' --design designs/$(DESIGN)_hold_edit.json \
	  --sources $(HOLD_EDIT_SRC) --out $(HOLD_EDIT_DIR)/mutants --jobs 4

# ---- hold edit layout ----
# The fix in metal only on the spare layout. The plan moves the pins of the
# change file, cuts the wire that led only to a pin that a net loses, and
# lends each touched net's nearest pin to a stub net. The routing session
# holds every other wire as fixed metal and routes the new nets and the
# stubs on M2 to M4, and the splice adds their wiring to the database of
# release 1.4, where every other wire stays as it was.
HOLD_EDIT_LAYOUT  := $(HOLD_EDIT_DIR)/layout
HOLD_EDIT_CHANGE  ?= $(HOLD_EDIT_DIR)/map/change.txt
HOLD_EDIT_SCRIPTS := $(addprefix eco/hold_edit/,layout.py plan.py route.tcl splice.py splice.tcl check_wires.py)
HOLD_EDIT_VARS    := RESULTS_DIR=$(HOLD_EDIT_DIR) LOG_DIR=$(HOLD_EDIT_DIR)/logs REPORTS_DIR=$(HOLD_EDIT_DIR)/reports \
                     OBJECTS_DIR=$(HOLD_EDIT_DIR)/objects $(ECO_TOOL_VARS)

# $(call hold_edit_session,SCRIPT,LOG,VARIABLES)
hold_edit_session = $(call flow,run,finish) $(HOLD_EDIT_VARS) RUN_SCRIPT=$(CURDIR)/$(1) RUN_LOG_NAME_STEM=$(2) \
                      $(3) > /dev/null 2>&1 || { tail -20 $(HOLD_EDIT_DIR)/logs/$(2).log; exit 1; }

# The goal is +10 ps of setup in func at SS, and the stage stops under
# +5 ps in the flow's timer, as the spare stage does. The four timing
# sessions share the stage's cores.
HOLD_EDIT_MARGIN      := 5
HOLD_EDIT_CHECK_CORES := $(shell echo $$(( $(NUM_CORES) / 4 > 0 ? $(NUM_CORES) / 4 : 1 )))

# A pin that held wires close in is traded for a symmetric pin of its cell,
# or else its tie net is routed anew, and the routing session runs again,
# at most this many times in all. The probe's closed pins are blocked from
# the first round, so that no trade lands on one.
HOLD_EDIT_ROUNDS := 1 2 3 4 5

.PHONY: hold-edit
hold-edit: hold-edit-map
	@test -f $(HOLD_EDIT_CHANGE) || { echo "hold-edit: no change file $(HOLD_EDIT_CHANGE)"; exit 1; }
	$(call stage,hold-edit,$(STAMPS)/spares $(HOLD_EDIT_CHANGE) $(HOLD_EDIT_CLOSED_PINS) $(HOLD_EDIT_SCRIPTS) \
	    eco/hold/finish.tcl eco/check.tcl eco/design.tcl $(CONSTRAINTS) tools/tools.mk tools/views_timer.tcl \
	    tools/routing_check.tcl, \
	  rm -rf $(HOLD_EDIT_DIR)/6_* $(HOLD_EDIT_DIR)/hold_edit_routed.odb $(HOLD_EDIT_DIR)/logs $(HOLD_EDIT_DIR)/reports \
	    $(HOLD_EDIT_DIR)/objects $(HOLD_EDIT_LAYOUT); \
	  mkdir -p $(HOLD_EDIT_DIR)/logs $(HOLD_EDIT_DIR)/reports $(HOLD_EDIT_LAYOUT); \
	  sort -u $(HOLD_EDIT_CLOSED_PINS) > $(HOLD_EDIT_LAYOUT)/blocked.txt; \
	  for round in $(HOLD_EDIT_ROUNDS); do \
	    python3 eco/hold_edit/plan.py --def $(SPARES_DIR)/6_final.def --change $(HOLD_EDIT_CHANGE) \
	      --blocked $(HOLD_EDIT_LAYOUT)/blocked.txt --scratch $(HOLD_EDIT_LAYOUT)/scratch.def \
	      --plan $(HOLD_EDIT_LAYOUT)/plan.txt --report $(HOLD_EDIT_LAYOUT)/plan_report.txt \
	      > $(HOLD_EDIT_DIR)/logs/plan.log 2>&1 || { tail -30 $(HOLD_EDIT_DIR)/logs/plan.log; exit 1; }; \
	    grep -h '^swap\|^reroute\|^hold edit plan' $(HOLD_EDIT_DIR)/logs/plan.log; \
	    status=0; \
	    $(call flow,run,finish) $(HOLD_EDIT_VARS) RUN_SCRIPT=$(CURDIR)/eco/hold_edit/route.tcl RUN_LOG_NAME_STEM=route \
	      HOLD_EDIT_SCRATCH=$(HOLD_EDIT_LAYOUT)/scratch.def HOLD_EDIT_PLAN=$(HOLD_EDIT_LAYOUT)/plan.txt \
	      HOLD_EDIT_ROUTED=$(HOLD_EDIT_LAYOUT)/routed.def > /dev/null 2>&1 || status=1; \
	    [ $$status -eq 0 ] && break; \
	    $(call closed_pins,$(HOLD_EDIT_DIR)/logs/route.log) \
	      | sort -u | comm -23 - <(sort -u $(HOLD_EDIT_LAYOUT)/blocked.txt) > $(HOLD_EDIT_LAYOUT)/blocked.new; \
	    if [ ! -s $(HOLD_EDIT_LAYOUT)/blocked.new ] || [ $$round = $(lastword $(HOLD_EDIT_ROUNDS)) ]; then \
	      tail -20 $(HOLD_EDIT_DIR)/logs/route.log; exit 1; \
	    fi; \
	    sed 's/^/hold edit route: no way into /' $(HOLD_EDIT_LAYOUT)/blocked.new; \
	    cat $(HOLD_EDIT_LAYOUT)/blocked.new >> $(HOLD_EDIT_LAYOUT)/blocked.txt; \
	  done; \
	  grep -h '^hold edit route' $(HOLD_EDIT_DIR)/logs/route.log; \
	  python3 eco/hold_edit/splice.py --def $(SPARES_DIR)/6_final.def --plan $(HOLD_EDIT_LAYOUT)/plan.txt \
	    --routed $(HOLD_EDIT_LAYOUT)/routed.def --drc $(HOLD_EDIT_DIR)/reports/hold_edit_route_drc.rpt \
	    --out $(HOLD_EDIT_LAYOUT)/edit.txt > $(HOLD_EDIT_DIR)/logs/splice_plan.log 2>&1 \
	    || { tail -30 $(HOLD_EDIT_DIR)/logs/splice_plan.log; exit 1; }; \
	  cat $(HOLD_EDIT_DIR)/logs/splice_plan.log; \
	  $(call hold_edit_session,eco/hold_edit/splice.tcl,splice,HOLD_EDIT_START=$(SPARES_DIR)/6_final.odb \
	    HOLD_EDIT_WIRES=$(HOLD_EDIT_LAYOUT)/edit.txt HOLD_EDIT_ROUTED=$(HOLD_EDIT_DIR)/hold_edit_routed.odb); \
	  grep -h '^hold edit splice' $(HOLD_EDIT_DIR)/logs/splice.log; \
	  $(call hold_edit_session,eco/hold/finish.tcl,finish,HOLD_ROUTED=$(HOLD_EDIT_DIR)/hold_edit_routed.odb); \
	  $(call flow,do-gds,finish) $(HOLD_EDIT_VARS) > $(HOLD_EDIT_DIR)/logs/gds.out 2>&1 \
	    || { tail -20 $(HOLD_EDIT_DIR)/logs/gds.out; exit 1; }; \
	  python3 eco/hold_edit/check_wires.py --start $(SPARES_DIR)/6_final.def --result $(HOLD_EDIT_DIR)/6_final.def \
	    --plan $(HOLD_EDIT_LAYOUT)/plan.txt > $(HOLD_EDIT_DIR)/reports/wires.txt 2>&1 \
	    || { grep -v '^  [-+] ' $(HOLD_EDIT_DIR)/reports/wires.txt | tail -40; exit 1; }; \
	  grep -v '^  [-+] ' $(HOLD_EDIT_DIR)/reports/wires.txt; \
	  sed -n 's/^dead_end //p' $(HOLD_EDIT_LAYOUT)/plan.txt > $(HOLD_EDIT_LAYOUT)/dead_ends.txt; \
	  $(call check_routing,$(HOLD_EDIT_DIR)/6_final.odb,$(HOLD_EDIT_DIR)/reports/routing_drc.rpt,$(HOLD_EDIT_LAYOUT)/dead_ends.txt) \
	    > $(HOLD_EDIT_DIR)/logs/routing_check.log 2>&1 || { grep '^routing check' $(HOLD_EDIT_DIR)/logs/routing_check.log; exit 1; }; \
	  grep '^routing check: [0-9]' $(HOLD_EDIT_DIR)/logs/routing_check.log; \
	  status=0; pids=""; \
	  for mode in func shift; do \
	    for corner in slow fast; do \
	      ( $(call hold_edit_session,eco/check.tcl,check_$${mode}_$$corner,NUM_CORES=$(HOLD_EDIT_CHECK_CORES) \
	          ECO_DB=$(HOLD_EDIT_DIR)/6_final.odb ECO_SPEF=$(HOLD_EDIT_DIR)/6_final.spef ECO_MODE=$$mode \
	          ECO_CORNER=$$corner ECO_SETUP_MARGIN=$(HOLD_EDIT_MARGIN)) ) & \
	      pids="$$pids $$!"; \
	    done; \
	  done; \
	  for pid in $$pids; do wait $$pid || status=1; done; \
	  grep -h '^ECO timing .*:' $(HOLD_EDIT_DIR)/logs/check_*.log; \
	  [ $$status -eq 0 ])

# Both fixed latencies on the twice-patched core, as hold-latency gives
# them for the lane hold. The core's ports are those of the lane hold, so
# the lane hold's patch of the unit benches serves.
HOLD_EDIT_LATENCY := $(HOLD_EDIT_DIR)/latency

.PHONY: hold-edit-latency
hold-edit-latency: hold-edit-sources
	@mkdir -p $(HOLD_EDIT_LATENCY) $(HOLD_EDIT_SRC)/tests
	@cp -r tests/unit $(HOLD_EDIT_SRC)/tests/
	@patch -s -p1 -d $(HOLD_EDIT_SRC) --no-backup-if-mismatch < eco/hold/unit.patch
	@for bench in $(LATENCY_BENCHES); do \
	  printf '%s\n' --timescale 1ns/1ps $(HOLD_EDIT_SRC)/rtl/*.sv $(HOLD_EDIT_SRC)/tb/models/*.v \
	    $(HOLD_EDIT_SRC)/tests/unit/$${bench}_tb.sv > $(HOLD_EDIT_LATENCY)/$$bench.f; \
	  status=0; \
	  timeout 900 $(call simulate,$(HOLD_EDIT_LATENCY)/$$bench.f,$${bench}_tb,1) \
	    > $(HOLD_EDIT_LATENCY)/$$bench.log 2>&1 || status=$$?; \
	  echo "SIMULATOR EXIT $$status" >> $(HOLD_EDIT_LATENCY)/$$bench.log; \
	done
	python3 scripts/fixed_latencies.py $(foreach bench,$(LATENCY_BENCHES),$(HOLD_EDIT_LATENCY)/$(bench).log)

# ---- placed design ----
# Checks the placement against its constraints, supplies and macros, and
# writes the DEF and the netlist that the later checks read. The placed
# netlist is then timed under each sign-off mode's constraints in OpenROAD's
# timer, which stops a clock at a disabled clock arc, and every register
# must have a clock in both modes.
placed: place
	$(call stage,placed,$(STAMPS)/place flow/placed.tcl scripts/mode_clocks.tcl $(CONSTRAINTS), \
	  mkdir -p $(FLOW_OUT)/placed; \
	  $(call flow,run,place) RUN_SCRIPT=$(CURDIR)/flow/placed.tcl RUN_LOG_NAME_STEM=placed_check \
	    PLACED_OUT=$(FLOW_OUT)/placed; \
	  status=0; \
	  for mode in func shift; do \
	    $(call mode_clocks,$(FLOW_OUT)/placed/placed.v,$$mode,constraints/$(DESIGN).$$mode.sdc) \
	      > $(FLOW_OUT)/placed/clocks_$$mode.log 2>&1 || status=1; \
	    grep -E '^(mode clocks|FAULT)' $(FLOW_OUT)/placed/clocks_$$mode.log | head -12 || true; \
	  done; \
	  [ $$status -eq 0 ])

# $(call mode_clocks,NETLIST,MODE,SDC): registers without a clock in a mode
mode_clocks = CLOCK_NETLIST=$(1) DESIGN=$(DESIGN) MODE=$(2) MODE_SDC=$(3) \
                $(CLOCK_CHECK_TOOL) -no_init -no_splash -exit $(CURDIR)/scripts/mode_clocks.tcl

# Faults planted in a copy of the constraints, each of which one check of the
# placed design must catch: an output without a budget (tests/faults/
# unbudgeted_port.patch, the placed-design check) and scan_en held at 1 in
# mode shift (tests/faults/shift_case.patch, the clock check by mode). The
# checks run in the copy, on the placed database and netlist, with the
# patched flow SDC standing as the placement's SDC.
PLACED_FAULTS := $(FLOW_OUT)/placed_faults
.PHONY: placed-faults
placed-faults: placed
	rm -rf $(PLACED_FAULTS)
	mkdir -p $(PLACED_FAULTS)/src $(PLACED_FAULTS)/results $(PLACED_FAULTS)/out
	cp -r constraints $(PLACED_FAULTS)/src/
	for fault in unbudgeted_port shift_case; do \
	  patch -s -p1 -d $(PLACED_FAULTS)/src --no-backup-if-mismatch < tests/faults/$$fault.patch; \
	done
	cp $(ORFS_RESULTS)/3_place.odb $(PLACED_FAULTS)/results/
	cp $(PLACED_FAULTS)/src/constraints/$(DESIGN).flow.sdc $(PLACED_FAULTS)/results/3_place.sdc
	status=0; \
	cd $(PLACED_FAULTS)/src; \
	$(call flow,run,place) RUN_SCRIPT=$(CURDIR)/flow/placed.tcl RUN_LOG_NAME_STEM=placed_faults \
	  RESULTS_DIR=$(PLACED_FAULTS)/results PLACED_OUT=$(PLACED_FAULTS)/out \
	  SDC_FILE=$(PLACED_FAULTS)/src/constraints/$(DESIGN).flow.sdc > $(PLACED_FAULTS)/placed.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] && grep -qx 'FAULT: unconstrained endpoint: rx_tready' $(PLACED_FAULTS)/placed.log; then \
	  echo "unbudgeted_port: caught"; grep -E '^(FAULT|placed design)' $(PLACED_FAULTS)/placed.log; \
	else \
	  echo "unbudgeted_port: NOT CAUGHT (exit $$status)"; exit 1; \
	fi; \
	status=0; \
	$(call mode_clocks,$(FLOW_OUT)/placed/placed.v,shift,constraints/$(DESIGN).shift.sdc) \
	  > $(PLACED_FAULTS)/clocks_shift.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] && grep -q '^FAULT: register behind a disabled clock arc' $(PLACED_FAULTS)/clocks_shift.log; then \
	  echo "shift_case: caught"; grep -E '^mode clocks' $(PLACED_FAULTS)/clocks_shift.log; \
	else \
	  echo "shift_case: NOT CAUGHT (exit $$status)"; exit 1; \
	fi

EQUIV_DIR := $(FLOW_OUT)/equivalence
equivalence: placed
	$(call stage,equivalence,$(STAMPS)/placed $(RTL_FILES), \
	  rm -rf $(EQUIV_DIR); mkdir -p $(EQUIV_DIR)/in; \
	  $(call write_reference,$(EQUIV_DIR)/in/reference.v,$(RTL_FILES)) > $(EQUIV_DIR)/reference.log 2>&1; \
	  cp $(FLOW_OUT)/placed/equivalence.v $(EQUIV_DIR)/in/placed.v; \
	  cp -r $(FLOW_OUT)/synth/stages $(EQUIV_DIR)/in/stages; \
	  $(call write_equivalence_job,$(EQUIV_DIR)/job.yaml,in/reference.v,in/placed.v,in/stages); \
	  $(call check_equivalence,$(EQUIV_DIR)) > $(EQUIV_DIR)/run.log 2>&1 || { tail -20 $(EQUIV_DIR)/run.log; exit 1; }; \
	  tail -3 $(EQUIV_DIR)/run.log)

# ---- floorplan judgement ----
# Global route of the placement with its clock tree, ahead of any detailed
# routing, for the congestion report and the tightest area. The routing
# stage runs afresh afterwards.
.PHONY: global-route
global-route: cts
	rm -rf $(ORFS_RESULTS)/[5-6]_* $(ORFS_LOGS)/[5-6]_* $(STAMPS)/route $(STAMPS)/final
	$(call flow,grt,route) > $(FLOW_OUT)/global_route.log 2>&1 || { tail -20 $(FLOW_OUT)/global_route.log; exit 1; }
	sed -n '/Final congestion report/,/GRT-0018/p' $(ORFS_LOGS)/5_1_grt.log
	grep -h 'GRT-9010' $(ORFS_LOGS)/5_1_grt.log || true

early: placed
	signoff run $(SIGNOFF) --out $(BUILD)/signoff/early --early $(FLOW_OUT)/placed/placed.def

# ---- verification ----
bench:
	signoff run $(SIGNOFF) --only lock,design,bench

# File list lines for the defines of NAME=VALUE words. The simulator's file
# list takes quotes away unless they are escaped, so a string define keeps
# them as \".
file_list_defines = $(foreach define,$(1),'+define+$(subst ",\",$(define))')

# Four-state run of one testbench case in the simulator: make sim CASE=drx
CASE        ?= workload
BENCH_TOP   := $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' $(DESIGN_JSON) 2>/dev/null)
BENCH_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(DESIGN_JSON) 2>/dev/null)
sim:
	@mkdir -p $(BUILD)/sim
	printf '%s\n' --timescale 1ns/1ps $(call file_list_defines,$(RTL_DEFINES) $(BENCH_DEFINES)) \
	  $(RTL_FILES) $(wildcard tb/models/*.v) $(BENCH_FILES) > $(BUILD)/sim/files.f
	$(call simulate,$(BUILD)/sim/files.f,$(BENCH_TOP),1) +case=$(CASE)

# ---- test vectors ----
# The reference model writes every case into tests/cases. check-cases
# regenerates them aside and fails when the committed ones differ.
cases:
	python3 model/make_cases.py

check-cases:
	python3 model/make_cases.py --check

# ---- sign-off ----
# The base layout, the ECO's, the lane hold's, the spare layout and the hold
# edit's are signed off in turn, and the project's own checks then run on
# the four ECOs' layouts, whatever the verdicts. Any of them failing fails
# the target. The seven-lane derivative follows in the same way, on its
# final layout.
SIGNOFF_HOLD      := signoff/$(DESIGN)_hold.toml
SIGNOFF_SPARES    := signoff/$(DESIGN)_spares.toml
SIGNOFF_HOLD_EDIT := signoff/$(DESIGN)_hold_edit.toml
ifeq ($(LANES)$(REVISION),6base)
signoff: final eco views hold spares hold-edit
	$(MAKE) --no-print-directory LAYOUT=hold views
	$(MAKE) --no-print-directory LAYOUT=spares views
	$(MAKE) --no-print-directory LAYOUT=hold_edit views
	status=0; \
	signoff run $(SIGNOFF) || status=1; \
	signoff run $(SIGNOFF_ECO) || status=1; \
	signoff run $(SIGNOFF_HOLD) || status=1; \
	signoff run $(SIGNOFF_SPARES) || status=1; \
	signoff run $(SIGNOFF_HOLD_EDIT) || status=1; \
	$(MAKE) --no-print-directory own || status=1; \
	$(MAKE) --no-print-directory LAYOUT=hold own || status=1; \
	$(MAKE) --no-print-directory LAYOUT=spares own || status=1; \
	$(MAKE) --no-print-directory LAYOUT=hold_edit own || status=1; \
	$(MAKE) --no-print-directory LANES=7 signoff || status=1; \
	$(MAKE) --no-print-directory REVISION=compact signoff || status=1; \
	exit $$status

all: views hold spares hold-edit
	$(MAKE) --no-print-directory LAYOUT=hold views
	$(MAKE) --no-print-directory LAYOUT=spares views
	$(MAKE) --no-print-directory LAYOUT=hold_edit views
	$(MAKE) --no-print-directory LANES=7 all
	$(MAKE) --no-print-directory REVISION=compact all
else
signoff: final views
	status=0; \
	signoff run $(SIGNOFF) || status=1; \
	$(MAKE) --no-print-directory own || status=1; \
	exit $$status

all: views
endif

# ---- tests of every landing ----
# The steps run in four lines side by side: the bench and configuration
# checks, and the layout of each design through placement with the checks
# that read it. A line runs its steps in order, whatever the one before gave,
# and each step writes its own log in build/test. The steps that read the
# placed design fail at once when its placement failed, since each of them
# would start the placement again. A step named 7lanes-TARGET runs TARGET
# on the seven-lane derivative, and compact-TARGET on the compact revision.
TEST_DESIGN_STEPS := placed equivalence early own-floorplan
TEST_AFTER_PLACED := equivalence early own-floorplan
TEST_LINES        := checks base 7lanes compact
TEST_LINE_checks  := check-cases landing-checks 7lanes-landing-checks hold-landing-checks spares-landing-checks \
                     hold-edit-landing-checks compact-landing-checks
TEST_LINE_base    := $(TEST_DESIGN_STEPS)
TEST_LINE_7lanes  := $(addprefix 7lanes-,$(TEST_DESIGN_STEPS))
TEST_LINE_compact := $(addprefix compact-,$(TEST_DESIGN_STEPS))
TEST_STEPS        := $(foreach line,$(TEST_LINES),$(TEST_LINE_$(line)))
TEST_LOGS         := $(CURDIR)/build/test

# Cores of each line, 15 in all. Each line is bound to cores of its own, and
# its steps get the count as NUM_CORES. The early sign-off times every mode
# and corner at once on all the cores that it is allowed, so the binding is
# what keeps three of them and the mutants within the machine.
TEST_CORES_checks  := 3
TEST_CORES_base    := 4
TEST_CORES_7lanes  := 4
TEST_CORES_compact := 4

# A passing step's log is shortened to its last lines in the report.
TEST_TAIL := 40

ifeq ($(LANES)$(REVISION),6base)
landing-checks:
	signoff validate $(SIGNOFF_ECO)
	signoff run $(SIGNOFF) --out $(BUILD)/signoff/landing --only lock,design,bench,coverage,mutants -j $(NUM_CORES)
else ifeq ($(REVISION),compact)
# The compact revision runs the hold edit's bench, which
# hold-edit-landing-checks has run, so its bench is not run a second time.
landing-checks: hold-edit-sources
	signoff validate $(SIGNOFF)
	signoff run $(SIGNOFF) --out $(BUILD)/signoff/landing --only lock,design -j $(NUM_CORES)
else
landing-checks:
	signoff validate $(SIGNOFF)
	signoff run $(SIGNOFF) --out $(BUILD)/signoff/landing --only lock,design,bench -j $(NUM_CORES)
endif

# The lane hold configuration reads the patched copies of the sources.
.PHONY: hold-landing-checks
hold-landing-checks: hold-sources
	signoff validate $(SIGNOFF_HOLD)
	signoff run $(SIGNOFF_HOLD) --out $(CURDIR)/build/signoff/hold_landing --only lock,design,bench -j $(NUM_CORES)

# The spare configuration reads the lane hold's sources and bench, which
# hold-landing-checks has run, so its bench is not run a second time.
.PHONY: spares-landing-checks
spares-landing-checks: hold-sources
	signoff validate $(SIGNOFF_SPARES)
	signoff run $(SIGNOFF_SPARES) --out $(CURDIR)/build/signoff/spares_landing --only lock,design -j $(NUM_CORES)

# $(call test_line,LINE): starts one line in the background on its own cores
define test_line
	cpu_list=""; \
	for count in $$(seq $(TEST_CORES_$(1))); do \
	  cpu_list="$$cpu_list,$${cpus[next % $${#cpus[@]}]}"; \
	  next=$$((next + 1)); \
	done; \
	( taskset -p -c "$${cpu_list#,}" $$BASHPID > /dev/null && run_line $(TEST_CORES_$(1)) $(TEST_LINE_$(1)) ) &
endef

# Jobs in the background ignore an interrupt, so the trap passes it on to
# the whole process group as a stop.
test:
	@rm -rf $(TEST_LOGS)
	@mkdir -p $(TEST_LOGS)
	@start=$$SECONDS; \
	run_line() { \
	  local cores=$$1 unplaced=0 step target design begin status verdict; \
	  shift; \
	  for step in "$$@"; do \
	    case $$step in \
	      7lanes-*) target=$${step#7lanes-}; design="LANES=7" ;; \
	      compact-*) target=$${step#compact-}; design="REVISION=compact" ;; \
	      *) target=$$step; design="LANES=6" ;; \
	    esac; \
	    begin=$$SECONDS; \
	    status=0; \
	    if [ $$unplaced -eq 1 ] && [[ " $(TEST_AFTER_PLACED) " == *" $$target "* ]]; then \
	      echo "no placed design to check" > $(TEST_LOGS)/$$step.log; \
	      status=1; \
	    else \
	      $(MAKE) --no-print-directory $$design NUM_CORES=$$cores $$target \
	        < /dev/null > $(TEST_LOGS)/$$step.log 2>&1 || status=1; \
	    fi; \
	    if [ $$status -eq 0 ]; then verdict=pass; else verdict=FAIL; fi; \
	    if [ $$target = placed ] && [ $$status -ne 0 ]; then unplaced=1; fi; \
	    echo "$$verdict $$((SECONDS - begin))" > $(TEST_LOGS)/$$step.verdict; \
	    echo "$$step: $$verdict ($$((SECONDS - begin)) s, at $$((SECONDS - start)) s)"; \
	  done; \
	}; \
	\
	cpus=($$(python3 -c 'import os; print(*sorted(os.sched_getaffinity(0)))')); \
	next=0; \
	trap 'trap - INT TERM; kill 0' INT TERM; \
	$(foreach line,$(TEST_LINES),$(call test_line,$(line))) \
	wait; \
	\
	passed=0; failed=0; failures=""; \
	for step in $(TEST_STEPS); do \
	  log=$(TEST_LOGS)/$$step.log; \
	  verdict=FAIL; \
	  seconds=0; \
	  if [ -f $(TEST_LOGS)/$$step.verdict ]; then read -r verdict seconds < $(TEST_LOGS)/$$step.verdict; fi; \
	  echo "==== $$step ===="; \
	  if [ ! -f $$log ]; then \
	    echo "the step did not run"; \
	  elif [ $$verdict = pass ] && [ $$(wc -l < $$log) -gt $(TEST_TAIL) ]; then \
	    echo "(last $(TEST_TAIL) lines of $$log)"; \
	    tail -n $(TEST_TAIL) $$log; \
	  else \
	    cat $$log; \
	  fi; \
	  if [ $$verdict = pass ]; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	    failures="$$failures $$step"; \
	  fi; \
	  echo "==== $$step: $$verdict ($$seconds s) ===="; \
	done; \
	echo "all steps in $$((SECONDS - start)) s"; \
	if [ $$failed -gt 0 ]; then echo "failed:$$failures"; fi; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ---- installed tools ----
check-tools:
	@missing=0; \
	for tool in make python3 signoff $(sort $(TOOL_COMMANDS)); do \
	  command -v $$tool > /dev/null || { echo "missing command: $$tool"; missing=1; }; \
	done; \
	[ -f $(FLOW_HOME)/Makefile ] || { echo "missing flow: $(FLOW_HOME)/Makefile"; missing=1; }; \
	[ -d $(LIB_DIR) ] || { echo "missing platform: $(LIB_DIR)"; missing=1; }; \
	if [ $$missing -eq 0 ]; then echo "tools: all present"; fi; \
	exit $$missing

# ---- hand-off views ----
# One session a corner and mode for the timing models, then one for each
# mode's constraints on the slow corner's netlist and parasitics. The small
# views are committed in views/, where the sign-off command compares them
# with these. The large ones are held by their checksums in views/SHA256SUMS,
# which check-views compares.
VIEWS        := $(BUILD)/views
VIEW_MODES   := func shift
VIEW_SCRIPTS := flow/views.tcl flow/view_banner.tcl flow/view_constraints.tcl tools/views_timer.tcl \
                scripts/kit_views.tcl scripts/clear_gds_dates.py
VIEW_RULE    := ============================================================================

# The released block hands off its ECO's layout. The derivative has no ECO,
# so its views come from its final base layout, and their file and library
# names carry its configuration name around the same cell name. LAYOUT=hold
# takes the lane hold layout of release 1.3 in the same way, and
# LAYOUT=spares the spare layout of release 1.4, whose views also hold the
# spare map. LAYOUT=hold_edit takes the metal fix of release 1.5, with the
# spare map of its layout.
LAYOUT ?= eco
ifeq ($(LANES)$(LAYOUT),6hold)
VIEWS           := $(HOLD_DIR)/views
VIEW_LAYOUT     := $(HOLD_DIR)
VIEW_STAGE      := hold
VIEW_LOGS       := $(HOLD_DIR)/logs
VIEW_NAME       := $(DESIGN)_hold
COMMITTED_VIEWS := views/hold
else ifeq ($(LANES)$(LAYOUT),6spares)
VIEWS           := $(SPARES_DIR)/views
VIEW_LAYOUT     := $(SPARES_DIR)
VIEW_STAGE      := spares
VIEW_LOGS       := $(SPARES_DIR)/logs
VIEW_NAME       := $(DESIGN)_spares
COMMITTED_VIEWS := views/spares
SPARE_MAP       := $(VIEWS)/$(VIEW_NAME)_map.txt
else ifeq ($(LANES)$(LAYOUT),6hold_edit)
VIEWS           := $(HOLD_EDIT_DIR)/views
VIEW_LAYOUT     := $(HOLD_EDIT_DIR)
VIEW_STAGE      := hold-edit
VIEW_LOGS       := $(HOLD_EDIT_DIR)/logs
VIEW_NAME       := $(DESIGN)_hold_edit
COMMITTED_VIEWS := views/hold_edit
SPARE_MAP       := $(VIEWS)/$(VIEW_NAME)_map.txt
SPARE_MAP_DEF   := $(HOLD_EDIT_DIR)/6_final.def
SPARE_MAP_FIX   := --fix
else ifeq ($(LANES)$(REVISION),6compact)
VIEW_LAYOUT     := $(ECO_DIR)
VIEW_STAGE      := eco
VIEW_LOGS       := $(ECO_DIR)/logs
VIEW_NAME       := $(CONFIG_NAME)
COMMITTED_VIEWS := views/compact
SPARE_MAP       := $(VIEWS)/$(VIEW_NAME)_map.txt
SPARE_MAP_DEF   := $(ECO_DIR)/6_final.def
SPARE_PLAN_DIR  := $(ECO_DIR)/spare_plan
else ifeq ($(LANES),6)
VIEW_LAYOUT     := $(ECO_DIR)
VIEW_STAGE      := eco
VIEW_LOGS       := $(ECO_DIR)/logs
VIEW_NAME       := $(DESIGN)
COMMITTED_VIEWS := views
else
VIEW_LAYOUT     := $(ORFS_RESULTS)
VIEW_STAGE      := final
VIEW_LOGS       := $(ORFS_LOGS)
VIEW_NAME       := $(CONFIG_NAME)
COMMITTED_VIEWS := views/$(LANES)lanes
endif
LARGE_VIEWS := $(VIEW_NAME).gds $(VIEW_NAME).v $(VIEW_NAME)_slow.spef $(VIEW_NAME)_fast.spef

# $(call write_views,CORNER,MODE)
write_views = $(call flow,run,finish) RESULTS_DIR=$(VIEW_LAYOUT) LOG_DIR=$(VIEW_LOGS) \
                RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_$(2)_$(1) \
                VIEWS_DIR=$(VIEWS) VIEW_NAME=$(VIEW_NAME) $(VIEW_TOOL_VARS) CORNERS=$(1) VIEW_CORNER=$(1) \
                VIEW_MODE=$(2) VIEW_SDC=constraints/$(DESIGN).$(2).sdc

views: $(VIEW_STAGE)
	$(call stage,views-$(VIEW_STAGE),$(STAMPS)/$(VIEW_STAGE) $(VIEW_SCRIPTS) $(CONSTRAINTS), \
	  rm -rf $(VIEWS); mkdir -p $(VIEWS); \
	  $(foreach mode,$(VIEW_MODES),$(call write_views,slow,$(mode));) \
	  for mode in $(VIEW_MODES); do \
	    VIEW_MODE=$$mode VIEWS_DIR=$(VIEWS) VIEW_NAME=$(VIEW_NAME) DESIGN=$(DESIGN) \
	      MODE_SDC=constraints/$(DESIGN).$$mode.sdc \
	      $(VIEW_SDC_TOOL) -no_init -no_splash -threads 4 -exit flow/view_constraints.tcl \
	      > $(VIEW_LOGS)/views_$$mode.log 2>&1 || { tail -20 $(VIEW_LOGS)/views_$$mode.log; exit 1; }; \
	  done; \
	  $(foreach mode,$(VIEW_MODES),$(call write_views,fast,$(mode));) \
	  python3 scripts/clear_gds_dates.py $(VIEW_LAYOUT)/6_final.gds $(VIEWS)/$(VIEW_NAME).gds \
	  $(if $(SPARE_MAP),; $(call write_spare_map,$(SPARE_MAP)) > $(VIEW_LOGS)/spare_map.log || { tail -20 $(VIEW_LOGS)/spare_map.log; exit 1; }))
	@$(MAKE) --no-print-directory check-views

# $(call write_spare_map,OUT_FILE): the spare map and the reach of the spares
# The hold edit's map also marks each used spare with the fix's nets and
# counts the free spares by region.
SPARE_MAP_DEF ?= $(SPARES_DIR)/6_final.def
SPARE_PLAN_DIR ?= $(SPARES_PLAN)
write_spare_map = python3 scripts/spare_map.py --def $(SPARE_MAP_DEF) --plan $(SPARE_PLAN_DIR)/spare_map.txt \
                    --clock $(SPARE_PLAN_DIR)/clock.txt --reach 25 $(SPARE_MAP_FIX) --out $(1)

# The GDS carries no dates and the other large views no stamp that changes
# from run to run, so a rebuild of one database gives the same checksums.
check-views:
	@cd $(VIEWS) && { \
	  printf '%s\n' "# $(VIEW_RULE)" \
	    "# SHA256SUMS -- checksums of the large views, written by make views" \
	    "# $(VIEW_RULE)"; \
	  sha256sum $(LARGE_VIEWS); } > SHA256SUMS
	@diff $(COMMITTED_VIEWS)/SHA256SUMS $(VIEWS)/SHA256SUMS || { \
	  echo "check-views: the rebuilt large views differ from $(COMMITTED_VIEWS)/SHA256SUMS (lines above)."; \
	  echo "check-views: if the change is intended, copy $(VIEWS)/SHA256SUMS and the small views to $(COMMITTED_VIEWS)/."; \
	  exit 1; }
	@echo "check-views: $(words $(LARGE_VIEWS)) large views equal their committed checksums"

# ---- timing model check ----
# The Liberty models of each mode in a one-instance wrapper against flat
# timing of the final netlist with its SPEF, under that mode's port budgets,
# at SS and FF. The flat side writes its figures first, and the model side
# compares.
MODEL_CHECK := $(dir $(VIEWS))timing_model
timing-model:
	@mkdir -p $(MODEL_CHECK)
	@rm -f $(MODEL_CHECK)/*_flat.txt
	@status=0; \
	for mode in $(VIEW_MODES); do \
	  for corner in slow fast; do \
	    for side in flat model; do \
	      log=$(MODEL_CHECK)/$${mode}_$${corner}_$$side.log; \
	      SIDE=$$side MODE=$$mode CORNER=$$corner VIEWS_DIR=$(VIEWS) VIEW_NAME=$(VIEW_NAME) \
	        SDC=constraints/$(DESIGN).$$mode.sdc \
	        OUT_DIR=$(MODEL_CHECK) $(VIEW_TOOL_VARS) timeout 1800 \
	        $(TIMING_TOOL) -no_init -no_splash -threads 4 -exit scripts/check_timing_model.tcl \
	        > $$log 2>&1 || status=1; \
	      grep -h '^timing model: cannot run' $$log || true; \
	      grep -qx PASS $$log || status=1; \
	    done; \
	    sed -n '/^Timing model/,$$p' $(MODEL_CHECK)/$${mode}_$${corner}_model.log; \
	  done; \
	done; \
	if [ $$status -eq 0 ]; then echo PASS; else echo FAIL; fi; \
	exit $$status

# ---- Vt maps ----
# Placed cells coloured by flavour, of the base layout and of the ECO's
VT_MAP_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
.PHONY: vt-maps
vt-maps:
	python3 scripts/vt_map.py --def $(ORFS_RESULTS)/6_final.def $(addprefix --lef ,$(VT_MAP_LEFS)) \
	  --out $(BUILD)/vt_map_base.png
	python3 scripts/vt_map.py --def $(ECO_DIR)/6_final.def $(addprefix --lef ,$(VT_MAP_LEFS)) \
	  --out $(BUILD)/vt_map_eco.png

# ---- integration tables ----
# Tables of the integration notes from the final layout and its views. The
# run that made the layout is named on the command line, because nothing in
# the layout tells it: make integration-tables RUN=r07
# The derivative's tables and each ECO layout's go to files of their own.
INTEGRATION_TABLES := doc/integration_tables$(if $(filter 7,$(LANES)),_7lanes)$(if $(filter 6hold,$(LANES)$(LAYOUT)),_hold)$(if $(filter 6spares,$(LANES)$(LAYOUT)),_spares)$(if $(filter 6hold_edit,$(LANES)$(LAYOUT)),_hold_edit)$(if $(filter compact,$(REVISION)),_compact).rst
integration-tables:
	@test -n "$(RUN)" || { echo "integration-tables: name the layout's run, as in RUN=r07"; exit 1; }
	python3 scripts/integration_tables.py --run $(RUN) --design $(DESIGN) --timing-tool '$(TIMING_TOOL)' \
	  --lef $(VIEWS)/$(VIEW_NAME).lef --liberty-slow $(VIEWS)/$(VIEW_NAME)_func_slow.lib \
	  --liberty-fast $(VIEWS)/$(VIEW_NAME)_func_fast.lib --netlist $(VIEW_LAYOUT)/6_final.v \
	  --spef $(VIEW_LAYOUT)/6_final.spef --sdc constraints/$(DESIGN).func.sdc \
	  --work $(BUILD)/integration --out $(INTEGRATION_TABLES)

clean:
	rm -rf $(FLOW_OUT) $(VIEWS)

# ============================================================================
# Own checks
# ============================================================================
# Figures that the sign-off command does not measure, each run by a script
# that prints FIGURE lines and PASS or FAIL. They read the ECO's layout when
# it exists, then the final base layout, and the placed design otherwise.
# The parasitics are extracted only for the routed ones. The derivative has
# no ECO, so it reads its final base layout and leaves out own-recovery,
# which judges the ECO against that layout. LAYOUT=hold reads the lane hold
# layout, with the patched RTL for the reset run and the latencies, and
# LAYOUT=spares the spare layout in the same way, with the spare map and
# reach check added. LAYOUT=hold_edit reads the metal fix with the
# twice-patched RTL and the spare map of the fixed layout.
OWN := $(BUILD)/own
PATCHED_LAYOUT := $(filter 6hold 6spares 6hold_edit,$(LANES)$(LAYOUT)) $(filter 6compact,$(LANES)$(REVISION))
PATCHED_LAYOUT := $(strip $(PATCHED_LAYOUT))
OWN_SOURCES    := hold-sources
OWN_LATENCY    := hold-latency
ifeq ($(LANES)$(LAYOUT),6hold)
OWN         := $(HOLD_DIR)/own
OWN_DEF     ?= $(HOLD_DIR)/6_final.def
OWN_NETLIST ?= $(HOLD_DIR)/6_final.v
OWN_SPEF    ?= $(HOLD_DIR)/6_final.spef
OWN_RESET_JSON := designs/$(DESIGN)_hold.json
else ifeq ($(LANES)$(LAYOUT),6spares)
OWN         := $(SPARES_DIR)/own
OWN_DEF     ?= $(SPARES_DIR)/6_final.def
OWN_NETLIST ?= $(SPARES_DIR)/6_final.v
OWN_SPEF    ?= $(SPARES_DIR)/6_final.spef
OWN_RESET_JSON := designs/$(DESIGN)_hold.json
OWN_SPARE_CHECKS := spares
else ifeq ($(LANES)$(LAYOUT),6hold_edit)
OWN         := $(HOLD_EDIT_DIR)/own
OWN_DEF     ?= $(HOLD_EDIT_DIR)/6_final.def
OWN_NETLIST ?= $(HOLD_EDIT_DIR)/6_final.v
OWN_SPEF    ?= $(HOLD_EDIT_DIR)/6_final.spef
OWN_RESET_JSON := designs/$(DESIGN)_hold_edit.json
OWN_SPARE_CHECKS := spares
OWN_SOURCES := hold-edit-sources
OWN_LATENCY := hold-edit-latency
else ifeq ($(LANES)$(REVISION),6compact)
OWN_ECO_DEF      := $(wildcard $(ECO_DIR)/6_final.def)
OWN_ECO_CHECKS   := recovery
OWN_SPARE_CHECKS := spares
OWN_SOURCES      := hold-edit-sources
OWN_LATENCY      := hold-edit-latency
else ifeq ($(LANES),6)
OWN_ECO_DEF    := $(wildcard $(ECO_DIR)/6_final.def)
OWN_ECO_CHECKS := recovery
endif
OWN_RESET_JSON ?= $(DESIGN_JSON)
OWN_RESET_DIR  := $(if $(PATCHED_LAYOUT),$(dir $(OWN))reset,$(BUILD)/reset)
ifneq ($(OWN_DEF),)
else ifneq ($(OWN_ECO_DEF),)
OWN_DEF     ?= $(ECO_DIR)/6_final.def
OWN_NETLIST ?= $(ECO_DIR)/6_final.v
OWN_SPEF    ?= $(wildcard $(ECO_DIR)/6_final.spef)
else ifneq ($(wildcard $(ORFS_RESULTS)/6_final.def),)
OWN_DEF     ?= $(ORFS_RESULTS)/6_final.def
OWN_NETLIST ?= $(ORFS_RESULTS)/6_final.v
OWN_SPEF    ?= $(wildcard $(ORFS_RESULTS)/6_final.spef)
else
OWN_DEF     ?= $(FLOW_OUT)/placed/placed.def
OWN_NETLIST ?= $(FLOW_OUT)/placed/placed.v
OWN_SPEF    ?=
endif

OWN_CHECKS         := scan timing clocks power $(OWN_ECO_CHECKS) latency floorplan reset model paths $(OWN_SPARE_CHECKS)
OWN_KEYS_clocks    := registers_without_clock scan_en_setup_slack_SS_ps scan_en_hold_slack_FF_ps
OWN_KEYS_scan      := scan_bit_errors scan_chain_length_max
OWN_KEYS_timing    := slvt_pct utilization_pct skew_ports_slow_ps
OWN_KEYS_power     := idle_power_ratio_pct leakage_cut_SS_pct
OWN_KEYS_latency   := bank_access_cycles adaptation_loop_cycles
OWN_KEYS_floorplan := density_west_lanes_pct density_gap_junction_pct
OWN_KEYS_spares    := spare_cells spare_reach_um spare_used_cells
LATENCY_BENCHES    := bank_access adaptation_loop

.PHONY: own own-recovery $(addprefix own-,$(OWN_CHECKS))

# Delay-free models of the typical-corner cells for the netlist simulations
MODEL_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,AO OA SIMPLE INVBUF, \
                $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*.lib.gz)) \
                $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib)

own-scan:
	@mkdir -p $(OWN)/scan
	$(call cell_models,$(OWN)/scan/cells.v,$(MODEL_LIBS)) > $(OWN)/scan/cells.log 2>&1 || { cat $(OWN)/scan/cells.log; exit 1; }
	python3 scripts/scan_shift.py --netlist $(OWN_NETLIST) --cell-models $(OWN)/scan/cells.v \
	  --simulator '$(SIM_COMMAND)' --out $(OWN)/scan

own-timing:
	@mkdir -p $(OWN)/timing
	@status=0; \
	for corner in slow fast; do \
	  echo "timing figures at the $$corner corner on $(OWN_DEF)"; \
	  LAYOUT_DEF=$(OWN_DEF) LAYOUT_SPEF=$(OWN_SPEF) CORNER=$$corner \
	    FUNC_SDC=constraints/$(DESIGN).func.sdc timeout 1800 \
	    $(TIMING_TOOL) -no_init -no_splash -threads 4 -exit scripts/timing_figures.tcl \
	    > $(OWN)/timing/$$corner.log 2>&1 || status=1; \
	  grep -E '^(FIGURE|FAULT|timing figures)' $(OWN)/timing/$$corner.log || true; \
	  grep -qx PASS $(OWN)/timing/$$corner.log || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo PASS; else echo FAIL; fi; \
	exit $$status

# Registers without a clock in either mode, by the clock check of the placed
# design on the final netlist, and in mode shift the setup slack from
# scan_en at SS and its hold slack at FF with the layout's parasitics. The
# three sessions run side by side.
own-clocks:
	@mkdir -p $(OWN)/clocks
	@test -n "$(OWN_SPEF)" || { echo "clocks: no parasitics of $(OWN_NETLIST)"; echo FAIL; exit 1; }
	@status=0; \
	$(call mode_clocks,$(OWN_NETLIST),func,constraints/$(DESIGN).func.sdc) > $(OWN)/clocks/func_SS.log 2>&1 & func=$$!; \
	for corner in SS FF; do \
	  CLOCK_SPEF=$(OWN_SPEF) CLOCK_CORNER=$$corner \
	    $(call mode_clocks,$(OWN_NETLIST),shift,constraints/$(DESIGN).shift.sdc) > $(OWN)/clocks/shift_$$corner.log 2>&1 & \
	  eval pid_$$corner=$$!; \
	done; \
	wait $$func || status=1; wait $$pid_SS || status=1; wait $$pid_FF || status=1; \
	for log in func_SS shift_SS shift_FF; do \
	  grep -E '^(mode clocks|FAULT)' $(OWN)/clocks/$$log.log || true; \
	  grep -qx PASS $(OWN)/clocks/$$log.log || status=1; \
	done; \
	count=0; \
	for log in func_SS shift_SS; do \
	  for key in unclocked_register_pins registers_behind_disabled_clock_arcs; do \
	    value=$$(awk -v key=$$key '$$1 == "FIGURE" && $$2 == key {print $$3; exit}' $(OWN)/clocks/$$log.log); \
	    [ -n "$$value" ] || { echo "clocks: no $$key in $$log"; status=1; value=0; }; \
	    count=$$((count + value)); \
	  done; \
	done; \
	echo "FIGURE registers_without_clock $$count"; \
	setup=$$(awk '$$1 == "FIGURE" && $$2 == "scan_en_setup_slack_ps" {print $$3}' $(OWN)/clocks/shift_SS.log); \
	hold=$$(awk '$$1 == "FIGURE" && $$2 == "scan_en_hold_slack_ps" {print $$3}' $(OWN)/clocks/shift_FF.log); \
	[ -n "$$setup" ] && [ -n "$$hold" ] || { echo "clocks: no scan_en slack"; status=1; }; \
	echo "FIGURE scan_en_setup_slack_SS_ps $$setup"; \
	echo "FIGURE scan_en_hold_slack_FF_ps $$hold"; \
	if [ $$status -eq 0 ]; then echo PASS; else echo FAIL; fi; \
	exit $$status

own-power:
	@mkdir -p $(OWN)/power
	$(call cell_models,$(OWN)/power/cells.v,$(MODEL_LIBS)) > $(OWN)/power/cells.log 2>&1 || { cat $(OWN)/power/cells.log; exit 1; }
	python3 scripts/idle_power.py --netlist $(OWN_NETLIST) --def $(OWN_DEF) \
	  $(if $(OWN_SPEF),--spef $(OWN_SPEF)) --cell-models $(OWN)/power/cells.v \
	  $(foreach define,$(RTL_DEFINES) $(BENCH_DEFINES),--define '$(define)') \
	  --verilate '$(VERILATE)' --timing-tool '$(TIMING_TOOL)' --out $(OWN)/power

# Leakage by flavour at SS, TT and FF and the cell power at TT, of the base
# layout and of the ECO's, against the ECO's targets
RECOVERY        := $(OWN)/recovery
own-recovery:
	@mkdir -p $(RECOVERY)
	@test -f $(ECO_DIR)/6_final.def || { echo "recovery: no ECO layout in $(ECO_DIR)"; echo FAIL; exit 1; }
	$(call cell_models,$(RECOVERY)/cells.v,$(MODEL_LIBS)) > $(RECOVERY)/cells.log 2>&1 || { cat $(RECOVERY)/cells.log; exit 1; }
	@pids=""; \
	for side in base eco; do \
	  layout=$$([ $$side = base ] && echo $(ORFS_RESULTS) || echo $(ECO_DIR)); \
	  for corner in SS TT FF; do \
	    LAYOUT_DEF=$$layout/6_final.def KIT_CORNER=$$corner timeout 900 \
	      $(TIMING_TOOL) -no_init -no_splash -threads 2 -exit scripts/leakage.tcl \
	      > $(RECOVERY)/leakage_$${side}_$$corner.log 2>&1 & pids="$$pids $$!"; \
	  done; \
	  mkdir -p $(RECOVERY)/power_$$side; \
	  python3 scripts/idle_power.py --netlist $$layout/6_final.v --def $$layout/6_final.def \
	    --spef $$layout/6_final.spef --cell-models $(RECOVERY)/cells.v \
	    --verilate '$(VERILATE)' --timing-tool '$(TIMING_TOOL)' --out $(RECOVERY)/power_$$side \
	    > $(RECOVERY)/power_$$side.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || true; done
	python3 scripts/recovery.py \
	  --base $(RECOVERY)/leakage_base_{SS,TT,FF}.log $(RECOVERY)/power_base.log \
	  --eco $(RECOVERY)/leakage_eco_{SS,TT,FF}.log $(RECOVERY)/power_eco.log

ifneq ($(PATCHED_LAYOUT),)
own-latency:
	@$(MAKE) --no-print-directory $(OWN_LATENCY)
else
own-latency:
	@mkdir -p $(OWN)/latency
	@for bench in $(LATENCY_BENCHES); do \
	  printf '%s\n' --timescale 1ns/1ps $(call file_list_defines,$(RTL_DEFINES)) \
	    $(RTL_FILES) $(wildcard tb/models/*.v) tests/unit/$${bench}_tb.sv > $(OWN)/latency/$$bench.f; \
	  status=0; \
	  timeout 900 $(call simulate,$(OWN)/latency/$$bench.f,$${bench}_tb,1) \
	    > $(OWN)/latency/$$bench.log 2>&1 || status=$$?; \
	  echo "SIMULATOR EXIT $$status" >> $(OWN)/latency/$$bench.log; \
	done
	python3 scripts/fixed_latencies.py $(foreach bench,$(LATENCY_BENCHES),$(OWN)/latency/$(bench).log)

endif

# The floorplan targets hold for the placed design, which no ECO moves.
own-floorplan: placed
	python3 scripts/check_floorplan.py $(FLOW_OUT)/placed/placed.def $(FLOW_CONFIG)

own-reset: $(if $(PATCHED_LAYOUT),$(OWN_SOURCES))
	SIM_TOOL='$(SIM_TOOL)' DESIGN_JSON=$(OWN_RESET_JSON) RTL_DEFINES='$(RTL_DEFINES)' \
	  bash tools/reset_sim.sh $(OWN_RESET_DIR)

own-model:
	@$(MAKE) --no-print-directory timing-model

# The spare map of the layout against the plan, and the reach of the spares
# over every standard-cell site
own-spares:
	@mkdir -p $(OWN)/spares
	$(call write_spare_map,$(OWN)/spares/spare_map.txt)

own-paths:
	@$(MAKE) --no-print-directory worst-paths

# ---- worst paths ----
# Five worst paths of each check for the run records: setup in func at SS,
# hold in func and shift at FF. The clocks are propagated only when the
# layout has extracted parasitics, since the placed design has no tree.
PATHS          := $(OWN)/paths
PATH_CHECKS    := setup,func,slow hold,func,fast hold,shift,fast
PATH_CLOCKS    ?= $(if $(OWN_SPEF),propagated,ideal)

.PHONY: worst-paths
worst-paths:
	@mkdir -p $(PATHS)
	@status=0; \
	for item in $(PATH_CHECKS); do \
	  IFS=, read -r check mode corner <<< "$$item"; \
	  log=$(PATHS)/$${check}_$${mode}_$$corner.log; \
	  LAYOUT_DEF=$(OWN_DEF) LAYOUT_NETLIST=$(OWN_NETLIST) LAYOUT_SPEF=$(OWN_SPEF) \
	    CLOCKS=$(PATH_CLOCKS) CHECK=$$check $(VIEW_TOOL_VARS) \
	    MODE=$$mode MODE_SDC=constraints/$(DESIGN).$$mode.sdc CORNER=$$corner PATHS_OUT=$(PATHS) \
	    timeout 1800 $(TIMING_TOOL) -no_init -no_splash -threads 4 -exit scripts/worst_paths.tcl \
	    > $$log 2>&1 || status=1; \
	  grep -q '^FIGURE worst_' $$log || { status=1; grep '^worst paths: FAIL' $$log || tail -5 $$log; }; \
	  sed -n '/^worst .* paths, mode/,/^FIGURE/p' $$log; \
	done; \
	exit $$status

# Every check runs, whatever the one before gave, and the table lists them
# all. The target fails when any check fails.
own:
	@mkdir -p $(OWN)
	@rm -f $(OWN)/summary.txt; failed=0; \
	printf '%-10s %-7s %7s  %s\n' check verdict seconds figures > $(OWN)/summary.txt; \
	for check in $(OWN_CHECKS); do \
	  start=$$SECONDS; verdict=pass; \
	  $(MAKE) --no-print-directory own-$$check > $(OWN)/$$check.log 2>&1 || { verdict=FAIL; failed=$$((failed + 1)); }; \
	  figures=""; \
	  for key in $(OWN_KEYS_scan) $(OWN_KEYS_timing) $(OWN_KEYS_clocks) $(OWN_KEYS_power) $(OWN_KEYS_latency) \
	             $(OWN_KEYS_floorplan) $(OWN_KEYS_spares); do \
	    value=$$(awk -v key=$$key '$$1 == "FIGURE" && $$2 == key {print $$3; exit}' $(OWN)/$$check.log); \
	    if [ -n "$$value" ]; then figures="$$figures $$key=$$value"; fi; \
	  done; \
	  printf '%-10s %-7s %7d %s\n' $$check $$verdict $$((SECONDS - start)) "$$figures" >> $(OWN)/summary.txt; \
	done; \
	echo "own checks on $(OWN_DEF)"; \
	cat $(OWN)/summary.txt; \
	[ $$failed -eq 0 ] || { echo "own checks: $$failed failed, logs in $(OWN)"; exit 1; }
