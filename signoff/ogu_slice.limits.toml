# Cresset-OGU bank slice: limits from the specification
kind = "block"
kit = "asap7"
cells = 50000

[timing]
max_delay_ns = 0.909

# Core clock at 1.1 GHz, and at 100 MHz for scan shift
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 0.909

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0

# Register ring clock
[[timing.clock]]
name = "ring_clk"
period_ns = 10.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.027]

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Macro power at full rate
[power]
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeregfile_64x64 = 2.0

# Outline from the starting utilization of 54%, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 9450

# Height 1.5 times the width, within the track grid
[[goal]]
figure = "slice_aspect"
value = "die_height_um / die_width_um"
min = 1.48
max = 1.52
