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
