Clean rebuild through make signoff
==================================

Run clean-2 is ``make signoff THREADS=8`` on a fresh clone of commit ``8d96b37`` with an empty build folder. It took
94 minutes and ended with 18 steps passed and 2 failed:

.. code-block:: text

   signoff: slice_build passed in 964 s
   SIGNOFF PASS ogu_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   signoff: top_build passed in 3425 s
   SIGNOFF FAIL ogu_top (not signed off): 28 passed; failed: routing; not applicable: lock, frozen, antenna, rebuilt, faults
           fail rules/Short/M6: 1 in .../routing/violations.txt: inst:u_slice0 and slice_ring_in_data[30] at 80.374 129.424 um
   check: flat_timing PASS 6 mode and corner runs
   check: clock_insertion PASS func SS: latest clk 380.1 ps, ring_clk 247.7 ps, limit 595 ps
   clock-insertion-bad: no failure for clk reaches a sink at

(``lock`` is not applicable in a clone outside the project's working folder.)

The slice was rebuilt, placed and routed from scratch and signed off again. The top, placed on 8 threads where the
signed-off top was placed on 6, routed to one short that the router left after 64 iterations: an M6 wire of
``slice_ring_in_data[30]`` against the obstruction of slice 0, next to its pin. The flow does not stop on markers left by
the router, so the repair and final stages ran, and sign-off's routing check failed on the short. Flat timing passed in
every mode (setup +8.5 ps at SS, hold +9.1 ps at FF), and the top's repair stage found nothing to swap.

The bad case of the insertion check had slowed the trunk buffer to slice 0 to 250 ps, which on this build left the
latest sink under 595 ps, so only its second fault (an unclocked register) was reported. It now gives the buffer 400 ps
(755.6 ps at the latest sink on the signed-off build).

Open: the top's route is not repeatable across thread counts, and a build on 8 threads can end with a short at a slice
pin. The signed-off figures come from the build described in top_route.rst.
