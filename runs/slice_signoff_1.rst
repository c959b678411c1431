First full sign-off of the slice
================================

Run slice-s1 is the first ``signoff run signoff/ogu_slice.toml`` with every check, on the slice of rebuild-1
(code of commit 9448339, routed, filled and streamed). It took 6 minutes and failed four checks:

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 19 s
           fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input": upd0_data[0],
           upd0_data[1], upd1_data[0], upd1_data[1]
   FAIL  clocks       21 of 24 items passed, 101 s
           fail slew/func/TT: 89.864 ps (at most 60), free_inc[1]$_DFF_P_/CLK; 14 of 3315 pins over
   FAIL  rtl          4 of 6 items passed, 160 s
           fail registers: 1887 of 3260 registers' next states differ from the RTL: bist_grid_raddr[0], ...
           fail macros: 1294 of 1312 macro inputs differ from the RTL: u_list_ram.u_macro/raddr_in[0], ...
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for ogu_slice: run once with --record, and commit it
   SIGNOFF FAIL ogu_slice (not signed off): 24 passed; failed: rtl, structure, clocks, record

Everything else passed, among it slack in all three modes at SS, TT and FF (setup +24.4 ps, hold +10.7 ps), equiv,
gatesim, crossings, routing, drc, lvs, power (85.5 mW) and ir (0.61% on VDD against 1%).

Causes and fixes
----------------

The update lanes carried x[1:0], which together with y[0] only picks the slice, so the slice never read those pins.
The lanes now carry ``{op, stamp, y, x[6:2]}`` in 20 bits, which also removes 48 flops from the spine.

The configuration registers (HIT_INC, FREE_INC, THRESHOLD) share one clock gate and are read by all eight banks, so
placement spreads them over the slice. Their one BUFx12 gave 90 ps of clock slew at TT against 60. The clock script now
cuts a gated group wider than 30 um into parts with a buffer each.

Synthesis stored the 345 registers in front of the BIST multiplexers inverted, so that each multiplexer could be one
AO22 behind a QN-only flop. The RTL comparison matches registers by name from equal start states, so every inverted
register and all logic after it differed. Each multiplexer is now one AOI22 fed from inverted inputs: those inverters
cancel the ones behind the flops, no register is inverted, and the one-gate check still finds one gate on every
functional path. On a placed trial slice, structure, equiv and rtl then passed:

.. code-block:: text

   PASS  structure    6 of 6 items passed, 11 s
   PASS  equiv        6 of 6 items passed, 13 s
   PASS  rtl          6 of 6 items passed, 18 s

The record check needs runs/signoff.csv, which the first run with ``--record`` writes.

Not settled here
----------------

The power check reports 80.5 mW for the nine macros, which is the fakeregfile Liberty power plus the 3 mW for each grid
macro and 2 mW for the list macro that the specification assumes. The macro power, and the IR drop built on it, are
therefore estimates that count the macros twice.
