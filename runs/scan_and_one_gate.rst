Scan stitching and the one-gate rule
====================================

Scan chains are stitched by placement after global placement. The first synthesis gave 3,303 scan flops in the slice
(3,182 on clk, 121 on ring_clk) and 2,768 at the top (2,627 and 141), so the slice has 7 clk chains of 454 or 455 flops
and one ring_clk chain, and the top 6 clk chains of 437 or 438 and one ring_clk chain. The shift simulation
(``scripts/scan_shift.sh``) passes every chain of both placed levels (8 of 8, and 39 of 39 with four slice netlists under
the top). On a slice with one chain cut and one output inverted it fails as it must:

.. code-block:: text

   chain 2 broken: 472 of 472 bits out are unknown
   chain 5 shifts out the pattern inverted

The first placed slice broke the one-gate rule at the list macro: ``ren_in`` and ``wen_in`` passed an AND2 and an AOI21,
because the logic mapper had split the wrapper multiplexers. Synthesis now maps each of the 54 wrapper multiplexers to
AO22 cells and stores the 345 registers in front of them inverted, since the flops have only QN. The check
(``scripts/check_one_gate.tcl``) then finds one gate on every functional path into the 1,294 macro input pins (6 list
data pins are tied to zero by the design), and fails on a planted extra gate and a tied pin.

.. list-table::
   :header-rows: 1

   * - synthesis
     - one-gate check
     - cells placed
     - placed WNS (ps, three or four placements)
   * - wrapper multiplexers left to the mapper
     - 8 failures
     - 15,374 to 15,427
     - +13.1 to +31.4
   * - AO22 per multiplexer
     - pass
     - 14,938 to 14,961
     - +29.3 to +44.1

Equivalence and gate-level simulation have not been run on the netlist with the inverted registers.
