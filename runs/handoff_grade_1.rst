Hand-off views of the 1.2 GHz grade
===================================

Run handoff-6 built the grade's hand-off views on run grade-1's build with ``make grade-handoff``, then compared the
views bounded by flat timing with flat timing on the grade's own sign-off files (``make grade-views-compare``) and ran
the bad cases of the hand-off checks on the grade's views (``make grade-handoff-check-bad``).

Hand-off set
------------

The views written by the rules of release 1.0 (GDS, abstract, netlist, Liberty and SPEF at SS, TT and FF, stand-alone
SDC of each mode and corner) were read back at both levels, and the stand-alone SDC gave the project's slack at every
endpoint in all 9 mode and corner runs at each level:

.. code-block:: text

   check: handoff_readback PASS ogu_slice, 47 s
   check: handoff_readback PASS ogu_top, 32 s
   check: handoff_sdc PASS ogu_slice check, 9 mode and corner runs
   check: handoff_sdc PASS ogu_top check, 9 mode and corner runs

``make grade-handoff-check-bad`` failed on all three bad cases as it must: the cut-short views, the broken parasitics,
and the changed period with constraints that source the sign-off helper (setup WNS moved by +167.0 ps). The period edit
of that bad case now takes any period, since the grade's is 833 ps.

Bounded views
-------------

The bounds of release 1.1 did not hold on the grade: under the constraints' BUFx2 the slew at ``scan_in[29]`` reached
197.1 ps, over the 175 ps bound, and ``scripts/port_timing.tcl`` failed on it. The grade's targets set the input slew
bound to 205 ps. The clock slews (82.8 ps at clk against 90 ps) held.

The top's bounded Liberty was never kinder than flat timing in any of the six mode and corner runs. At SS, each group's
closest figure:

.. list-table:: Bounded view less flat, func at SS (negative where the view is stricter, ps)
   :header-rows: 1

   * - ports
     - setup
     - hold
     - late
     - early
   * - ray
     - -43.1
     - -17.2
     - -38.0
     - -8.0
   * - changed cells
     - -48.0
     - -17.5
     - -37.0
     - -7.3
   * - ring
     - -51.9
     - -14.4
     - -16.0
     - -11.0
   * - scan
     - -14.1
     - -13.4
     - -13.4
     - -4.1

At FF the closest figures were -0.6 ps of early arrival (``chg_data[11]`` and ``scan_out[0]``) and -2.2 ps of hold
(``scan_in[29]``).

.. code-block:: text

   check: view_compare PASS ogu_top, 6 mode and corner runs

The hand-off set's own Liberty, written as release 1.1's, was compared too (``make handoff-compare-flat`` with the
grade's settings). It is kinder than flat timing in every group, as release 1.1's is, and the comparison failed in all
six runs as expected. At SS the largest errors were 94.8 ps of setup at ``scan_in[28]``, 28.7 ps of setup and 24.5 ps
of hold at the ray inputs, 18.5 ps of setup and 24.0 ps of hold at ``chg_ready``, and early arrivals 164.0 ps late at
``ray_ready``; at FF they were 62.6 ps, 20.3 ps, 8.5 ps, 15.8 ps, 7.9 ps and 103.5 ps. The late arrivals at the ray and
changed-cell outputs were 15 to 19 ps stricter. The integration notes tell you to time the grade with the bounded pair.

The slice's bounded models first failed on the grade's bounds: ``ring_clk`` of ``u_slice0`` reached 62.3 ps of slew
against 55 ps, and ``ring_out_data[12]`` 35.2 fF against 35 fF. With 70 ps and 40 fF they were never kinder than flat
timing through any slice pin in the six runs (closest at SS: -6.2 ps of ring hold, -9.4 ps of scan hold, -11.1 ps at
the update lanes). ``make grade-view-compare-bad`` failed on every bad case as it must, after its expected messages
stopped naming release 1.1's figures.
