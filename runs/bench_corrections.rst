Testbench corrections (runs tbfix-1, so-tbfix-1, bench-sweep-2 and bench-sweep-3)
=================================================================================

Two runs of the top testbench failed at 0.833 ns on the grade and on release 1.1's RTL, and both also made the passes
of releases 1.0 and 1.1 depend on their seed and period (runs/grade_full_1.rst). Both causes were in the testbench.

Causes and fixes
----------------

``test=resets`` seed 3. The COMMAND-handshake sweep sent a COMMAND, landed a core reset on a chosen cycle of the
handshake, and never took the COMMAND's reply. The next access emptied the frame queue before the reply had arrived
and then took it as its own, so the STATUS read got 0xd404 and every later access was one frame off. The sweep now
takes the reply after each reset. After a core reset it must read 0xd404 (taken), because the station decides on the
header and the header passed before the reset fell. After a ring reset the reply must return whole if its data flit
returned before the first edge that sampled the reset, and not at all otherwise. Every ring access now also checks
that its reply's header is sampled at ``ring_out`` exactly 5 ring edges after ``ring_in`` sampled its own header.

``test=bist``. The check counted clk cycles from the first ring edge after BIST to the clear's first write of row 0,
with the station's request raised two ring edges later, and compared each run with the first one. Two ring periods
are 22.002 clk cycles at 0.909 ns and 24.010 at 0.833 ns, so the count moved by one with the phase of the clocks. A
probe of the RTL (not kept) showed the request rising at the third ring edge after the clk edge at which needs_config
rises, and the first write of row 0 exactly 5 clk cycles after the first clk edge that follows it, in every run at
0.833 ns that were read. The check now computes that ring edge, moves it on past any edge at which a frame to the slice is in flight
at its station (the request waits for such a frame), and requires exactly 5 cycles, or 6 only where a clk edge falls
in that ring edge's simulation step.

Runs (tbfix-1)
--------------

Benches built with Verilator at -O0 from release 1.0's RTL and from release 1.1's (``make eco-src``, with the rebased
eco/bench.patch), commit fd23c74's testbench.

.. list-table::
   :header-rows: 1

   * - runs
     - periods (ns)
     - release 1.0
     - release 1.1
   * - all twelve sign-off runs
     - 0.833, 0.909
     - 24 of 24 pass
     - 24 of 24 pass
   * - ``test=resets`` seeds 1 to 5
     - 0.800, 0.833 (seed 3 above), 0.870, 0.910, 0.950, 1.000
     - 30 of 30 pass
     - 25 of 25 pass (0.833 not run beyond seed 3)
   * - ``test=bist``
     - 0.800, 0.870, 0.910
     - pass
     - pass
   * - ``test=bist``
     - 0.950, 1.000
     - fail (below)
     - fail (below)

Bad copies, each run at 0.833, 0.909 and 1.000 ns on release 1.0's RTL, failed at every period with the expected text:

.. list-table::
   :header-rows: 1

   * - bad copy
     - run
     - first error at 0.833 ns
   * - ``bench_reply_late_bad`` (ring output registered once more)
     - ``test=resets`` seed 3
     - reply 0xd001 came back 6 ring edges after its header, expected 5
   * - ``bench_reply_header_bad`` (E set on a taken COMMAND to slice 1)
     - ``test=resets`` seed 3
     - COMMAND 0 cycles ahead of a core reset returned header 0xf404, expected 0xd404
   * - ``bench_clear_late_bad`` (third synchronizer stage on the configuration request)
     - ``test=bist``
     - slice 0 clear wrote row 0 6 cycles after the clk edge that samples its request, expected 5

Period sweep (bench-sweep-1)
----------------------------

