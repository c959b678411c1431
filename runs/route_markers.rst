Router markers at the slice edges
=================================

Two detailed routes of the top ended with shorts against a slice's obstruction: run top-r1, which stayed between 26 and
34 markers, and run clean-2, which ended with one. Both were read from the router's marker reports and the routed DEF.

Diagnosis
---------

top-r1 was routed again from its global-route database to iteration 8 to write the marker report. All 34 markers
belong to one net:

.. code-block:: text

   violation type: Short
           srcs: inst:u_slice0 net:slice_ring_in_data\[28\]
           bbox = (80.1970, 131.3760) - (80.5680, 131.4000) on Layer M4
   ...
   Viol/Layer          M4     M5     M6
   Short               16      9      9

clean-2 left one marker:

.. code-block:: text

   violation type: Short
           srcs: inst:u_slice0 net:slice_ring_in_data\[30\]
           bbox = (80.1810, 129.4080) - (80.5680, 129.4400) on Layer M6

Both nets are ring links from slice 1's ``ring_out`` pins, at the south of the west column, to slice 0's ``ring_in``
pins. In the routed DEF each net runs north on M7 at x = 80.208 um, which is 0.36 um inside the slices' east edge
(80.568 um), and turns down to the spine through M6, M5 and M4 wherever it leaves M7:

.. code-block:: text

   - slice_ring_in_data\[30\] ( u_slice1 ring_in_data[14] ) ( u_slice0 ring_out_data[14] )
     NEW M7 ( 80208 123984 ) ( * 129424 )
     NEW M6 ( 80208 129424 ) ( 80892 * )
     NEW M6 ( 80208 129424 ) VIA67

The slice's abstract blocks M1 to M6 over its whole outline, so a wire on M7 over a slice can only leave through a via
into that obstruction. Nothing at the top needs M7 over a slice: its ports are at the spine's ends, and in the signed-off
top (top-s3) no signal wire used M7 there. The top's router took the M7 track inside the slice because the spine's own
M7 tracks carry the power straps and the vertical ring and lane nets, and the gcells at the slice edge straddle both.

Fix
---

The top floorplan places an M7 routing obstruction over each slice once the power grid is built (pdngen would cut its
M7 straps at the obstruction). The router's own check on the signed-off top with the obstructions added found no marker
between them and the M7 straps. The fix changes no pin, no slice layout and no abstract.

Route repair stage
------------------

``flow/lib/detail_route.tcl`` now writes the router's result as ``5_route_drt.odb`` whatever it leaves, and
``flow/lib/route_repair.tcl`` makes ``5_route.odb``. With no marker it only writes the database. With up to 50 markers
it takes up the wires of every signal net named in them, routes those nets again on their guides and fails if any
marker is left. With more than 50, or with a line of the report that it can't read, it fails without routing
(``make route-repair-bad``).

The stage was run on the routed database of clean-2 with its one marker, on 4 threads. The first repair route stopped
on a pin that had lost its access point beside the old wires:

.. code-block:: text

   route: the router left 1 markers
   route: routing slice_ring_in_data\[30\] again
   [ERROR DRT-1231] Pin u_spine_xbar.g_walker\[4\].slot\[29\]$_DFF_P_/SI does not have access point
   route: routing _02218_ again

The second attempt started from 872 violations on the reloaded database and stayed at 361 for 55 iterations (M1 and M2
spacing beside cell pins, V6 cut spacing and M7 shorts at the power straps), so it was stopped. The stage now stops
after four attempts of at most 20 iterations. On clean-8's reloaded top, markers of the same kind on M1 and M2 came
from the clock nets' tapered pin wires, which the router reads back at their non-default rule's spacing (clean-2's
report was not kept to compare). The stage now removes those rules from the nets that keep their wires while it
routes, and it has since repaired four markers on clean-8's routed top (see the record of the route repair on the
routed top).
