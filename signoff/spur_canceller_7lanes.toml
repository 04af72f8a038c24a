# ============================================================================
# spur_canceller_7lanes.toml -- sign-off configuration of the seven-lane block
# ============================================================================

include = "signoff/spur_canceller_7lanes.limits.toml"
design  = "designs/spur_canceller_7lanes.json"
patience = 2

# The specification's ceiling is the locked cell count itself, 115,000
# synthesized cells, so the size check allows no further margin.
[limits]
size_ratio = 1.0

[files]
synth = "build/7lanes/flow/synth/synth.v"
def   = "build/7lanes/flow/orfs/results/asap7/spur_canceller/base/6_final.def"
gds   = "build/7lanes/flow/orfs/results/asap7/spur_canceller/base/6_final.gds"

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
# make LANES=7 views writes these from the final base layout. The large
# views are held by their checksums.
[[rebuilt]]
committed = "views/7lanes/*.lef"
built     = "build/7lanes/views/*.lef"

[[rebuilt]]
committed = "views/7lanes/*.lib"
built     = "build/7lanes/views/*.lib"

[[rebuilt]]
committed = "views/7lanes/*.sdc"
built     = "build/7lanes/views/*.sdc"

[[rebuilt]]
committed = "views/7lanes/SHA256SUMS"
built     = "build/7lanes/views/SHA256SUMS"

# ---- faults ----
# One clock-to-output arc of the SS func model made 10% slower must fail the
# timing model check on the receive interface.
[[fault]]
name    = "slow_model_arc"
build   = "python3 tests/faults/scale_output_arc.py build/7lanes/views/spur_canceller_7lanes_func_slow.lib rx_tready"
command = "make LANES=7 timing-model"
says    = "FAULT rx output"
needs   = ["build/7lanes/views/spur_canceller_7lanes.v", "build/7lanes/views/spur_canceller_7lanes_slow.spef",
           "build/7lanes/views/spur_canceller_7lanes_fast.spef", "build/7lanes/views/spur_canceller_7lanes.lef"]
release = true

# The same on one scan output arc of the SS shift model, which must fail the
# check on the scan_out interface.
[[fault]]
name    = "slow_scan_arc"
build   = "python3 tests/faults/scale_output_arc.py build/7lanes/views/spur_canceller_7lanes_shift_slow.lib 'scan_out[0]'"
command = "make LANES=7 timing-model"
says    = "FAULT scan_out output"
needs   = ["build/7lanes/views/spur_canceller_7lanes.v", "build/7lanes/views/spur_canceller_7lanes_slow.spef",
           "build/7lanes/views/spur_canceller_7lanes_fast.spef", "build/7lanes/views/spur_canceller_7lanes.lef"]
release = true
