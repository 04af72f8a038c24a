# ============================================================================
# spur_canceller_hold_edit.toml -- sign-off configuration of the hold edit
# ============================================================================

include = "signoff/spur_canceller.limits.toml"
design  = "designs/spur_canceller_hold_edit.json"
patience = 2

# The specification's ceiling is the locked cell count itself, 102,000
# synthesized cells, so the size check allows no further margin.
[limits]
size_ratio = 1.0

# The hold edit changes the function, so the reference of the equivalence
# check is the synthesis of the RTL copy with both patches applied.
[files]
synth = "build/hold_edit/synth/synth.v"
def   = "build/hold_edit/6_final.def"
gds   = "build/hold_edit/6_final.gds"

# ---- frozen layout ----
# The hold edit is a metal-only fix on the spare layout. Every cell, master,
# place and filler stays, and so do the ports, pins, pin order, outline and
# clock tree. Only M1 to M4 and V1 to V3 may change, so every wire, via and
# fill shape from V4 up is held.
# The logic kind is left out, because the fix changes the function of the
# hold mask's next state. The equivalence check against the twice-patched
# synthesis carries the function.
[frozen]
start  = "build/spares/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "metal-only fix of release 1.5 on the spare layout of release 1.4; spare gates take the new logic, and only M1 to M4 and V1 to V3 change"

# ---- fix targets ----
# Setup at SS in mode func keeps 1% of the period beyond the uncertainty,
# as for the earlier ECOs.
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

# A metal-only fix adds, removes, moves and resizes no cell.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# The nets that the fix touches, counted from the change file and release
# 1.4's DEF before the layout run: 34 existing nets (20 tapped, 6 old next
# states of the hold register, 8 tie nets) and 34 new nets (Spur canceller
# floorplan, section 12). The sign-off figure counts both kinds.
[[goal]]
figure = "nets_rerouted"
max    = 68

# The worst clock slew at TT stays at release 1.4's 49.027 ps (run r12), to
# the report's precision of 1 fs.
[[goal]]
figure = "clock_slew_ps"
max    = 49.027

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
# make LAYOUT=hold_edit views writes the views of release 1.5 and the spare map
# from the fixed layout. The large views are held by their checksums.
[[rebuilt]]
committed = "views/hold_edit/*.lef"
built     = "build/hold_edit/views/*.lef"

[[rebuilt]]
committed = "views/hold_edit/*.lib"
built     = "build/hold_edit/views/*.lib"

[[rebuilt]]
committed = "views/hold_edit/*.sdc"
built     = "build/hold_edit/views/*.sdc"

[[rebuilt]]
committed = "views/hold_edit/SHA256SUMS"
built     = "build/hold_edit/views/SHA256SUMS"

# The spare map, from which a later metal fix is planned
[[rebuilt]]
committed = "views/hold_edit/*_map.txt"
built     = "build/hold_edit/views/*_map.txt"

# ---- faults ----
# One clock-to-output arc of the SS func model made 10% slower must fail the
# timing model check on the receive interface.
[[fault]]
name    = "slow_model_arc"
build   = "python3 tests/faults/scale_output_arc.py build/hold_edit/views/spur_canceller_hold_edit_func_slow.lib rx_tready"
command = "make LAYOUT=hold_edit timing-model"
says    = "FAULT rx output"
needs   = ["build/hold_edit/views/spur_canceller_hold_edit.v", "build/hold_edit/views/spur_canceller_hold_edit_slow.spef",
           "build/hold_edit/views/spur_canceller_hold_edit_fast.spef", "build/hold_edit/views/spur_canceller_hold_edit.lef"]
release = true

# The same on one scan output arc of the SS shift model, which must fail the
# check on the scan_out interface.
[[fault]]
name    = "slow_scan_arc"
build   = "python3 tests/faults/scale_output_arc.py build/hold_edit/views/spur_canceller_hold_edit_shift_slow.lib 'scan_out[0]'"
command = "make LAYOUT=hold_edit timing-model"
says    = "FAULT scan_out output"
needs   = ["build/hold_edit/views/spur_canceller_hold_edit.v", "build/hold_edit/views/spur_canceller_hold_edit_slow.spef",
           "build/hold_edit/views/spur_canceller_hold_edit_fast.spef", "build/hold_edit/views/spur_canceller_hold_edit.lef"]
release = true
