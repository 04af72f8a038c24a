# ============================================================================
# spur_canceller.func.sdc -- functional mode sign-off constraints
# ============================================================================

# ---- clk ----
create_clock -name clk -period 1017.25 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ---- mode ----
# Scan shift is off in this mode. Holding scan_en low selects the functional
# data input of every scan flop and leaves each clock gate to its own enable.
set_case_analysis 0 [get_ports scan_en]

source constraints/common.tcl
set_load 5 [all_outputs]
source constraints/interfaces.tcl

# ---- scan data ----
# The scan chains carry no data while scan_en is low, so the scan inputs and
# outputs are excluded here and timed in the shift mode instead.
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to   [get_ports {scan_out[*]}]
