Cresset-OGU memory BIST
=======================

Each slice carries a BIST controller, ``ogu_mbist``, for its nine macros: the eight grid banks (fakeregfile_128x64, 128
rows) and the changed-cell list (fakeregfile_64x64, 64 rows). It runs March C- on all nine at once at the full clock
rate and keeps the first failure. You start it and read it back through the slice's ring station.

Algorithm
---------

March C- runs six elements over every row, with solid data backgrounds of all zeros and all ones over the 64-bit word:

.. list-table::
   :header-rows: 1

   * - element
     - direction
     - operations
   * - 0
     - up
     - write 0
   * - 1
     - up
     - read 0, write 1
   * - 2
     - up
     - read 1, write 0
   * - 3
     - down
     - read 0, write 1
   * - 4
     - down
     - read 1, write 0
   * - 5
     - up
     - read 0

The macros have separate read and write ports, and a read at the edge of a write to the same row returns the old data.
The controller therefore issues the read and the write of one row in the same cycle, and each element takes one cycle a
row. The list macro has 64 rows and takes part in every element over its own range. A clean run takes 772 cycles
(0.70 us at 1.1 GHz), with 640 reads and 640 writes on each grid macro and 320 each on the list.

The read data are compared one cycle after they return, with an AND and OR tree per macro, and the failing bit is found
in the next cycle from the registered read data of the lowest failing macro. The first failure is the first read in test
order that returns a wrong bit. When several macros fail in one read the lowest macro number is kept, and within its
word the lowest bit.

The BIST select is a register output in ``ogu_mbist``. It switches the multiplexer in front of every macro input pin in
the wrappers ``ogu_grid_ram`` and ``ogu_list_ram``, which is the only gate between each functional register and its
macro pin. The select is held at 0 in the func timing mode and is free in the bist mode, in which the BIST paths are
timed at the full clock rate.

Running BIST
------------

#. Stop the rays and drain the slice. End the scan with a ray that has ``last`` set and offer no ray after it, write
   0 to the top's CONTROL.RAY_ENABLE, read the top's SCANS_CLOSED until it has counted that close, and then wait until
   the slice's STATUS.DRAINED is 1, with every record read from the chg port.
#. Write 2 to the slice's COMMAND register. The header returns with E set when the command is refused: the slice is
   busy, a previous handshake has not finished, or the slice is not drained. STATUS.REFUSED then reads 1.
#. Once the COMMAND's reply has returned, read STATUS until BUSY is 0. The slice runs the March, loads its staged
   configuration and clears its grid (128 cycles), then opens its lanes again.
#. Read STATUS.BIST_DONE and STATUS.BIST_FAIL, and on a failure BIST_ADDR (macro in bits 15 to 12, row in bits 6 to 0)
   and BIST_BIT (bit in bits 5 to 0). These four keep the result until the next BIST or core reset, through a CLEAR and
   a ring reset.
#. Discard your map of the grid, since the clear sends no records, and set RAY_ENABLE again.

While a slice is busy its slice_busy output is high, and the top clears that slice's entries in the spine's duplicate
filter. ray_ready is a register, so it falls one cycle after slice_busy rises and rises one cycle after it falls. BIST
resets the list pointers and the sequence count of the slice.

Results
-------

The results below are release 1.0's. They come from run clean-10, which rebuilt release 1.0's layout from an empty
build folder (``make signoff`` on commit ``ac01932``), except where a table names another run.

Simulation
~~~~~~~~~~

Two benches run the March on the behavioural macro models, which store the data and apply an injected stuck-at fault.
The ``test=bist`` run of the top testbench (``tb/ogu_tb.sv``) drives BIST on all four slices through the ring and
checks every report against the fault it injected. The unit bench ``tests/unit/ogu_mbist_tb.sv`` checks the controller
alone on the nine macro models and follows every element at the macro pins, with random traffic on the functional
inputs.

