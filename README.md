# Cresset-OGU

Cresset-OGU is the ray-casting log-odds occupancy grid updater of a perception SoC. It takes lidar rays as 72-bit
descriptors on a valid/ready port, walks each ray with eight Bresenham walkers, and keeps a saturating 8-bit log-odds
value for each cell of a 128x128 robot-centred grid in 32 two-port SRAM banks. A spine crossbar sends each cell update to
one of four bank slices, each slice applies it in a fixed three-cycle read, update and write-back pipeline, and cells
that cross the occupancy threshold leave on a 32-bit changed-cell port. Configuration, status and memory BIST run over a
register ring on its own 100 MHz clock. The block is built in ASAP7 for 1.1 GHz at SS as two levels: `ogu_slice`,
hardened once and placed four times, and `ogu_top`, and again as a 1.2 GHz grade in the same slot. Releases 1.2 and
2.2 repair the ring stations' configuration load on release 1.1 and on the grade by an ECO on their routed databases.

<img src="doc/images/ogu_top_final.png" width="300" alt="ogu_top routed: four slices around the spine">

The picture shows the routed top of release 1.0 (run clean-8): slices 0 and 1 in the west column, slices 2 and 3 mirrored in the
east column, and the spine between them with its cells and fill.

## Status

Releases 1.2 and 2.2 are not signed off yet by the definition of the requirements (Verification and sign-off): one
`make signoff` run from a clean checkout giving SIGNOFF PASS at every level with every own check passing. Every step of
them passed, but in separate runs: run clean-16 (a `make signoff` whose chains were stopped, and the rest run by hand
in the script's order) and run clean-17 (layouts, the four sign-offs of releases 1.2 and 2.2, their hand-off views and
`signoff run --release`), both recorded in runs/eco_release_1_2.rst.

Both ring station types used to start a due configuration load (a slice) or RAY_ENABLE reload (the top) only in a ring
cycle with no frame of their own in flight, so frames sent back to back to one station held the block closed after a
core reset, a CLEAR or BIST. Releases 1.2 and 2.2 repair this on release 1.1 and on the 1.2 GHz grade by an ECO on the
routed databases: 15 cells in each slice and 4 at the top, no cell moved. A due load now starts at most one ring
cycle later than on an idle ring, whatever frames arrive, and `test=busy_poll` (run with `test=reset_edge`) fails on
release 1.1's RTL and passes on the repaired RTL at 0.800 to 1.000 ns.

## Releases

Releases 1.2 and 2.2 replace releases 1.0, 1.1, 2.0 and 2.1, which lack the ring stations' load repair. Those four
layouts are kept only as the start of the ECOs that make releases 1.2 and 2.2, and are not to be integrated.

| release | commit | integrate | what it is |
|---|---|---|---|
| 1.2 | `a26c619` | yes, at 1.1 GHz | ECO on release 1.1's routed databases: the ring stations' load repaired (runs/eco_release_1_2.rst) |
| 2.2, 1.2 GHz grade | `a26c619` | yes, at 1.2 GHz | the same ECO on release 2.1's routed databases |
| 1.0 | `16c5ebb`, released at `7365740` | no: start of release 1.1 | both levels at 1.1 GHz, RTL frozen and locked; final DEF and netlists byte-identical in every rebuild since (`make release-files`) |
| 1.1 | `4258a0b` | no: start of release 1.2 | ECO on release 1.0's routed databases: CONTROL resets to 0 so that rays wait for software, configuration defaults +9, -2 and +16, revision 1 in the ID (runs/eco_release_1_1.rst) |
| 2.0, 1.2 GHz grade | `229c312` | no: its layout is release 2.1's | release 1.1 laid out again at 0.833 ns in release 1.1's slot; released with two testbench faults listed |
| 2.1, 1.2 GHz grade | `7cd8cde` | no: start of release 2.2 | release 2.0's layout, unchanged (`make grade-release-files`), signed off with the corrected testbench |