``make bench-sweep THREADS=8`` on commit 29a2afc, 700 s: all twelve runs at 0.800, 0.833, 0.870, 0.909, 0.910, 0.950 and
1.000 ns on releases 1.0 and 1.1, ``random``, ``resets`` and ``order`` under seeds 1 to 10 (the only runs that draw at
random), and the three bad copies marked for the sweep at every period. 574 of 574 runs gave a result. Every run passed
but ``test=bist`` at 0.950 and 1.000 ns on both releases, and every bad copy failed with its text at every period
(runs/bench_sweep_1.txt has the matrix).

.. list-table::
   :header-rows: 1

   * - rows
     - 0.800 to 0.910 ns
     - 0.950 ns
     - 1.000 ns
   * - 38 runs a release (8 fixed, 3 x 10 seeded), 1.0 and 1.1
     - all pass
     - all pass but ``bist``
     - all pass but ``bist``
   * - ``bench_clear_late_bad``, ``bench_reply_header_bad``, ``bench_reply_late_bad``, on 1.0 and 1.1
     - caught
     - caught
     - caught

On the testbench as it was (the same sweep on commit 9ef232f, in a separate build), ``test=bist`` failed at every
period but 0.909 ns on release 1.0 and at 0.800, 0.833, 0.910, 0.950 and 1.000 ns on release 1.1, with counts off by up
to two ring periods (55 against 30 at 0.800 ns), and release 1.1's ``test=resets`` failed in 43 of 70 cells of seed
and period, each with ``ring header returned as 0xd404 for station 0 address 0x002``. Release 1.0's ``test=resets`` passed
there under every seed. Reading the code gives the reason: after the core reset release 1.0's sweep waits for
ray_ready, about 170 clk cycles, and the reply has returned by then and is discarded by the next access, while release
1.1's sweep writes RAY_ENABLE over the ring at once, and that write took the reply.

Top mutant 21 (V3)
------------------

