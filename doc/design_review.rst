Cresset-OGU design review
=========================

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and again later for
cases at the slice boundary, the scan rules, the configuration and the ring. A third review read what had landed after
both levels were first signed off, and a fourth read the hand-off of release 1.0. Each finding below was worked through as a
concrete case. The table gives the failing case, its severity, the fix now in the design and the test or run that covers
it, by its name in the project. Bench runs are named by their plusargs (``test=order`` is the run ``+test=order`` of the
top testbench). Murphi models are run by ``make model``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - O1
     - The close sweep ran when the last ray was accepted. A hit from that ray reached a cell 30 cycles after the sweep had
       retired its free, so the cell ended at L 5 with an extra occupied record instead of L 6 with none.
     - high
     - A close marker follows the drain on both lanes of every slice, and each bank starts its close sweep when the marker
       leaves its queue.
     - bench ``test=order``; model ``ogu_update_path``
   * - O2
     - The close sweep retired every word, including the next scan's, so a scan-10 free was retired before the scan-10
       hit on the same cell arrived (L 9 instead of 10).
     - high
     - The close sweep retires only words stamped with the closed scan.
     - bench ``test=order``; model ``ogu_bank_pipe``
   * - O3
     - A sweep outside the forwarding read a row one cycle after an update and wrote the old word back over it.
     - high
     - Sweep operations use the same read, update and write-back stages and the same forwarding as updates.
     - model ``ogu_bank_pipe`` (a sweep in every idle slot); bench ``test=random``
   * - O4
     - A filter that compared only with granted updates passed the copy one step behind, and a head-of-line crossbar
       saturates near 0.81 even on distinct cells.
     - medium
     - Walker FIFOs, and a filter that compares with the previous ray's walker and the candidates waiting at the same
       slice, sized by the spine cycle model.
     - bench ``test=workload`` (FIGURE walker_rate); spine cycle model
   * - O5
     - chg_data defined only 29 of its 32 bits.
     - medium
     - A 3-bit per-slice sequence count fills bits 31 to 29.
     - bench ``test=random`` checks the count of every record
   * - L1
     - A full list left a record found at the write-back nowhere to go, and the fixed pipeline cannot stall.
     - high
     - A bank issues a read only with a record slot reserved, and back-pressure reaches ray_ready.
     - bench ``test=list_full``; model ``ogu_update_path``
   * - L2
     - The core configuration after a core-only reset depended on the parity of earlier ring writes, and a write during
       a core reset was taken silently.
     - high
     - Four-phase handshakes, a configuration load at the end of every core reset, refusal with E during reset, load,
       clear and BIST, and a stated wait after the ring reset.
     - bench ``test=resets`` and ``test=ring``
   * - L3
     - scan_en and the BIST select were held in every mode, so their own switching was never timed.
     - high
     - scan_en is free in shift mode and the BIST select is free in bist mode.
     - sign-off runs slice-s3 and top-s3, slack in func, shift and bist at SS, TT and FF; flat-1 in all three modes
   * - L4
     - A bank kept busy by one line direction never swept, so a word pending from scan 5 aliased with scan 69.
     - medium
     - The close sweep takes every fourth slot, and the next close waits until the sweep is complete.
     - bench ``test=alias``; model ``ogu_bank_pipe``
   * - L5
     - BIST started with 20 records queued left the list pointers apart, and 20 all-zero records came out afterwards.
     - medium
     - BIST starts only on a drained slice, the list pointers and the spine's filter entries for the slice are reset, and
       the consumer discards its map after BIST.
     - bench ``test=bist``
   * - B1
     - The update cycle had about 10 ps of slack with the threshold compare in it.
     - high
     - The threshold compare is in the write-back cycle, the match signals are registered a cycle early, and the macro is
       budgeted at 240 ps.
     - placed slice timing at SS, update path reported in the run records
   * - B2
     - The top's 2.0% IR share could not hold with one source per 50 um bump.
     - high
     - Pad-sized sources at a 40 um pitch per rail, wide M8 and M9 straps.
     - sign-off ir in slice-s3 and top-s3 (power.sources in signoff/ogu_top.toml), and ``make check-ir-share``
   * - B3
     - An insertion split of 260 and 310 ps reached 598 ps with the 5% late derate.
     - medium
     - 230 ps to the slice clock pins and 290 ps inside, 546 ps derated.
     - ``make clock-insertion`` on flat timing at SS, run flat-1
   * - B4
     - A filter of 16 entries per slice compared with every walker's update would cost 8,000 to 12,000 cells.
     - medium
     - The filter compares only with the previous ray's walker and the waiting candidates.
     - cell count of ogu_spine_xbar at the first synthesis

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - The slice had no status towards the top but upd_ready, which also falls under back-pressure. After BIST cleared a
       slice, the spine's filter still remembered a free for a cell, and dropped the next ray's free for it.
     - high
     - A registered ``slice_busy`` output, high during reset, configuration load, clearing and BIST. The top clears that
       slice's filter entries and holds ray_ready low from the next cycle while it is high.
     - bench ``test=ring`` (a cell freed again after a CLEAR in the same scan, on every walker) and ``test=bist``
   * - R2
     - A dropped ray carrying ``last`` removed the close marker, so two scans could be applied out of order in one bank.
     - high
     - ``last`` counts on a dropped ray, and a change of scan number closes the open scan.
     - bench ``test=limits`` and ``test=order``; model ``ogu_update_path``
   * - R3
     - A threshold changed at run time left the consumer's map wrong, and an increment changed between two retirements
       made L unpredictable.
     - medium
     - Thresholds and increments are staged and take effect only at a grid clear.
     - bench ``test=ring``
   * - R4
     - The sweep did not finish within 64 short scans, so a 6-bit stamp could alias and drop an observation.
     - medium
     - Each bank holds the next close at its queue head until the running sweep has covered all 512 words.
     - bench ``test=alias``; model ``ogu_bank_pipe``
   * - R5
     - A ring write that arrived during the previous write's handshake changed the ring-side copy but not the core.
     - medium
     - Core-side writes are refused and flagged until the previous handshake has finished. Headers 10 ring cycles apart
       are never refused.
     - bench ``test=ring``

