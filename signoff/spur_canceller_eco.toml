# ============================================================================
# spur_canceller_eco.toml -- sign-off configuration of the leakage ECO
# ============================================================================

include = "signoff/spur_canceller.limits.toml"
design  = "design.json"
patience = 2

# The specification's ceiling is the locked cell count itself, 102,000
# synthesized cells, so the size check allows no further margin.
[limits]
size_ratio = 1.0

# The ECO changes no logic, so the synthesized netlist of the base layout
# stays the reference.
[files]
synth = "build/flow/synth/synth.v"
def   = "build/eco/6_final.def"
gds   = "build/eco/6_final.gds"

# ---- frozen base ----
# Only the masters of cells change, between flavours of one footprint.
# Every cell keeps its name and place, and every wire stays.
[frozen]
start  = "build/flow/orfs/results/asap7/spur_canceller/base/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree", "placement"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9",
          "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]
reason = "leakage recovery by threshold-voltage swap on the routed layout of release 1.0.1"

# ---- ECO targets ----
# Setup at SS in mode func keeps 1% of the period beyond the uncertainty
# for the difference between the ECO's timer and this one.
[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0.010

[[goal]]
figure = "hold_slack_ns"
min    = 0.0

[[goal]]
figure = "power_mw"
max    = 113.973

[[goal]]
figure = "cell_area_um2"
max    = 13003.5

[[goal]]
figure = "leakage_power_mw"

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
# make views writes these from the ECO's layout. The large views are held
# by their checksums.
[[rebuilt]]
committed = "views/*.lef"
built     = "build/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built     = "build/views/*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built     = "build/views/*.sdc"

[[rebuilt]]
committed = "views/SHA256SUMS"
built     = "build/views/SHA256SUMS"

# ---- faults ----
# One clock-to-output arc of the SS func model made 10% slower must fail the
# timing model check on the receive interface.
[[fault]]
name    = "slow_model_arc"
build   = "python3 tests/faults/scale_output_arc.py build/views/spur_canceller_func_slow.lib rx_tready"
command = "make timing-model"
says    = "FAULT rx output"
needs   = ["build/views/spur_canceller.v", "build/views/spur_canceller_slow.spef",
           "build/views/spur_canceller_fast.spef", "build/views/spur_canceller.lef"]
release = true

# The same on one scan output arc of the SS shift model, which must fail the
# check on the scan_out interface.
[[fault]]
name    = "slow_scan_arc"
build   = "python3 tests/faults/scale_output_arc.py build/views/spur_canceller_shift_slow.lib 'scan_out[0]'"
command = "make timing-model"
says    = "FAULT scan_out output"
needs   = ["build/views/spur_canceller.v", "build/views/spur_canceller_slow.spef",
           "build/views/spur_canceller_fast.spef", "build/views/spur_canceller.lef"]
release = true
