# Cresset-OGU top, release 1.2 (ECO on release 1.1)
include = "signoff/ogu_top.limits.toml"
design = "eco12/ogu_top.json"

[files]
synth = "build/eco12/ogu_top/1_synth.v"
odb = "build/eco12/ogu_top/6_final.odb"
gds = "build/eco12/ogu_top/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/ogu_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ogu_top_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/ogu_top_bist.sdc"]

# Hardened slice, placed four times
[[macro]]
name = "ogu_slice"
lef = "build/eco12/ogu_slice/ogu_slice.lef"
gds = "build/eco12/ogu_slice/6_final.gds"
lib = { slow = "build/eco12/ogu_slice/ogu_slice_ss.lib", typical = "build/eco12/ogu_slice/ogu_slice_tt.lib", fast = "build/eco12/ogu_slice/ogu_slice_ff.lib" }
report = "build/eco12/signoff/ogu_slice/report.json"

# SRAM macros inside the slices
[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco12/src/tb/ogu_tb_pkg.sv", "build/eco12/src/model/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/eco12/src/tb/ogu_tb_pkg.sv", "build/eco12/src/model/fakeregfile_64x64.sv"]

# Crossings
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
to = ["u_slice*.rst_n", "u_slice*.ring_rst_n"]
reason = "each slice synchronizes the pad resets itself, which the slice's own sign-off checks"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "each pad reset reaches only the reset synchronizer of its own clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_top_regs.control_req", "u_top_regs.snap_req"]
reason = "handshake requests from the ring side, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_top_regs.control_ack", "u_top_regs.snap_ack", "u_top_regs.loading", "u_top_regs.busy", "u_top_regs.scan_open_seen", "u_top_regs.scan_reuse_flag"]
reason = "acknowledges and status levels from the core side, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_top_regs.control_ray_enable", "u_top_regs.control_clear"]
reason = "held CONTROL value, taken on the core side only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_top_regs.counter_hold"]
reason = "held counter snapshot, copied on the ring side only after the synchronized acknowledge"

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

