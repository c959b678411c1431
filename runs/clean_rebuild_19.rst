Clean rebuild 19: every release with the tops as streamed now
============================================================

Run clean-19 is ``make signoff THREADS=8`` on a fresh clone of commit ``e714127`` with an empty build folder, on an
otherwise idle machine of 15 cores and 47 GB. It started at 00:29:21 and ended at 04:39:53 on 27 December (15,032 s,
4 h 11 min), uninterrupted, and all 116 steps passed, 0 failed. It builds every release from sources in the script's
two chains: release 1.0 to GDS, release 1.1 as an ECO on its routed databases and release 1.2 as an ECO on release
1.1's; beside them the grade (releases 2.0 and 2.1) and release 2.2 as an ECO on its databases. Every top is streamed
by ``scripts/stream_merge.py``. Each configuration is signed off, and every own check runs beside its bad case,
the whole-die check of gaps at short edges and bends (``make layout-gaps`` and its variants, ``make layout-gaps-bad``)
among them.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS ogu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ogu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS ogu_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ogu_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS ogu_slice_eco12: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ogu_top_eco12: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS ogu_slice_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ogu_top_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS ogu_slice_1200_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ogu_top_1200_eco: 31 passed; not applicable: antenna, rebuilt, faults
   check: release_files PASS 4 files of runs/release_1_0.sha256 are identical to the released ones (GDS apart from its dates)
   check: release_files PASS 6 files of runs/release_2_0.sha256 are identical to the released ones (GDS apart from its dates)
   check: pins PASS 227 of 227 pins and the die area equal
   116 passed, 0 failed

The ``FAIL`` lines in the run's log are the bad cases, each of which had to fail for its step to pass.

Figures
-------

From each configuration's ``report.json``; every figure equals clean-18's to the tenth of a picosecond:

.. list-table::
   :header-rows: 1

   * - configuration
     - setup (SS)
     - hold (FF)
     - ECO (added, nets routed again, moved)
     - IR (VSS)
   * - ``ogu_slice`` / ``ogu_top`` (1.0)
     - +11.5 / +16.6 ps
     - +8.8 / +10.1 ps
     - n/a
     - 0.612% / 1.425%
   * - ``ogu_slice_eco`` / ``ogu_top_eco`` (1.1)
     - +11.5 / +16.6 ps
     - +8.0 / +9.9 ps
     - 8, 16, 0 / 8, 32, 0
     - 0.610% / 1.423%
   * - ``ogu_slice_eco12`` / ``ogu_top_eco12`` (1.2)
     - +11.5 / +16.6 ps
     - +8.3 / +9.9 ps
     - 15, 49, 0 / 4, 11, 0
     - 0.610% / 1.423%
   * - ``ogu_slice_1200`` / ``ogu_top_1200`` (2.1)
     - +10.5 / +12.4 ps
     - +10.2 / +9.3 ps
     - n/a
     - 0.365% / 1.563%
   * - ``ogu_slice_1200_eco`` / ``ogu_top_1200_eco`` (2.2)
     - +10.5 / +12.4 ps
     - +10.1 / +9.3 ps
     - 15, 44, 0 / 4, 11, 0
     - 0.365% / 1.563%

Mutants 30 of 30 and 20 of 20 in control logic, and coverage of 99.7% / 99.6% (slice) and 99.8% / 99.8% (top) of lines
and branches, at all ten configurations. No router marker and no drc violation at any level; sign-off's drc ran its
default draw of windows (36 of the slice's 96, 95 of the top's 475).

Own checks of releases 1.2 and 2.2:

