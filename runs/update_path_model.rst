Update-path model: filter history
=================================

The Murphi model of the update path (``model/murphi/ogu_update_path.m``) found a counterexample within a second when the
filter history was kept across scans:

.. code-block:: text

   walker 1: FREE cell 1, scan 1
   scan 0 opens and closes with no cells; the path drains
   scan 1 again: walker 0 FREE cell 1 is dropped against walker 1's old entry
   Invariant "filter dropped an update that nothing else carries" failed.

A scan number can come back two scans later, so the lost free is a real fault. The design clears the filter history at
every close. With that rule the model passes (14.1 million states, 127 s on 4 threads), and ``make model`` runs the
variant without the clear and requires it to fail. The bank pipeline model passes with 23.1 million states in 109 s, and
with three record slots in 201 s. Three deliberately broken copies of the bank model (no written-data forwarding, a close
leaving the queue during a sweep, no record-slot check) each failed at once.
