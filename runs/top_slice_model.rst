Top placement: slice timing model
=================================

The first top placement (top-r1) read the slice's timing model written from the placed slice, before any clock tree. It
missed by about 2 ns:

.. code-block:: text

   setup WNS -2055 ps, TNS -283000 ps

The slice's clock net was still one unbuffered net, and ``write_timing_model`` turned its wire delay into a 2.3 ns
clock-to-output arc on every slice output. The arcs of the clock tree are removed from the placed-stage model, which then
gives register-to-port delays alone. This serves until the slice has a clock tree; the views must then be written from
the tree or routed database, one corner per session and from an SDC without a driving cell.

A second finding of the same round came from the CI checks: the north slices stood 24 nm outside the core, because the
column height had not been snapped to the row grid. The die outline is now derived on the grid, and the check passes.