Every release is built by `make signoff`, since each ECO starts from the routed databases of the one before it.
Release 1.1's ECO scripts stay in the build for that reason. Older status notes and the tables of releases 1.1 and 2.0
are in doc/release_history.rst.

## Targets of releases 1.2 and 2.2

Release 1.2 is release 1.1's layout with 15 cells added in each slice and 4 at the top, and release 2.2 is release
2.1's with the same change (runs/eco_release_1_2.rst). Each configuration carries sign-off's frozen check against the
start database and the ECO's goals.

| target | limit | release 1.2 | release 2.2 |
|---|---|---|---|
| sign-off, slice (`ogu_slice_eco12`, `ogu_slice_1200_eco`) | SIGNOFF PASS | PASS, 30 checks with `frozen`; setup +11.5 ps (SS), hold +8.3 ps (FF) | PASS, 30 checks with `frozen`; setup +10.5 ps, hold +10.1 ps |
| sign-off, top (`ogu_top_eco12`, `ogu_top_1200_eco`) | SIGNOFF PASS | PASS, 31 checks with `frozen` and `levels`; setup +16.6 ps, hold +9.9 ps | PASS, 31 checks with `frozen` and `levels` (`--release` run); setup +12.4 ps, hold +9.3 ps |
| `signoff run --release` | PASS | PASS at both levels | PASS at both levels |
| ECO goals (slice; top) | cells added at most 30 (8 at the top), nets routed again at most 82 (22), cells moved 0 | 15, 49, 0; 4, 11, 0 | 15, 44, 0; 4, 11, 0 |
| layout unchanged | no change of pins, outline, clock tree or placement against the start | frozen check passes at both levels | frozen check passes at both levels |
| router markers after the ECO | none | 0 at both levels | 0 at both levels |
| load start under back-to-back frames | bounded | at most one ring cycle later than on an idle ring; ray_ready 166 to 189 clk cycles after a core reset under a read stream, 0.800 to 1.000 ns (run bench-poll-1) | the same RTL |
| `test=busy_poll` | passes on the repair, fails without it | passes in `test=reset_edge` at sign-off; fails on release 1.1's RTL and on the three bad copies of `make eco12-bench-bad` | the same |
| sign-off mutants caught | 26 of 30 drawn, 14 of 20 in control logic | slice 30 and 20, top 30 and 20 | slice 30 and 20, top 30 and 20 |
| coverage of lines and branches | at least 90% | slice 99.7% / 99.6%, top 99.8% / 99.8% | slice 99.7% / 99.6%, top 99.8% / 99.8% |
| static IR drop (VSS) | 1.0% slice, 2.0% top | 0.610%, 1.423% | 0.365%, 1.563% |
| own checks | pass beside their bad cases | flat timing in all 6 mode and corner runs (setup +11.5 ps at SS, hold +8.7 ps at FF), clock insertion 380.8 ps, IR sum 2.034%, SLVT within 28%, 39 chains shift, floorplan and one-gate checks, four-state resets and their two bad cases, unit benches and their bad copies, the three testbench bad copies | the same checks: flat timing setup +10.5 ps, hold +9.3 ps, clock insertion 393.7 ps, IR sum 1.929%, SLVT 20.6% in the slice |

## Targets at 1.1 GHz (releases 1.0 and 1.1)

Release 1.0's layout, and release 1.1's: release 1.0 with 16 cells added by an ECO on its routed databases, 8 in each
slice and 8 at the top (runs/eco_release_1_1.rst). Every figure is from run clean-15 unless a row names another run.