# Power from the workload run, fed as the SoC's bumps would feed it: one 16 um pad every 40 um
# for each rail, VSS pads 18 um east of the VDD pads, each pad taken as three points along the
# M9 strap of its own net that runs under it.
[power]
workload = "test=workload"
sources.VDD = [
  ["M9", 25.08, 18.2], ["M9", 25.08, 24.2], ["M9", 25.08, 30.2], ["M9", 65.08, 18.2], ["M9", 65.08, 24.2], ["M9", 65.08, 30.2], ["M9", 105.08, 18.2], ["M9", 105.08, 24.2], ["M9", 105.08, 30.2], ["M9", 145.08, 18.2], ["M9", 145.08, 24.2], ["M9", 145.08, 30.2],
  ["M9", 25.08, 58.2], ["M9", 25.08, 64.2], ["M9", 25.08, 70.2], ["M9", 65.08, 58.2], ["M9", 65.08, 64.2], ["M9", 65.08, 70.2], ["M9", 105.08, 58.2], ["M9", 105.08, 64.2], ["M9", 105.08, 70.2], ["M9", 145.08, 58.2], ["M9", 145.08, 64.2], ["M9", 145.08, 70.2],
  ["M9", 25.08, 98.2], ["M9", 25.08, 104.2], ["M9", 25.08, 110.2], ["M9", 65.08, 98.2], ["M9", 65.08, 104.2], ["M9", 65.08, 110.2], ["M9", 105.08, 98.2], ["M9", 105.08, 104.2], ["M9", 105.08, 110.2], ["M9", 145.08, 98.2], ["M9", 145.08, 104.2], ["M9", 145.08, 110.2],
  ["M9", 25.08, 138.2], ["M9", 25.08, 144.2], ["M9", 25.08, 150.2], ["M9", 65.08, 138.2], ["M9", 65.08, 144.2], ["M9", 65.08, 150.2], ["M9", 105.08, 138.2], ["M9", 105.08, 144.2], ["M9", 105.08, 150.2], ["M9", 145.08, 138.2], ["M9", 145.08, 144.2], ["M9", 145.08, 150.2],
  ["M9", 25.08, 178.2], ["M9", 25.08, 184.2], ["M9", 25.08, 190.2], ["M9", 65.08, 178.2], ["M9", 65.08, 184.2], ["M9", 65.08, 190.2], ["M9", 105.08, 178.2], ["M9", 105.08, 184.2], ["M9", 105.08, 190.2], ["M9", 145.08, 178.2], ["M9", 145.08, 184.2], ["M9", 145.08, 190.2],
  ["M9", 25.08, 218.2], ["M9", 25.08, 224.2], ["M9", 25.08, 230.2], ["M9", 65.08, 218.2], ["M9", 65.08, 224.2], ["M9", 65.08, 230.2], ["M9", 105.08, 218.2], ["M9", 105.08, 224.2], ["M9", 105.08, 230.2], ["M9", 145.08, 218.2], ["M9", 145.08, 224.2], ["M9", 145.08, 230.2],
]
sources.VSS = [
  ["M9", 43.08, 18.2], ["M9", 43.08, 24.2], ["M9", 43.08, 30.2], ["M9", 83.08, 18.2], ["M9", 83.08, 24.2], ["M9", 83.08, 30.2], ["M9", 123.08, 18.2], ["M9", 123.08, 24.2], ["M9", 123.08, 30.2], ["M9", 163.08, 18.2], ["M9", 163.08, 24.2], ["M9", 163.08, 30.2],
  ["M9", 43.08, 58.2], ["M9", 43.08, 64.2], ["M9", 43.08, 70.2], ["M9", 83.08, 58.2], ["M9", 83.08, 64.2], ["M9", 83.08, 70.2], ["M9", 123.08, 58.2], ["M9", 123.08, 64.2], ["M9", 123.08, 70.2], ["M9", 163.08, 58.2], ["M9", 163.08, 64.2], ["M9", 163.08, 70.2],
  ["M9", 43.08, 98.2], ["M9", 43.08, 104.2], ["M9", 43.08, 110.2], ["M9", 83.08, 98.2], ["M9", 83.08, 104.2], ["M9", 83.08, 110.2], ["M9", 123.08, 98.2], ["M9", 123.08, 104.2], ["M9", 123.08, 110.2], ["M9", 163.08, 98.2], ["M9", 163.08, 104.2], ["M9", 163.08, 110.2],
  ["M9", 43.08, 138.2], ["M9", 43.08, 144.2], ["M9", 43.08, 150.2], ["M9", 83.08, 138.2], ["M9", 83.08, 144.2], ["M9", 83.08, 150.2], ["M9", 123.08, 138.2], ["M9", 123.08, 144.2], ["M9", 123.08, 150.2], ["M9", 163.08, 138.2], ["M9", 163.08, 144.2], ["M9", 163.08, 150.2],
  ["M9", 43.08, 178.2], ["M9", 43.08, 184.2], ["M9", 43.08, 190.2], ["M9", 83.08, 178.2], ["M9", 83.08, 184.2], ["M9", 83.08, 190.2], ["M9", 123.08, 178.2], ["M9", 123.08, 184.2], ["M9", 123.08, 190.2], ["M9", 163.08, 178.2], ["M9", 163.08, 184.2], ["M9", 163.08, 190.2],
  ["M9", 43.08, 218.2], ["M9", 43.08, 224.2], ["M9", 43.08, 230.2], ["M9", 83.08, 218.2], ["M9", 83.08, 224.2], ["M9", 83.08, 230.2], ["M9", 123.08, 218.2], ["M9", 123.08, 224.2], ["M9", 123.08, 230.2], ["M9", 163.08, 218.2], ["M9", 163.08, 224.2], ["M9", 163.08, 230.2],
]

# The ECO starts from the routed top of release 1.1, and only adds cells in
# free sites
[frozen]
start = "build/eco/ogu_top/6_final.odb"
keep = ["pins", "pin_order", "outline", "clock_tree", "placement"]
# The fill taken up where the new cells stand is not named in except: the
# check counts no fill cell, and an except entry that matches no change
# fails. The record of the ECO lists those fill cells.

# Targets of the ECO, twice the estimate in runs/eco_release_1_2.rst
[[goal]]
figure = "cells_added"
max = 8

[[goal]]
figure = "nets_rerouted"
max = 22

[[goal]]
figure = "cells_moved"
max = 0
