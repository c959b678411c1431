Stream merge 1: the tops' via cells kept apart from the slice's, and gaps at short edges over the whole die
=============================================================================================================

Run stream-1 found and removed a bend of M6 (rule M6.AUX.3) in the GDS of the grade's top, in releases 2.1 and 2.2,
and measured over the whole die of every release the gaps at short edges that the flow's KLayout deck does not code.

The build
---------

The build folder was empty at 18:25 on 26 December. Both chains were built with their make targets from commit
``c1a7b08``'s sources, pinned to 8 threads, side by side: ``make grade-slice grade-top grade22-slice grade22-top`` and
release 1.0's slice and top, ``make eco-slice eco-top eco12-slice eco12-top``. The tops were then streamed again by
commit ``68dd42d``'s recipe (below). This is not one ``make signoff`` run: the testbench steps and the own checks
other than those named here did not run on this build.

The fault
---------

The grade's top DEF defines the power via ``VIA56_1_2_66_58`` (M5 to M6, one row of two cuts) with an M6 pad of
104 x 100 nm. The slice's DEF defines a via of the same name with a pad of 104 x 104 nm. The flow's DEF-to-stream
script reads the slice's GDS into the layout that already holds the via cells made from the top's DEF, and KLayout
adds the shapes of a cell read under an existing name to that cell. Every top via of that name so carried the
slice's 104 x 104 nm pad as well. At (100.740, 122.459) um the top's via sits on the bottom edge of an M6 strap
(y 122.409 to 122.697 um), so its pad reached 2 nm below the strap: the strap's polygon bent at (100.688, 122.409)
and (100.792, 122.409) um. The database and the DEF were right; only the GDS carried the fault.

Release 1.0's, 1.1's and 1.2's tops use no via of a name that the slice defines with other shapes, so their GDS had
no such fault.

Sign-off's drc reads a die of 475 windows of 10 um on 95 of them, and its default draw did not hold that place.
With ``--only drc --seed 1`` (7 to 10 minutes a run, beside other runs):

.. code-block:: text

   release 2.0's stream of the grade's top (make grade-release-view), the configuration of ogu_top_1200 with that GDS:
   FAIL  drc          3 of 4 items passed, 618 s
           fail rule/M6.AUX.3: 2 of 'M6 may not bend' at (100.69, 122.41) in ogu_top, (100.79, 122.41) in ogu_top; stock blocks have none
           note: the deck ran on 95 of the die's 475 windows; --seed draws others
   ogu_top_1200 (release 2.1, streamed again):       PASS  drc  3 of 3 items passed, 446 s
   ogu_top_1200_eco (release 2.2, streamed again):   PASS  drc  3 of 3 items passed, 429 s

The repair
----------

``scripts/stream_merge.py`` streams every top. It takes the flow's merge steps, and before reading the slice's GDS it
renames each via cell of the top whose name that stream also uses for a cell of other shapes, with the design's
name appended. The slice's cells keep their names and shapes. The grade's top and release 2.2's top rename one cell
(``VIA_VIA56_1_2_66_58`` to ``VIA_VIA56_1_2_66_58_ogu_top``); release 1.0's, 1.1's and 1.2's rename none.

GDS sums with their dates zeroed (``scripts/gds_sum.py``), first 16 digits:

