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

The picture shows the routed top of release 1.0 (run clean-8), whose layout releases 1.1 and 1.2 keep with their ECO
cells added: slices 0 and 1 in the west column, slices 2 and 3 mirrored in the east column, and the spine between
them with its cells and fill.

## Status

Releases 1.2 and 2.2 are signed off by run clean-19 (runs/clean_rebuild_19.rst): one `make signoff` (`THREADS=8`)
from a clean clone of commit `e714127` with an empty build folder, uninterrupted, 116 steps passed, 0 failed,
SIGNOFF PASS on all ten configurations. Every top's GDS is streamed by `scripts/stream_merge.py`, which keeps the
top's via cells apart from the slice's cells of the same name; a GDS of release 2.1's or 2.2's top from before commit
`68dd42d` has an M6 strap that bends at (100.688, 122.409) um (M6.AUX.3) and is not to be used. `make layout-gaps`
and its variants, part of `make signoff`, measure the gaps at short edges and the bends over the whole die, which
sign-off's windows and the flow's deck do not cover: no fault in any release, and the misses that the check counts
apart are listed under Open. Sign-off's drc with `--seed 1`, whose windows hold the place of the old bend, passes on
the tops of releases 2.1 and 2.2 (run stream-1, on the same GDS as clean-19's).

The figures below are from clean-19 unless a row names another run. Commits after `e714127` change run records and
documents only.

Both ring station types used to start a due configuration load (a slice) or RAY_ENABLE reload (the top) only in a ring
cycle with no frame of their own in flight, so frames sent back to back to one station held the block closed after a
core reset, a CLEAR or BIST. Releases 1.2 and 2.2 repair this on release 1.1 and on the 1.2 GHz grade by an ECO on the
routed databases: 15 cells in each slice and 4 at the top, no cell moved (runs/eco_release_1_2.rst). A due load now
starts at most one ring cycle later than on an idle ring, whatever frames arrive, and `test=busy_poll` (run with
`test=reset_edge`) fails on release 1.1's RTL and passes on the repaired RTL at 0.800 to 1.000 ns. The hand-off notes
are in doc/integration.rst and doc/slice_abstract.rst.

## Releases

Releases 1.2 and 2.2, signed off by run clean-19, replace releases 1.0, 1.1, 2.0 and 2.1, which lack the ring stations' load repair. Those four layouts are
kept only as the start of the ECOs that make releases 1.2 and 2.2, and are not to be integrated.

| release | commit | integrate | what it is |
|---|---|---|---|
| 1.2 | `a26c619` | yes, at 1.1 GHz | ECO on release 1.1's routed databases: the ring stations' load repaired (runs/eco_release_1_2.rst) |
| 2.2, 1.2 GHz grade | `a26c619`, top streamed again at `68dd42d` | yes, at 1.2 GHz | the same ECO on release 2.1's routed databases; its top's GDS from `68dd42d` on (the GDS of earlier commits has the M6 bend) |
| 1.0 | `16c5ebb`, released at `7365740` | no: start of release 1.1 | both levels at 1.1 GHz, RTL frozen and locked; final DEF and netlists byte-identical in every rebuild since (`make release-files`) |
| 1.1 | `4258a0b` | no: start of release 1.2 | ECO on release 1.0's routed databases: CONTROL resets to 0 so that rays wait for software, configuration defaults +9, -2 and +16, revision 1 in the ID (runs/eco_release_1_1.rst) |
| 2.0, 1.2 GHz grade | `229c312` | no: its layout is release 2.1's | release 1.1 laid out again at 0.833 ns in release 1.1's slot; released with two testbench faults listed |
| 2.1, 1.2 GHz grade | `7cd8cde` | no: start of release 2.2 | release 2.0's database, unchanged (`make grade-release-files`), signed off with the corrected testbench; its top streamed again at `68dd42d`, without the M6 bend of release 2.0's GDS |

Every release is built by `make signoff`, since each ECO starts from the routed databases of the one before it.
Release 1.1's ECO scripts stay in the build for that reason. Older status notes and the tables of releases 1.0, 1.1,
2.0 and 2.1 are in doc/release_history.rst.

## Targets of releases 1.2 and 2.2

Release 1.2 is release 1.1's layout with 15 cells added in each slice and 4 at the top, and release 2.2 is release
2.1's with the same change (runs/eco_release_1_2.rst). Release 1.1 is release 1.0's layout with 8 cells added in each
slice and 8 at the top (runs/eco_release_1_1.rst), and release 2.1 is the grade: release 1.1's RTL laid out again at
0.833 ns in release 1.1's outline, ports and pin positions (doc/specification.rst, section 1.2 GHz grade). Each ECO
configuration carries sign-off's frozen check against the start database and the ECO's goals. Every figure is from run
clean-19 unless a row names another run; a figure measured on release 1.0's or 2.1's layout holds for the layout that
the ECOs keep.

| target | limit | release 1.2 (1.1 GHz) | release 2.2 (1.2 GHz) |
|---|---|---|---|
| sign-off, slice (`ogu_slice_eco12`, `ogu_slice_1200_eco`) | SIGNOFF PASS | PASS, 30 checks with `frozen`; setup +11.5 ps (SS), hold +8.3 ps (FF) | PASS, 30 checks with `frozen`; setup +10.5 ps (SS), hold +10.1 ps (FF) |
| sign-off, top (`ogu_top_eco12`, `ogu_top_1200_eco`) | SIGNOFF PASS | PASS, 31 checks with `frozen` and `levels`; setup +16.6 ps, hold +9.9 ps | PASS, 31 checks with `frozen` and `levels`; setup +12.4 ps, hold +9.3 ps |
| sign-off of the layouts they start from | SIGNOFF PASS | `ogu_slice`, `ogu_top` (1.0) and `ogu_slice_eco`, `ogu_top_eco` (1.1) PASS | `ogu_slice_1200`, `ogu_top_1200` (2.1) PASS |
| `signoff run --release` | PASS | PASS at both levels on run clean-19's build | the same |
| ECO goals (slice; top) | cells added at most 30 (8 at the top), nets routed again at most 82 (22), cells moved 0 | 15, 49, 0; 4, 11, 0 | 15, 44, 0; 4, 11, 0 |
| layout unchanged by the ECO | no change of pins, outline, clock tree or placement against the start | frozen check passes at both levels | frozen check passes at both levels |
| start layout as released | release 1.0's and 2.0's final files | release 1.0's final DEF and netlists byte-identical (`make release-files`) | release 2.0's final DEF and netlists equal, and its top DEF streamed by the flow's own script gives release 2.0's GDS, dates zeroed (`make grade-release-files`) |
| DRC, LVS, router markers | clean, none | clean at both levels, 0 markers; sign-off's drc reads 36 of the slice's 96 windows of 10 um and 95 of the top's 475 | clean at both levels, 0 markers; the top's drc also passes with `--seed 1`, whose windows hold (100.69, 122.41) um (run stream-1) |
| gaps at short edges and bends over the whole die, M1 to M7 | none, by the design rule manual's rules for the edges' lengths | 0 faults at both levels (`make eco12-layout-gaps`); misses counted apart listed under Open | 0 faults at both levels (`make grade22-layout-gaps`) |
| load start under back-to-back frames | bounded | at most one ring cycle later than on an idle ring; ray_ready 166 to 189 clk cycles after a core reset under a read stream, 0.800 to 1.000 ns (run bench-poll-1) | the same RTL |
| `test=busy_poll` | passes on the repair, fails without it | passes in `test=reset_edge` at sign-off; fails on release 1.1's RTL (run bench-poll-1) and on the three bad copies of `make eco12-bench-bad` | passes at sign-off; the three bad copies fail (`make grade22-bench-bad`) |
| sign-off mutants caught | 26 of 30 drawn, 14 of 20 in control logic | slice 30 and 20, top 30 and 20 | slice 30 and 20, top 30 and 20 |
| coverage of lines and branches | at least 90% | slice 99.7% / 99.6%, top 99.8% / 99.8% | slice 99.7% / 99.6%, top 99.8% / 99.8% |
| flat timing, both levels, func, shift and bist at SS and FF | slack not negative | pass in all 6 runs; setup +11.5 ps (SS), hold +8.7 ps (FF) (`make eco12-flat-timing`) | pass in all 6 runs; setup +10.5 ps (SS), hold +9.3 ps (FF) (`make grade22-flat-timing`) |
| ray port, 360 ps outside the block | slack not negative | setup +124.9 ps (SS), hold +15.9 ps (FF) on release 1.0 (run clean-11) | setup +109.4 ps, hold +18.8 ps on the grade (run grade-1) |
| changed-cell port, 450 ps outside the block | slack not negative | setup +108.2 ps, hold +41.8 ps on release 1.0 (run clean-11) | setup +12.4 ps, hold +34.2 ps on the grade (run grade-1) |
| walker rate over a scan from the window centre | at least 0.75 (0.80 for margin) | 0.89 (`test=workload`) | 0.89 |
| walker output to bank write-back, no contention | at most 9 cycles | 8 (`test=latency`) | 8 |
| bank read, update and write-back | exactly 3 cycles | 3, every write checked | 3 |
| clock insertion at SS with 5% late derate, to every flop and macro clock pin | at most 595 ps | 380.8 ps at the latest sink; ring_clk 249.6 ps (`make eco12-clock-insertion`) | 393.7 ps at the latest sink; ring_clk 251.5 ps (`make grade22-clock-insertion`) |
| slice clock tree at SS with derate, from the slice's clk pin | at most 290 ps | latest 222.8 ps on release 1.0 (run clean-11, flow's final report); clock tree frozen by both ECOs | not measured apart |
| BIST or scan muxing before a macro input | at most one gate | one AOI22 on every functional path, worst slack to the macro inputs 418.7 ps (`make eco12-check-one-gate`) | the same, 400.7 ps (`make grade22-check-one-gate`) |
| SLVT share | at most 28% of cells | slice 17.4%, top 14.8%, whole block 16.9% | slice 20.6%, whole block 19.4% |
| static IR drop per rail | 3% (1.0% slice, 2.0% top) | slice 0.610%, top 1.423%, sum 2.034% (VSS); VDD 1.707% | slice 0.365%, top 1.563%, sum 1.929% (VSS); VDD 1.854% |
| slice outline | at most 9,450 um2, height/width 1.48 to 1.52 | 79.488 x 118.800 um, 9,443.2 um2, 1.495 | the same |
| top outline and pins | at most 45,000 um2 | 183.600 x 244.350 um, 44,862.7 um2 | the same; 227 of 227 top pins equal release 1.1's (`make grade-check-pins`) |
| slice starting utilization | 54% | set to 0.54; 54.5% of the core at placement (`make check-floorplan`) | set to 0.54; 54.8% at placement (`make grade-check-floorplan`) |
| channel between slices of a column | at most 10 um | 4.32 um | the same |
| layers | slice M1 to M6, top signals to M7, M8 and M9 power | as required (`make eco12-check-floorplan`) | as required (`make grade22-check-floorplan`) |
| scan chains | at most 500 flops, balanced within 2% | slice 7 x 454/455 + 122 (ring_clk), top 6 x 466/467 + 142; all 39 shift (`make eco12-scan-check`) | the same chains; all 39 shift (`make grade22-scan-check`) |
| MBIST passes on every macro, injected fault flagged | required | pass; single and double faults at the right macro, row and bit (`test=bist`, `make eco12-unit`) | pass at 0.833 ns (`test=bist`, `make grade22-unit`) |
| no control output unknown after reset | required | none, in Icarus with four states, and rays taken after the RAY_ENABLE write (`make eco12-reset-xcheck`) | the same (`make grade22-reset-xcheck`) |
| repeatable placement | same DEF from the same inputs | release 1.0's top placed twice, DEF identical (`make placement-repeat`) | n/a |
| cells (estimates, see the specification's Size section) | about 25,000 a slice and 16,000 at the top | slice 18,374 placed, top 18,251, 91,747 in all | slice 18,518, top 18,554, 92,626 in all |
| hand-off views | built and read back | read back at both levels, 9 SDC mode and corner runs a level, bad cases fail, bounded views never kinder than flat timing (run clean-17, `make eco12-handoff`, `eco12-handoff-check-bad`, `eco12-handoff-bound`) | the same; `make grade22-handoff` again on run stream-1's build, whose GDS equals clean-19's (its two companions on clean-17's, as they read no GDS) |

Bench figures come from the twelve runs of `tb/ogu_tb.sv` on each release's RTL. The SRAM views are typical only, so
every timing figure that includes a macro is an estimate under a 10% derate. The macro power in the IR figures is the
specification's 3 mW for each grid macro and 2 mW for the list macro, so those figures are estimates too.

<img src="doc/images/ogu_top_1200_final.png" width="300" alt="ogu_top of the 1.2 GHz grade, routed">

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
| `make layout-gaps`, `make eco12-layout-gaps`, `make grade22-layout-gaps` | gaps at short edges and bends of the metal over the whole die of both levels (`scripts/short_edge_gaps.py`), failing on any fault and listing apart the misses beside kit cells and the power grid's via arrays; `make layout-gaps-bad` must name each drawn fault |
| `make bench-sweep` | every testbench run at core periods from 0.800 to 1.000 ns on releases 1.0 and 1.1, with the bad copies that must fail at every period |

doc/build_targets.rst lists every target.

## Closed and open

Closed:

* Releases 1.2 and 2.2 are signed off by run clean-19, one `make signoff` from a clean clone of `e714127` with an
  empty build folder, uninterrupted: SIGNOFF PASS on all ten configurations, with every own check, the whole-die gap
  check among them, passing beside its bad case, 116 steps passed, 0 failed (runs/clean_rebuild_19.rst). `signoff run
  --release` passed on its build on the four configurations of releases 1.2 and 2.2.
* The ring stations' load (runs/eco_release_1_2.rst): a due configuration load or CONTROL reload starts at most one
  ring cycle later than on an idle ring, whatever frames arrive, and a slice refuses staged writes from the cycle in
  which its load is due. Releases 1.2 and 2.2 carry it as ECOs on the routed databases of releases 1.1 and 2.1 (15
  cells a slice, 4 at the top, no cell moved; pins, outline, clock tree and placement frozen). `test=busy_poll` fails
  on release 1.1's RTL and on each of the three bad copies of `make eco12-bench-bad`.
* Releases 1.2 and 2.2 are the releases to integrate; releases 1.0, 1.1, 2.0 and 2.1 lack the load repair and are
  kept only as the start of the ECOs (Releases above, and the integration notes).
* The interface guide, ring registers, BIST chapter, integration notes and specification state the load rule of
  releases 1.2 and 2.2, the window of refused staged writes after both resets, which busy refuses a CONTROL or a
  COMMAND write, the command procedure through SCANS_CLOSED, the joint reset at both grades, and the behaviour of the
  registers at their edges.
* Full RTL of every unit at full size (eight walkers, four slices, 32 grid and 4 list macros), frozen and locked as
  release 1.0. Release 1.1 changes it only through `eco/rtl.patch` and release 1.2 through `eco12/rtl.patch` on top of
  it, each applied to a copy. The grade uses release 1.1's RTL, and release 2.2 release 1.2's.
* The testbench corrections of the architecture's section on release 2.1 (review rows V1 to V6,
  runs/bench_corrections.rst): each ring access takes its own reply at its exact return edge; the clear after BIST is
  counted from the ring edge that raises the configuration request; `test=bist`'s phase sweep starts its rays from
  the edge that samples the command and covers every clk cycle of the ring period on a quiet ring; `test=ring` checks
  the spine filter's rule at the slice inputs with slice_busy on every phase of its shift and the leader ray on every
  walker; the lockstep compare has a bad copy that differs only in mid-traffic. Every testbench run passes at seven
  core periods from 0.800 to 1.000 ns on releases 1.0 and 1.1, and every bad copy marked for the sweep fails at each
  (run bench-sweep-4).
* The tops of releases 2.1 and 2.2 have no M6 bend: sign-off's drc with `--seed 1` passes on them, and fails at
  (100.69, 122.41) and (100.79, 122.41) um on release 2.0's stream of the same DEF; `make grade-layout-gaps` and
  `make grade22-layout-gaps` find no fault over the whole die (run clean-19).
* Sign-off's mutant draw catches 30 of 30 and 20 of 20 in control logic at all ten configurations (run clean-19).
* Hand-off views of releases 1.2 and 2.2, read back, with their SDC timed in 9 mode and corner runs a level, their bad
  cases failing, and views bounded by flat timing that were never kinder than flat timing (run clean-17; release
  2.2's hand-off set made again in run stream-1, whose GDS equals clean-19's); integration notes and slice abstract in
  doc/.

Open and seen:

* Gaps at short edges that break the design rule manual, from the kit's cells and the power grid, counted by `make
  layout-gaps` as misses and not changed (run clean-19; a top's count holds its four slices'): tips of the
  power grid's via-array pads on M3 (90 x 34 nm) 21 nm from the side of a signal wire, where 25 nm is asked (M3.S.2:
  1,929 in release 1.2's slice and 9,656 in its top; 2,018 and 10,085 in release 2.2); the via arrays' M4 pads, off
  the M4 tracks, 42 nm across and 15 or 21 nm along from a signal wire's tip (M4.S.3 as the check reads adjacent
  tracks: 29 and 135; 16 and 80); gaps on M1 beside kit cell pins and the via pads on them (6,256 and 30,798; 6,176
  and 30,567); and gaps inside one kit cell (213 and 1,067; 207 and 1,048). The flow's stock ASAP7 block (gcd),
  built by the flow's own Makefile, has the M3.S.2 kind (8), the M1 kind (111) and the kit kind (2), and no M4.S.3;
  M4.S.3 is one of the rules that sign-off's drc allows because stock blocks break it (`signoff help decks`). Each
  needs another power grid or pin access, that is, every level laid out again.
* Sign-off's drc reads 36 of the slice's 96 windows and 95 of the top's 475, and the project reads the deck's other
  rules over the whole die nowhere: its own whole-die check covers the gaps at short edges and the bends only.
  `--seed 1` ran on the grade's tops alone.
* The hand-off targets of release 1.2 and the bounded views and bad cases of release 2.2 ran on clean-17's build, and
  release 2.2's hand-off set on stream-1's, not on clean-19's; the final files of release 1.2 in clean-17, clean-18,
  stream-1 and clean-19 are the same, and those of release 2.2 in stream-1 and clean-19 (GDS with its dates zeroed).
  `make signoff` does not run the hand-off targets. Release 2.2's hand-off set from before `68dd42d` holds the top's GDS with the M6 bend: take it from `make
  grade22-handoff` at `68dd42d` or later.
* The per-port figures of the hand-off set's Liberty against flat timing were not measured on releases 1.2 and 2.2;
  their bounded views, which passed that compare in run clean-17, are the ones to time with. The period sweep did not
  run on release 1.2, and no mutant was drawn on purpose in the lines that release 1.2 changes; they rest on the three
  bad copies of `make eco12-bench-bad`. No checksum list is kept for the final files of releases 1.2 and 2.2.
* The top's ID reads revision 1 in releases 1.1, 1.2 and 2.x, so software cannot tell them apart by it.
* Seen and left as they are: ring registers says that counters and status cross through a snapshot loop (status
  crosses through synchronizers); the ring delay is given as six ring cycles in ring registers and the integration
  notes and as 5 ring edges in the specification.
* The timing views are kinder than flat timing at the slice pins and the top's ports (runs/handoff_flat_compare.rst,
  runs/handoff_grade_1.rst). Views bounded by flat timing need an early library for each corner, which the top's
  sign-off configuration can't read, so flat timing stays the sign-off of the slice ports and the grade's top was
  built on the slice's flow models.
* The lockstep run compares scan_out, which the RTL ties low, so scan is not exercised there, and it runs in
  Verilator's two states. It compares the grade with release 1.1; release 2.2 has release 1.2's RTL, which no lockstep
  run compares.
* The compare of each bank's BIST word beside its macro (review row G3) was tried and left out (runs/grade_trial.rst).
* In both ECOs the router left no marker, so the repair stage's repair of real markers on a reloaded database was
  seen only on made-up markers (runs/route_repair_top.rst).
* Sign-off's frozen check counts no fill cell, so the fill taken up by the ECO is listed in its record and not in the
  configurations.
* No mutant was drawn in the lines that release 1.1 changes; they rest on the three bad copies of `make eco-bench-bad`.
* The phase sweep of `test=bist` rests on a window found by probing between 0.800 and 1.000 ns; outside that range of
  core periods it is not known to hold. A phase whose configuration request waits behind a ring frame fails the run.
* `.ci/run` starts its steps in two queues (two sign-off runs and four testbench steps at a time, each started only
  with 12 GB of memory free), since steps all started at once filled the machine's 47 GB. It passed on a clean
  clone of `e714127` with an empty HOME, on an otherwise idle machine: 37 passed, 0 failed, in 1,043 s, with 34 GB
  free at its end.
* No checksum list was kept for release 1.1's files. The rows of runs/signoff.csv of releases 1.2 and 2.2 come from
  run clean-16, those of release 1.1 from clean-15, and those of release 1.0 and the grade from runs clean-10 and
  grade-1; clean-19's record checks compared its figures with them and passed.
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
