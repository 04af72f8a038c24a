# ============================================================================
# spur_canceller.shift.sdc -- scan shift mode sign-off constraints
# ============================================================================

# ---- clk ----
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ---- mode ----
# Scan shift is on, with scan_en high at the port, but scan_en carries no case
# analysis here. A constant on it reaches the test enable of every clock gate,
# and the timer then disables the gate's clock arc, which would leave every
# register behind a gate without a clock and the scan enable paths untimed.
# Left free, scan_en is timed as an input with the budget below, to the scan
# enable pin of every scan flop and clock gate. The functional data paths are
# timed as well, at the shift period.

source constraints/common.tcl
set_load 10 [all_outputs]

# ---- ports ----
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set inputs [get_ports {rx_tdata[*] rx_tvalid ref_tdata[*] ref_tuser ref_tlast ref_tvalid clean_tready scan_en scan_in[*]}]
set_input_delay  {*}$outside -max 3000 $inputs
set_input_delay  {*}$outside -min 0    $inputs
set_output_delay {*}$outside -max 3000 [all_outputs]
set_output_delay {*}$outside -min 0    [all_outputs]

# ---- reset ----
# rst_n stays asynchronous while shifting. It keeps the functional bound of
# one fast cycle from the pin, so its wire is judged alike in both modes.
set_input_delay {*}$outside -max 550 [get_ports rst_n]
set_input_delay {*}$outside -min 0   [get_ports rst_n]
set_max_delay -ignore_clock_latency 1017.25 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
