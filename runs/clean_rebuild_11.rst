Clean rebuild 11 and release 1.1
================================

Run clean-11 is ``make signoff THREADS=8`` on a fresh clone of commit ``4258a0b`` with an empty build folder. It is the
first run that builds both releases: release 1.0 from sources as before, then release 1.1 as an ECO on release 1.0's
final databases (runs/eco_release_1_1.rst), with sign-off of all four configurations and the project's own checks on
both releases. It took 8,954 s (2 h 29 min) and ended with every step passed:

.. code-block:: text

   SIGNOFF PASS ogu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ogu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   check: release_files PASS 4 files of runs/release_1_0.sha256 are byte-identical
   SIGNOFF PASS ogu_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ogu_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   check: eco_resets PASS ogu_slice: 7 reset values changed, each in the change list
   check: eco_resets PASS ogu_top: 1 reset values changed, each in the change list
   check: flat_timing PASS func SS: setup 11.5 ps, hold 27.2 ps, 49 s (49 s)
   check: flat_timing PASS func FF: setup 264.6 ps, hold 8.8 ps, 51 s (51 s)
   check: clock_insertion PASS func SS: latest clk 380.8 ps, ring_clk 249.5 ps, limit 595 ps
   check: ir_share PASS worst rail VSS at 2.034% of 3%
   46 passed, 0 failed

Release 1.0's final DEF and netlists of both levels are byte-identical to those of run clean-10, whose checksums are in
``runs/release_1_0.sha256``. clean-10 was ``make signoff`` on commit ``ac01932`` on a new machine, 26 steps passed, and
gave every sign-off figure of clean-9 again (slice setup +11.5 ps and hold +8.8 ps, top +16.6 ps and +10.1 ps, insertion
380.8 ps, SLVT 16.9%, IR sum 2.04%). clean-9's own files were lost with the earlier machine, so the byte comparison
with clean-9 and clean-8 could not be made again.

Steps of release 1.1, each beside its bad case where it has one: ``eco-check-resets``, ``eco-scan-check`` (39 chains),
``eco-check-floorplan`` (utilization without fill: slice 57.6%, top 43.4%), ``eco-check-one-gate``,
``eco-check-vt-share`` (whole block 16.9% SLVT), ``eco-check-ir-share``, ``eco-reset-xcheck`` on the patched RTL,
``eco-unit`` and ``eco-unit-bad`` on the patched benches, ``eco-bench-bad`` (the two bad copies of release 1.0 and three
of release 1.1, each failed), ``eco-flat-timing`` and ``eco-clock-insertion``.

Release runs
------------

``signoff run --release`` was run on clean-11's build from the working folder, each configuration with an output folder
of its own, beside the later steps of the run:

.. code-block:: text

   SIGNOFF PASS ogu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ogu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS ogu_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ogu_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

Hand-off views of release 1.1
-----------------------------

``make eco-handoff`` (run handoff-4) built the views of both levels from clean-11's ECO databases into
``build/eco/handoff``, read each back and timed the hand-off constraints against the project's in every mode and corner:

.. code-block:: text

   check: handoff_readback PASS ogu_slice, 22 s
   check: handoff_sdc PASS ogu_slice check, 9 mode and corner runs
   check: handoff_readback PASS ogu_top, 23 s
   check: handoff_sdc PASS ogu_top check, 9 mode and corner runs

``make handoff-check-bad`` was not run on these views.
