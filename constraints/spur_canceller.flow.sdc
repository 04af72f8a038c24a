# ============================================================================
# spur_canceller.flow.sdc -- functional timing for layout repair
# ============================================================================

# ---- clk ----
create_clock -name clk -period 1017.25 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# scan_en has no case analysis here, as in the sign-off mode shift. A
# constant on it stops the clock at every clock gate in the timer, which
# would leave the shift paths without hold repair. Left free, it also times
# the scan inputs at the functional budget, which is stricter than shift.

source constraints/common.tcl
set_load 5 [all_outputs]
source constraints/interfaces.tcl

# ---- scan enable ----
# scan_en changes only in scan shift, whose 10 ns period the sign-off mode
# shift times, and is held at 0 by case analysis in the sign-off mode func.
# Its setup paths at the functional period are therefore not real, and
# repairing them would only add buffers to the enable tree. Hold on these
# paths stays timed and repaired.
set_false_path -setup -from [get_ports scan_en]
