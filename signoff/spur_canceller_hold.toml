# ============================================================================
# spur_canceller_hold.toml -- sign-off configuration of the lane hold ECO
# ============================================================================

include = "signoff/spur_canceller.limits.toml"
design  = "designs/spur_canceller_hold.json"
patience = 2

# The specification's ceiling is the locked cell count itself, 102,000
# synthesized cells, so the size check allows no further margin.
[limits]
size_ratio = 1.0

# The patched RTL is synthesized again, and that netlist is the reference of
# the equivalence check.
[files]
synth = "build/hold/synth/synth.v"
def   = "build/hold/6_final.def"
gds   = "build/hold/6_final.gds"

# ---- frozen layout ----
# The lane hold is an all-layer ECO that keeps placement. Every cell of the
# leakage ECO's layout keeps its name, master and place, and the ports, pins
# and outline stay. The clock tree keeps its cells and places, and the new
# registers are its only new sinks.
[frozen]
start  = "build/eco/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_canceller_core.filter_hold*", "u_canceller_core.operand_hold*", "u_ref_ingress.hold*",
          "u_ref_ingress.entry_hold*", "u_ref_ingress.sample_hold*"]
reason = "lane hold ECO on the routed layout of release 1.1; the 42 new registers of the hold mask join the clock tree as sinks on existing leaf nets"

# ---- ECO targets ----
# Setup at SS in mode func keeps 1% of the period beyond the uncertainty,
# as for the leakage ECO.
[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0.010

[[goal]]
figure = "hold_slack_ns"
min    = 0.0

# The netlist change derived from the patched synthesis before the layout
# run: 42 registers, 112 gates, 8 inverters and 24 buffers.
[[goal]]
figure = "cells_added"
max    = 186

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "power_mw"

[[goal]]
figure = "cell_area_um2"

# ---- modes ----
[[mode]]
name = "func"
sdc  = ["constraints/spur_canceller.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/spur_canceller.shift.sdc"]

# ---- macros ----
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

# ---- scan ----
[[inserted]]
ports  = ["scan_in*", "scan_out*"]
hold   = { scan_en = 0 }
stage  = "layout"
reason = "the chains are stitched after placement; the RTL ties scan_out low and leaves scan_in unread"

# ---- crossings ----
[[crossing]]
scheme = "synchroniser"
from   = ["rst_n"]
modes  = ["func", "shift"]
reason = "asynchronous reset pin, taken by the two-flop reset synchronizer and used synchronously behind it"

# ---- power ----
# Full load runs from the end of the reset sweep and the pipeline fill to
# the start of the idle gap, which the workload run prints.
[power]
workload = "case=workload"
from_ns  = 1000
to_ns    = "idle_start_ns"

# ---- hand-off views ----
# make LAYOUT=hold views writes the views of release 1.3 from the lane hold
# layout. The large views are held by their checksums.
[[rebuilt]]
committed = "views/hold/*.lef"
built     = "build/hold/views/*.lef"

[[rebuilt]]
committed = "views/hold/*.lib"
built     = "build/hold/views/*.lib"

[[rebuilt]]
committed = "views/hold/*.sdc"
built     = "build/hold/views/*.sdc"

[[rebuilt]]
committed = "views/hold/SHA256SUMS"
built     = "build/hold/views/SHA256SUMS"

# ---- faults ----
# One clock-to-output arc of the SS func model made 10% slower must fail the
# timing model check on the receive interface.
[[fault]]
name    = "slow_model_arc"
build   = "python3 tests/faults/scale_output_arc.py build/hold/views/spur_canceller_hold_func_slow.lib rx_tready"
command = "make LAYOUT=hold timing-model"
says    = "FAULT rx output"
needs   = ["build/hold/views/spur_canceller_hold.v", "build/hold/views/spur_canceller_hold_slow.spef",
           "build/hold/views/spur_canceller_hold_fast.spef", "build/hold/views/spur_canceller_hold.lef"]
release = true

# The same on one scan output arc of the SS shift model, which must fail the
# check on the scan_out interface.
[[fault]]
name    = "slow_scan_arc"
build   = "python3 tests/faults/scale_output_arc.py build/hold/views/spur_canceller_hold_shift_slow.lib 'scan_out[0]'"
command = "make LAYOUT=hold timing-model"
says    = "FAULT scan_out output"
needs   = ["build/hold/views/spur_canceller_hold.v", "build/hold/views/spur_canceller_hold_slow.spef",
           "build/hold/views/spur_canceller_hold_fast.spef", "build/hold/views/spur_canceller_hold.lef"]
release = true
