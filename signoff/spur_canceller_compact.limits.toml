# Spur canceller, compact revision: sign-off limits, from the specification
kind = "block"
kit = "asap7"
cells = 102000                      # ceiling: twice the planned 51,000 cells

# clk: 983.04 MHz in func, 100 MHz scan shift
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.01725
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Receive in (west), decimation filter adjacent
[[timing.port]]
name = ["rx_*"]
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Cleaned out (east), channel filter adjacent
[[timing.port]]
name = ["clean_*"]
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Reference in (north), from the baseband across the die
[[timing.port]]
name = ["ref_*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Every other port in func (clock, reset, scan)
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power assumed by the specification, on top of Liberty
[power]
macro_mw = { fakeram_256x64 = 3.0, fakeregfile_64x64 = 2.0 }

# Throughput: 16 cycles per sample, sustained
[[goal]]
figure = "bench_cycles_per_sample"
max = 16.0

# Outline of the compact revision, fixed before its first synthesis: the
# largest 1.2:1 core in whole rows with a die within 80% of the six-lane die
# (41,007.7 um2), core 193.428 x 161.190 um inside a 2.16 um margin, die
# 197.748 x 165.510 um (32,729.3 um2)
[[goal]]
figure = "die_area_um2"
min = 32728.8
max = 32729.8
