Placement of both levels
========================

Runs slice-final and top-final placed the full design from the same RTL: the slice with its 9 macros, and the top with
eight walkers and the four slices as abstracts, slices 2 and 3 mirrored about the vertical axis. Both met the placed
target (no worse than -45 ps) in func and bist at SS.

.. code-block:: text

   mode bist, stage 3_place, corner SS      (ogu_slice)
   setup WNS 22.0 ps, TNS 0.0 ps
   cells 15414, SLVT 2957 (19.2%)
   cell area 2454.0 um2, macro area 2481.2 um2
   utilization 54.7% of 9019.5 um2

   mode func, stage 3_place, corner SS      (ogu_top)
   setup WNS 43.0 ps, TNS 0.0 ps
   cells 15949, SLVT 2394 (15.0%)

.. list-table:: Worst paths
   :header-rows: 1

   * - level
     - start
     - end
     - slack (ps)
   * - ogu_slice
     - grid macro read data
     - ``u_mbist.candidate_data`` (BIST compare)
     - +22.0
   * - ogu_slice
     - ``chg_ready`` port
     - ``u_chg_list.buffer_count_q``
     - +27.0
   * - ogu_slice
     - grid macro read data
     - bank write register (update path, review finding B1)
     - +147
   * - ogu_top
     - slice ``chg_valid``
     - ``u_chg_merge`` skid gate enable
     - +43.0

The bank update path, the tightest path of the plan, has 147 ps left because both saturating sums are built in parallel
and the threshold compare sits in the write-back cycle. The worst slice path is now the BIST compare of eight 64-bit read
words. Registering the read data before the compare would give it a full cycle.

A clock tree trial on the slice (BUFx12, then setup and hold repair) went from -42.2 ps to +0.75 ps of setup and from
-36.6 ps to +10.2 ps of hold, with insertion of 192 to 310 ps and 118 ps of skew. The tree is not balanced yet, and the
macro clock pins are not on their own tree, so the 290 ps slice budget is not met. Placement results vary by up to 12 ps
between runs, because the multi-threaded placer is not repeatable at a fixed thread count.
