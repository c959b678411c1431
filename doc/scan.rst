Cresset-OGU scan
================

Scan in Cresset-OGU is full. Every flop is an ASAP7 scan flop (SDFHx1 to SDFHx4) except the first stage of each
synchronizer, and the test enable of every clock gate is ``scan_en``. The flops are stitched into chains by placement,
within one level and one clock, so that each chain shifts on a single clock and no lockup latch is needed. Each slice
carries its own chains, and the top passes them to its ports beside its own.

Ports
-----

The top has ``C = TOP_SCAN_CHAINS + 4 * SLICE_SCAN_CHAINS`` chains, with ``TOP_SCAN_CHAINS = 7`` and
``SLICE_SCAN_CHAINS = 8`` in ``ogu_pkg``, so C is 39. The last chain of each level shifts on ``ring_clk``, and the
others on ``clk``.

.. list-table:: Top scan ports
   :header-rows: 1

   * - port bits
     - chains
     - clock
   * - scan_in[5:0], scan_out[5:0]
     - top chains 0 to 5
     - clk
   * - scan_in[6], scan_out[6]
     - top chain 6
     - ring_clk
   * - scan_in[7 + 8k + 6 : 7 + 8k], and scan_out alike
     - slice k (u_slice0 to u_slice3) chains 0 to 6
     - clk
   * - scan_in[7 + 8k + 7], scan_out[7 + 8k + 7]
     - slice k chain 7
     - ring_clk
   * - scan_en
     - every level
     - clk

The ring_clk chains are therefore on top bits 6, 14, 22, 30 and 38, and on slice bit 7. The constraints list these bits
as ``ring_chains`` in ``constraints/ogu_top_common.sdc`` and ``constraints/ogu_slice_common.sdc``, and time each of them
against ring_clk. The stitcher reads the same list, so the chains and their timing cannot disagree.

Chains
------

A chain must hold at most 500 flops, and the chains of one clock at one level must be balanced within 2%. The chain
counts were chosen from the flop counts after synthesis, with the fewest chains that keep each clock under 500 flops a
chain.

.. list-table:: Chains of the placed levels (run clean-10, ``scan_chains.txt`` of each level)
   :header-rows: 1

   * - level
     - clock
     - scan flops
     - chains
     - flops a chain
   * - ogu_slice
     - clk
     - 3,182
     - 7 (bits 0 to 6)
     - 454 (bits 0, 2, 4) or 455 (bits 1, 3, 5, 6)
   * - ogu_slice
     - ring_clk
     - 122
     - 1 (bit 7)
     - 122
   * - ogu_top
     - clk
     - 2,799
     - 6 (bits 0 to 5)
     - 466 (bits 0, 2, 4) or 467 (bits 1, 3, 5)
   * - ogu_top
     - ring_clk
     - 142
     - 1 (bit 6)
     - 142

The slice keeps 12 plain flops and the top 10. They are the first stages of the two-flop synchronizers (``ogu_sync``)
and of the reset synchronizers (``ogu_reset_sync``), and they belong to no chain, because the crossing rules allow a
first stage no load but the second stage. A chain never starts or ends on one of them. In capture, treat their outputs
as unknown.

The longest chain of the block is a top chain of 467 flops, so a load takes 467 shift cycles, or 4.67 us at the 10 ns
shift period. The slice's longest holds 455. Unload of one pattern overlaps the load of the next.

Polarity
--------

SDFH has only a QN output, and its scan path from SI to QN inverts. The stitcher counts the flops of each chain and
drives scan_out through an inverter (``scan_out_driver_N``, INVx2) where the count is odd and through a buffer (BUFx2)
where it is even. Every chain therefore shifts out exactly the bits that were shifted in. A bit applied at scan_in
before rising edge t of the chain's clock appears at scan_out after edge t + L - 1, where L is the chain length, and is
sampled before edge t + L. Inside a chain, the flop at position i (counted from 1 at scan_in) holds the shifted bit on
QN, inverted when i is odd. A pattern generator therefore needs the flop order, which the stitcher writes to
``build/<level>/scan_chains.txt`` (one ``chain`` line with bit, clock, flops and inversions, followed by the flops from
scan_in to scan_out).

Test mode
---------

In the shift mode of the constraints, ``clk`` and ``ring_clk`` run at 10 ns, and ``scan_en`` and the BIST select are
free. To use the chains:

#. Hold ``rst_n`` and ``ring_rst_n`` high. The resets are synchronous behind their synchronizers, so they only act
   through the D path.
