# Cresset-OGU top, 1.2 GHz grade: limits from the specification
kind = "block"
kit = "asap7"
cells = 32000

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

# Ray port
[[timing.port]]
name = ["ray_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

# Changed-cell port
[[timing.port]]
name = ["chg_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# Register ring
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Clock drivers
[[timing.port]]
name = ["clk", "ring_clk"]
driver = "BUFx4_ASAP7_75t_R"

# Every other port and mode
[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Sustained scan from the window centre, cycle for cycle as in release 1.1
# (its bench holds the rate to 0.889 +- 0.005), above the specification's 0.75
[[goal]]
figure = "bench_walker_rate"
min = 0.884
max = 0.894

# Walker output to bank write-back, without contention: release 1.1's 8
# cycles exactly, inside the specification's 9
[[goal]]
figure = "bench_write_latency"
min = 8
max = 8

# The outline of the 1.1 GHz top, so that the grade fits the same slot
[[goal]]
figure = "die_area_um2"
max = 45000

# Release 1.1's outline to within 1 nm
[[goal]]
figure = "die_width_um"
min = 183.599
max = 183.601

[[goal]]
figure = "die_height_um"
min = 244.349
max = 244.351
