Build targets
=============

The project's make targets, with what each does. The README names the ones used most. ``build/`` holds every result and
is rebuilt by make from the committed files.

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``make ci``
     - the test command: function checks with coverage and mutants at both levels, lock, design and bench of release 1.1 and of the 1.2 GHz grade, the lockstep run of the grade against release 1.1 and its bad case, the slice flow through placement (release 1.0 and the grade) with the floorplan, one-gate and shift checks and their bad cases, the unit benches, the four-state reset simulation, the bench bad copies, ``test=resets`` and ``test=bist`` of releases 1.0 and 1.1 at 0.833 and 0.910 ns (``make bench-sweep-ci``), and ``signoff run --early`` at both levels; for release 1.2, lock, design and bench at both levels (and of release 2.2's top), the unit benches and ``make eco12-bench-bad``
   * - ``make signoff``
     - release 1.0: both levels from sources to GDS, ``signoff run`` on the slice and then the top, and every own check with its bad case; then release 1.1: the ECO on both levels, ``signoff run`` on both ECO configurations, and the own checks on 1.1; beside release 1.0, the 1.2 GHz grade: both levels to GDS in ``build/grade/``, ``signoff run`` on both grade configurations, the grade's release files against release 2.0's and the own checks on the grade, the pin check last; after release 1.1, release 1.2 (the ECO, ``signoff run`` on both configurations and its own checks), and after the grade, release 2.2 the same way
   * - ``make eco-src``
     - the copy of the frozen sources in ``build/eco/src`` with the patches of ``eco/`` applied
   * - ``make eco-slice``, ``make eco-top``
     - release 1.1's ECO on release 1.0's final databases, in ``build/eco/<level>``, with GDS, timing report and the slice's views
   * - ``make eco-check-resets``, ``make eco-scan-check``, ``make eco-check-floorplan``, ``make eco-check-one-gate``, ``make eco-check-vt-share``, ``make eco-check-ir-share``, ``make eco-reset-xcheck``, ``make eco-unit``, ``make eco-bench-bad``, ``make eco-flat-timing``, ``make eco-clock-insertion``
     - the own checks on release 1.1 (``-bad`` targets where the check has its own bad case)
   * - ``make eco-handoff``
     - the hand-off views of release 1.1 in ``build/eco/handoff/``; ``make eco-handoff-check-bad`` must fail on them
   * - ``make eco12-src``, ``make grade22-src``
     - the sources of release 1.2 in ``build/eco12/src`` (release 1.1's patched copy with the patches of ``eco12/``), and of release 2.2 in ``build/grade22/src`` (the grade's, with the same patches)
   * - ``make eco12-slice``, ``make eco12-top``, ``make grade22-slice``, ``make grade22-top``
     - the ECO of ``eco12/changes.tcl`` on release 1.1's final databases (``build/eco12/<level>``) and on the grade's (``build/grade22/<level>``), with GDS, timing report and the slice's views
   * - ``make eco12-<check>``, ``make grade22-<check>``
     - the own checks on releases 1.2 and 2.2: ``scan-check``, ``check-floorplan``, ``check-one-gate``, ``check-vt-share``, ``check-ir-share``, ``reset-xcheck`` with ``reset-xcheck-bad`` and ``reset-xcheck-ray-bad``, ``unit`` with ``unit-bad``, ``bench-bad`` (the bad copies in ``eco12/cases``, which must fail ``test=busy_poll``), ``flat-timing`` and ``clock-insertion``
   * - ``make eco12-handoff``, ``make grade22-handoff``
     - the hand-off views of releases 1.2 and 2.2 in ``build/eco12/handoff/`` and ``build/grade22/handoff/``, read back and with their constraints timed, as for release 1.0
   * - ``make eco12-handoff-check-bad``, ``make grade22-handoff-check-bad``
     - the bad cases of the hand-off checks on the slice's views of releases 1.2 and 2.2, each of which must fail
   * - ``make eco12-handoff-bound``, ``make grade22-handoff-bound``
     - the views of releases 1.2 and 2.2 bounded by flat timing, in ``handoff_bound/`` of ``build/eco12`` and ``build/grade22``, built as the grade's on each release's final and sign-off files and held to flat timing at every top port and slice pin; they need the release's sign-off run with ``--out build/<release>/signoff/<level>``
   * - ``make grade-src``, ``make grade-place``
     - the grade's sources in ``build/grade/src`` (release 1.1's, with any patch in ``grade/``), and both levels through placement with timing reports
   * - ``make grade-slice``, ``make grade-top``
     - the grade's levels to GDS in ``build/grade/<level>``, at 0.833 ns in release 1.1's outline
   * - ``make grade-scan-check``, ``make grade-check-floorplan``, ``make grade-check-one-gate``, ``make grade-check-vt-share``, ``make grade-check-ir-share``, ``make grade-reset-xcheck``, ``make grade-unit``, ``make grade-bench-bad``, ``make grade-flat-timing``, ``make grade-clock-insertion``
     - the own checks on the grade (``-bad`` targets where the check has its own bad case)
   * - ``make grade-lockstep``, ``make grade-lockstep-833``
     - every run of the top testbench on release 1.1's RTL and the grade's in one simulation, at 0.909 and 0.833 ns, failing at the first clk or ring_clk edge where an output differs; ``make grade-lockstep-bad`` must fail on both bad copies, one of them only in mid-traffic
   * - ``make grade-handoff``
     - the grade's hand-off views in ``build/grade/handoff/`` as for release 1.0, and the views bounded by flat timing in ``build/grade/handoff_bound/``; ``make grade-views-compare`` holds the bounded views to flat timing, and ``make grade-view-compare-bad``, ``make grade-handoff-check-bad`` must fail
   * - ``make grade-check-pins``
     - the 1.2 GHz grade's top pins and die area against release 1.1's (``PINS_STAGE``, ``PINS_DB``); ``make grade-check-pins-bad`` must fail
   * - ``make release-files``
     - the rebuilt DEF and netlists of release 1.0 against the checksums in ``runs/release_1_0.sha256``; ``make release-files-bad`` must fail
   * - ``make grade-release-files``
     - the grade's final DEF, netlists and GDS against release 2.0's checksums in ``runs/release_2_0.sha256`` (GDS with its dates zeroed), read from ``build/grade_release_2_0/`` (``make grade-release-view``), which holds the grade's files as they are and its top DEF streamed again by the flow's own merge script, as release 2.0 streamed it; ``make grade-release-files-bad`` must fail, and ``make grade-release-list`` writes the list
   * - ``make layout-gaps``, ``make eco-layout-gaps``, ``make eco12-layout-gaps``, ``make grade-layout-gaps``, ``make grade22-layout-gaps``
     - gaps at short edges and bends of the metal over the whole die of both levels of releases 1.0, 1.1, 1.2, the grade and 2.2 (``scripts/short_edge_gaps.py``, reports in ``layout_gaps/`` of each build folder): every gap at facing edges on M1 to M7 against the design rule manual's spacing for their lengths, tip to tip on adjacent tracks on M4 to M7, and every bend on M2 to M7; fails on any fault, and lists apart, with their counts, the misses inside kit cells, on M1 beside kit cell pins and beside the power grid's via arrays; ``make layout-gaps-bad`` draws one fault of each rule measured, all of which must be named, beside a good case that must pass
   * - ``make final gds views``
     - the slice's clock tree, routing, fill, GDS and views
   * - ``make build/ogu_top/6_final.gds``
     - the top on the slice's views, with its repair stage; every top's GDS is streamed by ``scripts/stream_merge.py``, which keeps the top's via cells apart from the slice's cells of the same name
   * - ``make flat-timing``, ``make clock-insertion``
     - flat timing and insertion on both levels' sign-off netlists and parasitics
   * - ``make scan-check``, ``make check-one-gate``, ``make check-vt-share``, ``make check-ir-share``, ``make reset-xcheck``, ``make placement-repeat``
     - the own checks, each with a ``-bad`` target that must fail (``make route-repair-bad`` for the route repair stage)
   * - ``make handoff-compare-flat``, ``make slice-views-compare-flat``
     - the top's Liberty at every top port, and the slice's models at every slice pin, against flat timing in every mode at SS and FF (``COMPARE_VIEWS`` and ``SLICE_COMPARE_VIEWS`` name other views); ``make view-compare-bad`` must fail
   * - ``make grade-handoff-bound``, ``make grade-slice-views-bound``
     - views bounded by flat timing, a late and an early library per corner, in ``handoff_bound/`` of the build folder, for the 1.2 GHz grade
   * - ``make handoff``
     - the hand-off views of both levels in ``build/handoff/`` (GDS, abstract LEF, Liberty and SPEF at SS, TT and FF, netlist, stand-alone SDC of each mode and corner), read back and with the SDC timed against the project's; ``make handoff-check-bad`` must fail
   * - ``make unit``, ``make unit-bad``
     - the unit benches, and the same benches on RTL copies that must fail
   * - ``make bench-bad``
     - the top testbench on the RTL copies in ``tests/cases/bench_*_bad.sed``, each of which it must fail; CI sets ``BENCH_BAD_SKIP_SWEPT=1`` and leaves the copies that ``bench-sweep-ci`` runs to it, naming each
   * - ``make bench-sweep``
     - every testbench run at core periods from 0.800 to 1.000 ns on releases 1.0 and 1.1, the runs that draw at random under ten seeds, and the bad copies marked for the sweep at every period (``bench-sweep-ci``: the part that CI runs, ``test=resets`` and ``test=bist`` at 0.833 and 0.910 ns with the marked bad copies of those two runs)
   * - ``make model``
     - both Murphi models (about 8 minutes)
   * - ``signoff run signoff/ogu_top.toml --only design,bench --out build/so_bench``
     - the testbench alone
