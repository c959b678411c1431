Spine cycle model
=================

The spine cycle model (``model/spine/spine_model.py``) runs the scan workload of the specification through the walkers,
the walker FIFOs, the filter and the slice arbitration, edge by edge as the RTL does. It sized the FIFOs and the filter
(review findings O4 and B4).

The first version read a FIFO's full flag after the same cycle's pops, which the RTL cannot do. It predicted 0.88 at a
FIFO depth of two, where the RTL gave 0.76 in the testbench. Comparing the two event streams found the difference, and
the model now takes every ready and full flag as held at the start of the cycle.

.. list-table::
   :header-rows: 1

   * - walkers
     - FIFO depth
     - filter history
     - walker rate (model)
   * - 8
     - 2
     - 2
     - 0.757
   * - 8
     - 3
     - 1
     - 0.804
   * - 8
     - 3
     - 2
     - 0.889
   * - 8
     - 3
     - 3
     - 0.956

Depth three with a history of two was chosen. The testbench's workload run then gave FIGURE walker_rate 0.89 on the RTL
with the real slices. Letting each walker stall on its own FIFO gave only 0.80, so all walkers stall together. Comparing
with the candidates waiting at the same slice added 0.002 for about 600 cells and is left out.
