Slice placement: repair mode
============================

Runs slice-r1, slice-r3 and slice-r3b placed the slice with the constraints of the project. The first (r1) met func
timing at +2.3 ps, with the ``chg_ready`` port logic of ``ogu_chg_list`` worst. The next (r3) repaired setup in func mode
only and was then timed in bist mode:

.. code-block:: text

   report: mode bist, stage 3_place, corner SS
   report: setup WNS -20.8 ps, TNS -441.0 ps

In func mode the BIST select is held by case analysis, so the repair never saw the select's fan-out to the nine macro
wrappers. bist mode times every func path and the select as well, so setup repair now runs in bist mode. Electrical
repair runs in shift mode, because under func case analysis the resizer took ``scan_en`` as a constant and left its 3,300
loads unbuffered (34 ns slew).

.. list-table::
   :header-rows: 1

   * - run
     - repair mode
     - func WNS (ps)
     - bist WNS (ps)
     - TNS (ps)
   * - slice-r3
     - func
     - not recorded
     - -20.8
     - -441
   * - slice-r3b
     - bist
     - +42.2
     - +42.2
     - 0

Hold was not judged, because the clocks were ideal.
