ECO to release 1.1
==================

Release 1.1 changes three reset-time values: CONTROL resets to 0x0000 so that rays wait for software, the slices'
configuration defaults become HIT_INC = +9, FREE_INC = -2 and THRESHOLD = +16, and the top's ID carries revision 1 in
bits 7:4. The RTL of release 1.0 stays frozen. ``eco/rtl.patch`` and ``eco/bench.patch`` are applied to a copy in
``build/eco/src`` (``make eco-src``), and the netlist change is placed on the final routed databases of release 1.0,
the slice first and then the top on the slice's new views.

Netlist change and estimate
---------------------------

The change is written in ``eco/changes.tcl`` as a short list of gates. Each staged configuration bit whose reset value
changes gets one gate ahead of its data pin: an OR2 with the synchronized ring reset where it now resets to 1, and an
AND2 with the inverted reset where it now resets to 0. The ring reset is the inverted output of the reset
synchronizer's last flop, and one INVx2 gives its true level. CONTROL's RAY_ENABLE bit gets the same AND2 at the top.
The revision needs bit 4 of a read-data flit set when the top station answers a read of address 0: five gates decode
address 0 of a taken read header and a data flit behind it, and an OR2 adds that term to the data pin of the station's
output register, bit 4.

``make eco-check-resets`` compares the reset value of every register with a synchronous reset in the synthesis of
release 1.0 and of the patched RTL. It found exactly the registers of the change list (7 in the slice, 1 at the top),
and it fails on a list with one register dropped and one added (``make eco-check-resets-bad``). The revision bit is
not a reset value. Sign-off's equivalence check proves it, against the synthesis of the patched RTL.

The estimate was made from the change list before the first run:

.. list-table::
   :header-rows: 1

   * - level
     - cells added (estimate)
     - nets routed again (estimate)
     - goal in the ECO configuration
   * - ogu_slice
     - 8 (1 INVx2, 4 AND2x2, 3 OR2x2)
     - 20: 7 old data nets, 8 new outputs, the reset net, and a few neighbours
     - cells_added 16, nets_rerouted 40, cells_moved 0
   * - ogu_top
     - 8 (1 INVx2, 1 AND2x2, 2 AND5x1, 1 AND4x1, 1 NAND3x1, 1 NOR2x1, 1 OR2x2)
     - 28: 2 old data nets, 8 new outputs, 14 register outputs, the reset net, the ring input, and neighbours
     - cells_added 16, nets_rerouted 56, cells_moved 0

Sign-off's frozen check counts no fill cell. The fill taken up where a new cell stands is therefore not named in the
configurations' ``except`` lists: an entry there that matches no change fails the check (run so-eco-slice-1). It is
listed below from ``reports/eco_change.txt``.

Scripted stage
--------------

``make eco-slice`` and ``make eco-top`` run the same steps on each level, in ``build/eco/<level>``:

#. ``eco/eco.tcl`` reads the level's ``6_final.odb`` of release 1.0, adds each gate of the change list and gives it the
   data pin of the register it drives. It places each gate in the run of fill cells nearest the cells it joins, taking
   up only that fill, and takes up the wires of every net whose pins changed. Incremental global routing and the
   detailed router then route those nets. The router would check the tapered pin wires of the clock nets at their rules'
   doubled spacing, so each clock net's rule is set aside while it runs, as in the repair stage. The router writes every
   segment of such a net back as tapered, so each clock net's wire is kept in a detached copy and put back with its rule
   afterwards. Without the copy, sign-off counted 205 nets routed again at the top, all but 32 of them clock nets whose
   wires differed from release 1.0's only in the taper mark of their segments (run eco-top-1).
#. ``flow/lib/route_repair.tcl``, the flow's repair stage, reads the router's marker report and routes the nets of any
   marker again. It fails on any marker left.
#. ``eco/eco_final.tcl`` checks antennas, fills the sites that the new cells left free under the prefix ``ECO_FILL_``
   so that no fill of release 1.0 seems to move, and writes the database, DEF and netlist.
#. The flow's own scripts then extract, time the level at SS and FF, stream the GDS, and write the slice's abstract and
   timing views one corner a session.

No timing repair runs. Setup and hold were met in every mode at SS, TT and FF after the change at both levels, so the
change broke nothing that a repair would mend.

Slice
-----

Run clean-11 placed the slice's change on its own rebuild of release 1.0's slice, whose final DEF and netlist match
clean-10's checksums. The eight cells took the place of 23 fill cells, each within 1 um of the cells it joins, and the
router took the 16 touched nets to 0 violations in two passes (32 after the first). The repair stage found no marker.

