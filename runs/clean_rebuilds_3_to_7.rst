Clean rebuilds 3 to 7
=====================

Runs clean-3 to clean-7 are ``make signoff THREADS=8`` on fresh clones with empty build folders, the first with the
thread count pinned in the flow. Each was stopped once it had shown what the next change needed.

Run clean-3 (commit 990f890)
----------------------------

The slice took 878 s to its views, and sign-off passed every check but ``record``, which had no recorded
``slice_aspect`` yet:

.. code-block:: text

   FAIL  record       17 of 18 items passed, 0 s
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): slice_aspect
   figures: ... die_area_um2=9443.2 ... setup_slack_ns=0.021391 hold_slack_ns=0.009726 ... slice_aspect=1.4946

The top, with M7 blocked over the slices, routed to no marker in five iterations:

.. code-block:: text

   Number of violations = 6909, 1060, 640, 17, 0
   route: the router left 0 markers

Its sign-off passed routing, DRC, LVS and IR (VDD 1.38%, VSS 1.43%), and failed hold at FF on one path:

.. code-block:: text

   fail -0.000426 ns (at least 0), core_rst_n$_SDFF_PN0_/QN to u_ray_in.main_data[33]$_DFF_P_/SI;
        2 of 6229 endpoints miss

The path runs from a register on the ungated tree (clock at 183.7 ps at FF) through one hold buffer into a register
behind the ray port's clock gate (225.4 ps). Global routing had left +15.0 ps of hold, the routed wires gave -11.2 ps,
and the repair on the routed database could only bring it to -0.4 ps, because it did not swap the launching register.

Run clean-4 (commit 4922830)
----------------------------

clean-4 added the ring station change. The slice's placement moved with the new netlist (14,894 cells at synthesis
against 15,199), and its worst setup path, from a grid macro's read data to the BIST compare register, came out at
+2.3 ps on the routed wires. Sign-off agreed:

.. code-block:: text

   figures: ... synth_cells=14894 ... setup_slack_ns=0.002303 hold_slack_ns=0.008401 ...
   SIGNOFF FAIL ogu_slice (not signed off): 28 passed; failed: record

The run was stopped in the top's placement.

Changes that followed
---------------------

.. list-table::
   :header-rows: 1

   * - change
     - before
     - after (on the same routed database)
   * - slice repair on its routed database by threshold-voltage swaps (3 swaps for setup, 1 for hold)
     - setup +2.3 ps, hold +8.1 ps (clean-4)
     - setup +10.3 ps, hold +11.3 ps
   * - top repair swaps the launching register too (77 swaps for hold)
     - hold -0.4 ps (clean-3)
     - hold +6.2 ps
   * - top hold repair margin before routing, 15 to 30 ps
     - +15.0 ps at global route, -11.2 ps routed (clean-3)
     - judged in clean-5

Run clean-5 (commit fb1dc3d)
----------------------------

clean-5 added the three changes above. The slice's repair on its routed database took setup from +3.4 to +10.6 ps with
two swaps, and sign-off measured setup +10.6 ps and hold +10.2 ps, failing only ``record`` as before. The top's clock
tree stage stopped in hold repair at the 30 ps margin:

.. code-block:: text

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 3692 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

At 15 ps the same stage had inserted 1,656 hold buffers (clean-3). The margin went back to 15 ps, which leaves the
routed hold to the repair on the routed database, now with the launching registers. Run clean-6, started on the 30 ps
margin with the bus pins placed in bit order, was stopped during the slice's synthesis.

Not run in clean-3 to clean-6: the own checks of ``make signoff`` after the top, which were stopped with the runs.

Run clean-7 (commit 65063f4)
----------------------------

clean-7 ran to the end in 5,048 s, with the top's hold repair back at 15 ps and the bus pins in bit order. A second
build of the same commit, started beside it with a 20 ps top margin, gave a slice whose final DEF and Liberty views were
byte for byte the same as clean-7's; it was stopped after the top's repair. clean-7 ended with 22 steps passed and 3
failed:

.. code-block:: text

   SIGNOFF FAIL ogu_slice (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL ogu_top (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults
   check: placement_repeat FAIL the two placements of ogu_top differ

The slice failed ``record`` alone, because ``runs/signoff.csv`` held the figures of an earlier build, and the top
failed ``levels`` alone, because the slice's report said FAIL. Both levels' figures were then recorded from this build.
The top's routed repair swapped 39 cells for hold and reached setup +19.6 ps and hold +10.1 ps on the flow's
extraction, and sign-off measured +19.6 ps and +10.1 ps. Every other own check passed, and every bad case failed as it
must.

The second placement of the top differed from the first in the orientation of four cells on the same sites:

.. code-block:: text

   <     - _22309_ INVx1_ASAP7_75t_R + PLACED ( 96822 95580 ) N ;
   >     - _22309_ INVx1_ASAP7_75t_R + PLACED ( 96822 95580 ) FN ;

The resized databases before the setup repair were identical. Two more runs of the repair stage from clean-7's resized
database gave a third set of orientations, and three runs of it without ``optimize_mirroring`` came out identical, so
the flow now leaves the mirroring out.
