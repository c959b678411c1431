First full pass of the 1.2 GHz grade
====================================

Run grade-1 built both levels of the grade from release 1.1's sources at 0.833 ns, in a working build folder on 8
threads: ``make grade-slice`` and ``make grade-top`` on commits 15a43be to a118184, whose flow and constraints the later
commits leave as they are. ``signoff run`` then judged ``ogu_slice_1200`` and ``ogu_top_1200`` (commit d5653d1 for the
slice's recorded run, 5203cd8's pending list for both). The run decided that the grade closes at both levels with no
RTL change of its own, so the grade's sources stay release 1.1's.

Flow
----

.. list-table:: Worst slack at SS in the flow's own timing, bist mode (ps)
   :header-rows: 1

   * - stage
     - ogu_slice
     - ogu_top
   * - placement
     - +0.7
     - +9.4
   * - clock tree, after repair
     - +11.7 (hold +13.1)
     - +13.9 (hold +14.8)
   * - global route, before and after repair
     - -14.1, +10.1
     - -19.2, +3.0
   * - routed and extracted, after the VT swaps
     - +10.5 (hold +10.2)
     - +12.3 (hold +9.3)

Both detailed routes ended with 0 markers, and global routing had no overflow (slice 24.8%, top 20.1% of capacity
used). The routed repair swapped 9 slice cells and 16 top cells to a faster flavour, and 1 and 49 to a slower one for
hold. The slice's clk tree reaches its registers at 169 to 233 ps at SS, and the top's at 295 to 394 ps.

Sign-off
--------

.. code-block:: text

   SIGNOFF OPEN ogu_slice_1200 (not signed off): 24 passed; open: bench, coverage, mutants, gatesim
   SIGNOFF OPEN ogu_top_1200 (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, levels

Every physical and timing check passed at both levels. The open checks all come from the two testbench runs that fail
at 0.833 ns on release 1.1's RTL as well (tb/pending). Coverage and mutants are taken only when every run passes, so
they were not judged. ``levels`` is open at the top because the slice's verdict is OPEN.

.. list-table:: Sign-off figures, run grade-1
   :header-rows: 1

   * - figure
     - ogu_slice_1200
     - ogu_top_1200
   * - setup slack, worst mode at SS
     - +10.5 ps
     - +12.4 ps
   * - hold slack, worst mode at FF
     - +10.2 ps
     - +9.3 ps
   * - cells placed, synthesized
     - 18,503, 15,166
     - 18,550, 15,692
   * - outline
     - 79.488 x 118.800 um
     - 183.600 x 244.350 um
   * - static IR drop, worst rail
     - 0.365% (VSS)
     - 1.563% (VSS)
   * - power at full rate
     - 34.1 mW (28.6 mW macros)
     - 141.5 mW (136.4 mW macros, the four slices' included)
   * - DRC, LVS, routing markers
     - clean, clean, 0
     - clean, clean, 0

The bench figures are those of release 1.1: walker rate 0.89, write latency 8 cycles, 5,563 cycles of the workload.

Own checks
----------

On the same build, each beside its bad case where it has one: the top's 227 pins and die area equal release 1.1's
(``make grade-check-pins``), shift through all 39 chains, floorplan and scan targets (slice utilization 54.8% at
placement, starting utilization set to 54%), the one-gate rule, SLVT 20.6% in the slice, 14.6% at the top and 19.4% over
the block, IR sum 1.93% of 3% (VSS), four-state reset with the RAY_ENABLE write, the unit benches and their faulty
copies, the six bench bad copies, and the lockstep run against release 1.1 at 0.909 ns and at 0.833 ns (12 runs each,
every output equal in every cycle).
