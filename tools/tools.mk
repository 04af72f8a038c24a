# ============================================================================
# tools.mk -- commands of the installed implementation tools
# ============================================================================
# Included by the top Makefile. Nothing outside tools/ names these programs,
# so a change of tool is made here alone.

SYNTH_TOOL  ?= gatesyn
PNR_TOOL    ?= $(or $(shell command -v laypnr),laypnr)
SIM_TOOL    ?= poppy
EQUIV_TOOL  ?= eqcheck

# Every command that a landing or an own check needs, for check-tools
TOOL_COMMANDS = $(SYNTH_TOOL) $(PNR_TOOL) $(SIM_TOOL) $(EQUIV_TOOL) $(TIMING_TOOL)

# ---- synthesis ----
# $(call synthesize,OUT_DIR,SDC,RTL_FILES), with the defines of RTL_DEFINES
synthesize = SYNTH_DEFINES='$(RTL_DEFINES)' $(SYNTH_TOOL) tools/synth.tcl $(1) $(2) $(3)

# Simulation models of the library cells, without delays. Clock gates get
# none and are modelled by the own checks from their Liberty pin roles.
# $(call cell_models,OUT_FILE,LIBERTY_FILES)
cell_models = $(SYNTH_TOOL) models $(addprefix --lib ,$(2)) -o $(1)

# ---- place and route ----
# The flow's make takes the router in place of OpenROAD. Its tree builder
# spends skew on timing unless -max_skew bounds it (ps), and the flow's
# CTS_ARGS takes the bound from CTS_TOOL_ARGS.
CTS_TOOL_ARGS  = -max_skew 30
FLOW_TOOL_VARS = OPENROAD_EXE=$(PNR_TOOL) CTS_TOOL_ARGS='$(CTS_TOOL_ARGS)'

# Timer settings of the session that writes the block's timing models. The
# ECO's timing sessions take the same ones.
VIEW_TOOL_VARS = VIEW_TIMER_TCL=$(CURDIR)/tools/views_timer.tcl
ECO_TOOL_VARS  = ECO_TIMER_TCL=$(CURDIR)/tools/views_timer.tcl

# The mode constraints of the views are written by OpenROAD. laypnr's
# write_sdc took a reference pin behind a clock gate for the shift mode's
# port delays while scan_en was held at 1 there, where OpenSTA stops the
# clock, so the view read back with 9,165 ps of setup slack in place of
# 115.8 ps.
VIEW_SDC_TOOL = openroad

# The placed design's clocks are checked by mode in OpenROAD too. With
# scan_en held at 1, laypnr's timer lists the clock arc of every clock gate
# as disabled but still times the registers behind the gates, where
# OpenSTA leaves them without a clock, so laypnr would pass the fault.
CLOCK_CHECK_TOOL = openroad

# $(call run_layout_script,SCRIPT,LOG)
run_layout_script = $(PNR_TOOL) -exit -no_init -no_splash -threads $(NUM_CORES) -log $(2) $(1)

# Pins that the detailed router found no way into, as INSTANCE PIN lines,
# from the log of a routing session. $(call closed_pins,LOG)
closed_pins = sed -n 's|.*No access point for \([^ ]*\)/\([^ /]*\) .*|\1 \2|p' $(1)

# Nets named by the violations in the detailed router's report, one a line.
# $(call violation_nets,REPORT)
violation_nets = sed -n 's/^[[:space:]]*srcs://p' $(1) | tr ' ' '\n' | sed -n 's/^net://p' | sort -u

# Box of each violation in the same report, as X1 Y1 X2 Y2 NET... lines in
# um. $(call violation_boxes,REPORT)
violation_boxes = awk '/^[[:space:]]*srcs:/ { sub(/^[[:space:]]*srcs:[[:space:]]*/, ""); gsub(/net:/, ""); nets = $$0 } \
                    /bbox =/ { gsub(/[(),]/, " "); print $$3, $$4, $$6, $$7, nets }' $(1)

# Wiring faults and rule violations of a routed database, by the router's
# own checks, with a file of nets whose dead ends pass.
# $(call check_routing,DATABASE,REPORT,DEAD_END_NETS)
check_routing = ROUTING_DB=$(1) ROUTING_REPORT=$(2) ROUTING_DEAD_ENDS=$(3) $(PNR_TOOL) -exit -no_init -no_splash \
                  -threads $(NUM_CORES) tools/routing_check.tcl

# ---- timing and power ----
# Scripts in OpenROAD's Tcl that read a DEF, a netlist or a SPEF and run the
# timer's commands, called with OpenROAD's command-line flags.
TIMING_TOOL ?= $(PNR_TOOL)

# ---- simulation ----
# $(call simulate,FILE_LIST,TOP,SEED)
simulate = $(SIM_TOOL) sim -f $(1) --top $(2) --seed $(3)

# The same run for scripts, which fill in {files} and {top} and add their
# plusargs behind it.
SIM_COMMAND = $(call simulate,{files},{top},1)

# A two-state build of a testbench, followed by Verilator's options
VERILATE = $(SIM_TOOL) verilate

# ---- equivalence ----
EQUIV_LIBS = $(foreach vt,LVT SLVT RVT,$(foreach group,AO INVBUF OA SIMPLE, \
               $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)) \
               $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
             $(MACRO_LIBS)

# $(call write_reference,OUT_FILE,RTL_FILES)
# The scan outputs are tied low in the RTL and driven by the chains in the
# netlist, so they are left out of the comparison.
write_reference = $(SYNTH_TOOL) ref --top $(DESIGN) --remove-port scan_out $(addprefix -D ,$(RTL_DEFINES)) \
                    $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) -o $(1) $(2)

# $(call write_equivalence_job,JOB,REFERENCE,NETLIST,HINTS)
# The job runs in the real folder of JOB, with its inputs one folder below,
# because the checker refuses paths through links.
define write_equivalence_job
	printf '%s\n' \
	  "input_paths: [$(2), $(3)]" \
	  "verilog_design1_top: $(DESIGN)" \
	  "verilog_design2_top: $(DESIGN)" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQUIV_LIBS)))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [clk]" \
	  "constants: {scan_en: 0}" \
	  "hints: [$(4)]" \
	  "report_json: report.json" \
	  "log_file: equivalence.log" \
	  "threads: 4" \
	  "budget_wall_s: 1800" > $(1)
endef

# $(call check_equivalence,JOB_DIR)
check_equivalence = cd "$$(realpath $(1))" && $(EQUIV_TOOL) --config job.yaml

# $(call prove_change,GOLDEN,CANDIDATE,WORK_DIR): the lane hold's derived
# netlist change against the patched synthesis, register by register
prove_change = EQUIV_TOOL=$(EQUIV_TOOL) EQUIV_LIBS='$(EQUIV_LIBS)' DESIGN=$(DESIGN) \
                 bash tools/prove_change.sh $(1) $(2) $(3)
