Clean rebuild 15 and release 2.1
================================

Run clean-15 is ``make signoff`` on commit 7cd8cde, whose testbench places the filter sweep's leader on every walker
(runs/filter_walkers.rst), on 8 threads, with the grade's chain beside release 1.0's. It started from an empty build
folder at 22:38. At about 23:48, while both tops were in detailed routing and a CI run went on beside them, every
process of the session ended at once (most likely the machine's memory; no log says why). No file of the build folder
was written after 23:48:39 but the two routing logs, and no stage's database was left half written (5_route.odb did not
exist at either top). ``make signoff`` was started again at 00:23 on the same build folder: make took the finished
stages as they were (slice build, grade slice build) and built the rest, and the script ran every step and every
``signoff run`` again. The second start ended at 03:12 with all 74 steps passed, 0 failed (10,155 s for the second start). The run is therefore not one
uninterrupted run from empty; what shows that the stop changed nothing is that release 1.0's final DEF and netlists
are byte-identical to the released ones and the grade's final DEF, netlists and GDS equal release 2.0's, as in run
clean-14. The commits after 7cd8cde change the CI script, the sweep script's choice of bad copies for CI, records and
documents only.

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

Step durations (s), second start: slice 1.0 sign-off 632; top 1.0 build 2,157 (from the global-routed database) and
sign-off 912; grade top build 2,402 and sign-off 880; ECO slice build 497 and sign-off 621; ECO top build 557 and
sign-off 955. First start: slice 1.0 build 1,463 and sign-off 524.

Sign-off figures
----------------

Every figure equals clean-14's to the tenth of a picosecond.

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
     - 30 of 30, 20 of 20 (mutant 21 caught by ``test=ring``)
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

At each slice level one more mutant was drawn and set aside by sign-off (31 drawn), as in clean-14. Sign-off's mutant
check now catches top mutant 21 on all three top configurations.

Release runs
------------

``signoff run --release`` was run on clean-15's build from a clean checkout of commit 7cd8cde for each configuration,
each with an output folder of its own, beside the later steps of the run and before the ECO configurations' own checks ended. All six passed:

.. code-block:: text

   ogu_slice: SIGNOFF PASS ogu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   ogu_top: SIGNOFF PASS ogu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   ogu_slice_eco: SIGNOFF PASS ogu_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   ogu_top_eco: SIGNOFF PASS ogu_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   ogu_slice_1200: SIGNOFF PASS ogu_slice_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   ogu_top_1200: SIGNOFF PASS ogu_top_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The grade's pins were compared with release 1.1's final top at the end of the run: ``check: pins PASS 227 of 227 pins
and the die area equal``, and its bad case failed with 2 differences as it must.

Recorded figures
----------------

``signoff run --record`` on ``ogu_slice_eco`` and ``ogu_top_eco``, each from its own clean checkout of 7cd8cde on
clean-15's build, wrote release 1.1's rows of runs/signoff.csv again (both SIGNOFF PASS, with ``record`` not applicable
in a recording run). They replace clean-11's: slice setup 0.011484 ns (was 0.011489), hold 0.008016 (0.008084), wire
116,449 um (116,431); top setup 0.016636 (0.016833), hold 0.009881 (0.009912). The rows of release 1.0 and the grade
stay from clean-10 and grade-1; clean-15's ``record`` check passed against them at those four configurations.

CI
--

``.ci/run`` passed on a clean clone of commit b3d220b with an empty HOME, beside this run's own checks: 29 passed, 0
failed, in 962 s. Its longest steps were the CI part of the period sweep (957 s, four builds at a time) and
``bench_bad`` (684 s, which left the four copies of ``test=resets`` and ``test=bist`` to the sweep and named them).

After the run, ``.ci/run`` passed on a clean clone of commit 6c349db with an empty HOME and nothing else running: 29
passed, 0 failed, in 818 s (the sweep's part 815 s, ``bench_bad`` 583 s).
