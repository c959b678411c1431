Cresset-OGU memory BIST
=======================

Each slice carries a BIST controller, ``ogu_mbist``, for its nine macros: the eight grid banks (fakeregfile_128x64, 128
rows) and the changed-cell list (fakeregfile_64x64, 64 rows). It runs March C- on all nine at once at the full clock rate
and keeps the first failure. You start it and read it back through the slice's ring station.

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

#. Stop the rays (top CONTROL.RAY_ENABLE = 0) and wait until the slice's STATUS.DRAINED is 1, with every record read
   from the chg port.
#. Write 2 to the slice's COMMAND register. The header returns with E set when the command is refused: the slice is busy,
   a previous handshake has not finished, or the slice is not drained. STATUS.REFUSED then reads 1.
#. Wait for STATUS.BUSY to fall. The slice runs the March, loads its staged configuration and clears its grid (128
   cycles), then opens its lanes again.
#. Read STATUS.BIST_DONE and STATUS.BIST_FAIL, and on a failure BIST_ADDR (macro in bits 15 to 12, row in bits 6 to 0)
   and BIST_BIT (bit in bits 5 to 0).
#. Discard your map of the grid, since the clear sends no records, and set RAY_ENABLE again.

While a slice is busy its slice_busy output is high, the top holds ray_ready low and clears that slice's entries in the
spine's duplicate filter. BIST resets the list pointers and the sequence count of the slice.

Results
-------

The ``test=bist`` run of the top testbench runs BIST on all four slices through the ring. Every macro passes when no
fault is injected. A stuck-at fault injected into one macro model is then reported with its macro, row and bit, for each
bit position 0 to 63 in turn across the slices, banks and rows, and in the list macro (for example slice 2 bank 5 row 77
bit 42, slice 1 list row 33 bit 7). Two faults at once are reported by the rule above: two failing macros in one read give
the lower macro, an earlier read wins over a lower macro, and two bits in one word give the lower bit. Every March spans
exactly 768 cycles at the macro pins. The same run checks that a BIST command is refused while records wait at the chg
port, that it runs after the drain with no stale record afterwards, and that a command taken while a close sweep still
runs lets the sweep's records out before the March starts. The unit bench ``tests/unit/ogu_mbist_tb.sv``
checks the controller alone on the nine macro models. It follows every element at the macro pins, with random traffic on
the functional inputs, and injects a fault on each bit position and six pairs of faults.

These are simulation results on the behavioural macro models, which store the data and apply the injected fault. The
macros' real failure modes are not modelled.