.. code-block:: text

   eco12-layout-gaps:      0 faults at both levels
   eco12-flat-timing:      flat_timing PASS 6 mode and corner runs; func SS setup 11.5 ps, FF hold 8.7 ps
   eco12-clock-insertion:  clock_insertion PASS func SS: latest clk 380.8 ps, ring_clk 249.6 ps, limit 595 ps
   eco12-check-ir-share:   ir_share PASS worst rail VSS at 2.034% of 3% (VDD 1.707%)
   eco12-check-vt-share:   SLVT slice 17.4%, whole design 16.9% of 91,747 cells
   eco12-check-one-gate:   at most 1 gate between the register and the macro pin; worst slack to the macro inputs 418.7 ps
   eco12-scan-check:       every chain passed, 39 chains
   eco12-reset-xcheck:     PASS, 0 port, internal and bring-up failures, 104 rays taken
   eco12-bench-bad:        the three bad copies each failed +test=busy_poll as they must
   grade22-layout-gaps:    0 faults at both levels
   grade22-flat-timing:    flat_timing PASS 6 mode and corner runs; func SS setup 10.5 ps, FF hold 9.3 ps
   grade22-clock-insertion: clock_insertion PASS func SS: latest clk 393.7 ps, ring_clk 251.5 ps, limit 595 ps
   grade22-check-ir-share: ir_share PASS worst rail VSS at 1.929% of 3% (VDD 1.854%)
   grade22-check-vt-share: SLVT slice 20.6%, whole design 19.4% of 92,626 cells
   grade22-check-one-gate: at most 1 gate; worst slack to the macro inputs 400.7 ps
   grade22-scan-check:     every chain passed, 39 chains
   grade22-reset-xcheck:   PASS, 0 port, internal and bring-up failures, 104 rays taken
   grade22-bench-bad:      the three bad copies each failed +test=busy_poll as they must
   layout-gaps-bad:        7 faults drawn, each named (M2.S.2, M2.S.4, M3.S.3, M4.S.2, M6.AUX.3, M6.S.3, M7.S.3);
                           0 faults in the good case

``make layout-gaps``, ``eco-layout-gaps`` and ``grade-layout-gaps`` found 0 faults at both levels of releases 1.0,
1.1 and 2.1 too. The misses that the check counts apart are those of run stream-1, number for number:

.. list-table::
   :header-rows: 1

   * - release, level
     - M3.S.2 and M4.S.3 beside the grid's via arrays
     - M1 beside kit cell pins
     - inside one kit cell
   * - 1.2 slice; top
     - 1,929 and 29; 9,656 and 135
     - 6,256; 30,798
     - 213; 1,067
   * - 2.2 slice; top
     - 2,018 and 16; 10,085 and 80
     - 6,176; 30,567
     - 207; 1,048

Final files against run stream-1
--------------------------------

The final DEF and netlists of releases 1.2 and 2.2 at both levels are byte-identical to run stream-1's, and every GDS
of releases 1.2, 2.1 and 2.2 equals stream-1's with the dates zeroed (``scripts/gds_sum.py``): 9b491293… (1.2
slice), 725735f3… (1.2 top), 16584543… (2.1 slice), 41755342… (2.1 top), e7f8b243… (2.2 slice), ef43635e… (2.2 top).
So the hand-off set of release 2.2 that ``make grade22-handoff`` made in run stream-1 holds the GDS of this run.

Step durations (s)
------------------

Release 1.0: slice build 1,164, sign-off 512; top build 2,585, sign-off 796; ``bench-bad`` 756, ``flat-timing`` 324.
Release 1.1: slice ECO 424, sign-off 393; top ECO 428, sign-off 777; ``eco-bench-bad`` 1,439, ``eco-flat-timing`` 351.
Release 1.2: slice ECO 517, sign-off 488; top ECO 474, sign-off 733; ``eco12-bench-bad`` 427, ``eco12-flat-timing`` 364.
Grade: slice build 1,293, sign-off 565; top build 2,930, sign-off 731; ``grade-bench-bad`` 1,273, lockstep runs 240,
244 and 219. Release 2.2: slice ECO 658, sign-off 483; top ECO 487, sign-off 743; ``grade22-bench-bad`` 436,
``grade22-flat-timing`` 422. Each whole-die gap check of a release took 157 to 179 s for both levels.

Release runs
------------

``signoff run --release`` ran on clean-19's build from a clean checkout of ``af109b6`` (which changes only documents
and run records after ``e714127``), each configuration with an output folder of its own, two at a time, from 05:02 to
05:34 on 27 December:

.. code-block:: text

   SIGNOFF PASS ogu_slice_eco12: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ogu_slice_1200_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ogu_top_eco12: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS ogu_top_1200_eco: 31 passed; not applicable: antenna, rebuilt, faults

``.ci/run`` passed on a clean clone of ``e714127`` with an empty HOME, after clean-19 and before the release runs, on an
otherwise idle machine: 37 passed, 0 failed, in 1,043 s.

What was not run
----------------

``make signoff`` does not run the hand-off targets, the period sweep, ``signoff run --release``, ``signoff run
--record`` or sign-off's drc with another ``--seed``. Of these, only ``--release`` ran on this build, on the four
configurations above. The step logs are in
``build/signoff_steps`` of the run's build folder, which is not kept in the repository.
