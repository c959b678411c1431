Top routing, flat timing and the routed-database repair
=======================================================

Detailed routing
----------------

The first detailed route of the top (run top-r1, 20-bit update lanes, the merge with a combinational ready) reduced
the router's violations from 6,701 to 34 by the eighth iteration and then stayed between 26 and 34 for 18 more
iterations, all of them shorts on M2 to M6:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 39.
   Viol/Layer          M2     M3     M4     M5     M6
   Short                5      5     11      9      9
   ...
   [INFO DRT-0199]   Number of violations = 26.
   [INFO DRT-0195] Start 21st stubborn tiles iteration.

The run was stopped after 26 iterations. The next route (run top-r2, after the merge change below, placed again from
the new netlist) went from 6,799 to 0 in eight iterations and 30 minutes on 8 threads:

.. code-block:: text

   Number of violations = 6799, 953, 668, 20, 2, 1, 1, 0

The stuck shorts of top-r1 were not diagnosed: a second route of its global-route database, started to write the
marker report, was stopped once top-r2 had routed clean.

Flat timing found a path through both levels
--------------------------------------------

Flat timing on the global-route estimate of top-r1 failed func and bist at SS by 1.6 ps on one endpoint: the slice's
``chg_valid`` register, through the merge's round-robin arbitration at the south end of the spine, back to the slice's
``chg_ready`` and its list output clock gate. The top alone, timed with the slice's Liberty view, read +19.6 ps on the
same path, because the view's setup time at ``chg_ready`` is a single number that ignores the slew of the long spine
wire. The merge now takes each slice's records into a hold register and a skid entry, and ``slice_ready`` is a flop, so
no path crosses the boundary twice in a cycle. The bench, coverage and mutants still pass, and the top grew by 699
cells (15,237 to 15,936 at synthesis).

Repair on the routed database
-----------------------------

Timing of top-r2 on the flow's own extraction missed by a few picoseconds, and sign-off (run top-s1) agreed:

.. code-block:: text

   fail setup/func/SS: -0.002645 ns (at least 0), u_spine_xbar.g_walker[1].slot[15]$_DFFE_PP_/QN to
        u_spine_xbar.any_full$_SDFF_PN0_/D; 1 of 6247 endpoints miss
   fail hold/func/FF: -0.001397 ns (at least 0), close_issue$_SDFF_PN0_/QN to u_spine_xbar.lane_data[18]$_SDFF_PP1_/D;
        2 of 6229 endpoints miss

A first repair (repair_timing with 5 ps margins, then an incremental route of the 109 nets of the 61 cells it touched)
was stopped: the incremental detailed route reported 208,645 and then 331,397 violations at 60% of its first pass.
``repair_timing -sequence vt_swap`` stopped with a segmentation fault inside ``dbInst::swapMaster``.

``flow/lib/eco.tcl`` now repairs the routed database as stage 5_2_eco by threshold-voltage swaps alone. The flavours of
one ASAP7 cell share their layout and pins, so no wire changes. On the flow's extraction it speeds up the worst setup
path one cell at a time, keeping a swap only where the path gains and hold keeps its margin, then slows the worst hold
path the same way while setup keeps 5 ps:

.. code-block:: text

   worst slack max -2.64
   worst slack min -1.40
   eco: 2 cells swapped to a faster flavour for setup
   eco: 14 cells swapped to a slower flavour for hold
   worst slack max 6.31
   worst slack min 5.43

The final stage then reads 5_2_eco: setup +6.3 ps and hold +5.4 ps over SS and FF in bist mode on extracted wires.

Bookkeeping
-----------

While the repair script was written, an edit of the top's settings file made make place, build the tree and route the
top globally again (8 threads) from the same netlist. Those runs stopped before detailed routing, so the routed database
of top-r2 (stages up to global routing on 6 threads) is the one that the repair and the final stage read, while the
files of the earlier stages in the build folder come from the later runs. The slice's final stage ran again in the same
cascade; its DEF came out line for line equal to the one that sign-off exported from the signed-off slice.
