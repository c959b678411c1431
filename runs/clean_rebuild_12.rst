Clean rebuild 12: releases 1.0 and 1.1 and the 1.2 GHz grade
============================================================

Run clean-12 is ``make signoff`` from an empty build folder on commit 229c312, on 8 threads, with the grade's chain
beside release 1.0's. It started at 06:08 and ended at 09:01 (about 10,400 s), and all 72 steps passed. The later
commits change the CI script, the hand-off targets, the bounds of the grade's bounded views and documents, none of
which ``make signoff`` runs.

.. code-block:: text

   SIGNOFF PASS ogu_slice: 29 passed
   SIGNOFF PASS ogu_top: 30 passed
   SIGNOFF PASS ogu_slice_eco: 30 passed
   SIGNOFF PASS ogu_top_eco: 31 passed
   SIGNOFF OPEN ogu_slice_1200 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim
   SIGNOFF OPEN ogu_top_1200 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim, levels
   check: release_files PASS 4 files of runs/release_1_0.sha256 are byte-identical
   check: pins PASS 227 of 227 pins and the die area equal

Release 1.0's final DEF and netlists are byte-identical to the released ones. The grade's ``record`` check compared
the figures with run grade-1's rows in runs/signoff.csv and passed at both levels, so the grade's figures in the README
are this run's as well. The grade stays OPEN on the two testbench misses of tb/pending only. ``signoff run --release``
was not run on this build, and the grade's release bars can't pass while those rows stand.
