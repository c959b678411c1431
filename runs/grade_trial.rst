Trial of the 1.2 GHz grade at placement
=======================================

The grade was placed at 0.833 ns from the first run, at both levels, with scan flops, clock gates, the 5% derates and
the 27 ps setup uncertainty, in release 1.1's outline (``make grade-place``, run grade-trial-1, commit 15a43be). Its
sources were release 1.1's RTL with no patch of the grade's own, synthesized for 833 ps. The netlist came out equal to
release 1.1's in count and area (15,175 cells and 2,138.9 um2 for the slice), so the slice started at 53.9% in the fixed
outline.

Margin that the shorter period takes
------------------------------------

Release 1.1 was never placed, since its layout is an ECO on release 1.0's routed databases. Its placed reports are
therefore release 1.0's (run clean-11, 3_place.odb, at 0.909 ns), and ``scripts/endpoint_margin.tcl`` grouped every core
clock endpoint with less than 76 ps of setup slack there. Those are the endpoints that the 76 ps shorter period would
break if nothing else changed.

.. list-table:: Release 1.0's placed endpoints within 76 ps, func at SS (bist gave the same)
   :header-rows: 1

   * - level
     - start
     - end
     - endpoints
     - worst slack (ps)
   * - ogu_slice
     - grid macro read data
     - ``u_mbist.candidate_data`` (BIST compare)
     - 64
     - +18.3
   * - ogu_slice
     - ``chg_ready``
     - ``chg_data``, ``u_chg_list`` head, tail and count
     - 4
     - +35.1
   * - ogu_slice
     - ``g_bank[5].ram_wdata``
     - ``scan_out[1]``
     - 1
     - +49.7
   * - ogu_slice
     - grid macro read data
     - ``u_mbist.candidate_macro``
     - 1
     - +64.7
   * - ogu_top
     - ``u_spine_xbar`` walker slots
     - lane clock gates, ``lane_data``, slots, ``priority_mask``
     - 25
     - +57.2
   * - ogu_top
     - ``u_spine_xbar.level``
     - walker slots, ``any_full``
     - 13
     - +67.1
   * - ogu_top
     - ``u_walker.step_y``
     - ``step_x_term``, ``step_y_term``, ``step_y``
     - 3
     - +68.1

In all, 70 slice endpoints and 31 top endpoints lie within 76 ps. At the slice ports the period shrinks the slice's
35% share by only 26.6 ps, so ``chg_ready`` keeps about 8 ps.

Placed at 0.833 ns
------------------

Placement repair (sizing, buffering and threshold-voltage swaps on the placed netlist, in bist mode) closed both levels
at the first run. The placed target is 5% of the period (-42 ps).

.. code-block:: text

   ogu_slice  mode func, stage 3_place, corner SS     release 1.0 at 0.909 ns   grade at 0.833 ns
   setup WNS                                          +18.3 ps                  +0.7 ps
   cells, SLVT                                        15,136, 20.6%             15,379, 24.2%
   cell area                                          2,432.4 um2               2,461.0 um2
   utilization                                        54.5%                     54.8%

   ogu_top    mode func, stage 3_place, corner SS
   setup WNS                                          +57.2 ps                  +9.4 ps
   cells, SLVT                                        16,057, 15.7%             16,286, 15.4%
   cell area                                          2,441.5 um2               2,459.7 um2

.. list-table:: The grade's placed endpoints within 40 ps, func at SS
   :header-rows: 1

   * - level
     - start
     - end
     - endpoints
     - worst slack (ps)
   * - ogu_slice
     - grid macro read data
     - ``u_mbist.candidate_data`` (BIST compare)
     - 63
     - +0.7
   * - ogu_slice
     - ``chg_ready``
     - ``u_chg_list`` tail, count and head, ``chg_data``
     - 8
     - +20.1
   * - ogu_top
     - ``u_spine_xbar`` walker slots
     - walker slots
     - 232
     - +9.4
   * - ogu_top
     - ``u_walker.step_y``
     - ``step_y``, ``step_x_term``, ``step_y_term``
     - 11
     - +10.5

The bank update cycle kept 86.1 ps (macro read data to ``g_bank[0].ram_wdata[11]``), and the slice's scan-out and
chg_ready paths kept 18 to 26 ps. The repair added 29 um2 of cells to the slice (1.2% of its cell area) and raised its
SLVT share to 24.2%, under the 28% limit.

The BIST compare beside the macros
----------------------------------

The review's repair for the BIST compare (row G3) compares each bank's word next to its macro and carries a fail flag and
a 6-bit bit index to the controller in the same cycle. It was written as a patch of the grade and tried on the
testbench, but it is not part of the grade:

* Placement already holds the compare at +0.7 ps at 0.833 ns with sizing and VT alone, so no placed path calls for it.
* Its nine two-polarity bit encoders (about 210 um2) cost more than the 58 flops and the controller logic
  that they replace (about 136 um2). The slice synthesized 39.1 um2 (1.8%) larger, against the review's limit for the
  fixed outline (row G4).
* With the compare in the macro wrappers, ``ogu_mbist`` no longer reads the macros' words, and the locked MBIST unit
  bench, which connects them, no longer builds (``PINNOTFOUND grid_rdata``). With the compare kept inside
  ``ogu_mbist``, the unit bench passes but the slice is 86 um2 larger.

Both versions passed the top and slice testbenches, including the BIST run with its injected fault, which reported the
same macro, row and bit as release 1.1. Neither was placed.
