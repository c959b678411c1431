Run table
=========

Every run that decided something, in order. Timing is at SS (0.909 ns) with 5% OCV, 27 ps setup uncertainty, the macros
derated by 10% and ideal clocks unless the stage says otherwise. Hold is not judged before the clock tree. Overflow is the
global placer's density overflow at the end of routability mode before the clock tree, and the global router's overflow
after it.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - mode
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells
     - area (um2, cells + macros)
     - record
   * - slice-r1
     - ogu_slice
     - placement
     - func
     - +2.3
     - 0
     - not run
     - not recorded
     - not run
     - 18,337
     - 2,754 + 2,481
     - placement_repair_mode.rst
   * - slice-r3
     - ogu_slice
     - placement
     - bist
     - -20.8
     - -441
     - not run
     - not recorded
     - not run
     - 18,433
     - not recorded
     - placement_repair_mode.rst
   * - slice-r3b
     - ogu_slice
     - placement
     - func, bist
     - +42.2
     - 0
     - not run
     - not recorded
     - not run
     - 18,407
     - not recorded
     - placement_repair_mode.rst
   * - top-r1
     - ogu_top
     - placement
     - func
     - -2,055
     - -283,000
     - not run
     - not recorded
     - not run
     - not recorded
     - not recorded
     - top_slice_model.rst
   * - slice-final
     - ogu_slice
     - placement
     - func, bist
     - +22.0
     - 0
     - not run
     - 0.099
     - not run
     - 15,414
     - 2,454 + 2,481
     - placement_both_levels.rst
   * - top-final
     - ogu_top
     - placement
     - func, bist
     - +43.0
     - 0
     - not run
     - 0.099
     - not run
     - 15,949
     - 2,376 + 4 slices
     - placement_both_levels.rst
   * - slice-cts-trial
     - ogu_slice
     - clock tree
     - bist
     - -42.2, then +0.75 after repair
     - 0
     - -36.6, then +10.2
     - not applicable
     - not run
     - not recorded
     - not recorded
     - placement_both_levels.rst
   * - slice-C
     - ogu_slice
     - final (routed, extracted), GDS, views
     - func, bist
     - +15.2
     - 0
     - +13.4 (FF)
     - 0
     - 0
     - not recorded
     - 5,136 (57%)
     - slice_clock_tree_and_route.rst
   * - top-C
     - ogu_top
     - global route
     - bist
     - +2.2
     - 0
     - +15.0
     - 0
     - not run
     - not recorded
     - 40,437 (92% with slices)
     - slice_clock_tree_and_route.rst
   * - rebuild-1 slice
     - ogu_slice
     - final (routed, extracted), GDS, views
     - bist (covers func)
     - +24.6 (placed +43.9)
     - 0
     - +10.7
     - 0
     - 0
     - 14,941 placed
     - 2,427 + 2,481 placed
     - rebuild_1.rst
   * - rebuild-1 top
     - ogu_top
     - placement
     - func, bist
     - +5.3
     - 0
     - not run
     - not recorded
     - not run
     - 15,955
     - 2,381 + 4 slices
     - rebuild_1.rst
   * - slice-s1
     - ogu_slice
     - sign-off (rebuild-1)
     - func, shift, bist
     - +24.4
     - 0
     - +10.7
     - 0
     - 0
     - 18,092
     - 2,707 + 2,481
     - slice_signoff_1.rst
   * - rebuild-2 slice
     - ogu_slice
     - final, GDS, views
     - bist (covers func)
     - +15.6
     - 0
     - +10.7
     - 0
     - 0
     - 18,583
     - 2,744 + 2,481
     - signoff_runs.rst
   * - slice-s3
     - ogu_slice
     - sign-off, PASS
     - func, shift, bist
     - +15.6
     - 0
     - +10.7
     - 0
     - 0
     - 18,583
     - 2,744 + 2,481
     - signoff_runs.rst
   * - top-r1
     - ogu_top
     - detailed route, stopped at 26 shorts
     - bist
     - +1.7 (global route)
     - 0
     - +15.0
     - 0
     - 26
     - not recorded
     - not recorded
     - top_route.rst
   * - top-r2
     - ogu_top
     - detailed route
     - bist
     - -2.6 (extracted)
     - -2.6
     - -1.4
     - 0
     - 0
     - 18,749
     - 2,719 + 4 slices
     - top_route.rst
   * - top-eco
     - ogu_top
     - repair by threshold-voltage swaps, final, GDS
     - bist
     - +6.3
     - 0
     - +5.4
     - 0
     - 0
     - 18,749
     - 2,719 + 4 slices
     - top_route.rst
   * - top-s1
     - ogu_top
     - sign-off, FAIL
     - func, shift, bist
     - -2.6
     - -2.6
     - -1.4
     - 0
     - 0
     - 18,749
     - 2,719 + 4 slices
     - signoff_runs.rst
   * - top-s3
     - ogu_top
     - sign-off, PASS
     - func, shift, bist
     - +6.3
     - 0
     - +5.4
     - 0
     - 0
     - 18,749
     - 2,719 + 4 slices
     - signoff_runs.rst
   * - flat-1
     - both
     - flat timing on sign-off's files
     - func, shift, bist
     - +6.3
     - 0
     - +3.7 (FF)
     - n/a
     - n/a
     - 93,081
     - n/a
     - signoff_runs.rst
   * - clean-2
     - both
     - make signoff from an empty build, top routing FAIL (1 short)
     - func, shift, bist
     - +8.5 (flat)
     - 0
     - +9.1 (flat, FF)
     - 0
     - 1 (top)
     - not recorded
     - not recorded
     - clean_rebuild_2.rst
   * - clean-3
     - both
     - make signoff, top hold FAIL (-0.4 ps)
     - func, shift, bist
     - +14.3 (top)
     - 0
     - -0.4 (top, FF)
     - 0
     - 0
     - 18,521 + 18,685
     - n/a
     - clean_rebuilds_3_to_7.rst
   * - clean-7
     - both
     - make signoff, record and levels FAIL, placement repeat FAIL
     - func, shift, bist
     - +10.5
     - 0
     - +7.6 (FF)
     - 0
     - 0
     - 91,882
     - n/a
     - clean_rebuilds_3_to_7.rst
   * - clean-8
     - both
     - make signoff, SIGNOFF PASS both levels, release 1.0
     - func, shift, bist
     - +11.5
     - 0
     - +8.8 (FF)
     - 0
     - 0
     - 91,643
     - n/a
     - clean_rebuild_8.rst
   * - rr-1
     - ogu_top
     - route repair on clean-8's routed top, four made-up markers
     - n/a
     - not run
     - not run
     - not run
     - n/a
     - 59, 5, 0 violations by pass; 0 markers left
     - n/a
     - n/a
     - route_repair_top.rst
   * - mut-1
     - both
     - sign-off function checks (design, bench, coverage, mutants) on commit 92e1548
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - survivors: slice none, top 21
     - n/a
     - mutants.rst
   * - clean-9
     - both
     - make signoff on 92e1548, SIGNOFF PASS both levels, then --release PASS
     - func, shift, bist
     - +11.5
     - 0
     - +8.8 (FF)
     - 0
     - 0
     - 91,643
     - n/a
     - clean_rebuild_9.rst
   * - handoff-3
     - both
     - make handoff and handoff-check-bad on clean-9's build
     - func, shift, bist
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - handoff_views.rst
   * - clean-10
     - both
     - make signoff on ac01932 on a new machine; release 1.0's figures of clean-9 again, 26 steps passed
     - func, shift, bist
     - +11.5
     - 0
     - +8.8 (FF)
     - 0
     - 0
     - 91,643
     - n/a
     - eco_release_1_1.rst
   * - eco-slice-1
     - ogu_slice
     - release 1.1 ECO on clean-10's slice: 8 cells, routed with no marker; sign-off passed but for the bench-fed checks
     - func, shift, bist
     - +11.5
     - 0
     - +8.1 (FF)
     - 0
     - 0
     - 18,359
     - n/a
     - eco_release_1_1.rst
   * - eco-top-1
     - ogu_top
     - release 1.1 ECO on clean-10's top: 8 cells, no marker; goals failed, 205 nets counted as routed again
     - func, shift, bist
     - +16.8
     - 0
     - +9.9 (FF)
     - 0
     - 0
     - 18,247
     - n/a
     - eco_release_1_1.rst
   * - clean-11
     - both releases
     - make signoff on 4258a0b: release 1.0 rebuilt byte-identically, release 1.1 by ECO, SIGNOFF PASS on all four
       configurations, 46 steps passed; then --release PASS on all four
     - func, shift, bist
     - +11.5
     - 0
     - +8.0 (FF, slice 1.1)
     - 0
     - 0
     - 91,683 (1.1)
     - n/a
     - clean_rebuild_11.rst, eco_release_1_1.rst
   * - handoff-4
     - both
     - make eco-handoff on clean-11's release 1.1 build
     - func, shift, bist
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - clean_rebuild_11.rst
   * - grade-trial-1
     - both, 1.2 GHz grade
     - placement at 0.833 ns from release 1.1's RTL, in release 1.1's outline (timing at 0.833 ns from here on)
     - func, bist
     - slice +0.7, top +9.4
     - 0
     - not judged
     - not recorded
     - not run
     - 15,379 and 16,286
     - 2,461.0 + 2,481.2 and 2,459.7 + 37,772.7
     - grade_trial.rst
   * - grade-1
     - both, 1.2 GHz grade
     - full pass to GDS and signoff run: SIGNOFF OPEN on both grade configurations, only the two testbench misses of
       tb/pending and the checks that need every run open; every own check passed
     - func, shift, bist
     - slice +10.5, top +12.4
     - 0
     - slice +10.2, top +9.3 (FF)
     - 0
     - 0
     - 18,503 and 18,550
     - 2,741.1 + 2,481.2 and 2,701.4 + 37,772.7
     - grade_full_1.rst
   * - hcb-1.1
     - both, release 1.1
     - make eco-handoff-check-bad on clean-11's release 1.1 hand-off views: all three bad cases failed as they must
     - func, bist
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - doc/design_review.rst, row R3
   * - handoff-5
     - both
     - release 1.1's views against flat timing (kinder at every port group), and views bounded by flat
       timing (never kinder), on clean-11's build
     - func, shift, bist
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - handoff_flat_compare.rst
   * - clean-12
     - all three designs
     - make signoff on 229c312: 72 steps passed; 1.0 and 1.1 SIGNOFF PASS, 1.0 byte-identical, grade OPEN on the
       testbench misses with grade-1's figures
     - func, shift, bist
     - grade +10.5
     - 0
     - grade +9.3 (FF)
     - 0
     - 0
     - n/a
     - n/a
     - clean_rebuild_12.rst
   * - handoff-6
     - both, 1.2 GHz grade
     - make grade-handoff, grade-views-compare, grade-view-compare-bad and grade-handoff-check-bad on grade-1's build
     - func, shift, bist
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - handoff_grade_1.rst
   * - tbfix-1
     - testbench, releases 1.0 and 1.1
     - corrected runs from 0.800 to 1.000 ns: all pass but test=bist at 0.950 and 1.000 ns; three bad copies fail
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - bench_corrections.rst
   * - so-tbfix-1
     - ogu_top_1200
     - signoff run --only bench,coverage,mutants on grade-1's build, corrected testbench: no miss but the stale pending
       rows; survivor 21 only
     - func
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - bench_corrections.rst
   * - bench-sweep-1
     - testbench, releases 1.0 and 1.1
     - make bench-sweep on 29a2afc: 574 runs, all pass but test=bist at 0.950 and 1.000 ns on both releases; three bad
       copies caught at every period
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - bench_corrections.rst
   * - so-tbfix-2
     - ogu_top_1200
     - signoff run --only bench,mutants on grade-1's build, testbench of d0568d6: bench 16 of 16, mutants 30 of 30
     - func
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - bench_corrections.rst
   * - bench-sweep-2
     - testbench, releases 1.0 and 1.1
     - make bench-sweep on 8101ad2: 588 runs, every run passes at all seven periods; four bad copies caught at every
       period but bench_bist_end_bad (mutant 96) at 0.950 ns, where STATUS polling held the request
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - bench_corrections.rst
   * - bench-sweep-3
     - testbench, releases 1.0 and 1.1
     - make bench-sweep on 5205483: 588 runs, every run passes at all seven periods, four bad copies caught at every
       period on both releases
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - bench_corrections.rst
   * - clean-14
     - all three designs
     - make signoff on 5205483: every step passed; SIGNOFF PASS on all six configurations, then --release PASS on all
       six; 1.0 byte-identical, grade equal to release 2.0 (clean-12); mutant 21 survives on ogu_top_eco only
     - func, shift, bist
     - grade +10.5
     - 0
     - grade +9.3 (FF)
     - 0
     - 0
     - n/a
     - n/a
     - clean_rebuild_14.rst
   * - handoff-7
     - grade, both levels
     - make grade-handoff and grade-handoff-check-bad on clean-14's build: readback and SDC check pass, 9 mode and
       corner runs a level; the three bad cases fail
     - func, shift, bist
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - clean_rebuild_14.rst
   * - walker-probe-1
     - top, bench only
     - test=ring on copies of release 1.1's RTL with one walker's filter term held: old sweep catches walkers 0, 4, 6
       at 0.833 ns and 2, 6 at 0.909 ns; mutant 21 is walker 4's term; the sweep of 7cd8cde catches all eight at seven
       periods and the good RTL passes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - filter_walkers.rst
   * - so-walker-1
     - ogu_top_eco
     - signoff run --only lock,design,bench,mutants with 7cd8cde's testbench: 30 of 30 and 20 of 20 caught, mutant 21
       by test=ring
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - filter_walkers.rst
   * - so-walker-2
     - ogu_top_eco
     - signoff run --only lock,design,bench,gatesim,coverage on clean-14's build with 7cd8cde's testbench: all pass,
       gatesim 24 of 24, lines 99.8%
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - filter_walkers.rst
   * - bench-sweep-4
     - top, bench only
     - make bench-sweep on f7a955b (7cd8cde's testbench), 1,832 s: 602 of 602 runs; every run passes at seven periods
       from 0.800 to 1.000 ns on 1.0 and 1.1; five marked bad copies, bench_filter_walker_bad among them, caught at
       every period
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - filter_walkers.rst
   * - clean-15
     - all three designs
     - make signoff on 7cd8cde from empty, stopped once during the tops' routing and started again on the same build
       folder: 74 steps passed; SIGNOFF PASS on all six, mutants 30 of 30 at all six (top 21 caught on ogu_top_eco);
       1.0 byte-identical, grade equal to release 2.0; --release PASS on all six; release 1.1's rows of signoff.csv
       recorded
     - func, shift, bist
     - grade +10.5
     - 0
     - grade +9.3 (FF)
     - 0
     - 0
     - n/a
     - n/a
     - clean_rebuild_15.rst
   * - eco12-slice-0
     - ogu_slice
     - eco/eco.tcl with eco12/changes.tcl on release 1.0's routed slice in a scratch folder: 15 cells placed, 41 nets
       routed again, 0 violations
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - +15
     - n/a
     - eco_release_1_2.rst
   * - bench-poll-1
     - top, bench only
     - the twelve runs and test=busy_poll on the repaired sources and on release 1.1's RTL, 0.800 to 1.000 ns: all
       pass on the repair; busy_poll fails every case on release 1.1
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - eco_release_1_2.rst
   * - window-probe-1
     - top, bench only
     - a staged write in each ring cycle 1 to 14 after both resets to each slice, releases 1.1 and 1.2, 0.800 to
       1.000 ns: refused in cycles 4 to 9 (slice 0), 8, 7 and 6 (slices 1, 3, 2)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - eco_release_1_2.rst
   * - so-eco12-slice-0
     - ogu_slice
     - signoff run of ogu_slice_eco12 with test=busy_poll as a 13th run: FAIL on design (13 runs, at most 12) and
       record (no row), every other check passing
     - func, shift, bist
     - +11.5
     - 0
     - +8.3 (FF)
     - 0
     - 0
     - +15
     - n/a
     - eco_release_1_2.rst
   * - clean-16
     - all five designs
     - build folder from empty; make signoff on 1a1a6c9 took the stages built by hand, stopped in both chains before
       their last checks; releases 1.2 and 2.2 built, recorded and signed off by hand in the script's order, then the
       steps left but three of release 1.1: SIGNOFF PASS on all ten configurations, --release PASS on the four new
     - func, shift, bist
     - 2.2 +10.5
     - 0
     - 1.2 +8.3 (FF)
     - 0
     - 0
     - +15 a slice, +4 at the top
     - n/a
     - eco_release_1_2.rst
   * - clean-17
     - all five designs
     - build folder from empty on a new machine; releases 1.0, 1.1, 1.2, the grade and 2.2 laid out through their make
       targets on dfaa366 (1.0 and 2.0 byte-identical); SIGNOFF PASS on the four configurations of releases 1.2 and
       2.2 with clean-16's figures; hand-off views and bounded views of 1.2 and 2.2, every check passed
     - func, shift, bist
     - 2.2 +10.5
     - 0
     - 1.2 +8.3 (FF)
     - 0
     - 0
     - +15 a slice, +4 at the top
     - n/a
     - eco_release_1_2.rst
   * - clean-18
     - all five designs
     - make signoff from an empty build folder on a clean clone of 4c633da, uninterrupted, 13,832 s: 110 steps passed,
       0 failed; SIGNOFF PASS on all ten configurations; releases 1.2 and 2.2 signed off; final files of 1.2 and 2.2
       byte-identical to clean-17's; --release PASS on the four configurations of 1.2 and 2.2
     - func, shift, bist
     - 2.2 +10.5
     - 0
     - 1.2 +8.3 (FF)
     - 0
     - 0
     - +15 a slice, +4 at the top
     - n/a
     - clean_rebuild_18.rst
   * - stream-1
     - all five designs
     - every release built from an empty build folder by the chains' make targets on c1a7b08's sources, tops streamed
       again by scripts/stream_merge.py at 68dd42d: the M6 bend of the grade's tops (releases 2.1 and 2.2) gone;
       SIGNOFF PASS on all ten configurations; drc --seed 1 fails on release 2.0's stream and passes on 2.1 and 2.2;
       make layout-gaps: 0 faults in every release; --release PASS on the four configurations of 1.2 and 2.2
     - func, shift, bist
     - 2.2 +10.5
     - 0
     - 1.2 +8.3 (FF)
     - 0
     - 0, and 0 faults over the whole die
     - +15 a slice, +4 at the top
     - n/a
     - stream_merge_1.rst
   * - clean-19
     - all five designs
     - make signoff from an empty build folder on a clean clone of e714127, uninterrupted, 15,032 s: 116 steps passed,
       0 failed; every top streamed by scripts/stream_merge.py; SIGNOFF PASS on all ten configurations; make
       layout-gaps: 0 faults in every release; releases 1.2 and 2.2 signed off as streamed now; final files of 1.2,
       2.1 and 2.2 equal stream-1's; --release PASS on the four configurations of 1.2 and 2.2
     - func, shift, bist
     - 2.2 +10.5
     - 0
     - 1.2 +8.3 (FF)
     - 0
     - 0, and 0 faults over the whole die
     - +15 a slice, +4 at the top
     - n/a
     - clean_rebuild_19.rst
