# Cresset-OGU

Cresset-OGU is the ray-casting log-odds occupancy grid updater of a perception SoC. It takes lidar rays as 72-bit
descriptors on a valid/ready port, walks each ray with eight Bresenham walkers, and keeps a saturating 8-bit log-odds
value for each cell of a 128x128 robot-centred grid in 32 two-port SRAM banks. A spine crossbar sends each cell update to
one of four bank slices, each slice applies it in a fixed three-cycle read, update and write-back pipeline, and cells
that cross the occupancy threshold leave on a 32-bit changed-cell port. Configuration, status and memory BIST run over a
register ring on its own 100 MHz clock. The block is built in ASAP7 for 1.1 GHz at SS as two levels: `ogu_slice`,
hardened once and placed four times, and `ogu_top`, and again as a 1.2 GHz grade in the same slot.

<img src="doc/images/ogu_top_final.png" width="300" alt="ogu_top routed: four slices around the spine">

The picture shows the routed top of release 1.0 (run clean-8): slices 0 and 1 in the west column, slices 2 and 3 mirrored in the
east column, and the spine between them with its cells and fill.

## Releases

| release | commit | run | what it is |
|---|---|---|---|
| 1.0 | `16c5ebb` (built by run clean-8), released at `7365740` | clean-8; rebuilt from an empty build folder by clean-9 (final DEF and netlists byte-identical to clean-8's), clean-10 and clean-11 (byte-identical to clean-10's, `make release-files`) | both levels signed off, RTL frozen and locked |
| 1.1 | `4258a0b` | clean-11 | ECO on release 1.0's routed databases: CONTROL resets to 0 so that rays wait for software, configuration defaults +9, -2 and +16, revision 1 in the ID (runs/eco_release_1_1.rst) |
| 2.0, 1.2 GHz grade | `229c312`, not signed off | grade-1 (working build), rebuilt from empty by clean-12 with equal figures | release 1.1 laid out again at 0.833 ns in release 1.1's slot, with release 1.1's RTL; SIGNOFF OPEN at both levels on two testbench misses (below), released with them listed |

**Status.** Releases 1.0 and 1.1 are signed off at both levels. Run clean-11 is `make signoff` from an empty build
folder on commit `4258a0b`, on 8 threads (runs/clean_rebuild_11.rst). It rebuilt release 1.0, whose layout it left
unchanged, signed off `ogu_slice` and `ogu_top`, built release 1.1 as an ECO on those databases, signed off
`ogu_slice_eco` and `ogu_top_eco`, and passed every own check on both releases. `signoff run --release` passed on all
four configurations on its build. The hand-off notes are in doc/integration.rst and doc/slice_abstract.rst.

