# ============================================================================
# spur_canceller_spares.toml -- sign-off configuration of the spare cells
# ============================================================================

include = "signoff/spur_canceller.limits.toml"
design  = "designs/spur_canceller_hold.json"
patience = 2

# The specification's ceiling is the locked cell count itself, 102,000
# synthesized cells, so the size check allows no further margin.
[limits]
size_ratio = 1.0

# The spares change no function, so the reference of the equivalence check
# stays the synthesis of the lane hold's patched RTL.
[files]
synth = "build/hold/synth/synth.v"
def   = "build/spares/6_final.def"
gds   = "build/spares/6_final.gds"

# ---- frozen layout ----
# The spares are an all-layer ECO that keeps placement. Every cell of the
# lane hold's layout keeps its name, master and place, and the ports, pins
# and outline stay. The clock tree keeps its cells and places, and the spare
# flops are its only new sinks.
# The logic kind is left out. It counts the scan input of each of the 170
# registers that a spare flop now stands in front of as a changed input
# (run r12a), although scan_en holds every such pin out of the function.
# The equivalence check against the patched synthesis carries the function.
[frozen]
start  = "build/hold/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare_*"]
reason = "spare modules of release 1.4 on the routed layout of release 1.3; every spare input is tied, every output open, and the spare flops join the clock tree as sinks on existing leaf nets and the scan chains in front of a register of their leaf"

# ---- ECO targets ----
# Setup at SS in mode func keeps 1% of the period beyond the uncertainty,
# as for the earlier ECOs.
[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0.010

# Hold in both modes at both corners, shift included, because the spare
# flops are in the chains from this release on.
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

# The worst clock slew at TT stays at release 1.3's figure, which the block
# plan gives as 49.0 ps (49.025 ps in run r11), to that figure's 0.1 ps.
# New wires routed beside the worst pin's leaf and its clock gate's leaf,
# which no spare flop loads, added 0.0006 fF to each and moved that pin to
# 49.027 ps (run r12a).
[[goal]]
figure = "clock_slew_ps"
max    = 49.049

# The spare count fixed from the placed design before the layout run
# (Spur canceller floorplan, section 11).
[[goal]]
figure = "cells_added"
max    = 1275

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
# make LAYOUT=spares views writes the views of release 1.4 and the spare map
# from the spare layout. The large views are held by their checksums.
[[rebuilt]]
committed = "views/spares/*.lef"
built     = "build/spares/views/*.lef"

[[rebuilt]]
committed = "views/spares/*.lib"
built     = "build/spares/views/*.lib"

[[rebuilt]]
committed = "views/spares/*.sdc"
built     = "build/spares/views/*.sdc"

[[rebuilt]]
committed = "views/spares/SHA256SUMS"
built     = "build/spares/views/SHA256SUMS"

# The spare map, from which a later metal fix is planned
[[rebuilt]]
committed = "views/spares/*_map.txt"
built     = "build/spares/views/*_map.txt"

# ---- faults ----
# One clock-to-output arc of the SS func model made 10% slower must fail the
# timing model check on the receive interface.
[[fault]]
name    = "slow_model_arc"
build   = "python3 tests/faults/scale_output_arc.py build/spares/views/spur_canceller_spares_func_slow.lib rx_tready"
command = "make LAYOUT=spares timing-model"
says    = "FAULT rx output"
needs   = ["build/spares/views/spur_canceller_spares.v", "build/spares/views/spur_canceller_spares_slow.spef",
           "build/spares/views/spur_canceller_spares_fast.spef", "build/spares/views/spur_canceller_spares.lef"]
release = true

# The same on one scan output arc of the SS shift model, which must fail the
# check on the scan_out interface.
[[fault]]
name    = "slow_scan_arc"
build   = "python3 tests/faults/scale_output_arc.py build/spares/views/spur_canceller_spares_shift_slow.lib 'scan_out[0]'"
command = "make LAYOUT=spares timing-model"
says    = "FAULT scan_out output"
needs   = ["build/spares/views/spur_canceller_spares.v", "build/spares/views/spur_canceller_spares_slow.spef",
           "build/spares/views/spur_canceller_spares_fast.spef", "build/spares/views/spur_canceller_spares.lef"]
release = true