Review of the signed-off design
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - C1
     - The flow took its thread count from the caller (make 4, ``make signoff`` 8, the signed-off top 6), and placement
       and routing differ with it, so a clean ``make signoff`` did not rebuild the signed-off top.
     - high
     - Every OpenROAD stage runs on the count set in the flow's kit settings (8), whoever starts it.
     - ``make placement-repeat`` (the top placed twice from the same netlist and views, DEF compared) in run clean-8
   * - C2
     - The detailed route wrote its database whatever the router left, so a short at a slice 0 pin (M6,
       ``slice_ring_in_data[30]``) reached sign-off in run clean-2, and run top-r1 stuck at 26 to 34 shorts.
     - high
     - Both came from M7 wires over a slice's east edge whose vias dropped into its obstruction. The top blocks M7 over
       the slices. The route stage keeps the router's result, and a repair stage routes the nets of up to 50 markers
       again and fails on any that is left. A reloaded routed database showed spacing markers at every clock net's
       tapered pin wires, so the repair stage sets the non-default rules of the nets that keep their wires aside.
     - runs/route_markers.rst, runs/route_repair_top.rst (four markers repaired on clean-8's routed top); top routed
       with no marker in runs clean-3 and clean-8; ``make route-repair-bad``
   * - C3
     - Margins were thin against the spread between placements: top setup +6.3 ps, flat hold at FF +3.7 ps.
     - medium
     - The flat hold figure came from port budgets counted from a mean that included the slice registers, 12.5 ps off
       the top's own reference; flat timing now takes the top's reference pins. The slice's timing model carried a
       BUFx4 driving cell (about 24 ps of clock latency) and is now written without it. Setup repair has a margin at
       both levels, and both levels are repaired on their routed databases to 10 ps, launching registers included.
     - run clean-8 (sign-off of both levels, ``make flat-timing``)
   * - C4
     - The outcome of a ring frame sent within 8 ring cycles after ``ring_rst_n`` rose was not specified. A frame in the
       third cycle lost its header in the station's reset, and its data flit went on alone as a header.
     - high
     - The station follows the frame alternation through reset and drops that data flit too. The interface guide gives
       the outcome of a frame in each cycle of the window and of a first ray and core-side write after each reset.
     - bench ``test=reset_edge``, with each reset alone and both together
   * - C5
     - Four mutants survived: the BIST select falling three cycles early, the list output register loaded while its
       valid is low, the slice_busy term of the spine's filter history and a second grant on slice 3.
     - low
     - The top testbench checks that the clear after BIST writes its first row a fixed number of core cycles after the
       ring edge that follows the run, in every clock phase, and that two updates for one slice in one cycle are each
       written at the uncontended latency, for every walker and slice. It also holds the walker rate within 0.005 of
       the spine cycle model. The slice bench runs beside it in sign-off's function checks and checks chg_data while
       chg_valid is low, which the interface guide now specifies. The top unit bench raises a stand-in's slice_busy at
       chosen cycles and checks each copy that the filter forwards against the filter rule. sign-off's mutant check
       runs only the testbench and the slice bench, so the filter mutant stays a survivor there.
     - bench ``test=bist`` and ``test=latency``, ``make bench-bad``; slice bench in ``signoff run`` (slice);
       ``make unit-bad`` (``ogu_slice_tb_idle_output``, ``ogu_top_tb_busy_shift``)
   * - C6
     - Three unit benches did not build (MBIST, slice and top).
     - low
     - The benches are brought up to date, the top bench runs on behavioural slice stand-ins, and twelve faulty RTL
       copies must each fail one of them.
     - ``make unit``, ``make unit-bad`` (both in CI)
   * - C7
     - The plan's size of about 116,000 cells was an estimate made before the RTL.
     - low
     - The specification's Size section gives the measured counts and the reason for the difference. No logic is added
       or cut.
     - run clean-8

Review of release 1.0's hand-off
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - H1
     - The hand-off notes quoted run clean-7, which is not the release: the integration notes, the slice abstract, the
       result tables of the BIST, scan and ring register guides, and the recorded sign-off figures.
     - low
     - Each gives release 1.0's figures from run clean-10, which rebuilt the release layout from an empty build folder.
       Four figures that only clean-7 measured keep that run's name. The recorded figures of both levels are clean-10's.
     - run clean-10; ``signoff run --record`` on its build
   * - H2
     - The README named release 1.0's run but not its commit.
     - low
     - The README names each release with its commit and its run, and says which figures belong to which.
     - README
   * - H3
     - The slice's timing view and its netlist differed at the changed-cell port, for a reason not known.
     - medium
     - Four causes were found: the clock slew at the slice pin, the OCV derates left out of the input checks, one
       output table for late and early paths, and the input slew. The view is kinder than flat timing, for setup and
       hold. A view build that is never kinder needs an early library, which the top's sign-off configuration can't
       read, and a rebuilt top, so release 1.1's views are built as release 1.0's. Flat timing is the sign-off of the
       slice ports, and the integration notes say so. Open.
     - integration notes, section Slice timing views and flat timing; ``make flat-timing``, ``make eco-flat-timing``

Review of release 1.1
---------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - H4
     - The top's hand-off Liberty of release 1.1 asks up to 89.6 ps less setup (``scan_in[29]``) and 32.4 ps less hold
       than flat timing at SS, and gives the early arrival of ``ray_ready`` 170.6 ps late, since one table serves late and
       early paths. It has no arc on ``scan_en`` for shift mode. The slice's models are kinder at every slice interface.
     - high
     - For the 1.2 GHz grade, views bounded by flat timing at every port and in every mode: the checks derated at the
       worst slews, the output tables set on the flat arrivals, and an early library for ``read_liberty -min``. The slice's
       models are bounded the same way. One library per corner can't carry the early clock-to-output, so a sign-off that
       reads the late library alone still needs flat timing for hold through the slice outputs. The grade's top was
       built and signed off on the slice's flow models, as release 1.1's, and paths through the slice pins rest on flat
       timing. Releases 1.0 and 1.1 keep their views, and the integration notes give their errors. On the grade's build
       the bounded views were never kinder (run handoff-6).
     - ``make handoff-compare-flat`` and ``make slice-views-compare-flat``, with ``make view-compare-bad``;
       run handoff-5; ``make grade-views-compare``
   * - R2
     - The four-state reset check of release 1.1 wrote no CONTROL, so ray_ready stayed low through it and no ray was
       offered to a block that had just left reset.
     - medium
     - After power-up, after each reset alone and after both together, the check waits for CORE_BUSY to clear, writes
       RAY_ENABLE over the ring, requires ray_ready within 2 ring cycles of the data flit and a burst of rays taken, and
       requires every control output known throughout. A bad copy that never stores RAY_ENABLE must fail it.
     - ``make reset-xcheck``, ``make eco-reset-xcheck``, ``make grade-reset-xcheck``, each with ``-ray-bad``
   * - R3
     - ``make handoff-check-bad`` had not been run on release 1.1's views.
     - low
     - It ran on release 1.1's hand-off views from run clean-11. The cut-short views, the broken parasitics and the
       changed constraints each failed as they must, in 43 s.
     - ``make eco-handoff-check-bad``

1.2 GHz grade
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - G1
     - A second spine register would make the latency 9 and keep the walker rate above 0.75, and limits of 9 and 0.75
       pass it. The reference model checks only words and records, so a changed-cell record leaving a cycle later than in
       release 1.1 would go unnoticed.
     - high
     - The grade's limits hold the latency to exactly 8 and the walker rate to 0.884 to 0.894. A lockstep run drives
       release 1.1's RTL and the grade's with the same stimulus on every testbench run and compares every output port at
       every clk and ring_clk edge, at 0.909 ns and at 0.833 ns. A grade copy whose ray_ready rises a cycle late must
       fail it.
     - bench goals of ``ogu_top_1200``; ``make grade-lockstep``, ``grade-lockstep-833``, ``grade-lockstep-bad``
   * - G2
     - A top of 190.0 x 236.0 um passed the area limit but not the slot, and a slice of 78.84 x 119.772 um passed the
       aspect goal. No check compared the pins with release 1.1's.
     - high
     - Width and height goals at release 1.1's outline at both levels, the outline fixed in the grade's floorplan, and
       a check that the top's die area and every pin's name, direction, layer and box equal release 1.1's final top.
       A top with one pin moved by a track and one on another layer must fail it.
     - goals of both grade configurations; ``make grade-check-pins``, ``grade-check-pins-bad``
   * - G3
     - A compare beside each macro that carried one bit per bank would lose the failing bit, and registering the
       mismatch words would add 512 flops that the fixed chains can't hold.
     - high
     - The grade keeps release 1.1's compare, which placement closed at 0.833 ns by sizing and VT. The compare beside
       the macros with a fail flag and a 6-bit index was tried and left out: it made the slice 1.8% larger and changed
       the BIST controller's ports, which the locked unit bench connects (runs/grade_trial.rst). No flop was added.
     - bench ``test=bist`` on the grade's RTL (same macro, row and bit, and no error but the clear-cycle miss in
       tb/pending); ``make grade-scan-check``
   * - G4
     - The slice die is 6.8 um2 under its cap, so a synthesized netlist 1% larger no longer starts at 54% in the fixed
       outline.
     - high
     - The grade closes timing at placement by sizing, buffering and VT from release 1.1's netlist, which starts at
       53.9% in the fixed outline.
     - ``make grade-check-floorplan``; runs/grade_trial.rst

