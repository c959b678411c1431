ECO to releases 1.2 and 2.2
===========================

Both ring station types asked the core to load only in a ring cycle with no frame of their own in flight: a slice
station for its configuration load after a core reset, a CLEAR or BIST (``!taken && !hdr_take``), and the top station
for the reload of RAY_ENABLE after a core reset (``~taken & ~hdr_take``). A host that sends frames back to back to one
station leaves no such cycle, so the load never started and the block stayed closed until the stream stopped. A host
that polls STATUS with three or more reads in flight never saw BUSY fall.

Release 1.2 repairs this on release 1.1, and release 2.2 on the 1.2 GHz grade (release 2.1's layout). The frozen RTL
of release 1.0, release 1.1's patches, the limits and the unit benches are unchanged. ``eco12/rtl.patch`` and
``eco12/bench.patch`` are applied to a copy of each release's patched sources (``make eco12-src``, ``make
grade22-src``), and the netlist change is placed on the routed databases of release 1.1 and of the grade.

RTL change
----------

A slice station now refuses staged writes (HIT_INC, FREE_INC, THRESHOLD) from the cycle in which its synchronized
``needs_config`` rises, and raises the configuration request in any ring cycle without a data flit of its own
(``!taken``). A staged write whose header was taken before the load was due lands at the end of its data flit, so the
registers settle a cycle before the request rises, and no staged write changes the data under a raised request. The
top station drops ``~hdr_take`` from its reload term. A CONTROL write that was taken in a header cycle sets the pending
request again with its data flit, so the core takes the written value. Since a data flit never follows a data flit of
the same station, each request now rises at most one ring cycle later than on an idle ring, whatever frames arrive.

Testbench
---------

``test=busy_poll`` (``eco12/bench.patch``) sends 150 frames back to
back to one station: a core reset 8 ring cycles into reads of the top's STATUS, the top's ID, slice 1's STATUS and
slice 3's ID; a CLEAR of slice 0 and of slice 2 with reads of the same slice's STATUS or ID right behind it; and
back-to-back writes of slice 1's HIT_INC across a core reset and of slice 3's HIT_INC behind a CLEAR. ray_ready must
rise within 400 clk cycles while the stream goes on, STATUS must read idle from 6 ring cycles after that in at least
100 replies, and a write stream must show a run of refused writes with taken writes after it, the slice applying the
last write taken before the run (checked through the grid with one ray ending in each slice) and staging the last
write taken. The bench's model of the BIST clear anchor (``request_edge``) now waits only for a data flit.

Sign-off takes at most 12 runs from a design file. A first sign-off of the 1.2 slice (so-eco12-slice-0) listed
``test=busy_poll`` as a thirteenth run and failed its design check on that alone (``bench/runs: 13 runs (at most
12)``), with every other check passing and the run itself passing in bench and gatesim. Its cases now follow
``test_reset_edge`` in run ``test=reset_edge`` (commit ``a26c619``), and ``+test=busy_poll`` still runs them alone for
the bad copies.

Run bench-poll-1 built the bench on the repaired sources and on release 1.1's RTL with Verilator, as ``make bench-bad``
does, and ran the twelve runs of the design file and ``test=busy_poll`` at 0.800, 0.833, 0.909 and 1.000 ns. On the
repaired RTL all 13 passed at each period, and so did ``test=reset_edge`` with the cases of ``test=busy_poll`` behind
it. ray_ready rose 166 to 189 clk cycles after a core reset and 208 to 263 after the CLEAR's header was
sent, with the frames going on:

.. code-block:: text

   [26840] busy poll: core reset, slice 1 HIT_INC written back to back: ray_ready high 177 cycles after the release
   [29915] busy poll: core reset, slice 1 HIT_INC written back to back: writes 6 to 149 refused or taken after, HIT_INC 6 loaded
   [38231] busy poll: all 16384 cells match the model
   BENCH PASS

On release 1.1's RTL every case of the run fails:

.. code-block:: text

   ERROR   cycle 1980: core reset, top STATUS read back to back: ray_ready still low 400 cycles after the release, with the frames going on
   ERROR   cycle 18906: CLEAR of slice 0, its STATUS read back to back: ray_ready still low 444 cycles after the CLEAR, with the frames going on
   ERROR   cycle 30465: core reset, slice 1 HIT_INC written back to back: no run of refused staged writes with writes taken after it (first refused -1, last taken 149)
   BENCH FAIL

``make eco12-bench-bad`` builds three bad copies of the repaired RTL (``eco12/cases``), and each fails
``test=busy_poll`` as it must: the slice's wait for a header-free cycle put back (``ray_ready still low`` on slice 1's
STATUS stream), the top's put back (the same on the top's STATUS stream), and staged writes taken until the request
rises, which lets a write land after the load has copied the registers (``cells differ from the model``: slice 1 loaded
HIT_INC 6 where the replies say 7). The third copy passed the first version of the run, which streamed reads only, so
the staged-write streams were added.

