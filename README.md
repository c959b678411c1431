# Cresset-OGU

Cresset-OGU is the ray-casting log-odds occupancy grid updater of a perception SoC. It takes lidar rays as 72-bit
descriptors on a valid/ready port, walks each ray with eight Bresenham walkers, and keeps a saturating 8-bit log-odds
value for each cell of a 128x128 robot-centred grid in 32 two-port SRAM banks. A spine crossbar sends each cell update to
one of four bank slices, each slice applies it in a fixed three-cycle read, update and write-back pipeline, and cells
that cross the occupancy threshold leave on a 32-bit changed-cell port. Configuration, status and memory BIST run over a
register ring on its own 100 MHz clock. The block is built in ASAP7 for 1.1 GHz at SS as two levels: `ogu_slice`,
hardened once and placed four times, and `ogu_top`.

<img src="doc/images/ogu_top_final.png" width="300" alt="ogu_top routed: four slices around the spine">

The picture shows the routed top of run clean-8: slices 0 and 1 in the west column, slices 2 and 3 mirrored in the
east column, and the spine between them with its cells and fill.

**Status: both levels signed off.** `signoff run --release` gives SIGNOFF PASS on `ogu_slice` (29 checks) and then on `ogu_top` (30 checks, among them `levels`), in func, shift and bist at SS, TT and FF, and every own check of `make signoff` passes (26 steps, 0 failed). All figures below come from run clean-9, which is `make signoff` from an empty build folder on
commit `92e1548` (runs/clean_rebuild_9.rst), unless the run column names another. Its layout is byte-identical to
release 1.0's (run clean-8). The hand-off notes are in doc/integration.rst and doc/slice_abstract.rst.

## Targets and results

