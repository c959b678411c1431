# Cresset-OGU

Cresset-OGU is the ray-casting log-odds occupancy grid updater of a perception SoC. It takes lidar rays as 72-bit
descriptors on a valid/ready port, walks each ray with eight Bresenham walkers, and keeps a saturating 8-bit log-odds
value for each cell of a 128x128 robot-centred grid in 32 two-port SRAM banks. A spine crossbar sends each cell update to
one of four bank slices, each slice applies it in a fixed three-cycle read, update and write-back pipeline, and cells
that cross the occupancy threshold leave on a 32-bit changed-cell port. Configuration, status and memory BIST run over a
register ring on its own 100 MHz clock. The block is built in ASAP7 for 1.1 GHz at SS as two levels: `ogu_slice`,
hardened once and placed four times, and `ogu_top`.

<img src="doc/images/ogu_top_final.png" width="300" alt="ogu_top routed: four slices around the spine">

The picture shows the routed top (run top-s3): slices 0 and 1 in the west column, slices 2 and 3 mirrored in the east
column, and the spine between them with its cells and fill.

**Status: both levels signed off.** `signoff run` gives SIGNOFF PASS on `ogu_slice` (run slice-s3, 27 checks) and
on `ogu_top` (run top-s3, 29 checks, among them `levels` on the slice's run), in the modes func, shift and bist at SS,
TT and FF. Flat timing across both levels passes in every mode at SS and FF (run flat-1). The figures below come from
those runs, on commit `bf9edad`; the RTL is frozen at commit `2e49727`.

## Targets and results

| target | limit | result | run |
|---|---|---|---|
| sign-off, slice | SIGNOFF PASS | PASS, 27 checks; setup +15.6 ps, hold +10.7 ps | slice-s3 |
| sign-off, top | SIGNOFF PASS | PASS, 29 checks; setup +6.3 ps, hold +5.4 ps | top-s3 |
| flat timing, both levels, func, shift and bist at SS and FF | slack not negative | setup +6.3 ps (SS), hold +3.7 ps (FF) | flat-1, `make flat-timing` |
| walker rate over a scan from the window centre | at least 0.75 (0.80 for margin) | 0.89 | bench `test=workload` |
| walker output to bank write-back, no contention | at most 9 cycles | 8 | bench `test=latency` |
| bank read, update and write-back | exactly 3 cycles | 3, every write checked | bench, every run |
| ray port input delay | 360 ps | held by sign-off's port budgets | top-s3 |
| changed-cell port output delay | 450 ps | held by sign-off's port budgets | top-s3 |
| clock insertion at SS with 5% late derate, to every flop and macro clock pin | at most 595 ps | 396.8 ps latest (slice macros 312 to 325 ps, top flops up to 396.8 ps) | flat-1, `make clock-insertion` |
| slice clock tree, SS with derate | at most 290 ps | mean 191.7 ps at the slice's registers | slice-s3 |
| BIST or scan muxing before a macro input | at most one gate | one AOI22 on every functional path | `make check-one-gate` |
| SLVT share | at most 28% of cells | slice 18.1%, top 16.4%, whole block 17.8% | `make check-vt-share` |
| static IR drop per rail | 3% (1.0% slice, 2.0% top) | slice 0.33%, top 1.43%, sum 1.76% (VSS) | slice-s3, top-s3, `make check-ir-share` |
| slice starting utilization | 54% | 54.0% at the floorplan, 54.8% placed | `make check-floorplan` |
| slice aspect | height 1.5 times width | 79.488 x 118.800 um (1.495) | slice-s3 |
| channel between slices of a column | at most 10 um | 4.32 um | `make check-floorplan` |
| layers | slice M1 to M6, top signals to M7, M8 and M9 power | as required | sign-off routing, `make check-floorplan` |
| scan chains | at most 500 flops, balanced within 2% | slice 7 x 454/455 + 121 (ring_clk), top 6 x 466/467 + 141 | `make scan-check` |
| MBIST passes on every macro, injected fault flagged | required | pass; single and double faults reported at the right macro, row and bit | bench `test=bist` |
| no control output unknown after reset | required | none, in Icarus with four states | `make reset-xcheck` |
| coverage of lines and branches | at least 90% | slice 99.7% / 99.6%, top 99.8% / 99.8% | slice-s3, top-s3 |
| cells | about 25,000 a slice and 16,000 at the top (estimates) | slice 15,199 synthesized, 18,583 placed; top 15,932 and 18,749; 93,081 in all | slice-s3, top-s3 |

Bench figures come from the eleven runs of `tb/ogu_tb.sv` on the RTL. The SRAM views are typical only, so every timing
figure that includes a macro is an estimate under a 10% derate. The macro power in the IR figures is the
specification's 3 mW for each grid macro and 2 mW for the list macro, so those figures are estimates too. Placement is
not bit-repeatable between runs with different thread counts.

## Closed and open

Closed:

* Full RTL of every unit at full size: eight walkers, four slices, 32 grid and 4 list macros. RTL frozen at `2e49727`.
* Specification, interface, ring register map, review table, BIST and scan guides in `doc/`.
* Reference model, self-checking top testbench with eleven runs, mutants and coverage at both levels (also in CI).
* Murphi models of the bank pipeline and the update path (`make model`).
* Both levels to GDS: scan stitched by placement, clock trees, routing, fill, the slice's views at SS, TT and FF, and
  the top's timing repair by threshold-voltage swaps on the routed database.
* `signoff run` passes on both levels in every mode and corner; flat timing and flat insertion pass.
* The project's own checks, each with a bad case that must fail: shift simulation, one-gate rule, floorplan and scan
  targets, SLVT share, IR share, four-state reset simulation, flat timing and clock insertion. `make signoff` rebuilds
  both levels and runs all of them.

Open and seen:

* Surviving mutants: in the slice, the BIST select falling three cycles early (timing only) and the list output
  register's load while its valid is low (not visible at the top's ports); at the top, the slice_busy term of the filter
  history (needs one exact cycle of an asynchronous crossing) and a second grant on slice 3 (throughput 0.863 instead of
  0.890). They stay listed until the bench catches them.