Window after both resets
------------------------

Run window-probe-1 used a scratch copy of the bench, not kept, which pulsed both resets and sent one staged write to
each slice with its header in each ring cycle from 1 to 14 at ``ring_in``, on release 1.1's RTL and on the repaired RTL
at 0.800, 0.833, 0.909 and 1.000 ns. R is refused (A and E set), T taken, - dropped:

.. code-block:: text

   cycles 1 to 14   slice 0          slice 1          slice 2          slice 3
   release 1.1      ---TRRRRRTTTTT   ---RRRRRTTTTTT   ---RRRTTTTTTTT   ---RRRRTTTTTTT
   release 1.2      ---RRRRRRTTTTT   ---RRRRRTTTTTT   ---RRRTTTTTTTT   ---RRRRTTTTTTT

Every period gave the same rows. The repaired window is cycles 4 to 9 at slice 0, 4 to 8 at slice 1, 4 to 7 at slice 3
and 4 to 6 at slice 2, which the interface guide states. Release 1.1 took slice 0's write in cycle 4, before its request
rose.

Netlist change and estimate
---------------------------

``eco12/changes.tcl`` lists the gates in the form of release 1.1's change list, and ``eco/eco.tcl`` places them
(``ECO_CHANGES`` names the list). Each change ORs a new term into a register's data pin, so every register keeps its
clock, reset and scan connection.

