# Cresset-OGU top: limits from the specification
kind = "block"
kit = "asap7"
cells = 32000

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

# Sustained scan from the window centre
[[goal]]
figure = "bench_walker_rate"
min = 0.75

# Walker output to bank write-back, without contention
[[goal]]
figure = "bench_write_latency"
max = 9

# Outline of four slices at 54% around the spine, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 45000
