# Cresset-OGU

Cresset-OGU is the ray-casting log-odds occupancy grid updater of a perception SoC. It takes lidar rays as 72-bit
descriptors on a valid/ready port, walks each ray with eight Bresenham walkers, and keeps a saturating 8-bit log-odds
value for each cell of a 128x128 robot-centred grid in 32 two-port SRAM banks. A spine crossbar sends each cell update to
one of four bank slices, each slice applies it in a fixed three-cycle read, update and write-back pipeline, and cells
that cross the occupancy threshold leave on a 32-bit changed-cell port. Configuration, status and memory BIST run over a
register ring on its own 100 MHz clock. The block is built in ASAP7 for 1.1 GHz at SS as two levels: `ogu_slice`,
hardened once and placed four times, and `ogu_top`.

<img src="doc/images/ogu_top_place.png" width="300" alt="ogu_top placed: four slices around the spine">

The picture shows the placed top (run rebuild-1): slices 0 and 1 in the west column, slices 2 and 3 mirrored in the
east column, and the spine between them.

**Status: not signed off.** The slice is routed to GDS with its views; the top is placed on the routed slice's views.
The top's routing and GDS and the full sign-off runs are not done yet. The figures marked rebuild-1 come from a clean
rebuild of commit `9448339` (`make final gds views all`); the others name their run in `runs/`.

## Targets and results

| target | limit | result | run |
|---|---|---|---|
| walker rate over a scan from the window centre | at least 0.75 (0.80 for margin) | 0.89 | bench `test=workload` |
| walker output to bank write-back, no contention | at most 9 cycles | 8 | bench `test=latency` |
| bank read, update and write-back | exactly 3 cycles | 3, every write checked | bench, every run |
| placed setup slack at SS, func and bist, slice | no worse than -45 ps | +43.9 ps | rebuild-1 |
| placed setup slack at SS, func and bist, top | no worse than -45 ps | +5.3 ps | rebuild-1 |
| routed slice, extracted, SS and FF (bist mode) | slack not negative | setup +24.6 ps, hold +10.7 ps | rebuild-1 |
| routed slice DRC (router's checker) | 0 | 0 | rebuild-1 |
| bank update path slack (placed, SS) | positive | +155 to +165 ps | runs/scan_and_one_gate.rst |
| BIST or scan muxing before a macro input | at most one gate | one AO22 on every functional path | `make check-one-gate` |
| clock insertion at SS with 5% late derate | at most 595 ps | slice 242 ps (rebuild-1); trunk 187 ps, flat about 416 ps (top-C, global route) | rebuild-1, top-C |
| SLVT share | at most 28% | slice 19.1%, top 15.0% | rebuild-1 |
| slice starting utilization | 54% | 54.4% placed | rebuild-1 |
| slice aspect | height 1.5 times width | 79.488 x 118.800 um (1.495) | rebuild-1 |
| slice cells | about 25,000 (estimate) | 14,827 synthesized, 14,941 placed | rebuild-1 |
| top's own cells | about 16,000 (estimate) | 15,392 synthesized, 15,955 placed, 8 walkers | rebuild-1 |
| channel between slices of a column | at most 10 um | 4.32 um | rebuild-1 |
| scan chains | at most 500 flops, balanced within 2% | slice 7 x 454/455 + 121 (ring_clk), top 6 x 437/438 + 141 | `make scan-check` |
| MBIST passes on every macro, injected fault flagged | required | pass; single and double faults reported at the right macro, row and bit | bench `test=bist` |
| static IR drop | 3% (1.0% slice, 2.0% top) | not measured | |
| sign-off | SIGNOFF PASS | lock, design, bench and mutants pass; on the routed slice slack, clocks, electrical, parasitics and routing pass (run slice-C); the rest is not run | `make ci`, runs/ |

Bench figures come from the eleven runs of `tb/ogu_tb.sv` on the RTL. The SRAM views are typical only, so every timing
figure that includes a macro is an estimate under a 10% derate. Placement is not bit-repeatable between runs, and
placed slack has varied by about 15 ps on the same inputs.

## Closed and open

Closed:

* Full RTL of every unit at full size: eight walkers, four slices, 32 grid and 4 list macros.
* Specification, interface, ring register map, review table, BIST and scan guides in `doc/`.
* Reference model, self-checking top testbench with eleven runs (about 11 s together), mutants and coverage passing.
* Murphi models of the bank pipeline and the update path (`make model`); the filter counterexample is fixed in the
  design and runs as a bench case.
* Constraints for func, shift and bist at both levels; `signoff run --early` passes its checks at both levels.
* Placement of both levels within the placed timing target, scan stitched by placement, the one-gate rule.
* The slice's clock tree, routing, fill, GDS and its views at SS, TT and FF from the routed database.

Open:

* The top's detailed routing and GDS, and flat timing across both levels.
* Full `signoff run` in every mode and corner at both levels, IR drop, DRC and LVS, and the project's own scripts for
  the SLVT share, utilization, IR shares and the four-state simulation after reset. Coverage is not yet in CI.
* Equivalence and gate-level simulation have not been run on the netlist in which synthesis stores the 345 registers in
  front of the BIST multiplexers inverted.
* Surviving mutants: in the slice, the BIST select falling three cycles early (timing only) and the list output register
  while its valid is low (not visible at the top's ports); at the top, the slice_busy term of the filter history (needs
  one exact cycle of an asynchronous crossing) and a second grant on slice 3 (throughput 0.863 instead of 0.890).
* The unit benches in `tests/unit/` need a behavioural model of the ICG cell that is not in the repository, and the top
  unit bench a slice stand-in that is not either, so they do not build from a checkout and are not in CI.
* `tb/ogu_tb_pkg.sv` does not compile in Icarus, which the four-state simulation will need.
* The slice is about 40% below the plan's cell estimate, and the block as placed totals about 75,700 cells against the
  estimate of 116,000. The estimate came from the plan; no logic is added to reach it.

## Use

The project needs the `signoff` command, Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, KLayout and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`, all on the machine's path. `make model` installs `rumur` from Debian
when it is missing.

| command | what it does |
|---|---|
| `make ci` | the test command: function checks with mutants at both levels, the slice flow through global placement, the floorplan check and its bad case, and `signoff run --early` at both levels |
| `make all` | synthesis, floorplan and placement of both levels (the top on the routed slice's views), reports and pictures |
| `make final gds views` | the slice's clock tree, routing, fill, GDS and views |
| `make scan-check`, `make check-one-gate` | the shift simulation and the one-gate check, each with a `-bad` target that must fail |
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