Review of release 2.0 (testbench and checks)
--------------------------------------------

These rows come from reading release 2.0's records and testbench. The architecture does not change, so no new review
of the plan was run.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - V1
     - ``test=resets`` seed 3 at 0.833 ns: after a core reset inside the COMMAND handshake the reply stays queued, and
       the STATUS read takes it (0xd404), so every later access is one frame off. The same sweep fails on release
       1.1's RTL at 0.909 ns under seeds 2, 4 and 5, so the releases passed on their seeds.
     - high
     - Each access takes its own reply, and checks that it returns exactly 5 ring edges after its header. After a core
       reset in the handshake the bench takes the COMMAND's reply and requires it taken (0xd404), because the header
       passed before the reset fell. After a ring reset it requires the reply whole when its data flit returned before
       the reset, and none otherwise.
     - ``test=resets`` under seeds 1 to 5 from 0.800 to 1.000 ns on releases 1.0 and 1.1; bad copies
       ``bench_reply_late_bad`` and ``bench_reply_header_bad`` (runs/bench_corrections.rst)
   * - V2
     - ``test=bist`` at 0.833 ns: slice 2 clears row 0 30 clk cycles after the ring edge, 29 in the first run, because
       the count spans two ring periods (24.010 clk cycles) before the crossing. Fails on release 1.1 at 0.910 ns.
     - high
     - The count is anchored on the ring edge at which the station raises the configuration request, which is the
       third after BIST ends or later while a frame is in flight at the station. Row 0 must be written exactly 5 clk
       cycles after the first clk edge that follows it, with one more allowed only where the two edges fall in one
       simulation step.
     - ``test=bist`` from 0.800 to 1.000 ns on releases 1.0 and 1.1; bad copy ``bench_clear_late_bad``
       (runs/bench_corrections.rst). The phase sweep of the run failed at 0.950 and 1.000 ns, and slice mutant 96 (BIST
       ends three cycles early) survived it at 0.833 ns: see V5.
   * - V3
     - Sign-off's draw leaves top mutant 21 alive in every release: a busy slice's filter history entry stays valid a
       cycle too long, and only the top unit bench, which sign-off can't run, catches it.
     - medium
     - ``test=ring`` sends CLEAR to one slice while two walkers follow one row, swept over the offsets of the crossing
       so that slice_busy falls on every phase of the filter's shift, and checks at the slice inputs how many times
       each cell reached its slice against the filter's rule.
     - sign-off mutants at the top on release 1.0's RTL, 30 of 30 caught; bad copy ``bench_filter_shift_bad``. In run
       clean-14 caught on ``ogu_top`` and ``ogu_top_1200`` and not on ``ogu_top_eco`` at 0.909 ns, whose mutated model
       changes one term of the valid logic (runs/clean_rebuild_14.rst): see V6
   * - V4
     - The lockstep compare's bad copy differs from the first cycles, so a compare that stopped after start-up would
       still pass.
     - medium
     - A second bad copy holds the 1001st changed-cell record after reset back by one cycle, and must differ from
       release 1.1's RTL only after clk cycle 10,000. It first differs at chg_valid at clk cycle 11,665 in
       ``test=random`` seed 2, after 1,000 equal records.
     - ``make grade-lockstep-bad`` (both bad copies)
   * - V5
     - The phase sweep of ``test=bist`` counted the start of its rays in clk cycles from the frame of the BIST command,
       so at 0.950 and 1.000 ns the slice closed its ports before the rays reached it (run bench-sweep-1). Its eight
       phases also left the end of BIST on only part of the ring period, so slice mutant 96 survived at 0.833 ns.
     - medium
     - The rays start at the ring edge that samples the command's header plus the phase, inside the window that the
       probe found at every period, and the phase runs over a whole ring period in clk cycles, so the end of BIST falls
       on every clk cycle of the ring period.
     - ``test=bist`` at seven periods from 0.800 to 1.000 ns on releases 1.0 and 1.1 (run bench-sweep-2); bad copy
       ``bench_bist_end_bad`` (mutant 96) marked for the sweep; sign-off's mutants on the grade (run clean-13)
   * - V6
     - Top mutant 21 survived on ``ogu_top_eco`` in run clean-14. It is one walker's term (walker 4), and the filter
       sweep sent two rays a trial, so its leader stayed on walkers of one parity: a copy with one walker's term held
       was caught on walkers 0, 4, 6 at 0.833 ns and 2, 6 at 0.909 ns only.
     - medium
     - The sweep counts the rays walked since it began and moves the leader on by one walker with a one-cell filler
       ray, so every walker leads at every place of the filter's shift for both lags.
     - the eight one-walker copies of release 1.1's RTL fail ``test=ring`` at seven periods from 0.800 to 1.000 ns; sign-off mutants on
       ``ogu_top_eco``, 30 of 30 with mutant 21 (run so-walker-1), and at all six configurations in run clean-15; bad
       copy ``bench_filter_walker_bad`` marked for the sweep, caught at every period (runs/filter_walkers.rst, run
       bench-sweep-4)
