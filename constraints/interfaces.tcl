# ============================================================================
# interfaces.tcl -- functional port budgets by interface and reset
# ============================================================================

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ---- receive in (west) ----
set rx_inputs [get_ports {rx_tdata[*] rx_tvalid}]
set_input_delay  {*}$outside -max 360 $rx_inputs
set_input_delay  {*}$outside -min 0   $rx_inputs
set_output_delay {*}$outside -max 360 [get_ports rx_tready]
set_output_delay {*}$outside -min 0   [get_ports rx_tready]

# ---- cleaned out (east) ----
set clean_outputs [get_ports {clean_tdata[*] clean_tuser clean_tlast clean_tvalid}]
set_output_delay {*}$outside -max 360 $clean_outputs
set_output_delay {*}$outside -min 0   $clean_outputs
set_input_delay  {*}$outside -max 360 [get_ports clean_tready]
set_input_delay  {*}$outside -min 0   [get_ports clean_tready]

# ---- reference in (north) ----
set ref_inputs [get_ports {ref_tdata[*] ref_tuser ref_tlast ref_tvalid}]
set_input_delay  {*}$outside -max 550 $ref_inputs
set_input_delay  {*}$outside -min 0   $ref_inputs
set_output_delay {*}$outside -max 550 [get_ports ref_tready]
set_output_delay {*}$outside -min 0   [get_ports ref_tready]

# ---- scan ----
set other_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$outside -max 550 $other_inputs
set_input_delay  {*}$outside -min 0   $other_inputs
set_output_delay {*}$outside -max 550 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0   [get_ports {scan_out[*]}]

# ---- reset ----
# rst_n is asynchronous at the pin and feeds only the first stage of the
# reset synchronizer. Its path is bounded to one cycle from the pin, port
# delay included, so its wire gets the same share as any other port. The
# hold check is dropped because the pin has no timing relation to clk.
set_input_delay {*}$outside -max 550 [get_ports rst_n]
set_input_delay {*}$outside -min 0   [get_ports rst_n]
set_max_delay -ignore_clock_latency 1017.25 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
