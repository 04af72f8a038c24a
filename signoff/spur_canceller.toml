# ============================================================================
# spur_canceller.toml -- sign-off configuration of the block
# ============================================================================

include = "signoff/spur_canceller.limits.toml"
design  = "design.json"
patience = 2

# The specification's ceiling is the locked cell count itself, 102,000
# synthesized cells, so the size check allows no further margin.
[limits]
size_ratio = 1.0

[files]
synth = "build/flow/synth/synth.v"
def   = "build/flow/orfs/results/asap7/spur_canceller/base/6_final.def"
gds   = "build/flow/orfs/results/asap7/spur_canceller/base/6_final.gds"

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

# ---- faults ----
# An expected output edited by hand, which the cases check must report
[[fault]]
name    = "stale_case"
patch   = "tests/faults/stale_case.patch"
command = "make check-cases"
says    = "order.expect: differs from a fresh run"
