# ============================================================================
# spur_canceller_compact.toml -- sign-off configuration of the compact revision
# ============================================================================

include = "signoff/spur_canceller_compact.limits.toml"
design  = "designs/spur_canceller_hold_edit.json"
patience = 2

# The specification's ceiling is the locked cell count itself, 102,000
# synthesized cells, so the size check allows no further margin.
[limits]
size_ratio = 1.0

# The revision is rebuilt from the twice-patched RTL copy, whose synthesis
# is the reference of the equivalence check. The layout is the one after
# leakage recovery.
[files]
synth = "build/compact/flow/synth/synth.v"
def   = "build/compact/eco/6_final.def"
gds   = "build/compact/eco/6_final.gds"

# ---- targets ----
# Setup at SS in mode func keeps 1% of the period beyond the uncertainty,
# as for the ECOs that carry leakage recovery.
[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0.010

[[goal]]
figure = "hold_slack_func_SS_ns"
min    = 0.0

[[goal]]
figure = "hold_slack_func_FF_ns"
min    = 0.0

[[goal]]
figure = "hold_slack_shift_SS_ns"
min    = 0.0

[[goal]]
figure = "hold_slack_shift_FF_ns"
min    = 0.0

# The workload's power may not exceed release 1.5's 113.935 mW (run r13c).
[[goal]]
figure = "power_mw"
max    = 113.935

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
# make REVISION=compact views writes the views of release 1.6 and the spare
# map from the layout after leakage recovery. The large views are held by
# their checksums.
[[rebuilt]]
committed = "views/compact/*.lef"
built     = "build/compact/views/*.lef"

[[rebuilt]]
committed = "views/compact/*.lib"
built     = "build/compact/views/*.lib"

[[rebuilt]]
committed = "views/compact/*.sdc"
built     = "build/compact/views/*.sdc"

[[rebuilt]]
committed = "views/compact/SHA256SUMS"
built     = "build/compact/views/SHA256SUMS"

# The spare map, from which a later metal fix is planned
[[rebuilt]]
committed = "views/compact/*_map.txt"
built     = "build/compact/views/*_map.txt"

# ---- faults ----
# One clock-to-output arc of the SS func model made 10% slower must fail the
# timing model check on the receive interface.
[[fault]]
name    = "slow_model_arc"
build   = "python3 tests/faults/scale_output_arc.py build/compact/views/spur_canceller_compact_func_slow.lib rx_tready"
command = "make REVISION=compact timing-model"
says    = "FAULT rx output"
needs   = ["build/compact/views/spur_canceller_compact.v", "build/compact/views/spur_canceller_compact_slow.spef",
           "build/compact/views/spur_canceller_compact_fast.spef", "build/compact/views/spur_canceller_compact.lef"]
release = true

# The same on one scan output arc of the SS shift model, which must fail the
# check on the scan_out interface.
[[fault]]
name    = "slow_scan_arc"
build   = "python3 tests/faults/scale_output_arc.py build/compact/views/spur_canceller_compact_shift_slow.lib 'scan_out[0]'"
command = "make REVISION=compact timing-model"
says    = "FAULT scan_out output"
needs   = ["build/compact/views/spur_canceller_compact.v", "build/compact/views/spur_canceller_compact_slow.spef",
           "build/compact/views/spur_canceller_compact_fast.spef", "build/compact/views/spur_canceller_compact.lef"]
release = true