- Slice, staged write refused while a load is due: the header match is decoded again from ``ring_in`` (valid, the
  station's header phase from ``expect_header``, bits 12 to 10 against ``{1, slice_id}``) and ANDed with a write of
  address 1 to 3, bit 14 clear and ``needs_config_sync``. The term is ORed into the data pins of ``taken_error`` and
  of bit 13 of the outgoing flit, which is the reply's E bit.
- Slice, request in a header cycle: the data pin of ``taken`` is ``hdr_take`` with the ring reset, so its AND with
  ``needs_config_sync``, not ``config_ack_sync`` and not ``taken`` is ORed into ``config_req``'s data pin.
- Top: the data pin of ``taken`` ANDed with ``load_sync`` and the inverted pending, request, acknowledge and taken
  flops is ORed into ``control_pending``'s data pin.

The estimate was made from the change list before the first run. The configurations' goals are twice the estimate.

.. list-table::
   :header-rows: 1

   * - level
     - cells added (estimate)
     - nets routed again (estimate)
     - goal
   * - ogu_slice
     - 15 (1 INVx2, 2 XNOR2x1, 1 AND5x1, 2 OR4x1, 2 NOR2x1, 4 OR2x2, 2 AND4x1, 1 AND2x2)
     - 41: 15 new outputs, 4 old data nets, 15 ring input bits, 2 slice_id bits, ring_in_valid and 4 register outputs
     - cells_added 30, nets_rerouted 82, cells_moved 0
   * - ogu_top
     - 4 (1 INVx2, 1 AND4x1, 1 AND3x1, 1 OR2x2)
     - 11: 4 new outputs, 2 old data nets and 5 register outputs
     - cells_added 8, nets_rerouted 22, cells_moved 0

Run eco12-slice-0 tried the slice's list on release 1.0's routed slice in a scratch folder, to see the script place and
route it: 15 cells in place of 55 fill cells, each within 0.8 um of the cells it joins, 41 nets routed again and 0
violations after the detailed router's third iteration.

Run clean-16
------------

The build folder started empty at 11:58 on the machine of that session, whose earlier build had been lost. Releases 1.0 and 1.1 and
the grade were laid out again through the make targets that ``make signoff`` uses, and ``make signoff`` was started at
12:43 on commit ``1a1a6c9`` and took the stages already built. To give the new configurations their files early, the
ECOs of releases 1.1, 1.2 and 2.2 were built by hand with ``make eco12-slice``, ``make eco12-top``, ``make
grade22-slice`` and ``make grade22-top`` while ``make signoff`` ran, and each new configuration was run once with
``signoff run --record``, which wrote its rows of ``runs/signoff.csv``. The testbench patch changed at ``a26c619``
(the busy_poll cases into ``test=reset_edge``) before any sign-off of release 1.2 or 2.2 that is recorded here.

With two tops routing, four sign-offs and a CI run beside it, the machine ran out of memory once at about 14:58, and
the kernel ended the first record run of ``ogu_top_1200_eco`` during its mutant check; it was run again. Because the
script's two chains would not finish within the session, they were stopped at 15:03 (release 1.0's chain, in its
``bench-bad`` step, before the sign-off of release 1.1) and at 15:20 (the grade's chain, in ``grade-bench-bad``). The
steps of releases 1.2 and 2.2 were then run by hand in the script's order, with the script's commands, and after
them the steps the stopped chains had left. What ran:

.. list-table::
   :header-rows: 1

   * - release
     - steps that passed
     - not run in clean-16
   * - 1.0
     - slice and top sign-off (SIGNOFF PASS, 29 and 30 checks), ``release-files`` (4 files identical to release 1.0's)
       and its bad case, ``placement-repeat`` and its bad case, floorplan, scan, one-gate, route-repair, VT and IR
       checks with their bad cases, the four-state reset checks, ``unit`` and ``unit-bad``; after the stop
       ``bench-bad``, ``flat-timing``, ``clock-insertion`` and their bad cases
     - none
   * - 1.1
     - ECO built again (8 cells and 16 nets in the slice, 8 cells and 26 nets at the top, 0 markers, the flow's final
       report at +11.5 / +8.2 ps and +16.6 / +9.9 ps as in clean-15); after the stop, sign-off of both levels
       (SIGNOFF PASS, 30 and 31 checks) and the own checks up to ``eco-unit-bad`` (reset check and its bad case, scan, floorplan, one-gate, VT
       and IR shares, four-state resets, unit benches)
     - ``eco-bench-bad``, ``eco-flat-timing`` and ``eco-clock-insertion``, stopped at 17:17 to end the session
       (they passed on release 1.1 in clean-15)
   * - 2.1 (grade)
     - slice and top sign-off (SIGNOFF PASS, 29 and 30 checks), ``grade-release-files`` (6 files identical to release
       2.0's) and its bad case, the lockstep runs at 0.909 and 0.833 ns and their bad case, scan, floorplan, one-gate,
       VT, IR and four-state reset checks,
       ``grade-unit`` and ``grade-unit-bad``; after the stop ``grade-bench-bad``, ``grade-flat-timing``,
       ``grade-clock-insertion``, ``grade-check-pins`` and its bad case
     - none
   * - 1.2
     - ECO of both levels, sign-off of both (the slice's canonical run by hand at 13:52), scan (39 chains), floorplan,
       one-gate, VT and IR checks, the four-state reset check and its two bad cases, ``unit`` and ``unit-bad``,
       ``eco12-bench-bad`` (three bad copies), flat timing (6 runs) and clock insertion
     - none
   * - 2.2
     - the same steps for release 2.2, with the grade's settings
     - none

Sign-off of the new configurations. The top of release 2.2 was first signed off by its record run (the first record
run was ended for want of memory), which writes the rows instead of comparing them. ``signoff run --release`` then ran
on all four configurations from a clean checkout of ``2f21ca4`` on this build, and passed, the top of release 2.2 with
its record check (31 checks):

.. code-block:: text

   SIGNOFF PASS ogu_slice_eco12: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ogu_top_eco12: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS ogu_slice_1200_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ogu_top_1200_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   --release: SIGNOFF PASS on all four; ogu_top_1200_eco: 31 passed; not applicable: antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - configuration
     - setup (SS)
     - hold (FF)
     - cells added, nets routed again, cells moved
     - mutants (all, control)
     - coverage (lines, branches)
     - IR (VSS)
   * - ``ogu_slice_eco12``
     - +11.5 ps
     - +8.3 ps
     - 15, 49, 0
     - 30 of 30, 20 of 20
     - 99.7%, 99.6%
     - 0.610%
   * - ``ogu_top_eco12``
     - +16.6 ps
     - +9.9 ps
     - 4, 11, 0
     - 30 of 30, 20 of 20
     - 99.8%, 99.8%
     - 1.423%
   * - ``ogu_slice_1200_eco``
     - +10.5 ps
     - +10.1 ps
     - 15, 44, 0
     - 30 of 30, 20 of 20
     - 99.7%, 99.6%
     - 0.365%
   * - ``ogu_top_1200_eco``
     - +12.4 ps
     - +9.3 ps
     - 4, 11, 0
     - 30 of 30, 20 of 20
     - 99.8%, 99.8%
     - 1.563%

The project's own checks gave, on release 1.2: flat timing at setup +11.5 ps (SS) and hold +8.7 ps (FF) in all six
mode and corner runs, clock insertion 380.8 ps (limit 595 ps), IR sum 2.034% (VSS); on release 2.2: +10.5 ps and
+9.3 ps, 393.7 ps and 1.929%.

Every slack equals its start release's to within 0.3 ps (release 1.1: +11.5 / +8.0 ps and +16.6 / +9.9 ps in
clean-15; the grade: +10.5 / +10.2 ps and +12.4 / +9.3 ps). The new cells took up 55 fill cells in each slice and 12 at
each top, listed in ``reports/eco_change.txt``. The router left no marker at any of the four levels, so the repair
stage again had nothing to repair.

Not done in clean-16: the hand-off views of releases 1.2 and 2.2 and the per-port timing (made in clean-17, below),
the period sweep (``make bench-sweep``) on release 1.2, and a mutant drawn on purpose in the changed lines, which rest
on the three bad copies. The ID still reads revision 1, so software cannot tell release 1.2 from 1.1 by it.

Run clean-17
------------

The build folder of a new machine of the same kind started empty at 20:01 on 25 December. These make targets ran from
the checkout at ``dfaa366`` in two chains of 8 threads side by side: ``build/ogu_slice/6_final.gds`` with the slice's
views, ``build/ogu_top/6_final.gds``, ``release-files``, ``eco-slice``, ``eco-top``, ``eco12-slice``, ``eco12-top`` and
``eco12-handoff``; and ``grade-slice``, ``grade-top``, ``grade-release-files``, ``grade22-slice``, ``grade22-top`` and
``grade22-handoff``. Each chain then ran the sign-off of its release with ``--out build/<release>/signoff/<level>``
and, with the make targets of ``2ac8c29``, ``eco12-handoff-bound`` or ``grade22-handoff-bound`` and
``eco12-handoff-check-bad`` or ``grade22-handoff-check-bad``. The chains took from 20:01 to 22:44.

.. code-block:: text

   check: release_files PASS 4 files of runs/release_1_0.sha256 are identical to the released ones (GDS apart from its dates)
   check: release_files PASS 6 files of runs/release_2_0.sha256 are identical to the released ones (GDS apart from its dates)
   SIGNOFF PASS ogu_slice_eco12: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ogu_top_eco12: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS ogu_slice_1200_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ogu_top_1200_eco: 31 passed; not applicable: antenna, rebuilt, faults

``signoff run --release`` then ran on the four configurations from a clean checkout of ``55b3a0a`` on this build,
from 23:03 to 23:34, and passed:

.. code-block:: text

   SIGNOFF PASS ogu_slice_eco12: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ogu_slice_1200_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ogu_top_eco12: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS ogu_top_1200_eco: 31 passed; not applicable: antenna, rebuilt, faults

Every sign-off figure in the table above came out the same: setup, hold, cells added, nets routed again, cells moved,
mutants and IR. Each run's record check compared its figures with the rows of ``runs/signoff.csv`` from clean-16. No
checksum list of the final files of releases 1.2 and 2.2 was kept in clean-16, so the files were not compared byte
for byte.

Hand-off views. ``make eco12-handoff`` and ``make grade22-handoff`` wrote the views into ``build/eco12/handoff`` and
``build/grade22/handoff``. Every view was read back at both levels. Every hand-off SDC passed its 9 mode and corner
runs at both levels, with no endpoint lost, added or changed in slack. Their worst slacks in func, SS setup and FF
hold, in ps:

.. list-table::
   :header-rows: 1

   * - release
     - slice setup (SS)
     - slice hold (FF)
     - top setup (SS)
     - top hold (FF)
   * - 1.2
     - +11.484
     - +8.079
     - +16.636
     - +9.857
   * - 2.2
     - +10.487
     - +10.191
     - +11.923
     - +9.308

The views were built before the sign-off runs. The SDC check's aside, which sets these beside sign-off's figures,
therefore printed that the sign-off report could not be read. The check's own compare is against the project's
constraints, and it passed. ``make eco12-handoff-check-bad`` and ``make grade22-handoff-check-bad`` failed on every bad
case as they must.

Bounded views. ``make eco12-handoff-bound`` and ``make grade22-handoff-bound`` measured flat timing at the top's ports
and the slice's pins in every mode, at SS and FF (and TT at the slice), on the sign-off netlists and parasitics. They
wrote the late and early views, and held them to flat timing:

.. code-block:: text

   check: view_compare PASS ogu_top, 6 mode and corner runs       (releases 1.2 and 2.2)
   check: view_compare PASS ogu_slice, 6 mode and corner runs     (releases 1.2 and 2.2)

- The constraints' drivers stayed within the bounds: at most 82.0 ps of clock slew and 170.3 ps of input slew on
  release 1.2, against bounds of 90 and 175 ps.
- On release 2.2 the drivers gave at most 82.8 and 197.1 ps, against the grade's bounds of 90 and 205 ps.
- The per-port figures of the hand-off set's Liberty against flat timing (``make handoff-compare-flat`` on the
  hand-off set) were not measured.
- No own check of ``make signoff`` other than those named ran in clean-17.