| target | limit | result | run |
|---|---|---|---|
| sign-off, slice | SIGNOFF PASS | PASS, 29 checks; setup +11.5 ps (SS), hold +8.8 ps (FF) | clean-9 |
| sign-off, top | SIGNOFF PASS | PASS, 30 checks; setup +16.6 ps (SS), hold +10.1 ps (FF) | clean-9 |
| flat timing, both levels, func, shift and bist at SS and FF | slack not negative | pass in all 6 runs; setup +11.5 ps (SS), hold +8.8 ps (FF) | clean-9, `make flat-timing` |
| ray port, 360 ps outside the block | slack not negative | worst slack through the ray ports: setup +124.9 ps (SS), hold +15.9 ps (FF) | clean-9, `make flat-timing` |
| changed-cell port, 450 ps outside the block | slack not negative | worst slack through the changed-cell ports: setup +108.2 ps (SS), hold +41.8 ps (FF) | clean-9, `make flat-timing` |
| walker rate over a scan from the window centre | at least 0.75 (0.80 for margin) | 0.89 | bench `test=workload` |
| walker output to bank write-back, no contention | at most 9 cycles | 8 | bench `test=latency` |
| bank read, update and write-back | exactly 3 cycles | 3, every write checked | bench, every run |
| clock insertion at SS with 5% late derate, to every flop and macro clock pin | at most 595 ps | 380.8 ps at the latest sink (top flops); slice flops up to 366.4 ps, slice macros 319.0 to 330.8 ps; ring_clk 248.1 ps | clean-9, `make clock-insertion` |
| slice clock tree at SS with derate, from the slice's clk pin | at most 290 ps | latest 222.8 ps at the slice's registers (flow's final report) | clean-9 |
| BIST or scan muxing before a macro input | at most one gate | one AOI22 on every functional path | clean-9, `make check-one-gate` |
| SLVT share | at most 28% of cells | slice 17.4%, top 14.8%, whole block 16.9% | clean-9, `make check-vt-share` |
| static IR drop per rail | 3% (1.0% slice, 2.0% top) | slice 0.61%, top 1.43%, sum 2.04% (VSS); VDD 1.71% | clean-9, `make check-ir-share` |
| slice outline | at most 9,450 um2, height/width 1.48 to 1.52 | 79.488 x 118.800 um, 9,443.2 um2, 1.495 | clean-9, sign-off goals |
| top outline | at most 45,000 um2 | 183.600 x 244.350 um, 44,862.7 um2 | clean-9, sign-off goals |
| slice starting utilization | 54% | 54.0% at the floorplan | `make check-floorplan` |
| channel between slices of a column | at most 10 um | 4.32 um | `make check-floorplan` |
| layers | slice M1 to M6, top signals to M7, M8 and M9 power | as required, no top signal on M7 over a slice | sign-off routing, `make check-floorplan` |
| scan chains | at most 500 flops, balanced within 2% | slice 7 x 454/455 + 122 (ring_clk), top 6 x 466/467 + 142 | clean-9, `make scan-check` |
| MBIST passes on every macro, injected fault flagged | required | pass; single and double faults reported at the right macro, row and bit | bench `test=bist`, `make unit` |
| no control output unknown after reset | required | none, in Icarus with four states | clean-9, `make reset-xcheck` |
| sign-off mutants caught | 26 of 30 drawn, 14 of 20 in control logic | slice 30 and 20 (19 by the testbench alone), top 29 and 20; survivor top 21 | clean-9 |
| coverage of lines and branches | at least 90% | slice 99.7% / 99.6%, top 99.8% / 99.8% | clean-9 |
| repeatable placement | same DEF from the same inputs | top placed twice, 17,855 components, DEF identical | clean-9, `make placement-repeat` |
| cells (estimates, see the specification's Size section) | about 25,000 a slice and 16,000 at the top | slice 14,894 synthesized, 18,351 placed; top 15,723 and 18,239; 91,643 placed in all | clean-9 |

Bench figures come from the twelve runs of `tb/ogu_tb.sv` on the RTL. The SRAM views are typical only, so every timing
figure that includes a macro is an estimate under a 10% derate. The macro power in the IR figures is the
specification's 3 mW for each grid macro and 2 mW for the list macro, so those figures are estimates too.

## Closed and open

Closed:

* Full RTL of every unit at full size: eight walkers, four slices, 32 grid and 4 list macros. The RTL was frozen at
  `2e49727` and changed once since, in the ring station, for the reason given in the specification's RTL freeze section.
* Specification, interface, ring register map, review table, BIST and scan guides, integration notes and slice
  abstract in `doc/`.
* Reference model, self-checking top testbench with twelve runs, mutants and coverage at both levels, five unit
  benches with faulty RTL copies that must fail (all in CI), and Murphi models of the bank pipeline and the update path.
* Both levels to GDS from an empty build folder with one `make signoff`, on a thread count pinned in the flow: scan
  stitched by placement, clock trees, routing with a repair stage that fails on any marker left, threshold-voltage
  repair on the routed databases, fill, and the views of each level at SS, TT and FF.
* `signoff run` passes on both levels in every mode and corner, and the project's own checks pass, each with a bad case
  that must fail: placement repeat, floorplan and scan targets, shift simulation, one-gate rule, route repair, SLVT
  share, IR share, four-state reset simulation, unit benches, flat timing and clock insertion.
* `make handoff` builds and reads back every hand-off view of both levels, and `make handoff-check-bad` fails on
  every broken view, both on clean-9's build (runs/handoff_views.rst, handoff-3).
* The four mutants that survived release 1.0 each have a test that catches them: the clear's timing after BIST and two
  updates for one slice in one cycle in the testbench (`make bench-bad` carries both changes), chg_data held while
  chg_valid is low in the slice bench, and slice_busy raised at chosen cycles in the top unit bench.

Open and seen:

* Sign-off's mutant check leaves one survivor at the top: the slice_busy term on the shift of the spine filter's
  history (`rtl/ogu_spine_xbar.sv`, line 117). Only an exact cycle of slice_busy shows it, which the testbench can't
  set. The top unit bench raises a stand-in's slice_busy at chosen cycles and catches it (`make unit-bad`,
  `ogu_top_tb_busy_shift`), but sign-off runs only the testbench and the slice bench. The slice's idle-output mutant is
  caught by the slice bench, which sign-off counts in its function checks but not at a release.
* The route repair stage was seen to succeed on the top only on made-up markers, four of them on clean-8's routed top
  (runs/route_repair_top.rst). A rerouted net keeps only default spacing to a clock wire whose non-default rule was set
  aside for the repair, and the repaired database was not taken on to GDS and sign-off. The tops of runs clean-3,
  clean-7, clean-8 and clean-9 routed with no marker, so the stage did not route there.
* Boundary timing between a slice's Liberty view and its netlist still differs by about 5 ps on the changed-cell
  outputs; flat timing is the figure that counts and passes.
* The top's own testbench in `tests/unit` runs on slice stand-ins, so its walker rate shows the top alone.
* doc/integration.rst, doc/slice_abstract.rst and the result tables of the BIST, scan and ring register guides quote
  run clean-7, which differs from clean-9 by 1 to 3 ps of slack.

## Use

The project needs the `signoff` command (the project's sign-off; only its SIGNOFF PASS counts as signed off), Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout
and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, all on the machine's path. `make model` installs
`rumur` from Debian when it is missing.

| command | what it does |
|---|---|
| `make ci` | the test command: function checks with coverage and mutants at both levels, the slice flow through placement with the floorplan, one-gate and shift checks and their bad cases, the four-state reset simulation, and `signoff run --early` at both levels |
| `make signoff` | both levels from sources to GDS, `signoff run` on the slice and then the top, and every own check with its bad case |
| `make final gds views` | the slice's clock tree, routing, fill, GDS and views |
| `make build/ogu_top/6_final.gds` | the top on the slice's views, with its repair stage |
| `make flat-timing`, `make clock-insertion` | flat timing and insertion on both levels' sign-off netlists and parasitics |
| `make scan-check`, `make check-one-gate`, `make check-vt-share`, `make check-ir-share`, `make reset-xcheck`, `make placement-repeat` | the own checks, each with a `-bad` target that must fail (`make route-repair-bad` for the route repair stage) |
| `make handoff` | the hand-off views of both levels in `build/handoff/` (GDS, abstract LEF, Liberty and SPEF at SS, TT and FF, netlist, stand-alone SDC of each mode and corner), read back and with the SDC timed against the project's; `make handoff-check-bad` must fail |
| `make unit`, `make unit-bad` | the unit benches, and the same benches on RTL copies that must fail |
| `make bench-bad` | the top testbench on the RTL copies in `tests/cases/bench_*_bad.sed`, each of which it must fail |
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
| `doc/` | specification, interface, ring registers, BIST, scan, integration notes, slice abstract, design review |
| `runs/` | run table and run records |