.. list-table::
   :header-rows: 1

   * - file
     - before
     - after
   * - release 1.0 top
     - ce853b45faa056ca
     - ce853b45faa056ca (equal)
   * - release 1.2 slice and top, release 2.2 slice
     - 9b491293…, 725735f3…, e7f8b243… (clean-18)
     - the same
   * - grade top (release 2.1)
     - c67c282e9656b9bb (release 2.0's list)
     - 417553425dfbbe52
   * - release 2.2 top
     - b2cfb2e9… (clean-18)
     - ef43635e12d4d02d

Release 2.2's top DEF streamed by the flow's own script gives clean-18's sum, b2cfb2e909a5ef24, so its database is
clean-18's. ``make release-files`` passed: release 1.0's final DEF and netlists, 4 of 4 files, are identical to the
released ones. Release 1.1's files were compared with no list, since none is kept. The grade's DEF and netlists still equal release 2.0's, and ``make grade-release-files`` passed on the folder that
holds them beside the top DEF streamed again by the flow's own script: 6 of 6 files identical, GDS apart from its
dates. ``make grade-release-files-bad`` failed on its changed checksum and its changed GDS, as it must.

Sign-off
--------

``signoff run`` on each of the ten configurations, on this build with the tops streamed again, two chains side by
side beside other runs (20:04 to 21:20):

.. code-block:: text

   SIGNOFF PASS ogu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ogu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS ogu_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ogu_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS ogu_slice_eco12: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ogu_top_eco12: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS ogu_slice_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ogu_top_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS ogu_slice_1200_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ogu_top_1200_eco: 31 passed; not applicable: antenna, rebuilt, faults

The figures equal clean-18's: release 1.2 slice setup +11.5 ps (SS) and hold +8.3 ps (FF), top +16.6 and +9.9 ps;
release 2.2 slice +10.5 and +10.1 ps, top +12.4 and +9.3 ps; cells added, nets routed again and cells moved 15, 49,
0 and 4, 11, 0 (1.2), 15, 44, 0 and 4, 11, 0 (2.2).

Gaps at short edges over the whole die
--------------------------------------

``scripts/short_edge_gaps.py`` measures every gap at facing edges on M1 to M7, merged flat, against the design rule
manual's spacing for the two edges' lengths (M1 to M3: 18 nm between edges over 36 nm, 25 nm tip to side, 27 and
31 nm tip to tip), tip to tip along the track (40 nm) and on adjacent tracks (40 nm) on M4 to M7, and every bend on
M2 to M7. As the flow's deck is written (read, not run on drawn cases), its M1 to M3 rules drop a marker that
touches a long edge, or a tip's corner, and its adjacent-track rule sizes M5 and M7 along their own direction, so it
does not find these gaps.

The flow's stock ASAP7 block (gcd, built by the flow's own Makefile and configuration) shows three kinds of such
gaps, which come from the kit's cells and the platform's power grid: 8 of M3.S.2 beside the power grid's via arrays,
111 on M1 beside kit cell pins, and 2 inside one kit cell; it shows no M4.S.3. The check counts these kinds apart
as misses, and the gaps of the grid's via arrays' M4 pads with them, since sign-off's drc counts M4.S.3 among the
rules that stock blocks break (``signoff help decks``); it fails on any other gap under its rule. Its bad case draws one fault of each rule measured (M2.S.2, M2.S.4, M3.S.3, M4.S.2,
M6.S.3, M7.S.3, M6.AUX.3); ``make layout-gaps-bad`` named all seven and passed the good case.

Counts on this build (a top's count holds its four slices'):

.. list-table::
   :header-rows: 1

   * - release, level
     - faults
     - beside a grid via array (M3.S.2; M4.S.3)
     - on M1 beside kit cell pins
     - inside one kit cell
   * - 1.0 slice; top
     - 0; 0
     - 1,933 and 29; 9,679 and 135
     - 6,254; 30,789
     - 212; 1,062
   * - 1.1 slice; top
     - 0; 0
     - 1,934 and 29; 9,676 and 135
     - 6,255; 30,794
     - 212; 1,062
   * - 1.2 slice; top
     - 0; 0
     - 1,929 and 29; 9,656 and 135
     - 6,256; 30,798
     - 213; 1,067
   * - grade (2.1) slice; top
     - 0; 0
     - 2,019 and 16; 10,089 and 80
     - 6,174; 30,559
     - 205; 1,040
   * - 2.2 slice; top
     - 0; 0
     - 2,018 and 16; 10,085 and 80
     - 6,176; 30,567
     - 207; 1,048

Before the repair the grade's top and release 2.2's top each had 1 fault, the M6.AUX.3 bend above (polygon
from (83.400, 122.407) to (100.800, 122.697) um). Each check of a top took about 2 minutes on one core.

The misses beside the grid's via arrays are tips of the arrays' M3 pads (90 x 34 nm) at 21 nm from the side of a
signal wire on the next M3 track, where the manual asks 25 nm, and the arrays' M4 pads, which lie off the M4 tracks,
42 nm across from a signal wire's tip and 15 or 21 nm along it. The misses on M1 are the kit cells' pin shapes with
the router's via pads on them. None was changed: each needs another power grid or pin access, that is, every level
laid out again.

Hand-off and release
--------------------

``make grade22-handoff`` made release 2.2's hand-off set again on this build (20:46 to 21:08): every view read back
at both levels, and every hand-off SDC passed its 9 mode and corner runs at both levels. Its top GDS is the final
one, and ``scripts/short_edge_gaps.py`` finds no fault in it.

``signoff run --release`` on this build, each configuration with its own output folder:

.. code-block:: text

   SIGNOFF PASS ogu_top_1200_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS ogu_slice_1200_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ogu_top_eco12: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS ogu_slice_eco12: 30 passed; not applicable: antenna, rebuilt, levels, faults

They ran from the working checkout at commit ``d8a61c0``, whose files other than documents equal ``68dd42d``'s, two at
a time from 20:56 to 21:37.

``.ci/run`` passed on a clean clone of ``618e4c3`` with an empty HOME, on an otherwise idle machine: 37 passed,
0 failed, in 962 s, with at least 16 GB free; ``layout_gaps_bad`` is one of its steps.

What was not run
----------------

``make signoff`` did not run on this build: the testbench steps and the own checks other than ``make layout-gaps``
and its bad case, the release-file checks and the hand-off set of release 2.2 did not run on it. The hand-off set of
release 1.2, the bounded views and the hand-off bad cases were not made again. The deck's other rules were read only
in sign-off's windows: its default draw, and seed 1 on the grade's tops.
