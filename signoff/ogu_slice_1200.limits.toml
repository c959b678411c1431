# Cresset-OGU bank slice, 1.2 GHz grade: limits from the specification
kind = "block"
kit = "asap7"
cells = 50000

[timing]
max_delay_ns = 0.833

# Core clock at 1.2 GHz, and at 100 MHz for scan shift
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 0.833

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

# Macro power at full rate, scaled from 1.1 GHz to 1.2 GHz and rounded up
[power]
macro_mw.fakeregfile_128x64 = 3.3
macro_mw.fakeregfile_64x64 = 2.2

# The outline of the 1.1 GHz slice, so that the grade fits the same slot
[[goal]]
figure = "die_area_um2"
max = 9450

# Height 1.5 times the width, within the track grid
[[goal]]
figure = "slice_aspect"
value = "die_height_um / die_width_um"
min = 1.48
max = 1.52

# Release 1.1's outline to within 1 nm, so that the top keeps its floorplan
[[goal]]
figure = "die_width_um"
min = 79.487
max = 79.489

[[goal]]
figure = "die_height_um"
min = 118.799
max = 118.801