.. code-block:: text

   eco: 8 cells added, 23 fill cells taken up, 16 nets routed again
   [INFO DRT-0199]   Number of violations = 0.
   route: the router left 0 markers
   PASS  frozen       5 of 5 items passed
   SIGNOFF PASS ogu_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. list-table:: Slice before and after the ECO, sign-off figures of run clean-11
   :header-rows: 1

   * - figure
     - release 1.0 (ogu_slice)
     - release 1.1 (ogu_slice_eco)
   * - cells added, removed, resized, moved
     - n/a
     - 8, 0, 0, 0
   * - nets routed again
     - n/a
     - 16
   * - setup, worst of func, shift and bist (SS)
     - +11.5 ps
     - +11.5 ps
   * - hold, worst (FF)
     - +8.8 ps
     - +8.0 ps
   * - static IR drop (VSS)
     - 0.612%
     - 0.610%
   * - DRC violations, router violations
     - 0, 0
     - 0, 0
   * - placed cells
     - 18,351
     - 18,359
   * - equivalence with the synthesis of the patched RTL, and rtl
     - n/a
     - both proved
   * - mutants, coverage of lines and branches
     - 30/30 and 20/20; 99.7% / 99.6%
     - 30/30 and 20/20; 99.7% / 99.6%

The hold figure moved on a path that the change does not touch. Sign-off times every port from a reference register,
the one whose clock arrival lies nearest the mean, and the ECO's extraction moved that choice from ``list_wen``
(arrival 100.8 ps at FF) to ``u_slice_regs.counter[12]`` (100.0 ps). The worst hold path, ``scan_in[2]`` to a record
register of bank 5, has the same data arrival in both runs, so its slack fell by the 0.8 ps between the two
references.

Top
---

The top's change was placed on clean-11's rebuild of release 1.0's top, with the ECO slice's new views. The eight
cells took the place of 29 fill cells, each within 1.4 um of the cells it joins. The router took the 26 touched nets
from 50 violations after its first pass to 0 after its fourth, and routed 6 neighbouring nets again on the way. The
repair stage found no marker. The 173 clock nets with a non-default rule kept their wires exactly.

.. code-block:: text

   eco: 8 cells added, 29 fill cells taken up, 26 nets routed again
   [INFO DRT-0199]   Number of violations = 50.
   [INFO DRT-0199]   Number of violations = 12.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 0.
   route: the router left 0 markers
   PASS  frozen       5 of 5 items passed
   SIGNOFF PASS ogu_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

.. list-table:: Top before and after the ECO, sign-off figures of run clean-11
   :header-rows: 1

   * - figure
     - release 1.0 (ogu_top)
     - release 1.1 (ogu_top_eco)
   * - cells added, removed, resized, moved
     - n/a
     - 8, 0, 0, 0
   * - nets routed again
     - n/a
     - 32
   * - setup, worst of func, shift and bist (SS)
     - +16.6 ps
     - +16.6 ps
   * - hold, worst (FF)
     - +10.1 ps
     - +9.9 ps
   * - static IR drop (VSS)
     - 1.425%
     - 1.423%
   * - DRC violations, router violations
     - 0, 0
     - 0, 0
   * - placed cells
     - 18,239
     - 18,247
   * - equivalence with the synthesis of the patched RTL, and rtl
     - n/a
     - both proved
   * - mutants, coverage of lines and branches
     - 29/30 and 20/20; 99.8% / 99.8%
     - 29/30 and 20/20; 99.8% / 99.8%
   * - walker rate, write latency
     - 0.89, 8
     - 0.89, 8

Both ECOs met their goals: 8 cells added against at most 16 at each level, 16 and 32 nets routed again against at most
40 and 56, and no cell moved. ``levels`` at the top read the slice ECO's own sign-off, which passed on the same GDS and
RTL. The one top mutant that survives is the one that survived release 1.0, ``rtl/ogu_spine_xbar.sv`` line 117.

Fill taken up
-------------

Sign-off counts no fill cell, so these are listed here rather than in the configurations (``reports/eco_change.txt``
of run clean-11):

* slice: ``FILLER_382_1309``, ``FILLER_382_1311``, ``FILLER_364_1256`` to ``FILLER_364_1260``, ``FILLER_358_1254``
  to ``FILLER_358_1258``, ``FILLER_377_1313`` to ``FILLER_377_1317``, ``FILLER_369_1254`` to ``FILLER_369_1258``,
  ``FILLER_376_1292`` to ``FILLER_376_1296``, ``FILLER_357_1266`` to ``FILLER_357_1270``, ``FILLER_378_1311`` to
  ``FILLER_378_1315`` (23 cells, every second number)
* top: ``FILLER_875_1734``, ``FILLER_875_1736``, ``FILLER_851_1744`` to ``FILLER_851_1748``, ``FILLER_841_1779`` to
  ``FILLER_841_1785``, ``FILLER_888_1761`` to ``FILLER_888_1767``, ``FILLER_865_1755`` to ``FILLER_865_1761``,
  ``FILLER_864_1743`` to ``FILLER_864_1753``, ``FILLER_847_1741`` to ``FILLER_847_1745``, ``FILLER_851_1684`` to
  ``FILLER_851_1688`` (29 cells, every second number)

What was not checked
--------------------

No mutant was drawn in the lines that release 1.1 changes. Those lines rest on the three bad RTL copies of
``make eco-bench-bad``, each of which the testbench fails. The four-state reset check of release 1.1 writes no CONTROL,
so ray_ready stays low through it, and the port is checked after it opens only by the testbench. The repair stage had
no marker to repair on either level.
