Clean rebuild 18: releases 1.2 and 2.2 signed off
=================================================

Run clean-18 is ``make signoff THREADS=8`` on a fresh clone of commit ``4c633da`` with an empty build folder, on an
otherwise idle machine of 15 cores and 47 GB. It started at 00:38:48 and ended at 04:29:20 on 26 December (13,832 s,
3 h 51 min), uninterrupted, and all 110 steps passed, 0 failed. It builds every release from sources in the script's
two chains: release 1.0 to GDS, release 1.1 as an ECO on its routed databases and release 1.2 as an ECO on release
1.1's; beside them the grade (releases 2.0 and 2.1) and release 2.2 as an ECO on its databases. Each configuration is
signed off and every own check runs beside its bad case.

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
   110 passed, 0 failed

Figures
-------

Every sign-off figure equals clean-16's and clean-17's to the tenth of a picosecond (from each configuration's
``report.json``):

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
and branches, at all ten configurations. No router marker and no DRC violation at any level.

Own checks of releases 1.2 and 2.2:

.. code-block:: text

   eco12-flat-timing:      flat_timing PASS 6 mode and corner runs; func SS setup 11.5 ps, func FF hold 8.7 ps
   eco12-clock-insertion:  clock_insertion PASS func SS: latest clk 380.8 ps, ring_clk 249.6 ps, limit 595 ps
   eco12-check-ir-share:   ir_share PASS worst rail VSS at 2.034% of 3% (VDD 1.707%)
   eco12-check-vt-share:   SLVT slice 17.4%, top 14.8%, whole design 16.9% of 91,747 cells
   eco12-check-one-gate:   at most 1 gate between the register and the macro pin; worst slack to the macro inputs 418.7 ps
   eco12-scan-check:       every chain passed, 39 chains
   eco12-reset-xcheck:     PASS, 0 port, internal and bring-up failures, 104 rays taken
   eco12-bench-bad:        the three bad copies each failed +test=busy_poll as they must
   grade22-flat-timing:    flat_timing PASS 6 mode and corner runs; func SS setup 10.5 ps, FF hold 9.3 ps
   grade22-clock-insertion: clock_insertion PASS func SS: latest clk 393.7 ps, ring_clk 251.5 ps, limit 595 ps
   grade22-check-ir-share: ir_share PASS worst rail VSS at 1.929% of 3% (VDD 1.854%)
   grade22-check-vt-share: SLVT slice 20.6%, whole design 19.4% of 92,626 cells
   grade22-check-one-gate: at most 1 gate; worst slack to the macro inputs 400.7 ps
   grade22-scan-check:     every chain passed, 39 chains
   grade22-reset-xcheck:   PASS, 0 port, internal and bring-up failures, 104 rays taken
   grade22-bench-bad:      the three bad copies each failed +test=busy_poll as they must

The release 1.1 checks that clean-16 had left out (``eco-bench-bad``, ``eco-flat-timing``, ``eco-clock-insertion``)
passed: every bad copy failed, flat timing passed in all 6 runs (func SS setup 11.5 ps, FF hold 8.8 ps), and clock
insertion was 380.8 ps with ring_clk at 249.5 ps.

Final files against clean-17
----------------------------

The final DEF and netlists of releases 1.2 and 2.2 at both levels are byte-identical to those of run clean-17, and
their GDS equal clean-17's with the dates zeroed (``scripts/gds_sum.py``): 9b491293… (1.2 slice), 725735f3… (1.2 top),
e7f8b243… (2.2 slice), b2cfb2e9… (2.2 top). The hand-off targets ran on clean-17's build of these files
(runs/eco_release_1_2.rst) and were not run again on clean-18's.

Step durations (s)
------------------

Release 1.0: slice build 1,168, sign-off 436; top build 2,475, sign-off 742; ``bench-bad`` 767, ``flat-timing`` 315.
Release 1.1: slice ECO 455, sign-off 421; top ECO 433, sign-off 759; ``eco-bench-bad`` 1,376, ``eco-flat-timing`` 351.
Release 1.2: slice ECO 447, sign-off 396; top ECO 464, sign-off 645; ``eco12-bench-bad`` 394, ``eco12-flat-timing`` 319.
Grade: slice build 1,283, sign-off 483; top build 2,805, sign-off 716; ``grade-bench-bad`` 1,329, lockstep runs 222,
241 and 231. Release 2.2: slice ECO 627, sign-off 445; top ECO 417, sign-off 731; ``grade22-bench-bad`` 394,
``grade22-flat-timing`` 335.

Release runs
------------

``signoff run --release`` ran on clean-18's build from a clean checkout of ``e7e0b89`` (which changes only documents
and run records after ``4c633da``), each configuration with an output folder of its own, two at a time, from 04:56 to
05:24 on 26 December:

.. code-block:: text

   SIGNOFF PASS ogu_slice_eco12: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ogu_top_eco12: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS ogu_slice_1200_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ogu_top_1200_eco: 31 passed; not applicable: antenna, rebuilt, faults

What was not run
----------------

``make signoff`` does not run the hand-off targets, the period sweep or ``signoff run --record``; none of them ran on
this build, and ``--release`` ran only on the four configurations above. The step logs are in ``build/signoff_steps`` of the run's build folder,
which is not kept in the repository.
