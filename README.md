# Cresset-OGU

Cresset-OGU is the ray-casting log-odds occupancy grid updater of a perception SoC. It takes lidar rays as 72-bit
descriptors on a valid/ready port, walks each ray with eight Bresenham walkers, and keeps a saturating 8-bit log-odds
value for each cell of a 128x128 robot-centred grid in 32 two-port SRAM banks. A spine crossbar sends each cell update to
one of four bank slices, each slice applies it in a fixed three-cycle read, update and write-back pipeline, and cells
that cross the occupancy threshold leave on a 32-bit changed-cell port. Configuration, status and memory BIST run over a
register ring on its own 100 MHz clock. The block is built in ASAP7 for 1.1 GHz at SS as two levels: `ogu_slice`,
hardened once and placed four times, and `ogu_top`.

<img src="doc/images/ogu_top_place.png" width="300" alt="ogu_top placed: four slices around the spine">

The picture shows the placed top (run top-final): slices 0 and 1 in the west column, slices 2 and 3 mirrored in the east
column, and the spine between them.

**Status: not signed off.** The design is placed at both levels. Clock trees, routing, GDS and the full sign-off runs
are not done yet. The figures below come from commit `f217f19` (RTL unchanged since `f0867ae`).

## Targets and results

| target | limit | result | run |
|---|---|---|---|
| walker rate over a scan from the window centre | at least 0.75 (0.80 for margin) | 0.89 | bench `test=workload` |
| walker output to bank write-back, no contention | at most 9 cycles | 8 | bench `test=latency` |
| bank read, update and write-back | exactly 3 cycles | 3, every write checked | bench `test=latency` and every run |
| placed setup slack at SS, func and bist, slice | no worse than -45 ps | +22.0 ps | slice-final |
| placed setup slack at SS, func and bist, top | no worse than -45 ps | +43.0 ps | top-final |
| bank update path slack (placed, SS) | positive | +147 ps | slice-final |
| SLVT share | at most 28% | slice 19.2%, top 15.0% | slice-final, top-final |
| slice starting utilization | 54% | 53.9% at floorplan, 54.7% placed | slice-final |
| slice aspect | height 1.5 times width | 79.488 x 118.800 um (1.495) | slice-final |
| slice cells | about 25,000 (estimate) | 15,414 placed | slice-final |
| top's own cells | about 16,000 (estimate) | 15,949 placed with 8 walkers | top-final |
| channel between slices of a column | at most 10 um | 4.32 um | top-final |
| MBIST pass on every macro, injected fault flagged | required | pass, faults found at the right macro, row and bit | bench `test=bist` |
| clock insertion | at most 595 ps | not measured (no clock tree at the top) | |
| static IR drop | 3% (1.0% slice, 2.0% top) | not measured | |
| scan chains | at most 500 flops, balanced | not stitched | |
| sign-off | SIGNOFF PASS | lock, design, bench and mutants pass; the rest is not run | `make ci` |

Bench figures are from the eleven runs of `tb/ogu_tb.sv` on the RTL; placement figures are from the run records in
`runs/`. The SRAM views are typical only, so every timing figure that includes a macro is an estimate under a 10% derate.

## Closed and open

Closed:

* Full RTL of every unit, at full size: eight walkers, four slices, 32 grid and 4 list macros.
* Specification, interface, ring register map and review table in `doc/`.
* Reference model, self-checking top testbench with eleven runs (5.9 s together), mutants and coverage passing.
* Murphi models of the bank pipeline and the update path (`make model`), the filter counterexample fixed in the design.
* Constraints for func, shift and bist at both levels; `signoff run --early` at both levels.
* The flow through placement at both levels, meeting the placed timing target.

Open:

* Scan stitching, the scan shift simulation and the scan document.
* Clock trees with the 230 ps and 290 ps insertion split, routing, GDS and the slice's routed views.
* Full `signoff run` in every mode at both levels, flat timing, IR drop and the project's own sign-off scripts.
* The slice is about 40% below the plan's cell estimate, and the block as placed totals about 77,600 cells against
  the estimate of 116,000. The estimate came from the plan; no logic is added to reach it.

## Use

The project needs the `signoff` command, Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, KLayout and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`, all on the machine's path. `make model` installs `rumur` from Debian
when it is missing.

| command | what it does |
|---|---|
| `make ci` | the test command: function checks with mutants at both levels, the slice flow through global placement, the floorplan check and its bad case, and `signoff run --early` at both levels |
| `make all` | synthesis, floorplan and placement of both levels, reports and pictures |
| `make model` | both Murphi models (about 8 minutes) |
| `make early` | `signoff run --early` on both placed levels |
| `signoff run signoff/ogu_top.toml --only design,bench --out build/so_bench` | the testbench alone |

`build/` holds every result and is rebuilt by make from the committed files.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | one SystemVerilog module per file, `ogu_pkg.sv` first |
| `model/` | reference model, macro models, Murphi models, spine cycle model |
| `tb/` | top testbench and its package |
| `tests/` | unit benches and test inputs |
| `constraints/` | SDC by level and mode |
| `flow/` | Tcl flow library and per-level setup, floorplan and clock files |
| `scripts/` | the project's own checks and the CI script |
| `signoff/` | the specification's limits and the sign-off configurations |
| `doc/` | specification, interface, ring registers, design review |
| `runs/` | run table and run records |
