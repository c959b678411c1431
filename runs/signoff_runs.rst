Sign-off of both levels
=======================

Each run is ``signoff run signoff/LEVEL.toml`` with every check, from the project's root.

.. list-table::
   :header-rows: 1

   * - run
     - level and inputs
     - verdict
     - what decided it
   * - slice-s1
     - slice of rebuild-1
     - FAIL: structure, clocks, rtl, record
     - see slice_signoff_1.rst
   * - slice-s2
     - rebuilt slice (20-bit lanes, AOI22 BIST multiplexers, split gate groups)
     - PASS, 27 checks
     - power 85.6 mW, of which 80.5 mW macros: the fakeregfile Liberty power plus the specification's figures
   * - top-s1
     - routed top (top-r2) on the slice of slice-s2
     - FAIL: slack, ir, levels, record
     - setup -2.6 ps and hold -1.4 ps; IR 3.78% on VDD and 3.92% on VSS against 2%; the slice's run older than the
       merge change
   * - slice-s3
     - the same slice, macro Liberty without power tables, specification's macro power
     - PASS, 27 checks
     - power 31.1 mW, IR 0.33%
   * - top-s2
     - top after the first threshold-voltage repair
     - stopped
     - routing: 6,521 M2 minimum-area and about 1,400 corner-spacing markers, and one via missing from the GDS; the
       repair session had extracted before saving and so dropped the router's patches
   * - top-s3
     - top after the repair with extraction in a session of its own
     - PASS, 29 checks
     - setup +6.3 ps, hold +5.4 ps, IR 1.43%, DRC and LVS clean, ``levels`` on slice-s3

The tool's own lines of the two passing runs:

.. code-block:: text

   SIGNOFF PASS ogu_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS ogu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

   top-s1:  fail drop/VDD: 3.7781 % (at most 2), 26.4 mV at u_slice1 (40.824, 59.241)
   top-s3:  PASS  ir           2 of 2 items passed, 315 s

Macro power
-----------

In top-s1 the four slices drew 342 mW of the top's 347 mW, and 94% of each slice's power was its macros: the kit's
fakeregfile view carries about 6 mW a macro of its own, and the configuration added the specification's 3 mW and
2 mW on top. The specification asks for the IR drop at 3 mW a grid macro and 2 mW the list macro, so sign-off now reads
a copy of the view without power tables (``scripts/macro_power_lib.py``, made by ``make macro-views``), with the timing
tables unchanged, and the specification's figures under ``[power]``. The slice then draws 31.1 mW and the top 129.6 mW.

Flat timing and insertion (run flat-1)
--------------------------------------

``make flat-timing`` and ``make clock-insertion`` read the netlists and parasitics that slice-s3 and top-s3 wrote:

.. list-table::
   :header-rows: 1

   * - mode
     - SS setup (ps)
     - SS hold (ps)
     - FF setup (ps)
     - FF hold (ps)
   * - func
     - 6.3
     - 29.9
     - 244.0
     - 3.7
   * - shift
     - 619.3
     - 29.9
     - 750.4
     - 3.7
   * - bist
     - 6.3
     - 29.9
     - 244.0
     - 3.7

.. code-block:: text

   clock_insertion: clk      slice  flops   12744     312.8     347.4     376.4      63.6
   clock_insertion: clk      slice  macros     72     312.3     319.1     325.1      12.7
   clock_insertion: clk      top    flops    2802     334.3     373.2     396.8      62.5
   check: clock_insertion PASS func SS: latest clk 396.8 ps, ring_clk 247.1 ps, limit 595 ps

Flat hold at FF is 1.7 ps below the top's own 5.4 ps, which is the margin left for the difference between the slice's
timing view and its netlist.
