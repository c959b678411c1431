Clean rebuild 8 and release 1.0
===============================

Run clean-8 is ``make signoff THREADS=8`` on a fresh clone of commit ``16c5ebb`` with an empty build folder. It took
4,102 s and ended with every step passed:

.. code-block:: text

   SIGNOFF PASS ogu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ogu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   check: placement_repeat PASS ogu_top placed twice, 17855 components, DEF identical
   check: flat_timing PASS 6 mode and corner runs
   check: clock_insertion PASS func SS: latest clk 380.8 ps, ring_clk 248.1 ps, limit 595 ps
   25 passed, 0 failed

The slice's routed repair took setup to +11.5 ps and hold to +8.8 ps at sign-off. The top routed with no marker in
seven iterations, and its routed repair swapped 32 cells for hold (hold +1.5 ps to +10.1 ps, setup +16.6 ps). The
recorded figures of clean-7 matched within 2%, although clean-8 places without cell mirroring.

.. list-table::
   :header-rows: 1

   * - figure
     - clean-7
     - clean-8
   * - slice setup / hold (ps)
     - +10.5 / +7.6
     - +11.5 / +8.8
   * - top setup / hold (ps)
     - +19.6 / +10.1
     - +16.6 / +10.1
   * - flat setup SS / hold FF (ps)
     - +10.5 / +8.1
     - +11.5 / +8.8
   * - IR sum, VSS
     - 2.01%
     - 2.04%
   * - placed cells in all
     - 91,882
     - 91,643

``signoff run --release`` was then run on the clean-8 build from the project's working folder, where ``lock`` is
judged, on the slice and then the top (commit ``7365740``, which differs from ``16c5ebb`` in documents and run
records only):

.. code-block:: text

   SIGNOFF PASS ogu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ogu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Not run on clean-8: ``make handoff`` (run on clean-7, runs/handoff_views.rst) and ``make model``.