* `make unit` runs five unit benches in Verilator (also in CI): the bank, the ring stations, the BIST controller on the
  nine macro models, one slice, and the top on behavioural slice stand-ins. The top bench's walker rate (0.896) is
  measured against stand-ins that are always ready, so it shows the top alone. `make unit-bad` runs the same benches on
  RTL copies with one fault each (`tests/cases/unit_bad/`), and each must fail. The bank and ring benches have no bad
  case yet.
* The first top route stopped at 26 shorts that were not diagnosed; the second placement routed clean (runs/top_route.rst).
* The flat hold slack at FF (3.7 ps) is 1.7 ps below the top's own figure; the top's margin is thin.
* `make signoff` from an empty build folder on 8 threads (run clean-2) signed off the slice again and passed every own
  check, but the top, placed differently on 8 threads, routed to one short at a slice 0 pin (M6,
  `slice_ring_in_data[30]`), so sign-off's routing check failed there. The signed-off top was placed on 6 threads.
  The flow does not yet stop on, or repair, markers that the router leaves (runs/clean_rebuild_2.rst).
* The block as placed totals about 93,000 cells against the plan's estimate of 116,000; no logic is added to reach it.

## Use

The project needs the `signoff` command, Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout
and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, all on the machine's path. `make model` installs
`rumur` from Debian when it is missing.

| command | what it does |
|---|---|
| `make ci` | the test command: function checks with coverage and mutants at both levels, the slice flow through placement with the floorplan, one-gate and shift checks and their bad cases, the four-state reset simulation, and `signoff run --early` at both levels |
| `make signoff` | both levels from sources to GDS, `signoff run` on the slice and then the top, and every own check with its bad case |
| `make final gds views` | the slice's clock tree, routing, fill, GDS and views |
| `make build/ogu_top/6_final.gds` | the top on the slice's views, with its repair stage |
| `make flat-timing`, `make clock-insertion` | flat timing and insertion on both levels' sign-off netlists and parasitics |
| `make scan-check`, `make check-one-gate`, `make check-vt-share`, `make check-ir-share`, `make reset-xcheck` | the own checks, each with a `-bad` target that must fail |
| `make handoff` | the hand-off views of both levels in `build/handoff/` (GDS, abstract LEF, Liberty and SPEF at SS, TT and FF, netlist, stand-alone SDC of each mode and corner), read back and with the SDC timed against the project's; `make handoff-check-bad` must fail |
| `make unit`, `make unit-bad` | the unit benches, and the same benches on RTL copies that must fail |
| `make model` | both Murphi models (about 8 minutes) |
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
