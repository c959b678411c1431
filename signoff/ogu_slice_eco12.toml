# Cresset-OGU bank slice, release 1.2 (ECO on release 1.1)
include = "signoff/ogu_slice.limits.toml"
design = "eco12/ogu_slice.json"

[files]
synth = "build/eco12/ogu_slice/1_synth.v"
odb = "build/eco12/ogu_slice/6_final.odb"
gds = "build/eco12/ogu_slice/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/ogu_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ogu_slice_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/ogu_slice_bist.sdc"]

# Port budgets: the slice keeps 35% of each period inside, and the top gets the other 65%.
# Every port is on the spine edge, and the mirrored slices see the same wires, so one
# budget serves both orientations.
[[timing.port]]
name = ["clk", "ring_clk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["*"]
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Slice bench, run beside the top's bench. It alone sees the slice's chg_data
# while chg_valid is low, because the top's merge takes slice data only on a
# transfer. Seed 3 leaves seq away from 0 at the clear, which the idle check
# must then allow.
[[extra_bench]]
top = "ogu_slice_tb"
files = ["build/eco12/src/tb/ogu_tb_pkg.sv", "build/eco12/src/model/ogu_ref_pkg.sv", "build/eco12/src/tests/unit/ogu_slice_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+seed=1", "+seed=3"]

# SRAM macros, timed by the kit's typical view. Their power is the specification's
# (3 mW a grid macro, 2 mW the list macro, under [power]), so sign-off reads a copy of
# the view without its power tables, made by scripts/macro_power_lib.py.
[[macro]]
name = "fakeregfile_128x64"
lib = { typical = "build/signoff_views/fakeregfile_128x64.lib" }
model = ["build/eco12/src/tb/ogu_tb_pkg.sv", "build/eco12/src/model/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
lib = { typical = "build/signoff_views/fakeregfile_64x64.lib" }
model = ["build/eco12/src/tb/ogu_tb_pkg.sv", "build/eco12/src/model/fakeregfile_64x64.sv"]

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "each pad reset reaches only the reset synchronizer of its own clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_slice_regs.command_req", "u_slice_regs.config_req", "u_slice_regs.snap_req"]
reason = "handshake requests from the ring side, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_slice_regs.command_ack", "u_slice_regs.config_ack", "u_slice_regs.snap_ack", "u_slice_regs.needs_config", "busy", "u_slice_regs.drained_seen", "bist_done"]
reason = "acknowledges and status levels from the core side, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_slice_regs.hit_inc_staged", "u_slice_regs.free_inc_staged", "u_slice_regs.threshold_staged", "u_slice_regs.command_bist"]
reason = "held ring-side data, loaded on the core side only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_slice_regs.counter_hold", "bist_fail", "bist_fail_macro", "bist_fail_addr", "bist_fail_bit"]
reason = "held core-side data, copied on the ring side only after the synchronized acknowledge or done"

[[crossing]]
scheme = "static"
from = ["slice_id"]
reason = "the slice number is tied to a constant at the top"

[[crossing]]
scheme = "static"
from = ["scan_en"]
modes = ["shift"]
reason = "scan enable changes only while the test clocks are stopped between shift and capture"

# Scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by placement after synthesis"

# Power from the top's workload run, as slice 0 sees it
[power]
workload = "test=workload"

# Macro power at full rate, as the specification assumes it
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeregfile_64x64 = 2.0

# The ECO starts from the routed slice of release 1.1, and only adds cells in
# free sites
[frozen]
start = "build/eco/ogu_slice/6_final.odb"
keep = ["pins", "pin_order", "outline", "clock_tree", "placement"]
# The fill taken up where the new cells stand is not named in except: the
# check counts no fill cell, and an except entry that matches no change
# fails. The record of the ECO lists those fill cells.

# Targets of the ECO, twice the estimate in runs/eco_release_1_2.rst
[[goal]]
figure = "cells_added"
max = 30

[[goal]]
figure = "nets_rerouted"
max = 82

[[goal]]
figure = "cells_moved"
max = 0
