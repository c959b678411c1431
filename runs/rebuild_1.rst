Clean rebuild of both levels
============================

Run rebuild-1 rebuilt everything from a clean checkout of commit ``9448339`` with ``make final gds views`` and then
``make all`` (4 threads a run): the slice through synthesis, placement with stitched scan chains, clock tree, routing,
fill, GDS and its views at SS, TT and FF, then the top's synthesis, floorplan and placement on the routed slice's views.

.. code-block:: text

   report: mode bist, stage 3_place, corner SS        (ogu_slice)
   report: setup WNS 43.9 ps, TNS 0.0 ps
   report: cells 14941, SLVT 2848 (19.1%)
   report: utilization 54.4% of 9019.5 um2
   [INFO DRT-0199]   Number of violations = 0.
   arrival: clk SS registers 3186 earliest 165.4 mean 191.2 latest 242.2 skew 50.1 ps
   report: stage 6_final, mode bist, corners SS and FF, extracted wires
   report: setup WNS 24.6 ps, TNS 0.0 ps
   report: hold WNS 10.7 ps, TNS 0.0 ps

   report: mode bist, stage 3_place, corner SS        (ogu_top)
   report: setup WNS 5.3 ps, TNS 0.0 ps
   report: cells 15955, SLVT 2398 (15.0%)

The routed slice keeps its timing on the stitched placement, with 242 ps of insertion against the 290 ps share. Its
clock spread grew from 33 ps (run slice-C, unstitched) to 50 ps, which still passes but should be read again at the next
sign-off run. The top placed on the routed slice's views has 5.3 ps of slack, against 43 ps on the placed slice's
views, because the routed views carry the slice's real clock-to-output. Its worst paths end at the ``chg_data`` port
register behind ``ogu_chg_merge``, the first candidate for a register at the slice boundary. Sign-off checks were not
run on this rebuild.
