Filter sweep on every walker (runs walker-probe-1, so-walker-1, so-walker-2, bench-sweep-4)
============================================================================================

Run clean-14 left top mutant 21 alive on ``ogu_top_eco`` (29 of 30) while ``ogu_top`` and ``ogu_top_1200`` caught it
(runs/clean_rebuild_14.rst). This record finds the cause, and shows the corrected ``test=ring`` on the probes, on
sign-off's mutants and on the period sweep. Review row V6 (doc/design_review.rst) names it.

Cause
-----

Mutant 21 holds ``!slice_busy[hash_slice(recent[i-1].x, recent[i-1].y)]`` at 1 in the history valid logic of
``ogu_spine_xbar.sv`` line 117. That line sits in the generate loop over the eight walkers, so the mutant changes one
walker's term. Sign-off's mutated model names no walker (the term drives one AND gate of one 2-bit valid register).

Run walker-probe-1 made eight copies of release 1.1's RTL, each with the term held at 1 on one walker only
(``(w == N) || !slice_busy[...]``), and ran ``+test=ring`` at seed 1 on benches built with Verilator at -O0
(scratch builds, not kept). With the testbench of commit 5205483:

.. list-table::
   :header-rows: 1

   * - period
     - walkers whose fault was caught
     - walkers whose fault passed
   * - 0.833 ns
     - 0, 4, 6
     - 1, 2, 3, 5, 7
   * - 0.909 ns
     - 2, 6
     - 0, 1, 3, 4, 5, 7

The copy with walker 4's term held fails at 0.833 ns with the same first error as mutant 21 on the mutated model of
clean-14's ``ogu_top_eco``, so mutant 21 is walker 4's term:

.. code-block:: text

   ERROR   cycle 48128: ring: filter sweep slice 2 lag 2 row 29 end 61 offset 1: cell (60,29) of slice 2 reached the
           slice 1 times, expected 2, leader's decision to first busy edge 1 edges

The fault shows only when the leader runs on the faulty walker, with the follower two cells behind it, and the slice
turns busy on the edge at which the leader's entry moves to the second place. Each trial of the old sweep sent two
rays, so the leader stayed on walkers of one parity, and which of them met the one edge depended on the period. The
old sweep never placed the leader of that edge on walkers 1, 3, 5 or 7 in these runs.

Correction (commit 7cd8cde)
---------------------------

The sweep counts the rays walked since it began. Dispatch rotates from the walker after the last one loaded, and every
ray of the sweep goes out with all walkers idle, so ray n of the sweep goes to walker (first + n) mod 8; the bench
names walkers by n mod 8. A filler ray of one cell, a hit on a cell of its own right of every trial's cells, moves the
leader on by one walker. Each walker must see every place (from one edge before the leader's entry is written to three
after) for both lags, with walker w's trials clearing slice w mod 4, so every slice is still swept at every place. A
walker that hasn't seen every place after 10 trials fails the run. In these runs the sweep's walker n was walker n + 2
mod 8 (a fault on walker 4 fails in the sweep's walker 2).

Probes on the corrected testbench
---------------------------------

Same scratch builds, release 1.1's RTL with the rebased eco/bench.patch, seed 1:

.. list-table::
   :header-rows: 1

   * - design
     - periods (ns)
     - result
   * - release 1.1's RTL
     - 0.800, 0.833, 0.870, 0.909, 0.910, 0.950, 1.000
     - passes at every period; 64 trials, 130 to 150 rays walked, 2 to 16 of them fillers; 26 to 29 s a run at -O0
   * - each of the eight one-walker copies
     - the same
     - fails at every period (56 of 56 runs), "cell (x,y) of slice s reached the slice 1 times, expected 2"
   * - the testbench with 1 trial a walker (a copy, not kept)
     - 0.909
     - fails: "1 trials with lag 2 never made slice 0 busy 0 edges after the leader's decision on walker 0", and more

The copy of walker 5 is kept as ``tests/cases/bench_filter_walker_bad.sed``, marked for the sweep.

Two more one-walker copies of the same always block, at 0.833 and 0.909 ns: the term that writes the first place
(``history_valid[w][0] <= !slice_busy[...]``, line 115) held at 1 on walker 3 fails in the sweep's lag 1 trials ("cell
(61,98) of slice 1 reached the slice 1 times, expected 2", busy one edge before the leader's decision); the term that
keeps an entry while the walker does not move (line 120) held at 1 on walker 6 fails in the run's earlier check of a
free after a CLEAR on every walker in turn ("cell (41,40) holds L 0 stamp 0 state 0, expected L 0 stamp 20 state 1").

Sign-off's mutants (so-walker-1, so-walker-2)
---------------------------------------------

so-walker-1: ``signoff run signoff/ogu_top_eco.toml --only lock,design,bench,mutants`` on the working build's
release 1.1 sources with commit 7cd8cde's testbench: all four checks passed, 30 of 30 and 20 of 20 mutants caught,
mutant 21 by ``test=ring``.

so-walker-2: ``signoff run signoff/ogu_top_eco.toml --only lock,design,bench,gatesim,coverage`` on run clean-14's
build with commit 7cd8cde's testbench, so that gate-level simulation of the longer ``test=ring`` was seen before the
clean run: all five checks passed, bench 16 of 16, gate-level simulation 24 of 24, coverage of lines 99.8% (922 of
924) and branches 99.8% (441 of 442).

Period sweep (bench-sweep-4)
----------------------------

``make bench-sweep THREADS=4`` on commit f7a955b (the testbench of 7cd8cde), 1,832 s beside run clean-15: 602 of 602
runs gave a result and the sweep passed. Every testbench run passes at 0.800, 0.833, 0.870, 0.909, 0.910, 0.950 and
1.000 ns on releases 1.0 and 1.1, and the five bad copies marked for the sweep, ``bench_filter_walker_bad`` among them,
are caught at every period on both (runs/bench_sweep_4.txt).
