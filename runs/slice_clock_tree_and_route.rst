Slice clock tree, routing and sign-off timing
=============================================

Runs A, B and C took the slice from placement through the clock tree, global and detailed routing, fill, GDS and the
views at SS, TT and FF. They used the placement of the slice before the scan chains were stitched, so the figures must be
taken again on the stitched placement.

The tree is BUFx12 only, with the clock wires estimated on M5 (19 ohm/um) instead of the platform's 51 ohm/um. The macro
clock pins are taken off the clock before the tree and hung on their own buffers after it, so that the tree builder does
not balance the registers against the macros. Setup and hold are repaired in bist mode with the SS and FF libraries
loaded together and a hold margin of 15 ps.

Run B passed setup but failed three sign-off items (``signoff run ... --only slack,clocks,electrical,parasitics``):

.. code-block:: text

   FAIL clocks: clock-pin slew at TT 103.4 ps against 60, 1306 of 3315 pins over
   FAIL slack: hold in shift mode -25.7 ps at SS, scan_en to u_chg_list.buffer_entries[35]/SE
   FAIL electrical: scan_en meets logic with no buffer

Each clock gate drove its 15 to 32 registers alone. Run C puts a BUFx12 at the centre of each gated group, sizes each
gate so that its group's arrival matches the ungated registers, buffers the ``scan_en`` port and repairs its hold with
``scan_en`` free. All four items then pass.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
   * - C
     - clock tree
     - +9.4
     - +14.7 (718 hold buffers)
     - not applicable
     - not applicable
   * - C
     - global route
     - +1.9
     - +15.2
     - 0
     - not applicable
   * - C
     - detailed route
     -
     -
     -
     - 0 (5,648 at the first pass)
   * - C
     - final, extracted
     - +15.6 (sign-off 15.2)
     - +13.4 (FF)
     -
     - 0 antenna

.. list-table:: Clock arrival at the slice registers, run C, extracted, SS with the 5% late derate
   :header-rows: 1

   * - clock
     - earliest (ps)
     - mean (ps)
     - latest (ps)
   * - clk
     - 169.0
     - 193.2
     - 229.1
   * - ring_clk
     - 84.8
     - 101.2
     - 128.2

The slice insertion of 229 ps is within its 290 ps share. The macros are clocked 8 to 18 ps ahead of the register mean,
the designed skew that review finding B1 allows. Sign-off reported clock skew 29.2 ps, port skew 19.0 ps and clock slew
41.3 ps. Detailed routing took 9 min 35 s on 8 threads. Not run on these databases: drc, lvs, ir, power and the other
sign-off checks.

At the top, a trunk of one BUFx12 in the middle of the spine and one per slice row reaches the four slice clock pins in
160 to 187 ps (230 ps share). The top's own tree is delayed at its root to match the slice registers (356.6 against
360.8 ps mean). After global routing the top has no overflow, setup +2.2 ps and hold +15.0 ps. Flat insertion is about
416 ps against 595. The top is not detail-routed yet.
