Clean rebuild 9
===============

Run clean-9 is ``make signoff THREADS=8`` on a fresh clone of commit ``92e1548`` with an empty build folder. That commit
adds the tests for the mutants that survived release 1.0 (runs/mutants.rst), ``make bench-bad`` among the own checks,
the slice bench as an extra bench of the slice's sign-off, and the route repair stage's handling of non-default rules
(runs/route_repair_top.rst). It took 4,343 s and ended with every step passed:

.. code-block:: text

   SIGNOFF PASS ogu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ogu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   check: placement_repeat PASS ogu_top placed twice, 17855 components, DEF identical
   check: flat_timing PASS func SS: setup 11.5 ps, hold 27.2 ps, 46 s
   check: flat_timing PASS func FF: setup 265.0 ps, hold 8.8 ps, 41 s (41 s)
   check: clock_insertion PASS func SS: latest clk 380.8 ps, ring_clk 248.1 ps, limit 595 ps
   bench-bad: bench_bist_end_bad failed +test=bist as it must
   bench-bad: bench_two_grants_bad failed +test=latency as it must
   26 passed, 0 failed

No flow input of the layout changed since clean-8, and the top routed with no marker, so the repair stage did not
route. The final DEF and netlist of both levels are byte-identical to clean-8's, and every layout and timing figure of
sign-off is the same. Only the mutant figures moved.

.. list-table::
   :header-rows: 1

   * - figure
     - clean-8
     - clean-9
   * - slice setup / hold (ps)
     - +11.5 / +8.8
     - +11.5 / +8.8
   * - top setup / hold (ps)
     - +16.6 / +10.1
     - +16.6 / +10.1
   * - IR, slice / top (VSS)
     - 0.61% / 1.43%
     - 0.61% / 1.43%
   * - slice mutants caught, all / control
     - 100% / 90%
     - 100% / 100% (95% by the testbench alone)
   * - top mutants caught, all / control
     - 93.3% / 100%
     - 96.7% / 100%

runs/signoff.csv still holds clean-7's figures, and the record check passed against them on both levels.

``signoff run --release`` was then run on the clean-9 build from the project's working folder, where ``lock`` is
judged, on the slice and then the top (commit ``82ed285``, which differs from ``92e1548`` in documents and run records
only). At a release only the testbench counts for mutants, so the slice bench's catch of slice 104 drops out, and the
top's 21 stays:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 264 s
           note: survivor 104 (control): rtl/ogu_chg_list.sv:228: 'buffer_any | arrive_q' stuck at 1 in 'out_free & (buffer_any | arrive_q)', in the logic of u_chg_list.out_load
   SIGNOFF PASS ogu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  mutants      2 of 2 items passed, 473 s
           note: survivor 21 (all): rtl/ogu_spine_xbar.sv:117: '!slice_busy[hash_slice(recent[i-1].x, recent[i-1].y)]' stuck at 1, in the logic of u_spine_xbar.history_valid
   SIGNOFF PASS ogu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