``test=ring`` gained a sweep that sends CLEAR to one slice while two walkers follow one row, over the offsets of the
crossing, so that slice_busy falls on every phase of the spine filter's shift, and counts at the slice inputs how many
times each cell reached its slice against the filter's rule. ``signoff run signoff/ogu_top.toml --only
lock,design,bench,mutants`` (release 1.0's RTL, in a separate build) gave 30 of 30 caught, 20 of 20 in control. The bad
copy ``bench_filter_shift_bad`` (mutant 21 written out) fails ``test=ring`` at 0.833 and 0.909 ns ("cell (60,8) of
slice 0 reached the slice 1 times, expected 2"). All twelve runs passed at 0.833 and 0.909 ns on releases 1.0 and 1.1
with it, and ``test=ring`` at 0.800 and 1.000 ns; the period sweep bench-sweep-1 ran before this change. On the
grade, ``signoff run signoff/ogu_top_1200.toml --only bench,mutants`` on grade-1's build (run so-tbfix-2) passed bench
16 of 16 with no pending row, and caught 30 of 30 mutants, 20 of 20 in control.

The check judges slice_busy from ray_ready: with no ray waiting, ray_ready falls in the cycle after a slice turns busy
(review row R1), and the bench takes that cycle as the first in which the slice's history entries are cleared. The
interface guide does not state that alignment. The bench cannot see the walkers stall behind the busy slice, so it
judges only trials with at most one leader cell of that slice after the slice turns busy, and fails the run if a
phase is still missing after ten trials.

Lockstep bad copies
-------------------

``make grade-lockstep-bad THREADS=4`` in a separate build: the first bad copy (ray_ready a cycle late) failed 12 runs at
port ray_ready from clk cycle 491. The second (the 1001st changed-cell record held back a cycle) failed ``test=random``
seed 2 at port chg_valid at clk cycle 11,665, after 1,000 equal records, and the target requires it to be equal up to
cycle 10,000 (a copy set to 20,000 failed that requirement).

Miss found by the sweep
-----------------------

``test=bist`` failed at 0.950 and 1.000 ns on both RTLs, in the phase sweep that sent eight rays a chosen number of
clk cycles after a BIST command: at phase 6 (1.000 ns) or 7 (0.950 ns) the command reached the core before the rays,
the slice drained at once and ran BIST, and the rays were walked only after it. The bench assumed the rays led the
command and then compared the March and the records in the wrong order. The phases were counted in clk cycles from a
ring edge, and the command's crossing takes fewer clk cycles at a longer period. This was a fault of the stimulus, not
of the design (the probe showed the slice in drain 8 cycles and then in BIST as specified). It was listed in tb/pending
and is corrected in the next section.

Phase sweep of ``test=bist`` (commit 53702ef)
---------------------------------------------

A probe of the testbench (a copy with notes added, not kept) printed, for each phase, the cycles at which the eight
rays were taken, the cycle at which ray_ready fell for the command, and the last record of the sweep, on release 1.0's
RTL:

* The slice takes the command only while its drained flag, sampled before the ring edge at which its station takes
  the header, says drained, and it closes its ports about three ring cycles after the ring edge that samples the
  header (ray_ready fell 38.3 clk cycles after that edge at 0.909 ns, 34 at 1.000 ns). Rays that are taken too late
  are held in the top behind the busy slice and walked after BIST.
* With the old start (after the command's frame and the idle that follows it), phase 7 passed and phase 8 failed at
  0.909 ns, its rays taken 20 cycles after the sampling edge and not at the slice when the ports closed; at 1.000 ns
  phase 5 passed and 6 failed.
* Starting the rays one ring period earlier, 8 cycles before the sampling edge at 1.000 ns and 10.5 at 0.800 ns,
  still passed every phase up to 13 at 0.800, 0.833, 0.870, 0.909, 0.950 and 1.000 ns. Starting them three ring
  periods before the sampling edge made the slice refuse the command at 0.800 and 1.000 ns (the later phases of that
  probe ran on a slice left in the wrong state and told nothing).
* The sweep's records leave the slice about 540 cycles after its rays are taken, so the drain always ends well after
  the ports close and the March starts 4 cycles after the last record in every passing phase.

The rays now start at the ring edge that samples the command's header plus the phase in clk cycles, and the phase
runs over one ring period rounded up (13 phases at 0.800 and 0.833 ns, 12 at 0.870 and 0.909 ns, 11 at 0.910 and
0.950 ns, 10 at 1.000 ns). Between 0.800 and 1.000 ns that window starts at least 10 cycles after a start that
passed and ends at least 7 cycles before the latest start that passed. Because the records, the drain and the March follow the rays by
fixed counts of clk cycles, the end of BIST and the request for the configuration then fall on every clk cycle of the
ring period, and the clear count of V2 is checked on each.

Benches built with Verilator at -O0 on commit 53702ef's testbench, ``+test=bist`` alone:

.. list-table::
   :header-rows: 1

   * - design
     - periods (ns)
     - result
   * - release 1.0's RTL
     - 0.800, 0.833, 0.870, 0.909, 0.910, 0.950, 1.000
     - pass at every period
   * - release 1.1's RTL (``make eco-src``; eco/bench.patch applied unchanged)
     - the same
     - pass at every period
   * - slice mutant 96 (``drain_count == 2'd3`` stuck at 1, the bad copy ``bench_bist_end_bad``)
     - 0.800, 0.833, 0.909, 1.000
     - fails at every period with 3, 4, 9 and 2 errors, each of the form "slice 0 clear wrote row 0 -7 cycles after
       the clk edge that samples its request, expected 5" (-5 to -8 cycles, slices 0, 1 and 3)

``bench_bist_end_bad`` is now marked for the sweep, so ``make bench-sweep`` requires it to fail at every period.

Period sweep on commit 8101ad2 (bench-sweep-2)
----------------------------------------------

``make bench-sweep THREADS=4``, 2,028 s, beside a ``make signoff`` that was later stopped: 588 of 588 runs gave a
result. All 38 runs a release passed at all seven periods on releases 1.0 and 1.1, ``test=bist`` included, and
``bench_clear_late_bad``, ``bench_reply_header_bad`` and ``bench_reply_late_bad`` were caught at every period. The new
sweep case ``bench_bist_end_bad`` was caught at six periods and passed at 0.950 ns on both releases.

The mutant's clears at 0.950 ns fell on the same cycles as the good design's in every phase, and the gap from the last
March read to the clear fell by one cycle a phase (55 to 45): the configuration request rose at the same ring edge in
all eleven phases. The bench polls STATUS while BIST runs, and the station holds the request while a frame to the slice
is in flight there, so the request rose after a polling frame and not three ring edges after the end of BIST. At the
other periods the polling left some phases free, which is why they caught it.

Quiet ring in the phase sweep (commit 5205483)
----------------------------------------------

In the phase sweep the bench now sends no frame for 3,000 clk cycles after the BIST command (the sweep, BIST and the
clear take about 1,400), and fails a phase in which a frame to the slice was in flight at its station when the
request was due. With the wait set to 0 (a copy, not kept) that check failed in all eleven phases at 0.950 ns on
release 1.0's RTL. Benches built with Verilator at -O0, ``+test=bist`` alone:

.. list-table::
   :header-rows: 1

   * - design
     - periods (ns)
     - result
   * - release 1.0's RTL
     - 0.800, 0.833, 0.870, 0.909, 0.910, 0.950, 1.000
     - pass at every period; at 0.950 ns the clear gap of the sweep now runs from 31 to 40 cycles with the phase
   * - slice mutant 96 (``bench_bist_end_bad``)
     - the same
     - fails at every period with 3, 3, 40, 9, 3, 3 and 2 errors, "clear wrote row 0 -5 to -30 cycles after the clk edge
       that samples its request"

Period sweep on commit 5205483 (bench-sweep-3)
----------------------------------------------

``make bench-sweep THREADS=4`` on commit 5205483, 1,815 s, beside run clean-14: 588 of 588 runs gave a result and the
sweep passed. All 38 runs a release pass at 0.800, 0.833, 0.870, 0.909, 0.910, 0.950 and 1.000 ns on releases 1.0 and
1.1, and the four bad copies marked for the sweep (``bench_bist_end_bad``, ``bench_clear_late_bad``,
``bench_reply_header_bad``, ``bench_reply_late_bad``) are caught at every period on both (runs/bench_sweep_3.txt).

Sign-off on the grade (so-tbfix-1)
----------------------------------

``signoff run`` on the working build of run grade-1 with the corrected testbench, ``--only bench,coverage,mutants``
and ``--only gatesim`` on ``ogu_top_1200``, and ``--only bench,gatesim,coverage,mutants`` on ``ogu_slice_1200``. Every
item passed but the pending rows that no longer fail ("nothing fails under the pending row ... remove the row"), so the
rows for bench, gatesim, coverage and mutants were removed from tb/pending. Coverage of the slice by its own bench:
lines 99.7%, branches 99.6%.

.. list-table::
   :header-rows: 1

   * - level
     - survivors
     - what the mutant does
   * - top
     - 21
     - the slice_busy term on the shift of the spine filter's history stuck at 1 (ogu_spine_xbar.sv line 117), as in
       every release
   * - slice
     - 96
     - ``drain_count == 2'd3`` stuck at 1 (ogu_mbist.sv line 89): BIST ends three cycles early

Survivor 96 is new at the slice, and the corrected ``test=bist`` is the cause. Ending BIST three cycles early moves the
configuration request only when a ring edge falls within those three cycles, and at 0.833 ns ring_clk is 12.0048 clk
cycles, so every BIST command, sent on the ring, ends BIST at almost the same phase of the ring clock. The old check
compared each run with the first and killed it at 0.909 ns by the same phase chance that made it fail on good designs.
The bad copy ``bench_bist_end_bad`` still fails the corrected run at 0.909 ns (slice 1 clear wrote row 0 -6 cycles after
the clk edge that samples its request) and passes it at 0.833 ns. A test that places the end of BIST on every clk
phase of the ring period is needed and is not written yet. Both mutant bars still pass.