.. list-table:: BIST in simulation
   :header-rows: 1

   * - bench run
     - case
     - runs
     - result
   * - ``test=bist``
     - no fault, on every slice and again after the cases below
     - 15
     - every macro passes: STATUS 0x0006 (DRAINED, BIST_DONE), BIST_FAIL 0
   * - ``test=bist``
     - one stuck-at fault, four chosen cases and then each bit position 0 to 63 in turn across the slices, banks, rows
       and the list
     - 68
     - each flagged (STATUS 0x000e) at the macro, row and bit of the fault
   * - ``test=bist``
     - two faults at once
     - 5
     - each reported by the first-failure rule
   * - ``test=bist``
     - every run above
     - 88
     - the March spans exactly 768 cycles at the macro pins, and the clear after it writes its first row the same number
       of core cycles after the first ring edge that follows the 772-cycle run, whatever the phase of the two clocks
   * - ``test=bist``
     - BIST command while records wait at the chg port
     - 1
     - refused (A and E set, STATUS.REFUSED), then run after the drain with no record afterwards
   * - ``test=bist``
     - command taken while a close sweep runs, at 8 phases of the drain
     - 8
     - the sweep's records come out first, and the March starts 4 cycles after the last one in every phase
   * - ``test=bist`` on the slice's synthesized and final netlists
     - the whole run, with the netlist as ``u_slice0``, from four start states
     - 8
     - pass (sign-off's gatesim check)
   * - ``tests/unit/ogu_mbist_tb.sv``
     - no fault, single faults at chosen places and at every bit position, six pairs of faults, a pass after the
       faults are removed, a start while busy and a reset in mid-run
     - 79
     - every run followed at the macro pins, 1,510 checks, 0 errors, and a clean run takes 772 cycles

The ``test=bist`` figures are from the bench step of the top's sign-off in clean-10, and the slice's sign-off passed the
same run. The unit bench figures are from the ``make unit`` step of clean-10. The clear-timing check catches sign-off's
mutant that ends BIST three cycles early (``drain_count == 2'd3`` stuck at 1, in the logic of ``u_mbist.bist_sel``),
which changes nothing else that a port shows. The clean-10 step ``make bench-bad`` makes that change and fails on this
check, as required:

.. code-block:: text

   ERROR   cycle 24590: slice 1 clear wrote row 0 16 cycles after the ring edge that follows BIST, 27 in the first run
   bench-bad: bench_bist_end_bad failed +test=bist as it must

.. list-table:: Examples of reported faults, test=bist
   :header-rows: 1

   * - slice
     - fault injected
     - STATUS
     - BIST_ADDR
     - BIST_BIT
     - reported
   * - 2
     - bank 5, row 77, bit 42 stuck at 1
     - 0x000e
     - 0x504d
     - 0x002a
     - macro 5, row 77, bit 42
   * - 1
     - list, row 33, bit 7 stuck at 0
     - 0x000e
     - 0x8021
     - 0x0007
     - macro 8, row 33, bit 7
   * - 0
     - bank 0, row 0, bit 8 stuck at 1
     - 0x000e
     - 0x0000
     - 0x0008
     - macro 0, row 0, bit 8
   * - 3
     - bank 7, row 127, bit 63 stuck at 0
     - 0x000e
     - 0x707f
     - 0x003f
     - macro 7, row 127, bit 63
   * - 1
     - bank 6 row 40 bit 10, and bank 3 row 40 bit 50
     - 0x000e
     - 0x3028
     - 0x0032
     - macro 3, row 40, bit 50 (the lower macro in the same read)
   * - 3
     - bank 1 row 90 bit 5, and bank 6 row 20 bit 33
     - 0x000e
     - 0x6014
     - 0x0021
     - macro 6, row 20, bit 33 (the earlier read)
   * - 1
     - bank 5 row 7, bits 20 and 9
     - 0x000e
     - 0x5007
     - 0x0009
     - macro 5, row 7, bit 9 (the lower bit)

The macros' real failure modes are not modelled, so these results show the controller, the comparison and the
reporting, and not the coverage of a real memory's faults.

Timing at full speed
~~~~~~~~~~~~~~~~~~~~

The bist mode of the constraints runs ``clk`` at 0.909 ns with the BIST select free and ``scan_en`` held at 0, so every
BIST path to and from the macros, and the select's own fanout to the multiplexers, is timed at the functional rate.
Sign-off times the mode at SS, TT and FF with extracted parasitics on each level, and flat timing times it across both
levels.

.. list-table:: bist mode, worst slack (ps)
   :header-rows: 1

   * - run
     - setup SS
     - hold SS
     - setup FF
     - hold FF
     - worst setup path at SS
   * - ogu_slice sign-off
     - +11.5
     - +25.6
     - +156.5
     - +8.8
     - ``g_bank[0].u_grid_ram.u_macro/rdata_out[22]`` to ``u_mbist.candidate_data[6]``
   * - ogu_top sign-off, slices as timing models
     - +16.6
     - +29.2
     - +265.5
     - +10.1
     - ``u_spine_xbar.g_walker[6].slot[16]`` to ``u_spine_xbar.any_full``
   * - flat timing, both levels
     - +11.5
     - +27.2
     - +265.0
     - +8.8
     - the slice's path, in each of the four copies

The bist mode gave the same worst figures as func at every corner on both levels and in flat timing. Setup holds at SS
with +11.5 ps in the slice and across both levels and +16.6 ps at the top, so the BIST runs at the full 1.1 GHz. The
worst setup path of the slice is itself a BIST path, from the read data of a grid macro to the BIST compare register,
and it is the worst path of flat timing too, at +11.5 ps in every copy. The worst hold in flat timing is +8.8 ps at FF,
inside ``u_slice2`` on the scan input of a list write data register. The sign-off runs and the flat run
(``make flat-timing``) are those of run clean-10, and each of them met setup and hold in bist mode. The macro timing in
all of these is an estimate from the typical view under the 10% derate.

One gate at every macro input
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The BIST multiplexer must be the only gate between a functional register and its macro input pin.
``make check-one-gate`` shows it from functional-mode timing on the placed slice. With the BIST select held off by case
analysis, it traces up to 16 timed paths into every data, address and enable pin of the nine macros back to their
launching register, counts the gates on each and fails on more than one. Buffers added by repair are not counted, and an
inverter is. The check fails on a slice with an extra gate and a tied macro pin (``make check-one-gate-bad``).

.. list-table:: The one gate in front of each macro input class, func at SS (run clean-10, final stage of run clean-7)
   :header-rows: 1

   * - macro
     - pin
     - pins
     - timed
     - tied
     - gate
     - gate delay placed (ps)
     - buffers placed
     - worst slack placed (ps)
     - gate delay final, clean-7 (ps)
     - buffers final, clean-7
     - worst slack final, clean-7 (ps)
   * - fakeregfile_128x64
     - raddr_in
     - 56
     - 56
     - 0
     - AOI22x1
     - 68.0
     - 1
     - 638.0
     - 66.6
     - 2
     - 607.6
   * - fakeregfile_128x64
     - ren_in
     - 8
     - 8
     - 0
     - AOI22x1
     - 61.6
     - 1
     - 603.6
     - 61.6
     - 1
     - 603.6
   * - fakeregfile_128x64
     - waddr_in
     - 56
     - 56
     - 0
     - AOI22x1
     - 66.5
     - 1
     - 646.4
     - 60.3
     - 2
     - 609.9
   * - fakeregfile_128x64
     - wdata_in
     - 512
     - 512
     - 0
     - AOI22x1
     - 85.7
     - 1
     - 521.6
     - 76.4
     - 4
     - 522.0
   * - fakeregfile_128x64
     - wen_in
     - 8
     - 8
     - 0
     - AOI22x1
     - 65.9
     - 0
     - 648.8
     - 65.9
     - 2
     - 620.7
   * - fakeregfile_128x64
     - wmask_in
     - 512
     - 512
     - 0
     - AOI22x1
     - 49.5
     - 2
     - 524.5
     - 27.9
     - 4
     - 499.4
   * - fakeregfile_64x64
     - raddr_in
     - 6
     - 6
     - 0
     - AOI22x1
     - 49.6
     - 0
     - 708.5
     - 17.2
     - 4
     - 604.8
   * - fakeregfile_64x64
     - ren_in
     - 1
     - 1
     - 0
     - AOI22x1
     - 51.0
     - 0
     - 702.6
     - 16.7
     - 3
     - 619.4
   * - fakeregfile_64x64
     - waddr_in
     - 6
     - 6
     - 0
     - AOI22x1
     - 50.2
     - 0
     - 707.8
     - 19.2
     - 4
     - 605.2
   * - fakeregfile_64x64
     - wdata_in
     - 64
     - 58
     - 6
     - AOI22x1
     - 79.4
     - 1
     - 666.3
     - 18.0
     - 3
     - 607.4
   * - fakeregfile_64x64
     - wen_in
     - 1
     - 1
     - 0
     - AOI22x1
     - 48.4
     - 0
     - 716.2
     - 16.7
     - 4
     - 608.2
   * - fakeregfile_64x64
     - wmask_in
     - 64
     - 64
     - 0
     - AOI22x1
     - 24.6
     - 3
     - 477.5
     - 20.6
     - 5
     - 418.7

``make check-one-gate`` ran as a step of run clean-10 on its placed slice (``3_place.odb``). It traced the 1,294 input
pins of the nine macros and ended with ``check: at most 1 gate between the register and the macro pin on every path``,
so every pin class has exactly one gate, the AOI22x1 of the wrapper multiplexer. The clean-10 step ``make
check-one-gate-bad`` failed as required, on a wdata pin with a second gate and a list read address pin with no timed
path. The same script (``scripts/check_one_gate.tcl``) with ``STAGE=6_final`` was run only on a copy of the final slice
of run clean-7 (``6_final.odb``), an earlier build of the same RTL whose cells were placed with mirroring, in a separate
build folder. It gave the same result, and the last three columns are its figures. It was not repeated on the release
build. The gate delay is the largest delay of that cell on any traced path of the class, and the buffers columns the
largest count on one path. Both sessions estimate the wires from placement. The gate delays differ between the stages
mainly because the loads changed, as repair after placement added buffers on these paths (at most 3 placed, at most 5
final), and the two stages come from different builds. Six data inputs of the list macro are tied to zero by the design
(its records are 29 bits wide in each 32-bit half of the row), and the check accepts them because a tie cell feeds their
multiplexer and the functional mode holds them constant.
