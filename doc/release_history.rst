Release history
===============

Tables and notes that the README carried for releases 1.0, 1.1 and 2.0, kept as they stood at commit e77c0db, before
release 2.1, and its tables of releases 1.0, 1.1 and 2.1 as they stood at commit 453a4b5. Each figure names the run
that made it. The README keeps only the tables of the releases to integrate.

Status at release 2.0
---------------------

**Status.** Releases 1.0 and 1.1 are signed off at both levels. Run clean-11 is ``make signoff`` from an empty build
folder on commit ``4258a0b``, on 8 threads (runs/clean_rebuild_11.rst). It rebuilt release 1.0, whose layout it left
unchanged, signed off ``ogu_slice`` and ``ogu_top``, built release 1.1 as an ECO on those databases, signed off
``ogu_slice_eco`` and ``ogu_top_eco``, and passed every own check on both releases. ``signoff run --release`` passed on all
four configurations on its build. The hand-off notes are in doc/integration.rst and doc/slice_abstract.rst.

The 1.2 GHz grade (release 2.0, run grade-1, rebuilt from empty by clean-12 on ``229c312``) closed both levels at
0.833 ns with release 1.1's RTL, with every physical and timing check passing, and was left OPEN on two runs of the
testbench. Both causes were in the testbench and are now corrected (review rows V1 and V2, runs/bench_corrections.rst):
every ring access takes its own reply at its exact return edge, and the clear count after BIST is anchored on the ring
edge that raises the configuration request. On grade-1's build with the corrected testbench, ``signoff run`` passes
bench, gatesim, coverage and mutants of ``ogu_top_1200`` and ``ogu_slice_1200`` apart from the pending rows they no longer
need, which are removed (run so-tbfix-1). Mutant 96 of the slice (BIST ending three cycles early) survives there: the
corrected ``test=bist`` kills it only when a ring edge falls within those three cycles, which at 0.833 ns it never does.
Release 2.1 (the grade signed off on release 2.0's layout) and the sign-off of releases 1.0 and 1.1 again with the
corrected testbench need one ``make signoff`` from an empty build folder, which has not been run on the corrected
testbench. Releases 1.0 and 1.1 first passed on the testbench as it was, which depended on its seeds and period.


Release 1.1
-----------

Release 1.1 is release 1.0 with 16 cells added by an ECO on its routed databases, 8 in each slice and 8 at the top,
placed in free sites (runs/eco_release_1_1.rst). Its figures come from run clean-11, in ``build/eco/``.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 1.1
     - release 1.0, for comparison
   * - sign-off, slice (``ogu_slice_eco``)
     - SIGNOFF PASS
     - PASS, 30 checks with ``frozen``; setup +11.5 ps (SS), hold +8.0 ps (FF)
     - PASS; +11.5 ps, +8.8 ps
   * - sign-off, top (``ogu_top_eco``)
     - SIGNOFF PASS
     - PASS, 31 checks with ``frozen`` and ``levels``; setup +16.6 ps (SS), hold +9.9 ps (FF)
     - PASS; +16.6 ps, +10.1 ps
   * - ECO goals, slice
     - cells added at most 16, nets routed again at most 40, cells moved 0
     - 8, 16, 0
     - n/a
   * - ECO goals, top
     - cells added at most 16, nets routed again at most 56, cells moved 0
     - 8, 32, 0
     - n/a
   * - equivalence with the synthesis of the patched RTL
     - proved
     - proved at both levels
     - n/a
   * - static IR drop (VSS)
     - 1.0% slice, 2.0% top
     - 0.610%, 1.423%
     - 0.612%, 1.425%
   * - DRC, LVS
     - clean
     - clean at both levels
     - clean
   * - testbench, mutants, coverage
     - bars of the limits
     - 12 runs pass; slice 30/30 and 20/20, top 29/30 and 20/20; lines 99.7% and 99.8%
     - the same
   * - own checks on 1.1
     - pass, with bad cases
     - all pass: reset changes against the two syntheses, shift through 39 chains, floorplan and scan targets, one-gate rule, SLVT 16.9%, IR sum 2.03%, four-state reset, unit benches, bench bad copies, flat timing (setup +11.5 ps SS, hold +8.8 ps FF), insertion 380.8 ps
     - see the table above
   * - ``signoff run --release``
     - PASS
     - PASS at both levels on clean-11's build
     - PASS at both levels on clean-11's build
   * - hand-off views
     - built and read back
     - ``make eco-handoff`` (run handoff-4): readback and SDC check pass at both levels, 9 mode and corner runs each
     - handoff-3

The layout picture is release 1.0's. The 16 cells of the ECO do not show at its scale.

The 1.2 GHz grade at release 2.0
--------------------------------

The grade is release 1.1's function and cycle counts, laid out again at 0.833 ns in release 1.1's outline, ports and
pin positions (doc/specification.rst, section 1.2 GHz grade). Its sources are release 1.1's: placement closed both
levels from release 1.1's netlist by sizing, buffering and VT, so no RTL change of the grade's own was needed

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - 1.2 GHz grade (grade-1)
     - release 1.1, for comparison
   * - sign-off, slice (``ogu_slice_1200``)
     - SIGNOFF PASS
     - OPEN: 24 checks pass; setup +10.5 ps (SS), hold +10.2 ps (FF); open bench, coverage, mutants, gatesim on the testbench misses
     - PASS; +11.5 ps, +8.0 ps at 0.909 ns
   * - sign-off, top (``ogu_top_1200``)
     - SIGNOFF PASS
     - OPEN: 24 checks pass; setup +12.4 ps (SS), hold +9.3 ps (FF); open as the slice, and ``levels`` on the slice's OPEN
     - PASS; +16.6 ps, +9.9 ps
   * - flat timing, both levels, every mode at SS and FF
     - slack not negative
     - pass in all 6 runs; setup +10.5 ps (SS), hold +9.3 ps (FF)
     - +11.5 ps, +8.8 ps
   * - ray port, 360 ps outside
     - slack not negative
     - setup +109.4 ps (SS), hold +18.8 ps (FF)
     - +124.9 ps, +15.9 ps (1.0)
   * - changed-cell port, 450 ps outside
     - slack not negative
     - setup +12.4 ps (SS), hold +34.2 ps (FF)
     - +108.2 ps, +41.8 ps (1.0)
   * - walker to write-back, walker rate
     - exactly 8 cycles, 0.884 to 0.894
     - 8, 0.89
     - 8, 0.89
   * - every output port cycle for cycle release 1.1's
     - equal in every cycle of every testbench run
     - equal in all 12 runs at 0.909 ns and at 0.833 ns (``make grade-lockstep``, ``grade-lockstep-833``)
     - n/a
   * - outline, pins
     - release 1.1's to 1 nm
     - slice 79.488 x 118.800 um, top 183.600 x 244.350 um; 227 of 227 top pins equal in name, direction, layer and box (``make grade-check-pins``)
     - the same
   * - slice starting utilization
     - 54%
     - 53.9% at the floorplan, release 1.1's netlist (15,175 cells, 2,138.9 um2)
     - 54.0%
   * - clock insertion at SS with the late derate
     - at most 595 ps
     - 393.7 ps (top flops); slice flops up to 377.0 ps, slice macros 315.6 to 331.6 ps
     - 380.8 ps
   * - SLVT share
     - at most 28% of each level
     - slice 20.6%, top 14.6%, block 19.4%
     - 17.4%, 14.8%, 16.9% (1.0)
   * - static IR drop (VSS)
     - 1.0% slice, 2.0% top, 3% in all
     - 0.365%, 1.563%, sum 1.93% (macros at 3.3 and 2.2 mW)
     - 0.610%, 1.423%, 2.03%
   * - scan chains
     - existing chains, at most 500 flops
     - 39 chains shift (``make grade-scan-check``), no flop added
     - 39
   * - BIST at full speed
     - every macro, fault located
     - same macro, row and bit as release 1.1 in ``test=bist``
     - pass
   * - DRC, LVS, routing markers
     - clean
     - clean at both levels, 0 markers
     - clean

The grade's two sign-off figures above come from run grade-1, on the testbench as it was. The two runs that left it
OPEN failed for reasons in the testbench, now corrected; the grade has not been signed off again since.

Closed through release 2.0
--------------------------

* Full RTL of every unit at full size: eight walkers, four slices, 32 grid and 4 list macros. The RTL was frozen at
  ``2e49727``, changed once since in the ring station (the specification's RTL freeze section), and is locked as
  release 1.0. Release 1.1 changes it only through ``eco/rtl.patch``, applied to a copy.
* Specification, interface, ring register map, review table, BIST and scan guides, integration notes and slice
  abstract in ``doc/``. The specification, interface and ring register guides describe release 1.1, each with a
  revision note of what 1.0 did.
* Reference model, self-checking top testbench with twelve runs, mutants and coverage at both levels, five unit
  benches with faulty RTL copies that must fail (all in CI), and Murphi models of the bank pipeline and the update path.
  Release 1.1's testbench and unit benches are ``eco/bench.patch``: rays must wait for the RAY_ENABLE write after every
  reset that leaves CONTROL at 0, the defaults and the ID are read back after each reset, and scans under the new
  defaults are checked against the reference model. Three bad copies of the 1.1 RTL (CONTROL reset 1, HIT_INC default
  7, revision 0) must each fail it (``make eco-bench-bad``).
* Both levels to GDS from an empty build folder with one ``make signoff``, on a thread count pinned in the flow, and the
  ECO of release 1.1 on the final databases: the netlist change in ``eco/changes.tcl``, held to the registers whose reset
  value the patched RTL changes (``make eco-check-resets``), new cells in free sites only, the touched nets routed through
  the route and repair stages, refill, GDS and views.
* ``signoff run`` and ``signoff run --release`` pass on all four configurations, and the project's own checks pass on both
  releases, each with a bad case that must fail.
* ``make handoff`` builds and reads back every hand-off view of release 1.0 (run handoff-3, on clean-9's build), and
  of release 1.1 (``make eco-handoff``, run handoff-4, on clean-11's build).
* Review rows H1 (hand-off notes at the release's run), H2 (releases named with commit and run) and the cause of H3
  (doc/design_review.rst).
* The 1.2 GHz grade, built beside releases 1.0 and 1.1 by the same flow: constraints at 833 ps that reuse the
  levels' own, release 1.1's outline fixed at both levels, both levels to GDS with no RTL change of its own, and
  ``signoff run`` on both grade configurations with every physical and timing check passing (run grade-1). Its own checks
  pass on it, each beside its bad case, including the pin check against release 1.1's top (G2) and the lockstep run
  against release 1.1's RTL at 0.909 and 0.833 ns (G1). Review rows G1 to G4 are in doc/design_review.rst.
* R2: the four-state reset check writes RAY_ENABLE after power-up and after each reset, then requires ray_ready to rise
  and rays to be taken, on all three designs, with a bad copy that never enables rays. R3: ``make handoff-check-bad``
  failed as it must on release 1.1's views (run hcb-1.1).
* H4: the top's hand-off Liberty of release 1.1 was compared with flat timing at every top port, and the slice's
  models at every slice pin, in every mode at SS and FF (run handoff-5). Both are kinder, by up to 89.6 ps of setup at
  the top's scan inputs and 170.6 ps of early arrival at ray_ready. Views bounded by flat timing, with an early library
  for ``read_liberty -min``, were never kinder on that build.


Releases 1.0, 1.1 and 2.1
-------------------------

The README's tables of releases 1.0, 1.1 and 2.1, kept as they stood at commit 453a4b5. Releases 1.2 and 2.2 replace
these releases, whose layouts are kept only as the start of the ECOs. Every figure of the first table is from run
clean-15 unless a row names another run.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 1.0
     - release 1.1
   * - sign-off, slice (``ogu_slice``, ``ogu_slice_eco``)
     - SIGNOFF PASS
     - PASS, 29 checks; setup +11.5 ps (SS), hold +8.8 ps (FF)
     - PASS, 30 checks with ``frozen``; setup +11.5 ps, hold +8.0 ps
   * - sign-off, top (``ogu_top``, ``ogu_top_eco``)
     - SIGNOFF PASS
     - PASS, 30 checks; setup +16.6 ps (SS), hold +10.1 ps (FF)
     - PASS, 31 checks with ``frozen`` and ``levels``; setup +16.6 ps, hold +9.9 ps
   * - ``signoff run --release``
     - PASS
     - PASS at both levels
     - PASS at both levels
   * - layout unchanged
     - final DEF and netlists as released
     - byte-identical (``make release-files``)
     - not compared file for file (no checksum list was kept for release 1.1); sign-off's frozen check finds no change of pins, outline, clock tree or placement against release 1.0
   * - ECO goals (slice; top)
     - cells added at most 16, nets routed again at most 40 (56 at the top), cells moved 0
     - n/a
     - 8, 16, 0; 8, 32, 0
   * - flat timing, both levels, func, shift and bist at SS and FF
     - slack not negative
     - pass in all 6 runs; setup +11.5 ps (SS), hold +8.8 ps (FF)
     - pass in all 6 runs; setup +11.5 ps (SS), hold +8.8 ps (FF) (``make eco-flat-timing``)
   * - ray port, 360 ps outside the block (run clean-11)
     - slack not negative
     - setup +124.9 ps (SS), hold +15.9 ps (FF)
     - not measured apart
   * - changed-cell port, 450 ps outside the block (run clean-11)
     - slack not negative
     - setup +108.2 ps (SS), hold +41.8 ps (FF)
     - not measured apart
   * - walker rate over a scan from the window centre
     - at least 0.75 (0.80 for margin)
     - 0.89 (``test=workload``)
     - 0.89
   * - walker output to bank write-back, no contention
     - at most 9 cycles
     - 8 (``test=latency``)
     - 8
   * - bank read, update and write-back
     - exactly 3 cycles
     - 3, every write checked
     - 3
   * - clock insertion at SS with 5% late derate, to every flop and macro clock pin
     - at most 595 ps
     - 380.8 ps at the latest sink (top flops); slice flops up to 366.4 ps, slice macros 319.0 to 330.8 ps; ring_clk 248.1 ps
     - 380.8 ps at the latest sink; ring_clk 249.5 ps (``make eco-clock-insertion``)
   * - slice clock tree at SS with derate, from the slice's clk pin
     - at most 290 ps
     - latest 222.8 ps at the slice's registers (run clean-11, flow's final report)
     - unchanged by the ECO
   * - BIST or scan muxing before a macro input
     - at most one gate
     - one AOI22 on every functional path (``make check-one-gate``)
     - the same (``make eco-check-one-gate``)
   * - SLVT share
     - at most 28% of cells
     - slice 17.4%, top 14.8%, whole block 16.9%
     - slice 17.4%, top 14.8%, whole block 16.9%
   * - static IR drop per rail
     - 3% (1.0% slice, 2.0% top)
     - slice 0.612%, top 1.425%, sum 2.037% (VSS); VDD 1.709%
     - slice 0.610%, top 1.423%, sum 2.034% (VSS); VDD 1.707%
   * - slice outline
     - at most 9,450 um2, height/width 1.48 to 1.52
     - 79.488 x 118.800 um, 9,443.2 um2, 1.495
     - the same
   * - top outline
     - at most 45,000 um2
     - 183.600 x 244.350 um, 44,862.7 um2
     - the same
   * - slice starting utilization
     - 54%
     - 54.0% at the floorplan (``make check-floorplan``)
     - the same
   * - channel between slices of a column
     - at most 10 um
     - 4.32 um
     - the same
   * - layers
     - slice M1 to M6, top signals to M7, M8 and M9 power
     - as required, no top signal on M7 over a slice
     - the same
   * - scan chains
     - at most 500 flops, balanced within 2%
     - slice 7 x 454/455 + 122 (ring_clk), top 6 x 466/467 + 142; all 39 shift (``make scan-check``)
     - 39 shift (``make eco-scan-check``)
   * - MBIST passes on every macro, injected fault flagged
     - required
     - pass; single and double faults at the right macro, row and bit (``test=bist``, ``make unit``)
     - the same
   * - no control output unknown after reset
     - required
     - none, in Icarus with four states (``make reset-xcheck``)
     - none (``make eco-reset-xcheck``)
   * - sign-off mutants caught
     - 26 of 30 drawn, 14 of 20 in control logic
     - slice 30 and 20, top 30 and 20
     - slice 30 and 20, top 30 and 20
   * - coverage of lines and branches
     - at least 90%
     - slice 99.7% / 99.6%, top 99.8% / 99.8%
     - slice 99.7% / 99.6%, top 99.8% / 99.8%
   * - repeatable placement
     - same DEF from the same inputs
     - top placed twice, 17,855 components, DEF identical (``make placement-repeat``)
     - n/a
   * - cells (estimates, see the specification's Size section)
     - about 25,000 a slice and 16,000 at the top
     - slice 14,894 synthesized, 18,351 placed; top 15,723 and 18,239; 91,643 placed in all
     - 16 more

The grade's layout was made by run grade-1 and reproduced by clean-12, clean-14 and clean-15 (runs/grade_full_1.rst).

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - 1.2 GHz grade, release 2.1
     - run
   * - sign-off, slice (``ogu_slice_1200``)
     - SIGNOFF PASS
     - PASS, 29 checks; setup +10.5 ps (SS), hold +10.2 ps (FF); ``--release`` PASS
     - clean-15
   * - sign-off, top (``ogu_top_1200``)
     - SIGNOFF PASS
     - PASS, 30 checks with ``levels``; setup +12.4 ps (SS), hold +9.3 ps (FF); ``--release`` PASS
     - clean-15
   * - layout unchanged
     - release 2.0's final DEF, netlists and GDS
     - equal (GDS with its dates zeroed), ``make grade-release-files``
     - clean-15 against clean-12
   * - sign-off mutants caught
     - 26 of 30 drawn, 14 of 20 in control logic
     - slice 30 and 20, top 30 and 20
     - clean-15
   * - coverage of lines and branches
     - at least 90%
     - slice 99.7% / 99.6%, top 99.8% / 99.8%
     - clean-15
   * - flat timing, both levels, every mode at SS and FF
     - slack not negative
     - pass in all 6 runs; setup +10.5 ps (SS), hold +9.3 ps (FF)
     - clean-15, ``make grade-flat-timing``
   * - ray port, 360 ps outside
     - slack not negative
     - setup +109.4 ps (SS), hold +18.8 ps (FF)
     - grade-1
   * - changed-cell port, 450 ps outside
     - slack not negative
     - setup +12.4 ps (SS), hold +34.2 ps (FF)
     - grade-1
   * - walker to write-back, walker rate
     - exactly 8 cycles, 0.884 to 0.894
     - 8, 0.89
     - clean-15 (bench)
   * - every output port cycle for cycle release 1.1's
     - equal in every cycle of every testbench run
     - equal in all 12 runs at 0.909 ns and at 0.833 ns (``make grade-lockstep``, ``grade-lockstep-833``)
     - clean-15
   * - outline, pins
     - release 1.1's to 1 nm
     - slice 79.488 x 118.800 um, top 183.600 x 244.350 um; 227 of 227 top pins equal (``make grade-check-pins``)
     - clean-15
   * - slice starting utilization
     - 54%
     - 53.9% at the floorplan, release 1.1's netlist
     - grade-1
   * - clock insertion at SS with the late derate
     - at most 595 ps
     - 393.7 ps (top flops); slice flops up to 377.0 ps, slice macros 315.6 to 331.6 ps
     - clean-15, ``make grade-clock-insertion``
   * - SLVT share
     - at most 28% of each level
     - slice 20.6%, top 14.6%, block 19.4%
     - clean-15, ``make grade-check-vt-share``
   * - static IR drop (VSS)
     - 1.0% slice, 2.0% top, 3% in all
     - 0.365%, 1.563%, sum 1.93%
     - clean-15, ``make grade-check-ir-share``
   * - scan chains
     - existing chains, at most 500 flops
     - 39 chains shift (``make grade-scan-check``), no flop added
     - clean-15
   * - BIST at full speed
     - every macro, fault located
     - pass at 0.833 ns; the phase sweep ends BIST on every clk cycle of the ring period
     - clean-15 (bench)
   * - DRC, LVS, routing markers
     - clean
     - clean at both levels, 0 markers
     - clean-15 (sign-off)
   * - hand-off views
     - built and read back
     - read back at both levels, and the stand-alone SDC gives the project's slack at every endpoint in 9 mode and corner runs a level; ``make grade-handoff-check-bad`` fails on all three bad cases
     - handoff-7, on clean-14's build, whose grade layout equals clean-15's