| target | limit | release 1.0 | release 1.1 |
|---|---|---|---|
| sign-off, slice (`ogu_slice`, `ogu_slice_eco`) | SIGNOFF PASS | PASS, 29 checks; setup +11.5 ps (SS), hold +8.8 ps (FF) | PASS, 30 checks with `frozen`; setup +11.5 ps, hold +8.0 ps |
| sign-off, top (`ogu_top`, `ogu_top_eco`) | SIGNOFF PASS | PASS, 30 checks; setup +16.6 ps (SS), hold +10.1 ps (FF) | PASS, 31 checks with `frozen` and `levels`; setup +16.6 ps, hold +9.9 ps |
| `signoff run --release` | PASS | PASS at both levels | PASS at both levels |
| layout unchanged | final DEF and netlists as released | byte-identical (`make release-files`) | not compared file for file (no checksum list was kept for release 1.1); sign-off's frozen check finds no change of pins, outline, clock tree or placement against release 1.0 |
| ECO goals (slice; top) | cells added at most 16, nets routed again at most 40 (56 at the top), cells moved 0 | n/a | 8, 16, 0; 8, 32, 0 |
| flat timing, both levels, func, shift and bist at SS and FF | slack not negative | pass in all 6 runs; setup +11.5 ps (SS), hold +8.8 ps (FF) | pass in all 6 runs; setup +11.5 ps (SS), hold +8.8 ps (FF) (`make eco-flat-timing`) |
| ray port, 360 ps outside the block (run clean-11) | slack not negative | setup +124.9 ps (SS), hold +15.9 ps (FF) | not measured apart |
| changed-cell port, 450 ps outside the block (run clean-11) | slack not negative | setup +108.2 ps (SS), hold +41.8 ps (FF) | not measured apart |
| walker rate over a scan from the window centre | at least 0.75 (0.80 for margin) | 0.89 (`test=workload`) | 0.89 |
| walker output to bank write-back, no contention | at most 9 cycles | 8 (`test=latency`) | 8 |
| bank read, update and write-back | exactly 3 cycles | 3, every write checked | 3 |
| clock insertion at SS with 5% late derate, to every flop and macro clock pin | at most 595 ps | 380.8 ps at the latest sink (top flops); slice flops up to 366.4 ps, slice macros 319.0 to 330.8 ps; ring_clk 248.1 ps | 380.8 ps at the latest sink; ring_clk 249.5 ps (`make eco-clock-insertion`) |
| slice clock tree at SS with derate, from the slice's clk pin | at most 290 ps | latest 222.8 ps at the slice's registers (run clean-11, flow's final report) | unchanged by the ECO |
| BIST or scan muxing before a macro input | at most one gate | one AOI22 on every functional path (`make check-one-gate`) | the same (`make eco-check-one-gate`) |
| SLVT share | at most 28% of cells | slice 17.4%, top 14.8%, whole block 16.9% | slice 17.4%, top 14.8%, whole block 16.9% |
| static IR drop per rail | 3% (1.0% slice, 2.0% top) | slice 0.612%, top 1.425%, sum 2.037% (VSS); VDD 1.709% | slice 0.610%, top 1.423%, sum 2.034% (VSS); VDD 1.707% |
| slice outline | at most 9,450 um2, height/width 1.48 to 1.52 | 79.488 x 118.800 um, 9,443.2 um2, 1.495 | the same |
| top outline | at most 45,000 um2 | 183.600 x 244.350 um, 44,862.7 um2 | the same |
| slice starting utilization | 54% | 54.0% at the floorplan (`make check-floorplan`) | the same |
| channel between slices of a column | at most 10 um | 4.32 um | the same |
| layers | slice M1 to M6, top signals to M7, M8 and M9 power | as required, no top signal on M7 over a slice | the same |
| scan chains | at most 500 flops, balanced within 2% | slice 7 x 454/455 + 122 (ring_clk), top 6 x 466/467 + 142; all 39 shift (`make scan-check`) | 39 shift (`make eco-scan-check`) |
| MBIST passes on every macro, injected fault flagged | required | pass; single and double faults at the right macro, row and bit (`test=bist`, `make unit`) | the same |
| no control output unknown after reset | required | none, in Icarus with four states (`make reset-xcheck`) | none (`make eco-reset-xcheck`) |
| sign-off mutants caught | 26 of 30 drawn, 14 of 20 in control logic | slice 30 and 20, top 30 and 20 | slice 30 and 20, top 30 and 20 |
| coverage of lines and branches | at least 90% | slice 99.7% / 99.6%, top 99.8% / 99.8% | slice 99.7% / 99.6%, top 99.8% / 99.8% |
| repeatable placement | same DEF from the same inputs | top placed twice, 17,855 components, DEF identical (`make placement-repeat`) | n/a |
| cells (estimates, see the specification's Size section) | about 25,000 a slice and 16,000 at the top | slice 14,894 synthesized, 18,351 placed; top 15,723 and 18,239; 91,643 placed in all | 16 more |

Bench figures come from the twelve runs of `tb/ogu_tb.sv` on the RTL. The SRAM views are typical only, so every timing
figure that includes a macro is an estimate under a 10% derate. The macro power in the IR figures is the
specification's 3 mW for each grid macro and 2 mW for the list macro, so those figures are estimates too.

## Targets of the 1.2 GHz grade (release 2.1)

The grade is release 1.1's function and cycle counts, laid out again at 0.833 ns in release 1.1's outline, ports and
pin positions (doc/specification.rst, section 1.2 GHz grade), with release 1.1's RTL (runs/grade_trial.rst). Its
layout was made by run grade-1 and reproduced by clean-12, clean-14 and clean-15 (runs/grade_full_1.rst).

<img src="doc/images/ogu_top_1200_final.png" width="300" alt="ogu_top of the 1.2 GHz grade, routed">

| target | limit | 1.2 GHz grade, release 2.1 | run |
|---|---|---|---|
| sign-off, slice (`ogu_slice_1200`) | SIGNOFF PASS | PASS, 29 checks; setup +10.5 ps (SS), hold +10.2 ps (FF); `--release` PASS | clean-15 |
| sign-off, top (`ogu_top_1200`) | SIGNOFF PASS | PASS, 30 checks with `levels`; setup +12.4 ps (SS), hold +9.3 ps (FF); `--release` PASS | clean-15 |
| layout unchanged | release 2.0's final DEF, netlists and GDS | equal (GDS with its dates zeroed), `make grade-release-files` | clean-15 against clean-12 |
| sign-off mutants caught | 26 of 30 drawn, 14 of 20 in control logic | slice 30 and 20, top 30 and 20 | clean-15 |
| coverage of lines and branches | at least 90% | slice 99.7% / 99.6%, top 99.8% / 99.8% | clean-15 |
| flat timing, both levels, every mode at SS and FF | slack not negative | pass in all 6 runs; setup +10.5 ps (SS), hold +9.3 ps (FF) | clean-15, `make grade-flat-timing` |
| ray port, 360 ps outside | slack not negative | setup +109.4 ps (SS), hold +18.8 ps (FF) | grade-1 |
| changed-cell port, 450 ps outside | slack not negative | setup +12.4 ps (SS), hold +34.2 ps (FF) | grade-1 |
| walker to write-back, walker rate | exactly 8 cycles, 0.884 to 0.894 | 8, 0.89 | clean-15 (bench) |
| every output port cycle for cycle release 1.1's | equal in every cycle of every testbench run | equal in all 12 runs at 0.909 ns and at 0.833 ns (`make grade-lockstep`, `grade-lockstep-833`) | clean-15 |
| outline, pins | release 1.1's to 1 nm | slice 79.488 x 118.800 um, top 183.600 x 244.350 um; 227 of 227 top pins equal (`make grade-check-pins`) | clean-15 |
| slice starting utilization | 54% | 53.9% at the floorplan, release 1.1's netlist | grade-1 |
| clock insertion at SS with the late derate | at most 595 ps | 393.7 ps (top flops); slice flops up to 377.0 ps, slice macros 315.6 to 331.6 ps | clean-15, `make grade-clock-insertion` |
| SLVT share | at most 28% of each level | slice 20.6%, top 14.6%, block 19.4% | clean-15, `make grade-check-vt-share` |
| static IR drop (VSS) | 1.0% slice, 2.0% top, 3% in all | 0.365%, 1.563%, sum 1.93% | clean-15, `make grade-check-ir-share` |
| scan chains | existing chains, at most 500 flops | 39 chains shift (`make grade-scan-check`), no flop added | clean-15 |
| BIST at full speed | every macro, fault located | pass at 0.833 ns; the phase sweep ends BIST on every clk cycle of the ring period | clean-15 (bench) |
| DRC, LVS, routing markers | clean | clean at both levels, 0 markers | clean-15 (sign-off) |
| hand-off views | built and read back | read back at both levels, and the stand-alone SDC gives the project's slack at every endpoint in 9 mode and corner runs a level; `make grade-handoff-check-bad` fails on all three bad cases | handoff-7, on clean-14's build, whose grade layout equals clean-15's |

## Build and test

The project needs the `signoff` command, which is the project's sign-off: only its SIGNOFF PASS counts as signed off.
It also needs Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, all on the machine's path. `make model` installs `rumur` from Debian when it is
missing. `build/` holds every result and is rebuilt by make from the committed files.

| command | what it does |
|---|---|
| `make ci` | the test command (`.ci/run`): function checks with coverage and mutants, lock, design and bench of every design (of release 2.2's top only), the lockstep run of the grade against release 1.1, the slice flow through placement with its checks, the unit benches (also on release 1.2), the four-state reset simulation, the bench bad copies and release 1.2's, part of the period sweep and `signoff run --early` |
| `make signoff` | every design from an empty build folder: release 1.0 to GDS and `signoff run` on both levels, release 1.1 as an ECO on its databases and release 1.2 as an ECO on 1.1's, the grade beside them with release 2.2 on its databases, and every own check with its bad case |
| `signoff run signoff/<configuration>.toml` | sign-off of one configuration: `ogu_slice`, `ogu_top` (1.0), `ogu_slice_eco`, `ogu_top_eco` (1.1), `ogu_slice_1200`, `ogu_top_1200` (the grade, 2.1), `ogu_slice_eco12`, `ogu_top_eco12` (1.2), `ogu_slice_1200_eco`, `ogu_top_1200_eco` (2.2); `--release` at a release |
| `make eco12-slice eco12-top`, `make grade22-slice grade22-top` | releases 1.2 and 2.2 as ECOs on the routed databases of releases 1.1 and 2.1; `make eco12-<check>` and `make grade22-<check>` run the own checks on them |
| `make release-files`, `make grade-release-files` | release 1.0's and release 2.0's final files against their checksums in `runs/` |
| `make handoff`, `make eco-handoff`, `make grade-handoff`, `make eco12-handoff`, `make grade22-handoff` | the hand-off views of each release, read back and with the SDC timed against the project's |
| `make eco12-handoff-bound`, `make grade22-handoff-bound` | the views of releases 1.2 and 2.2 bounded by flat timing, held to flat timing at every top port and slice pin |
| `make bench-sweep` | every testbench run at core periods from 0.800 to 1.000 ns on releases 1.0 and 1.1, with the bad copies that must fail at every period |

doc/build_targets.rst lists every target.

## Closed and open

Closed:

* Releases 1.2 and 2.2 (runs/eco_release_1_2.rst): a due configuration load or CONTROL reload starts at most one ring
  cycle later than on an idle ring, whatever frames arrive, and a slice refuses staged writes from the cycle in which
  its load is due. Both are ECOs on the routed databases of releases 1.1 and 2.1 (15 cells a slice, 4 at the top, no
  cell moved, pins, outline, clock tree and placement frozen), signed off on all four configurations in run clean-16,
  and `signoff run --release` passes on all four.
  `test=busy_poll` fails on release 1.1's RTL and on each of the three bad copies of `make eco12-bench-bad`.
* The interface guide, ring registers, BIST chapter, integration notes and specification state the load rule of
  releases 1.2 and 2.2, the window of refused staged writes after both resets, the command procedure through
  SCANS_CLOSED, the joint reset at both grades, and the behaviour of the registers at their edges.
* Full RTL of every unit at full size (eight walkers, four slices, 32 grid and 4 list macros), frozen and locked as
  release 1.0; release 1.1 changes it only through `eco/rtl.patch`, applied to a copy. The grade uses release 1.1's RTL.
* Both levels of all three designs to GDS from an empty build folder with one `make signoff` on a pinned thread count,
  with release 1.1 as an ECO on release 1.0's routed databases, and every own check passing beside its bad case.
* Release 2.1: clean-15 gives SIGNOFF PASS on all six configurations, `signoff run --release` passes on all six on
  its build, release 1.0's final DEF and netlists are byte-identical to the released ones and the grade's final DEF,
  netlists and GDS equal release 2.0's (GDS compared with its dates zeroed), and `make grade-handoff` reads the
  grade's views back (run handoff-7).
* The testbench corrections of the architecture's section on release 2.1 (review rows V1 to V6,
  runs/bench_corrections.rst): each ring access takes its own reply at its exact return edge; the clear after BIST is
  counted from the ring edge that raises the configuration request; `test=bist`'s phase sweep starts its rays from
  the edge that samples the command and covers every clk cycle of the ring period on a quiet ring; `test=ring` checks
  the spine filter's rule at the slice inputs with slice_busy on every phase of its shift and the leader ray on every
  walker; the lockstep compare has a bad copy that differs only in mid-traffic. Every testbench run passes at seven
  core periods from 0.800 to 1.000 ns on releases 1.0 and 1.1, and every bad copy marked for the sweep fails at each
  (run bench-sweep-4).
* Sign-off's mutant draw catches 30 of 30 and 20 of 20 at all six configurations, slice mutant 96 and top mutant 21
  (walker 4's filter term, runs/filter_walkers.rst) among them (run clean-15).
* Hand-off views of every release, read back (runs handoff-3, handoff-4 and handoff-7, and clean-17 for releases 1.2
  and 2.2, with views bounded by flat timing); integration notes and slice abstract in doc/.

Open and seen:

* Run clean-16 is not one uninterrupted `make signoff`: its two chains were stopped before their last checks and the
  steps of releases 1.2 and 2.2, then the steps left, were run by hand in the script's order (runs/eco_release_1_2.rst,
  which lists what ran). Release 1.1's `eco-bench-bad`, `eco-flat-timing` and `eco-clock-insertion` did not run in it;
  they last passed in clean-15.
* The machine ran out of memory once in clean-16, with two tops routing, four sign-offs and a CI run beside each other;
  the kernel ended one record run of `ogu_top_1200_eco`, which was run again.
* The per-port figures of the hand-off set's Liberty against flat timing were not measured on releases 1.2 and 2.2;
  their bounded views, which passed that compare in run clean-17, are the ones to time with. The period sweep did not
  run on release 1.2, and no mutant was drawn on purpose in the lines that release 1.2 changes; they rest on the three
  bad copies of `make eco12-bench-bad`. No checksum list is kept for the final files of releases 1.2 and 2.2.
* The top's ID reads revision 1 in releases 1.1, 1.2 and 2.x, so software cannot tell them apart by it.
* Seen and left as they are: ring registers says that counters and status cross through a snapshot loop (status crosses through synchronizers); the ring delay
  is given as six ring cycles in ring registers and the integration notes and as 5 ring edges in the specification.
* The timing views are kinder than flat timing at the slice pins and the top's ports (runs/handoff_flat_compare.rst,
  runs/handoff_grade_1.rst). Views bounded by flat timing need an early library for each corner, which the top's
  sign-off configuration can't read, so flat timing stays the sign-off of the slice ports and the grade's top was
  built on the slice's flow models.
* The lockstep run compares scan_out, which the RTL ties low, so scan is not exercised there, and it runs in
  Verilator's two states.
* The compare of each bank's BIST word beside its macro (review row G3) was tried and left out (runs/grade_trial.rst).
* In both ECOs the router left no marker, so the repair stage's repair of real markers on a reloaded database was
  seen only on made-up markers (runs/route_repair_top.rst).
* Sign-off's frozen check counts no fill cell, so the fill taken up by the ECO is listed in its record and not in the
  configurations.
* No mutant was drawn in the lines that release 1.1 changes; they rest on the three bad copies of `make eco-bench-bad`.
* The phase sweep of `test=bist` rests on a window found by probing between 0.800 and 1.000 ns; outside that range of
  core periods it is not known to hold. A phase whose configuration request waits behind a ring frame fails the run.
* `.ci/run` starts its steps in two queues (two sign-off runs and four testbench steps at a time, each started only
  with 12 GB of memory free). With every step started at once, a CI run on commit 8d87ed9 failed `slice_function`
  after 1,345 s (only the summary of that run was kept, so its failing item is not known), and a repeat on the same
  commit filled the machine's 47 GB with the testbenches' C++ compiles, thrashed and timed out the top's unit bench;
  it was stopped. With the queues, `.ci/run` passed on a clean clone of 8d87ed9 with this `scripts/ci.sh` and an
  empty HOME, on an idle machine: 36 passed, 0 failed, in 1,122 s, with at least 19 GB free. Its longest steps were
  the CI part of the period sweep (829 s) and the bad copies of release 1.2's and 1.0's testbenches (668 s and 538 s).
  It passed again on a clean clone of 55b3a0a, on an idle machine: 36 passed, 0 failed, in 1,130 s, with at least
  20 GB free.
* Release 1.1's ECO, made again in clean-14 and clean-15 with equal figures, differs from clean-11's by under 0.3 ps of
  slack and 19 um of wire (runs/clean_rebuild_14.rst); no checksum list was kept for release 1.1's files.
  Release 1.1's rows of runs/signoff.csv were written again from clean-15's build by `signoff run --record`; the rows
  of release 1.0 and the grade stay from runs clean-10 and grade-1, which clean-15 matches but for rounding.
* clean-9's build was lost with an earlier machine, so release 1.0 is compared with clean-10's checksums. Four figures
  of the hand-off notes were measured only in run clean-7 and keep that run's name.
* The top's own testbench in `tests/unit` runs on slice stand-ins, so its walker rate shows the top alone.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | one SystemVerilog module per file, `ogu_pkg.sv` first; frozen at release 1.0 |
| `eco/` | release 1.1: the RTL and test patches, the netlist change and the ECO scripts, which releases 1.2 and 2.2 use too |
| `eco12/` | releases 1.2 and 2.2: the RTL and test patches, the netlist change, the design files and the bad copies of the testbench |
| `model/` | reference model, macro models, Murphi models, spine cycle model |
| `tb/` | top testbench and its package |
| `tests/` | unit benches and test inputs, bad copies of the RTL |
| `constraints/` | SDC by level and mode, and the grade's |
| `flow/` | Tcl flow library and per-level setup, floorplan and clock files, and the grade's |
| `scripts/` | the project's own checks, the sweep and the CI and sign-off scripts |
| `signoff/` | the specification's limits and the sign-off configurations |
| `doc/` | specification, interface, ring registers, BIST, scan, integration notes, slice abstract, design review, release history, build targets |
| `runs/` | run table and run records |
