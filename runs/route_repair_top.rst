Route repair on the routed top
==============================

The route repair stage takes up the wires of the nets named in the router's markers and routes them again. On the top
it had never succeeded: on the reloaded database of run clean-2 its repair route started from 872 violations and stuck
at 361 (see the record of the router markers at the slice edges). The runs below were made on the router's database of
run clean-8 (``5_route_drt.odb``, 0 markers), on 8 threads, with the stage run directly as the Makefile runs it and a
marker report passed in ``MARKER_REPORT``.

Diagnosis
---------

The routing session and the repair session read the same LEF files, set the same routing layers (M2 to M7, the clock
on M4 to M7) and call ``detailed_route`` with the same options. Pin access in the reloaded top found the same access
points as the routing session (64,168 cell pins, 11,663 via access points, 1,360 macro access points). The first pass
keeps the existing wires: after it, the wire length and the via count equal the routing session's (126,458 um,
184,508 vias). What changes is the check of those wires.

With one net's wires taken up (``_00004_``, a hold buffer's input) and the route run as the stage runs it, the first two
passes reported:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 393.
   Viol/Layer          M1     M2
   Metal Spacing      145    248
   ...
   [INFO DRT-0199]   Number of violations = 393.

Every one of the 393 markers names a net with a non-default rule. The top has 173 such nets, the clock tree's root and
trunk nets, and their rules (``CTS_NDR_*``) double the spacing, to 36 nm on M1 to M3. The markers sit at the vias onto
cell pins, which the routing session wrote at the default width and spacing (``TAPER`` in the DEF), and their gaps lie
between the layer's 18 nm and the rule's 36 nm:

.. code-block:: text

   violation type: Metal Spacing
           srcs: net:VSS net:clknet_0_u_ray_in.main_clk
           bbox = (89.5180, 225.1890) - (89.5550, 225.2160) on Layer M2

   - clknet_0_u_ray_in.main_clk ... + USE CLOCK + NONDEFAULTRULE CTS_NDR_50
     NEW M1 TAPER ( 89541 225225 ) VIA12
     NEW M2 TAPER ( 89541 225225 ) VIA23
     NEW M2 TAPER ( 89541 225225 ) RECT ( -23 -9 0 9 )

The router therefore reads a routed net's pin wires back without their taper and checks them at the rule's spacing.
Rerouting near the markers can't clear them, since the wires are legal. With every rule removed in the same session,
the first pass reported 0 violations, in 1 min 46 s against 6 min 9 s.

The slice shows the same behaviour. Its 8 clock nets with a rule gave 20 spacing markers on M1 and M2 in the first two
passes of a reloaded repair route.

Fix
---

``flow/lib/route_repair.tcl`` now removes the non-default rules of the nets that keep their wires before it routes,
keeps the rules of the nets that it takes up (a clock net in a marker is routed again with its rule and taper), and
restores every rule before the database is written. The stage still fails on any marker left, and
``make route-repair-bad`` still fails both bad reports as it must.

Result
------

The marker report ``tests/cases/route_markers_top.rpt`` was written in the router's format from four nets of clean-8: a
short of the ring net ``slice_ring_in_data[30]`` at slice 0's edge, two signal nets, and the clock root
``clknet_0_g_walker[3].u_walker.u_walk_gate.gclk`` with its rule. The markers are made up, but the nets and their wires
are real. The fixed stage ended as follows:

.. code-block:: text

   route: the router left 4 markers
   route: 172 nets keep their wires, with their non-default rules set aside
   ...
   [INFO DRT-0199]   Number of violations = 59.
   Viol/Layer          M5     V6     M7
   CutSpcTbl            0     29      0
   Metal Spacing        1      0      0
   Short                0      0     29
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 0.
   route: 4 nets routed again, no markers left

The 59 violations of the first pass come from the four new routes (V6 cut spacing and M7 shorts are the kinds that
clean-2's repair also started with). The stage was run twice with the same violation counts. The written database
still has 173 nets with a rule, and with the rules removed a further ``detailed_route`` reported 0 violations on it.

.. list-table:: Repair route of the same four markers on clean-8's routed top
   :header-rows: 1

   * - stage
     - violations after each pass
     - result
     - time (8 threads)
   * - before the fix
     - 451, 397, 392
     - stopped after three passes
     - 17 min for three passes
   * - after the fix
     - 59, 5, 0
     - 0 markers, ``5_route.odb`` written
     - 5 min 11 s in all, 4 min 3 s of routing

On the slice, one made-up marker on a signal net (``_00034_``) gave 20 and 20 before the fix (stopped), and 0 after the
first pass with the fix (2 min 37 s in all).

Open
----

A net that is routed again keeps only the default spacing to a clock wire whose rule was removed for the route, so its
double spacing can be lost at that spot. The retry after DRT-1231 did not occur in these runs and is still untried on
the top. The repaired databases were not taken on to GDS, sign-off DRC or timing. No router marker from a real route
has been repaired on the top, since the tops of runs clean-3, clean-7 and clean-8 routed with none.