#. Set ``scan_en`` to 1. Every scan flop then takes SI, and every clock gate (``ogu_clock_gate``, an ICGx1 with its SE
   pin on ``scan_en``) passes its clock, so the gated registers shift with the rest.
#. Pulse ``clk`` and ``ring_clk`` L times, with the next bit of each chain at ``scan_in`` before each edge and the
   unloaded bit read from ``scan_out`` before each edge. The two clocks may run in phase, since no chain crosses from
   one to the other.
#. Set ``scan_en`` to 0 and pulse one clock to capture. Paths between clk and ring_clk are not timed, so capture with
   one clock a pattern.

The BIST select is a register in ``ogu_mbist`` and lies on a chain like every other register, so a pattern can set it.

Stitching
---------

``flow/lib/stitch.tcl`` runs in the placement stage (``flow/lib/place.tcl``), right after global placement. It finds the
clock port behind every scan flop through buffers and clock gates, and cuts the flops of each clock into strips across
the width with equal counts, one strip a chain. Each chain runs north through the west half of its strip and back south
through the east half, so that it starts and ends near the scan pins at the south end. A BUFx2 is placed at each scan_in
pin and the polarity cell at each scan_out pin. The ties that the RTL gave the scan_out ports are removed. The stitcher
then traces every chain back from its port and stops the flow if a chain does not run from its scan_in bit to the same
scan_out bit.

Electrical and timing repair after placement treat the chain nets like any other. The shift paths are timed in the shift
mode, where ``scan_en`` is free.

Checks
------

``make check-floorplan`` traces every chain of both placed levels from scan_in to scan_out. It fails on a chain of more
than 500 flops, a chain with flops of two clocks or on the other clock than its constraints, a chain that inverts,
chains of one clock more than 2% apart, and scan flops outside the chains. ``make ci-flow`` runs the same check on the
slice.

``make scan-check`` simulates a shift through every chain of both placed netlists. ``scripts/scan_shift.sh`` writes each
netlist from the placed database and simulates it in Icarus Verilog with the cell models in ``tests/scan/scan_cells.v``.
Only the cells on the shift and clock paths are modelled (scan flops, plain flops, clock gates, buffers, inverters and
ties), and every other cell is an empty shell. The top is simulated with four copies of the slice netlist, written from
the stage that the top's slice views come from (``SLICE_VIEW_STAGE``), so its 39 chains include the slice chains through
the top's wiring. ``STAGE`` and ``SLICE_STAGE`` select other stages when you run the script by hand. The bench shifts a
random pattern of 2L + 16 bits through each chain and requires scan_out to repeat scan_in exactly L cycles later. It
names a broken chain (unknown bits), an inverted one and one of the wrong length. ``make scan-check-bad`` runs the same
simulation on a slice in which ``tests/cases/scan_cut.tcl`` has cut chain 2 halfway and turned the scan_out driver of
chain 5, and passes only if that simulation fails.

.. list-table:: Results of run clean-10
   :header-rows: 1

   * - step
     - database
     - result
   * - check-floorplan, ogu_slice
     - ``3_place``
     - 7 clk chains of 454 to 455 flops, 1 ring_clk chain of 122, targets met
   * - check-floorplan, ogu_top
     - ``3_place``
     - 6 clk chains of 466 to 467 flops, 1 ring_clk chain of 142, targets met
   * - scan-check, ogu_slice
     - ``6_final``
     - 8 of 8 chains passed, 926 shift cycles
   * - scan-check, ogu_top with four final slices
     - ``6_final``, slices at ``6_final``
     - 39 of 39 chains passed, 950 shift cycles
   * - scan-check-bad
     - ``3_place`` of the slice, chain 2 cut and chain 5 turned
     - failed as required: chain 2 broken (472 of 472 bits unknown), chain 5 inverted

The figures are release 1.0's, from run clean-10, which rebuilt release 1.0's layout from an empty build folder
(``make signoff`` on commit ``ac01932``). Each row is a step of that run, which ran ``make check-floorplan``,
``make check-floorplan-bad``, ``make scan-check`` and ``make scan-check-bad`` after both levels' sign-off. The bad
floorplan failed as required. The last lines of the shift simulation of the top:

.. code-block:: text

   scan: shifting 950 cycles through 39 chains of up to 467 flops
   scan: chain 38, 122 flops, passed
   scan: every chain passed, 39 chains

The simulation has zero delay, with 50 ps on the flop outputs so that a flop behind a clock gate still samples the old
value of its neighbour. It shows that the chains are connected, in order and with the right polarity. It does not check
shift timing, which the shift mode of the constraints covers, nor capture.