The 1.2 GHz grade (release 2.0, run grade-1, rebuilt from empty by clean-12 on `229c312`) closed both levels at
0.833 ns with release 1.1's RTL, with every physical and timing check passing, and was left OPEN on two runs of the
testbench. Both causes were in the testbench and are now corrected (review rows V1 and V2, runs/bench_corrections.rst):
every ring access takes its own reply at its exact return edge, and the clear count after BIST is anchored on the ring
edge that raises the configuration request. On grade-1's build with the corrected testbench, `signoff run` passes
bench, gatesim, coverage and mutants of `ogu_top_1200` and `ogu_slice_1200` apart from the pending rows they no longer
need, which are removed (run so-tbfix-1). Mutant 96 of the slice (BIST ending three cycles early) survives there: the
corrected `test=bist` kills it only when a ring edge falls within those three cycles, which at 0.833 ns it never does.
Release 2.1 (the grade signed off on release 2.0's layout) and the sign-off of releases 1.0 and 1.1 again with the
corrected testbench need one `make signoff` from an empty build folder, which has not been run on the corrected
testbench. Releases 1.0 and 1.1 first passed on the testbench as it was, which depended on its seeds and period.

## Targets and results, release 1.0

| target | limit | result | run |
|---|---|---|---|
| sign-off, slice | SIGNOFF PASS | PASS, 29 checks; setup +11.5 ps (SS), hold +8.8 ps (FF) | clean-11 |
| sign-off, top | SIGNOFF PASS | PASS, 30 checks; setup +16.6 ps (SS), hold +10.1 ps (FF) | clean-11 |
| flat timing, both levels, func, shift and bist at SS and FF | slack not negative | pass in all 6 runs; setup +11.5 ps (SS), hold +8.8 ps (FF) | clean-11, `make flat-timing` |
| ray port, 360 ps outside the block | slack not negative | worst slack through the ray ports: setup +124.9 ps (SS), hold +15.9 ps (FF) | clean-11, `make flat-timing` |
| changed-cell port, 450 ps outside the block | slack not negative | worst slack through the changed-cell ports: setup +108.2 ps (SS), hold +41.8 ps (FF) | clean-11, `make flat-timing` |
| walker rate over a scan from the window centre | at least 0.75 (0.80 for margin) | 0.89 | bench `test=workload` |
| walker output to bank write-back, no contention | at most 9 cycles | 8 | bench `test=latency` |
| bank read, update and write-back | exactly 3 cycles | 3, every write checked | bench, every run |
| clock insertion at SS with 5% late derate, to every flop and macro clock pin | at most 595 ps | 380.8 ps at the latest sink (top flops); slice flops up to 366.4 ps, slice macros 319.0 to 330.8 ps; ring_clk 248.1 ps | clean-11, `make clock-insertion` |
| slice clock tree at SS with derate, from the slice's clk pin | at most 290 ps | latest 222.8 ps at the slice's registers (flow's final report) | clean-11 |
| BIST or scan muxing before a macro input | at most one gate | one AOI22 on every functional path | clean-11, `make check-one-gate` |
| SLVT share | at most 28% of cells | slice 17.4%, top 14.8%, whole block 16.9% | clean-11, `make check-vt-share` |
| static IR drop per rail | 3% (1.0% slice, 2.0% top) | slice 0.61%, top 1.43%, sum 2.04% (VSS); VDD 1.71% | clean-11, `make check-ir-share` |
| slice outline | at most 9,450 um2, height/width 1.48 to 1.52 | 79.488 x 118.800 um, 9,443.2 um2, 1.495 | clean-11, sign-off goals |
| top outline | at most 45,000 um2 | 183.600 x 244.350 um, 44,862.7 um2 | clean-11, sign-off goals |
| slice starting utilization | 54% | 54.0% at the floorplan | `make check-floorplan` |
| channel between slices of a column | at most 10 um | 4.32 um | `make check-floorplan` |
| layers | slice M1 to M6, top signals to M7, M8 and M9 power | as required, no top signal on M7 over a slice | sign-off routing, `make check-floorplan` |
| scan chains | at most 500 flops, balanced within 2% | slice 7 x 454/455 + 122 (ring_clk), top 6 x 466/467 + 142 | clean-11, `make scan-check` |
| MBIST passes on every macro, injected fault flagged | required | pass; single and double faults reported at the right macro, row and bit | bench `test=bist`, `make unit` |
| no control output unknown after reset | required | none, in Icarus with four states | clean-11, `make reset-xcheck` |
| sign-off mutants caught | 26 of 30 drawn, 14 of 20 in control logic | slice 30 and 20 (19 by the testbench alone), top 29 and 20; survivor top 21 | clean-11 |
| coverage of lines and branches | at least 90% | slice 99.7% / 99.6%, top 99.8% / 99.8% | clean-11 |
| repeatable placement | same DEF from the same inputs | top placed twice, 17,855 components, DEF identical | clean-11, `make placement-repeat` |
| cells (estimates, see the specification's Size section) | about 25,000 a slice and 16,000 at the top | slice 14,894 synthesized, 18,351 placed; top 15,723 and 18,239; 91,643 placed in all | clean-11 |

Bench figures come from the twelve runs of `tb/ogu_tb.sv` on the RTL. The SRAM views are typical only, so every timing
figure that includes a macro is an estimate under a 10% derate. The macro power in the IR figures is the
specification's 3 mW for each grid macro and 2 mW for the list macro, so those figures are estimates too.

## Release 1.1

Release 1.1 is release 1.0 with 16 cells added by an ECO on its routed databases, 8 in each slice and 8 at the top,
placed in free sites (runs/eco_release_1_1.rst). Its figures come from run clean-11, in `build/eco/`.

| target | limit | release 1.1 | release 1.0, for comparison |
|---|---|---|---|
| sign-off, slice (`ogu_slice_eco`) | SIGNOFF PASS | PASS, 30 checks with `frozen`; setup +11.5 ps (SS), hold +8.0 ps (FF) | PASS; +11.5 ps, +8.8 ps |
| sign-off, top (`ogu_top_eco`) | SIGNOFF PASS | PASS, 31 checks with `frozen` and `levels`; setup +16.6 ps (SS), hold +9.9 ps (FF) | PASS; +16.6 ps, +10.1 ps |
| ECO goals, slice | cells added at most 16, nets routed again at most 40, cells moved 0 | 8, 16, 0 | n/a |
| ECO goals, top | cells added at most 16, nets routed again at most 56, cells moved 0 | 8, 32, 0 | n/a |
| equivalence with the synthesis of the patched RTL | proved | proved at both levels | n/a |
| static IR drop (VSS) | 1.0% slice, 2.0% top | 0.610%, 1.423% | 0.612%, 1.425% |
| DRC, LVS | clean | clean at both levels | clean |
| testbench, mutants, coverage | bars of the limits | 12 runs pass; slice 30/30 and 20/20, top 29/30 and 20/20; lines 99.7% and 99.8% | the same |
| own checks on 1.1 | pass, with bad cases | all pass: reset changes against the two syntheses, shift through 39 chains, floorplan and scan targets, one-gate rule, SLVT 16.9%, IR sum 2.03%, four-state reset, unit benches, bench bad copies, flat timing (setup +11.5 ps SS, hold +8.8 ps FF), insertion 380.8 ps | see the table above |
| `signoff run --release` | PASS | PASS at both levels on clean-11's build | PASS at both levels on clean-11's build |
| hand-off views | built and read back | `make eco-handoff` (run handoff-4): readback and SDC check pass at both levels, 9 mode and corner runs each | handoff-3 |

The layout picture is release 1.0's. The 16 cells of the ECO do not show at its scale.

## The 1.2 GHz grade

The grade is release 1.1's function and cycle counts, laid out again at 0.833 ns in release 1.1's outline, ports and
pin positions (doc/specification.rst, section 1.2 GHz grade). Its sources are release 1.1's: placement closed both
levels from release 1.1's netlist by sizing, buffering and VT, so no RTL change of the grade's own was needed
(runs/grade_trial.rst). Its figures come from run grade-1 in `build/grade/` (runs/grade_full_1.rst).

<img src="doc/images/ogu_top_1200_final.png" width="300" alt="ogu_top of the 1.2 GHz grade, routed">

| target | limit | 1.2 GHz grade (grade-1) | release 1.1, for comparison |
|---|---|---|---|
| sign-off, slice (`ogu_slice_1200`) | SIGNOFF PASS | OPEN: 24 checks pass; setup +10.5 ps (SS), hold +10.2 ps (FF); open bench, coverage, mutants, gatesim on the testbench misses | PASS; +11.5 ps, +8.0 ps at 0.909 ns |
| sign-off, top (`ogu_top_1200`) | SIGNOFF PASS | OPEN: 24 checks pass; setup +12.4 ps (SS), hold +9.3 ps (FF); open as the slice, and `levels` on the slice's OPEN | PASS; +16.6 ps, +9.9 ps |
| flat timing, both levels, every mode at SS and FF | slack not negative | pass in all 6 runs; setup +10.5 ps (SS), hold +9.3 ps (FF) | +11.5 ps, +8.8 ps |
| ray port, 360 ps outside | slack not negative | setup +109.4 ps (SS), hold +18.8 ps (FF) | +124.9 ps, +15.9 ps (1.0) |
| changed-cell port, 450 ps outside | slack not negative | setup +12.4 ps (SS), hold +34.2 ps (FF) | +108.2 ps, +41.8 ps (1.0) |
| walker to write-back, walker rate | exactly 8 cycles, 0.884 to 0.894 | 8, 0.89 | 8, 0.89 |
| every output port cycle for cycle release 1.1's | equal in every cycle of every testbench run | equal in all 12 runs at 0.909 ns and at 0.833 ns (`make grade-lockstep`, `grade-lockstep-833`) | n/a |
| outline, pins | release 1.1's to 1 nm | slice 79.488 x 118.800 um, top 183.600 x 244.350 um; 227 of 227 top pins equal in name, direction, layer and box (`make grade-check-pins`) | the same |
| slice starting utilization | 54% | 53.9% at the floorplan, release 1.1's netlist (15,175 cells, 2,138.9 um2) | 54.0% |
| clock insertion at SS with the late derate | at most 595 ps | 393.7 ps (top flops); slice flops up to 377.0 ps, slice macros 315.6 to 331.6 ps | 380.8 ps |
| SLVT share | at most 28% of each level | slice 20.6%, top 14.6%, block 19.4% | 17.4%, 14.8%, 16.9% (1.0) |
| static IR drop (VSS) | 1.0% slice, 2.0% top, 3% in all | 0.365%, 1.563%, sum 1.93% (macros at 3.3 and 2.2 mW) | 0.610%, 1.423%, 2.03% |
| scan chains | existing chains, at most 500 flops | 39 chains shift (`make grade-scan-check`), no flop added | 39 |
| BIST at full speed | every macro, fault located | same macro, row and bit as release 1.1 in `test=bist` | pass |
| DRC, LVS, routing markers | clean | clean at both levels, 0 markers | clean |

The grade's two sign-off figures above come from run grade-1, on the testbench as it was. The two runs that left it
OPEN failed for reasons in the testbench, now corrected; the grade has not been signed off again since.

## Closed and open

Closed:

* Full RTL of every unit at full size: eight walkers, four slices, 32 grid and 4 list macros. The RTL was frozen at
  `2e49727`, changed once since in the ring station (the specification's RTL freeze section), and is locked as
  release 1.0. Release 1.1 changes it only through `eco/rtl.patch`, applied to a copy.
* Specification, interface, ring register map, review table, BIST and scan guides, integration notes and slice
  abstract in `doc/`. The specification, interface and ring register guides describe release 1.1, each with a
  revision note of what 1.0 did.
* Reference model, self-checking top testbench with twelve runs, mutants and coverage at both levels, five unit
  benches with faulty RTL copies that must fail (all in CI), and Murphi models of the bank pipeline and the update path.
  Release 1.1's testbench and unit benches are `eco/bench.patch`: rays must wait for the RAY_ENABLE write after every
  reset that leaves CONTROL at 0, the defaults and the ID are read back after each reset, and scans under the new
  defaults are checked against the reference model. Three bad copies of the 1.1 RTL (CONTROL reset 1, HIT_INC default
  7, revision 0) must each fail it (`make eco-bench-bad`).
* Both levels to GDS from an empty build folder with one `make signoff`, on a thread count pinned in the flow, and the
  ECO of release 1.1 on the final databases: the netlist change in `eco/changes.tcl`, held to the registers whose reset
  value the patched RTL changes (`make eco-check-resets`), new cells in free sites only, the touched nets routed through
  the route and repair stages, refill, GDS and views.
* `signoff run` and `signoff run --release` pass on all four configurations, and the project's own checks pass on both
  releases, each with a bad case that must fail.
* `make handoff` builds and reads back every hand-off view of release 1.0 (run handoff-3, on clean-9's build), and
  of release 1.1 (`make eco-handoff`, run handoff-4, on clean-11's build).
* Review rows H1 (hand-off notes at the release's run), H2 (releases named with commit and run) and the cause of H3
  (doc/design_review.rst).
* The 1.2 GHz grade, built beside releases 1.0 and 1.1 by the same flow: constraints at 833 ps that reuse the
  levels' own, release 1.1's outline fixed at both levels, both levels to GDS with no RTL change of its own, and
  `signoff run` on both grade configurations with every physical and timing check passing (run grade-1). Its own checks
  pass on it, each beside its bad case, including the pin check against release 1.1's top (G2) and the lockstep run
  against release 1.1's RTL at 0.909 and 0.833 ns (G1). Review rows G1 to G4 are in doc/design_review.rst.
* R2: the four-state reset check writes RAY_ENABLE after power-up and after each reset, then requires ray_ready to rise
  and rays to be taken, on all three designs, with a bad copy that never enables rays. R3: `make handoff-check-bad`
  failed as it must on release 1.1's views (run hcb-1.1).
* H4: the top's hand-off Liberty of release 1.1 was compared with flat timing at every top port, and the slice's
  models at every slice pin, in every mode at SS and FF (run handoff-5). Both are kinder, by up to 89.6 ps of setup at
  the top's scan inputs and 170.6 ps of early arrival at ray_ready. Views bounded by flat timing, with an early library
  for `read_liberty -min`, were never kinder on that build.

Open and seen:

* Release 2.0 is named at clean-12's commit but is not signed off: `signoff run --release` was not run on the grade.
* The testbench's two faults (V1, V2) are corrected, and the corrected runs pass from 0.800 to 1.000 ns on releases
  1.0 and 1.1 except `test=bist` at 0.950 and 1.000 ns, whose phase sweep assumes that its rays reach the slice ahead
  of the BIST command (run bench-sweep-1, tb/pending, runs/bench_corrections.rst). No `make signoff` from empty has run on the corrected
  testbench, so release 2.1 is not built and releases 1.0 and 1.1 are not yet signed off again with it. Gate-level
  runs of the grade pass on the corrected testbench (run so-tbfix-1).
* Slice mutant 96 (BIST ends three cycles early) survives sign-off's draw on the grade with the corrected `test=bist`,
  whose old, phase-dependent count killed it at 0.909 ns. A test that ends BIST on every clk phase of the ring period is
  not written yet (runs/bench_corrections.rst).
* The lockstep run compares scan_out, which the RTL ties low, so scan is not exercised there, and it runs in Verilator's
  two states. Its second bad copy (V4) differs only from the 1001st changed-cell record on.
* The compare of each bank's BIST word beside its macro (review row G3) was tried and left out, since placement closed
  the compare without it and it made the slice 1.8% larger (runs/grade_trial.rst).
* The timing views of both releases are kinder than flat timing (run handoff-5 on release 1.1, runs/handoff_flat_compare.rst).
  At SS the top's hand-off Liberty asks up to 89.6 ps less setup and 32.4 ps less hold at its ports and gives early
  arrivals up to 170.6 ps late, and the slice's models give up to 91.5 ps more setup and 19.2 ps more hold slack through
  the slice pins. Both releases keep their views, and the integration notes give these errors. Flat timing, which passes
  on both releases, is the sign-off of the slice ports.
* Views bounded by flat timing, built for the 1.2 GHz grade, were never kinder on release 1.1's build, except through
  the slice resets, which they leave out. They need an early library for each corner, which the top's sign-off
  configuration can't read. On the grade's own build (run handoff-6, runs/handoff_grade_1.rst) the bounded top views
  and slice models were never kinder in any mode at SS and FF, after the bounds were widened for the grade's slews and
  loads. The grade's top was built on the slice's flow models, so paths through the slice pins rest on flat timing.
* Top mutant 21 (the slice_busy term on the shift of the spine filter's history, `rtl/ogu_spine_xbar.sv` line 117)
  survived sign-off's draw in releases 1.0 to 2.0. `test=ring` now checks the filter's rule at the slice inputs with
  slice_busy swept over every phase of the shift (V3), and `signoff run --only lock,design,bench,mutants` on `ogu_top`
  caught 30 of 30, as did `ogu_top_1200` on grade-1's build (run so-tbfix-2). Mutants were not run again on `ogu_top_eco` and `ogu_slice_eco` with the corrected testbench. No
  mutant was drawn in the lines that release 1.1 changes, so those lines rest on the three bad copies of
  `make eco-bench-bad`.
* In both ECOs the router left no marker, so the repair stage ran on the reloaded databases but had nothing to route.
  Its repair of real markers on a reloaded database was seen only on made-up markers (runs/route_repair_top.rst).
* Sign-off's frozen check counts no fill cell, and an `except` entry that matches no change fails it, so the fill
  taken up by the ECO is listed in its record and not in the configurations.
* The four-state reset check writes RAY_ENABLE over the ring after power-up, after each reset alone and after both
  together, and then requires ray_ready to rise and 17 rays to be taken (16 after a ring reset alone). It passes on
  both releases and fails on its two bad copies (`make reset-xcheck-ray-bad` is the one without the RAY_ENABLE write),
  and run clean-12 included it.
* clean-9's build was lost with an earlier machine, so release 1.0's rebuild was compared byte for byte with clean-10's
  checksums, not with clean-9's files. clean-10 gave clean-9's sign-off figures.
* Four figures of the hand-off notes were measured only in run clean-7 and keep that run's name.
* The top's own testbench in `tests/unit` runs on slice stand-ins, so its walker rate shows the top alone.

## Use

The project needs the `signoff` command (the project's sign-off; only its SIGNOFF PASS counts as signed off), Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout
and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, all on the machine's path. `make model` installs
`rumur` from Debian when it is missing.

| command | what it does |
|---|---|
| `make ci` | the test command: function checks with coverage and mutants at both levels, lock, design and bench of release 1.1 and of the 1.2 GHz grade, the lockstep run of the grade against release 1.1 and its bad case, the slice flow through placement (release 1.0 and the grade) with the floorplan, one-gate and shift checks and their bad cases, the unit benches, the four-state reset simulation, the bench bad copies, and `signoff run --early` at both levels |
| `make signoff` | release 1.0: both levels from sources to GDS, `signoff run` on the slice and then the top, and every own check with its bad case; then release 1.1: the ECO on both levels, `signoff run` on both ECO configurations, and the own checks on 1.1; beside release 1.0, the 1.2 GHz grade: both levels to GDS in `build/grade/`, `signoff run` on both grade configurations and the own checks on the grade, the pin check last |
| `make eco-src` | the copy of the frozen sources in `build/eco/src` with the patches of `eco/` applied |
| `make eco-slice`, `make eco-top` | release 1.1's ECO on release 1.0's final databases, in `build/eco/<level>`, with GDS, timing report and the slice's views |
| `make eco-check-resets`, `make eco-scan-check`, `make eco-check-floorplan`, `make eco-check-one-gate`, `make eco-check-vt-share`, `make eco-check-ir-share`, `make eco-reset-xcheck`, `make eco-unit`, `make eco-bench-bad`, `make eco-flat-timing`, `make eco-clock-insertion` | the own checks on release 1.1 (`-bad` targets where the check has its own bad case) |
| `make eco-handoff` | the hand-off views of release 1.1 in `build/eco/handoff/`; `make eco-handoff-check-bad` must fail on them |
| `make grade-src`, `make grade-place` | the grade's sources in `build/grade/src` (release 1.1's, with any patch in `grade/`), and both levels through placement with timing reports |
| `make grade-slice`, `make grade-top` | the grade's levels to GDS in `build/grade/<level>`, at 0.833 ns in release 1.1's outline |
| `make grade-scan-check`, `make grade-check-floorplan`, `make grade-check-one-gate`, `make grade-check-vt-share`, `make grade-check-ir-share`, `make grade-reset-xcheck`, `make grade-unit`, `make grade-bench-bad`, `make grade-flat-timing`, `make grade-clock-insertion` | the own checks on the grade (`-bad` targets where the check has its own bad case) |
| `make grade-lockstep`, `make grade-lockstep-833` | every run of the top testbench on release 1.1's RTL and the grade's in one simulation, at 0.909 and 0.833 ns, failing at the first clk or ring_clk edge where an output differs; `make grade-lockstep-bad` must fail on both bad copies, one of them only in mid-traffic |
| `make grade-handoff` | the grade's hand-off views in `build/grade/handoff/` as for release 1.0, and the views bounded by flat timing in `build/grade/handoff_bound/`; `make grade-views-compare` holds the bounded views to flat timing, and `make grade-view-compare-bad`, `make grade-handoff-check-bad` must fail |
| `make grade-check-pins` | the 1.2 GHz grade's top pins and die area against release 1.1's (`PINS_STAGE`, `PINS_DB`); `make grade-check-pins-bad` must fail |
| `make release-files` | the rebuilt DEF and netlists of release 1.0 against the checksums in `runs/release_1_0.sha256`; `make release-files-bad` must fail |
| `make final gds views` | the slice's clock tree, routing, fill, GDS and views |
| `make build/ogu_top/6_final.gds` | the top on the slice's views, with its repair stage |
| `make flat-timing`, `make clock-insertion` | flat timing and insertion on both levels' sign-off netlists and parasitics |
| `make scan-check`, `make check-one-gate`, `make check-vt-share`, `make check-ir-share`, `make reset-xcheck`, `make placement-repeat` | the own checks, each with a `-bad` target that must fail (`make route-repair-bad` for the route repair stage) |
| `make handoff-compare-flat`, `make slice-views-compare-flat` | the top's Liberty at every top port, and the slice's models at every slice pin, against flat timing in every mode at SS and FF (`COMPARE_VIEWS` and `SLICE_COMPARE_VIEWS` name other views); `make view-compare-bad` must fail |
| `make grade-handoff-bound`, `make grade-slice-views-bound` | views bounded by flat timing, a late and an early library per corner, in `handoff_bound/` of the build folder, for the 1.2 GHz grade |
| `make handoff` | the hand-off views of both levels in `build/handoff/` (GDS, abstract LEF, Liberty and SPEF at SS, TT and FF, netlist, stand-alone SDC of each mode and corner), read back and with the SDC timed against the project's; `make handoff-check-bad` must fail |
| `make unit`, `make unit-bad` | the unit benches, and the same benches on RTL copies that must fail |
| `make bench-bad` | the top testbench on the RTL copies in `tests/cases/bench_*_bad.sed`, each of which it must fail |
| `make bench-sweep` | every testbench run at core periods from 0.800 to 1.000 ns on releases 1.0 and 1.1, the runs that draw at random under ten seeds, and the bad copies marked for the sweep at every period (`bench-sweep-ci`: the part that CI runs) |
| `make model` | both Murphi models (about 8 minutes) |
| `signoff run signoff/ogu_top.toml --only design,bench --out build/so_bench` | the testbench alone |

`build/` holds every result and is rebuilt by make from the committed files.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | one SystemVerilog module per file, `ogu_pkg.sv` first; frozen at release 1.0 |
| `eco/` | release 1.1: the RTL and test patches, the netlist change and the ECO scripts |
| `model/` | reference model, macro models, Murphi models, spine cycle model |
| `tb/` | top testbench and its package |
| `tests/` | unit benches and test inputs |
| `constraints/` | SDC by level and mode |
| `flow/` | Tcl flow library and per-level setup, floorplan and clock files |
| `scripts/` | the project's own checks and the CI script |
| `signoff/` | the specification's limits and the sign-off configurations |
| `doc/` | specification, interface, ring registers, BIST, scan, integration notes, slice abstract, design review |
| `runs/` | run table and run records |
