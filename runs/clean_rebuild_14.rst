Clean rebuild 14 and release 2.1
================================

Run clean-14 is ``make signoff`` from an empty build folder on commit 5205483, on 8 threads, with the grade's chain
beside release 1.0's. It started at 18:17 and ended at 21:45 (12,430 s, 3 h 27 min, beside the period sweep bench-sweep-3, the release runs, run handoff-7 and a CI run), and all 74 steps passed. It is the first
``make signoff`` on the corrected testbench (runs/bench_corrections.rst). A first start on commit 8101ad2 was stopped
after about an hour, when run bench-sweep-2 showed that testbench to let slice mutant 96 pass at 0.950 ns; nothing of
that start is used. The commits after 5205483 change records and documents only.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS ogu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ogu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS ogu_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ogu_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS ogu_slice_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ogu_top_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   check: release_files PASS 4 files of runs/release_1_0.sha256 are identical to the released ones (GDS apart from its dates)
   check: release_files PASS 6 files of runs/release_2_0.sha256 are identical to the released ones (GDS apart from its dates)
   check: pins PASS 227 of 227 pins and the die area equal

Release 1.0's final DEF and netlists are byte-identical to the released ones (the list holds no GDS). The grade's final
DEF and netlists are byte-identical to release 2.0's from run clean-12, and its GDS equal with the library and structure
dates zeroed; ``make grade-release-files-bad`` failed on a changed checksum and on a GDS copy with one byte changed.

Step durations (s): slice 1.0 build 1,515 and sign-off 620; top 1.0 build 2,687; grade slice build 1,621 and sign-off
590; grade top build 3,074. ECO slice and top, sign-off of release 1.1 and the own checks of all three designs followed; every one of the 74 steps passed (build/signoff_steps of the run).

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - configuration
     - setup (SS)
     - hold (FF)
     - mutants (all, control)
     - coverage (lines, branches)
   * - ``ogu_slice``
     - +11.5 ps
     - +8.8 ps
     - 30 of 30, 20 of 20
     - 99.7%, 99.6%
   * - ``ogu_top``
     - +16.6 ps
     - +10.1 ps
     - 30 of 30, 20 of 20
     - 99.8%, 99.8%
   * - ``ogu_slice_eco``
     - +11.5 ps
     - +8.0 ps
     - 30 of 30, 20 of 20
     - 99.7%, 99.6%
   * - ``ogu_top_eco``
     - +16.6 ps
     - +9.9 ps
     - 29 of 30, 20 of 20 (survivor 21)
     - 99.8%, 99.8%
   * - ``ogu_slice_1200``
     - +10.5 ps
     - +10.2 ps
     - 30 of 30, 20 of 20
     - 99.7%, 99.6%
   * - ``ogu_top_1200``
     - +12.4 ps
     - +9.3 ps
     - 30 of 30, 20 of 20
     - 99.8%, 99.8%

Coverage and mutants were judged on the grade for the first time. Slice mutant 96 (BIST ends three cycles early) is
caught on all three slice configurations. The sign-off ``record`` check passed on all six against runs/signoff.csv:
release 1.0's and the grade's figures equal the rows there but for rounding, and release 1.1's ECO differs from
clean-11's by less than 0.3 ps of slack (slice setup 11.484 against 11.489 ps and hold 8.016 against 8.084 ps; top
setup 16.636 against 16.833 ps and hold 9.881 against 9.912 ps) and 19 um of wire, inside the check's 2%. The rows were
not written again.

Top mutant 21 on ``ogu_top_eco``
--------------------------------

Sign-off's mutant 21 (``rtl/ogu_spine_xbar.sv`` line 117, ``!slice_busy[...]`` stuck at 1 in the logic of
``u_spine_xbar.history_valid``) survived on ``ogu_top_eco``, while ``test=ring`` caught the mutant of the same text on
``ogu_top`` and on ``ogu_top_1200``, whose RTL is release 1.1's as ``ogu_top_eco``'s is. What was run:

* Sign-off's own mutated model, ``test=ring`` at 0.909 ns with sign-off's plusargs (``+verilator+seed+1
  +verilator+rand+reset+1 +signoff_mutant=21``): passes, and every trial of the filter sweep shows 0 differences, the
  trial on row 8 with slice 0 busy from edge 42,582, the edge of the leader's last decision.
* The bad copy ``bench_filter_shift_bad`` applied to release 1.1's patched RTL and built with Verilator at -O0, the
  same run and plusargs: fails, first on that row 8 trial with the same busy edges ("cell (60,8) of slice 0 reached the
  slice 1 times, expected 2"), and on two more trials.

Sign-off's mutated model (``mutants/mutated.v``) is the same file, byte for byte, for ``ogu_top_eco`` and
``ogu_top_1200``, and there mutant 21's select drives a single term (``_12719_ | on[21]``, ANDed with one bit of a
vector), so it changes part of the history's valid logic, not the line for every walker as the written-out copy does.
The same change is caught at 0.833 ns and not at 0.909 ns: the filter sweep reaches the changed term at one period and
not at the other. Which walker and history place that term belongs to, and a filter sweep over every pair of walkers
that would reach it at every period, were not done in the time left. The mutant bar passes (29 of 30, at least 85%).

Release runs
------------

``signoff run --release`` was run on clean-14's build from a clean checkout of commit 5205483, each configuration with
an output folder of its own, beside the later steps of the run. All six passed with the verdict lines above.

Hand-off of the grade (run handoff-7)
-------------------------------------

``make grade-handoff THREADS=4`` on clean-14's build, then ``make grade-handoff-check-bad``, 2,951 s in all beside the
run. The views were read back at both levels (``check: handoff_readback PASS ogu_slice``, ``... PASS ogu_top``), and the
stand-alone SDC gave the project's slack at every endpoint in all 9 mode and corner runs at each level. The bounded
views were rebuilt, with every ``port_timing`` figure set passing. ``grade-handoff-check-bad`` failed on all three bad
cases as it must (cut-short views, broken parasitics, changed period).

CI
--

``.ci/run`` passed on a clean clone of commit 3320f90 with an empty HOME, beside this run: 29 passed, 0 failed, in
1,941 s. Its longest queue was the unit benches, their bad copies and the CI part of the period sweep (292, 544 and
1,103 s); ``bench_bad`` took 1,322 s in its own queue. Under that load CI ran over its 20-minute aim.
