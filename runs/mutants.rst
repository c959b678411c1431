Surviving mutants
=================

Release 1.0 left four of sign-off's mutants alive: slice 96 (the BIST select falling three cycles early), slice 104
(the list output register loaded while its valid is low), top 21 (the slice_busy term on the shift of the filter
history) and top 28 (a second grant on slice 3). Run mut-1 is ``signoff run --only design,bench,coverage,mutants`` at
both levels on the sources of commit 92e1548, which adds a test for each.

.. list-table:: Mutants caught, run mut-1 against release 1.0
   :header-rows: 1

   * - level
     - all drawn (bar 26 of 30)
     - control (bar 14 of 20)
     - survivors
     - release 1.0
   * - ogu_slice
     - 30 of 30
     - 20 of 20 (19 by the testbench alone, which binds at a release)
     - none
     - 96, 104
   * - ogu_top
     - 29 of 30
     - 20 of 20
     - 21
     - 21, 28

How each is caught:

* Slice 96 ends BIST three cycles early and changes only when the configuration request crosses to the ring. The
  ``test=bist`` run checks that the clear writes its first row the same number of core cycles after the first ring edge
  that follows the 772-cycle run, in every clock phase. sign-off caught it in ``test=bist``.
* Slice 104 changes the slice's chg_data only while chg_valid is low, which the top's merge never takes. The interface
  guide now specifies that port while idle, and the slice bench (``tests/unit/ogu_slice_tb.sv``, an extra bench of the
  slice's sign-off) checks it in every idle cycle. sign-off caught it in ``ogu_slice_tb.seed=3``, so it is not counted
  at a release.
* Top 28 takes away walker 6's second grant on slice 3 and costs 0.027 of walker rate. ``test=latency`` sends two
  updates for one slice in one cycle for every walker and slice and checks each write-back cycle, and ``test=workload``
  holds the rate within 0.005 of the spine cycle model's 0.889. sign-off caught it in ``test=latency``.
* Top 21 keeps a busy slice's history entry valid for one more cycle, when it moves to the second place in the cycle
  that slice_busy rises. The testbench can't place slice_busy on a chosen cycle, since it comes from a command across
  the ring crossing. The top unit bench (``tests/unit/ogu_top_tb.sv``) raises a slice stand-in's slice_busy at chosen
  cycles, follows two walkers on one row, and checks every copy that the filter forwards against the filter rule. With
  the mutant's change it fails:

  .. code-block:: text

     ERROR 11433: filter trial slice 0 delay 7: cell (24,40) of slice 0 reached the slices 1 times, expected 2

  The unit bench replaces the slice, so it can't be an extra bench of the top's sign-off, and the mutant stays a
  survivor there.

Each change is kept as a bad case that must fail: ``tests/cases/bench_bist_end_bad.sed`` and
``bench_two_grants_bad.sed`` (``make bench-bad``), and ``tests/cases/unit_bad/ogu_slice_tb_idle_output.sed`` and
``ogu_top_tb_busy_shift.sed`` (``make unit-bad``).

.. code-block:: text

   bench-bad: bench_bist_end_bad failed +test=bist as it must
   ERROR   cycle 2617: two grants: slice 3 turn 2 cell (71,106) written at cycle 2597, expected 2596
   bench-bad: bench_two_grants_bad failed +test=latency as it must

Later change: top 21 is caught by ``test=ring`` since the testbench corrections of review row V3, and sign-off caught
30 of 30 at the top (runs/bench_corrections.rst, runs so-tbfix-2). Slice 96 survives on the grade at 0.833 ns there.
Run clean-14, on the testbench of commit 5205483, where the phase sweep of ``test=bist`` ends BIST on every clk cycle of
the ring period: slice 96 is caught on ``ogu_slice``, ``ogu_slice_eco`` and ``ogu_slice_1200``, and top 21 on
``ogu_top`` and ``ogu_top_1200``. Top 21 survived on ``ogu_top_eco`` (29 of 30), although the written-out bad copy fails
the same run on release 1.1's RTL (runs/clean_rebuild_14.rst). The mutant is walker 4's term of that line, and the
filter sweep of that testbench kept its leader on walkers of one parity; since commit 7cd8cde the sweep places the
leader on every walker, and sign-off caught 30 of 30 on ``ogu_top_eco`` with mutant 21 (run so-walker-1,
runs/filter_walkers.rst).
