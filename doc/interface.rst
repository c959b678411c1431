Cresset-OGU interface
=====================

This document gives what you see at the ports of ``ogu_top`` and ``ogu_slice``, fully enough to verify the block from its
ports. The function behind it is in *Cresset-OGU specification* (sections Function and Scans), and the register map in
*Cresset-OGU ring registers*.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - description
   * - clk
     - in
     - 1
     -
     - core clock, 1.1 GHz
   * - ring_clk
     - in
     - 1
     -
     - ring clock, 100 MHz, asynchronous to clk
   * - rst_n
     - in
     - 1
     - async
     - core reset, active low
   * - ring_rst_n
     - in
     - 1
     - async
     - ring reset, active low
   * - ray_valid
     - in
     - 1
     - clk
     - a ray descriptor is offered
   * - ray_ready
     - out
     - 1
     - clk
     - the block takes the ray at this edge when ray_valid is also high
   * - ray_data
     - in
     - 72
     - clk
     - ``{scan[5:0], last, max_range, y1[15:0], x1[15:0], y0[15:0], x0[15:0]}``, coordinates signed
   * - chg_valid
     - out
     - 1
     - clk
     - a changed-cell record is offered
   * - chg_ready
     - in
     - 1
     - clk
     - the consumer takes the record at this edge when chg_valid is also high
   * - chg_data
     - out
     - 32
     - clk
     - ``{seq[2:0], stamp[5:0], occupied, L[7:0], y[6:0], x[6:0]}``
   * - ring_in_valid, ring_in_data
     - in
     - 1, 16
     - ring_clk
     - ring flits from the host
   * - ring_out_valid, ring_out_data
     - out
     - 1, 16
     - ring_clk
     - ring flits back to the host
   * - scan_en
     - in
     - 1
     - clk
     - scan shift enable, also the test enable of every clock gate
   * - scan_in, scan_out
     - in, out
     - 39 each
     - clk, ring_clk
     - scan chains; bits 6, 14, 22, 30 and 38 shift on ring_clk, the others on clk; see *Cresset-OGU scan*

Both valid/ready ports follow the usual rules: a transfer happens at a rising edge of ``clk`` where valid and ready are
both high, valid must not fall and the data must not change while valid is high and ready is low, and ready may rise and
fall at any time.

Changed-cell record
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 31:29
     - seq
     - count of records sent by the slice that holds the cell, modulo 8, from 0 after a reset or clear
   * - 28:23
     - stamp
     - scan number of the retired state
   * - 22
     - occupied
     - ``L > THRESHOLD`` after the retirement
   * - 21:14
     - L
     - new log-odds value, signed
   * - 13:7
     - y
     - cell row
   * - 6:0
     - x
     - cell column

The slice of a record follows from x and y by the hash in the specification, so you can keep one sequence counter for
each slice and detect a lost record by a gap in it.

Slice ports
-----------

Every slice port lies on the spine-facing edge and is registered inside the slice within a few gates.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - description
   * - clk, ring_clk, rst_n, ring_rst_n
     - in
     - 1 each
     - as at the top; the slice synchronizes its own resets
   * - slice_id
     - in
     - 2
     - slice number, tied at the top
   * - upd0_valid, upd0_ready, upd0_data
     - in, out, in
     - 1, 1, 20
     - update lane 0: ``{op[1:0], stamp[5:0], y[6:0], x[6:2]}``, op 1 free, 2 hit, 3 close; x[1:0] is left out
       because it and y[0] select the slice
   * - upd1_valid, upd1_ready, upd1_data
     - in, out, in
     - 1, 1, 20
     - update lane 1, the same
   * - chg_valid, chg_ready, chg_data
     - out, in, out
     - 1, 1, 32
     - changed-cell records of this slice, as at the top
   * - slice_busy
     - out
     - 1
     - high during reset, configuration load, clearing, BIST, and the drain before a command
   * - ring_in_valid, ring_in_data, ring_out_valid, ring_out_data
     - in, in, out, out
     - 1, 16, 1, 16
     - ring
   * - scan_en, scan_in, scan_out
     - in, in, out
     - 1, 8, 8
     - scan; bit 7 shifts on ring_clk, bits 0 to 6 on clk

While chg_valid is low, bits 28 to 0 of chg_data keep the last record sent and seq already shows the count of the next
one, so the long wires to the merge do not toggle. The clear after a configuration load sets seq to 0, and chg_data is
not defined from the first edge of a core reset until the first record.

Start-up
--------

After both resets the block takes no ray until you set RAY_ENABLE in the top's CONTROL register, so you can configure
every slice before the first ray. Follow these steps:

#. Hold ``rst_n`` and ``ring_rst_n`` low for their minimum lengths, given under Resets and the ring, and release
   ``ring_rst_n`` no later than ``rst_n``.
#. Send your first ring frame at least 8 ring cycles after ``ring_rst_n`` rises. You can read the top's ID to check the
   revision (1 in bits 7:4 for releases 1.1, 1.2 and the 1.2 GHz grade, which the ID does not tell apart).
#. Read the top's STATUS until CORE_BUSY is 0. Every slice has then loaded its configuration and cleared its grid, and
   the core has loaded RAY_ENABLE as 0, so ray_ready stays low.
#. For each slice whose configuration differs from the defaults in *Cresset-OGU ring registers*, write HIT_INC,
   FREE_INC and THRESHOLD, then write 1 (CLEAR) to its COMMAND. Once the reply has returned, read its STATUS until BUSY
   is 0. The staged values take effect only at that clear.
#. Write 0x0001 to the top's CONTROL. The header must return with A set and E clear. If E is set, the write was refused
   and you must send it again.

ray_ready rises or falls within two ring cycles of the ``ring_clk`` edge at which the top station takes the data flit
of a CONTROL write that sets or clears RAY_ENABLE. After the write above, rays are taken from then on.

You can leave out the CLEAR commands if you write the staged registers while ``rst_n`` is still held low, at least 8
ring cycles after ``ring_rst_n`` rises, because the configuration load at the end of the core reset carries them.
CONTROL cannot be written that early, because a core-side write is refused until the core is open.

After a core reset alone you need not write anything. Each slice loads its staged registers again, and the core
reloads RAY_ENABLE from CONTROL, so rays are taken again once every slice is open if CONTROL still holds RAY_ENABLE.
Write 0 to CONTROL before the core reset if rays must wait for you afterwards.

After a ring reset alone the core goes on with its active configuration and its RAY_ENABLE, but the staged registers
read the defaults and CONTROL reads 0. Write the staged registers and CONTROL again with the values in use, because the
next core reset loads whatever they then hold. Until you do, a core reset leaves the block with the default
configuration and rays disabled.

Where requests meet
-------------------

The block accepts requests that meet on one cell, one bank or one register. The outcome of each such case is given here.
Where the order is free, any order gives the stated result.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two updates to one cell in one scan
     - The order is free. Free and free gives free, hit and free in either order gives hit, and hit and hit gives hit.
       The cell is retired once, with one increment.
   * - hit and free for one cell in one scan, in two rays handled by two walkers
     - As above: the cell ends the scan as hit. The duplicate filter may drop the free or a second hit, which changes
       nothing.
   * - an update and the close sweep on one row
     - Both pass through the same pipeline with forwarding in both directions. The sweep retires only words of the closed
       scan, and an update of the new scan on a word pending from the closed scan retires it first. Either way the word is
       retired exactly once.
   * - updates of the next scan while the close sweep runs
     - Allowed. They are applied in their slots, and the sweep takes every fourth slot.
   * - a second close while a sweep runs
     - The close waits at the head of the bank queue, and holds the updates behind it, until the sweep has covered all
       512 words.
   * - the last ray of a scan is dropped (origin outside)
     - Its ``last`` bit closes the scan as if it had been walked.
   * - a ray of another scan number without a preceding ``last``
     - The open scan is closed first, then the ray opens the new scan.
   * - a ray with the number of the scan just closed
     - Dropped, counted in RAYS_DROPPED, and STATUS.SCAN_REUSE is set. Its ``last`` bit does not count.
   * - a ray with its origin outside the window and a new scan number
     - The open scan is closed, and the ray opens the new scan with no updates. With ``last`` it also closes it.
   * - a full changed-cell list
     - The banks stop issuing reads, their queues fill, and back-pressure reaches ray_ready. No record or word is lost,
       and traffic resumes when chg_ready takes records.
   * - ring writes while the core is in reset or loading, or a slice clears or runs BIST
     - A CONTROL write is refused while the top's STATUS.CORE_BUSY is 1, and a COMMAND while that slice's STATUS.BUSY
       is 1 or its STATUS.DRAINED is 0. The header returns with A and E set, the register keeps its value and
       STATUS.REFUSED is set. A staged write is taken, except during a configuration
       load (below).
   * - two core-side writes to one station close together
     - The second is refused while the first handshake is still in progress. Writes whose headers are at least 10 ring
       cycles apart are never refused for this reason.
   * - BIST or CLEAR command while updates or records are waiting
     - Refused and flagged (A and E set, STATUS.REFUSED set), unless STATUS.DRAINED is 1.
   * - BIST or CLEAR command accepted while rays are still being taken
     - ray_ready is low from the clk cycle after the slice turns busy until the cycle after it is done, so no ray is
       taken while any slice clears or runs BIST. The slice closes its lanes at once and waits until it is drained, so
       no update is lost in the slice. A duplicate that the spine filter dropped in the few cycles before it saw
       slice_busy may belong to an update that the clear then wipes, so the grid of the open scan is not defined.
       STATUS.DRAINED covers the slice alone, and a ray taken before the command can still be in the ray port, a walker
       or the spine and be applied after the clear. To avoid both, end the scan with a ray that has ``last`` set and
       offer no ray after it, write RAY_ENABLE = 0, read the top's SCANS_CLOSED until it has counted that close, and
       wait for the slice's STATUS.DRAINED before you write the command. Discard your map after it.
   * - staged configuration written while a configuration load is due or running
     - Refused with A and E set, because the load is copying the staged registers. STATUS.REFUSED reports core-side
       writes only and does not change.

Resets and the ring
-------------------

Each reset must be held low for a minimum time while both clocks run: ``rst_n`` for 48 ``clk`` cycles and ``ring_rst_n``
for 4 ``ring_clk`` cycles. The reset synchronizers need only 2 cycles of either clock. A joint reset must last at least
48 ``clk`` cycles and 4 ``ring_clk`` cycles, with ``rst_n`` rising no earlier than ``ring_rst_n``, because a core that
leaves a joint reset first would sample the ring stations' handshake requests before the ring reset has cleared them,
and could load a stale or undefined configuration. The synchronized reset of a domain falls after the first edge that
samples its pin low, and ray_ready and chg_valid fall with it, so a transfer can still complete at that first edge and
is then lost with the rest of the state. No transfer is taken after it.

A reset of one domain alone has these effects:

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - rst_n alone
     - Every core-domain state is reset: walkers, spine, lanes, bank queues and pipelines, list pointers, sequence counts
       and counters. ray_ready, upd_ready and chg_valid are low during the reset, and so is the core's RAY_ENABLE.
       After it, each slice loads its staged configuration from its ring station, clears its eight banks (128 cycles)
       and opens, and the core reloads RAY_ENABLE from the top's CONTROL. ray_ready rises only when every slice is open
       and the reloaded RAY_ENABLE is 1. The grid content and the records in flight are lost. The ring stations go on
       working, and refuse core-side writes until the core is open.
   * - ring_rst_n alone
     - The ring stations and their registers return to their reset values: staged configuration to the defaults, CONTROL
       to 0x0000, the copies of BUSY and CORE_BUSY to 1 and the other status copies to 0. Frames on the ring are lost.
       The core keeps its active configuration, its RAY_ENABLE and its grid and goes on, so CONTROL can read 0 while
       rays are taken. A core-side write that its station has taken, but whose request has not yet reached the core, may
       or may not take effect, even when its reply has returned. After a ring reset, read STATUS (or check what CONTROL
       controls) and write again if needed. A ring reset during a configuration load leaves the slice with either the
       staged values or, when the load starts after the reset, the defaults, each loaded as a whole.
   * - both
     - As a core reset, after which the configuration loaded is the defaults and RAY_ENABLE is 0. No ray is taken until
       you write CONTROL with RAY_ENABLE set.

First accesses after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Send your first ring frame at least 8 ring cycles after ``ring_rst_n`` rises. Cycle n in the tables below is the
``ring_clk`` cycle that ends at the n-th rising edge after ``ring_rst_n`` rises, and a frame is in cycle n when its
header is sampled at that edge. Each station has its own reset synchronizer, which releases the station after the third
edge that samples ``ring_rst_n`` high. If the pin rises close to an edge, that edge may miss it, and every row then moves
one cycle later.

.. list-table:: Frame with its header in cycle n after ``ring_rst_n`` rises
   :header-rows: 1

   * - cycle
     - ring_rst_n alone
     - both resets released together
   * - 1 to 3
     - Dropped. No flit of the frame is returned and no register changes. A frame whose header arrives in cycle 3 has
       its data flit in cycle 4, and the station drops that flit too, so the frame behind it is framed and answered
       normally.
     - Dropped, as with ring_rst_n alone.
   * - 4
     - Taken. The top refuses a CONTROL write with A and E set, because its copy of the core status still holds its
       reset value. A slice station sees the frame one to four cycles later and takes or refuses a COMMAND as in normal
       operation. Reads and staged writes are taken, and a STATUS read returns the current status.
     - Taken. Core-side writes are refused, because the core is loading and clearing.
   * - 5 to 8
     - Taken as in normal operation.
     - Taken. Core-side writes are refused until the core is open.

After a core reset, and after a CLEAR or BIST, each slice station asks the core to load the staged configuration at the
first ring edge at which the load is due and no data flit of its own is passing, so at most one ring cycle later than on
an idle ring, whatever frames arrive. The top station starts the reload of RAY_ENABLE in the same way. From the cycle in
which the load is due until it is done, the station refuses staged writes with A and E set, as in the table of requests
above, and a staged write taken before that is carried by the load. After both resets a staged write whose header is in
cycles 4 to 9 at ``ring_in`` can therefore be refused: cycles 4 to 9 at slice 0, 4 to 8 at slice 1, 4 to 7 at slice 3
and 4 to 6 at slice 2. The configuration loaded after both resets is the defaults only when no staged write was taken
before the load.

The next table gives the outcome of an access in the first cycle after each reset. A reset of the core alone leaves the
ring running, so the stations take a frame in every cycle after ``rst_n`` rises, and each access has the outcome that it
has in normal operation while the core is busy.

.. list-table:: Access in the first cycle after the reset
   :header-rows: 1

   * - access
     - rst_n alone
     - ring_rst_n alone
     - both resets released together
   * - ring read or staged write, first ring cycle
     - Taken. A staged write can be refused while the slice loads its configuration.
     - Dropped (cycle 1 above).
     - Dropped (cycle 1 above).
   * - core-side write, first ring cycle
     - Refused with A and E set, and STATUS.REFUSED is set. The register keeps its value, and no command starts.
     - Dropped (cycle 1 above).
     - Dropped (cycle 1 above).
   * - ray offered from the first clk cycle, with ray_valid low during the reset
     - Held at the port with ray_ready low until every slice has loaded and cleared, then taken and walked if CONTROL
       held RAY_ENABLE. With RAY_ENABLE set this took 170 clk cycles after the release in the release 1.0 testbench
       run ``test=reset_edge``.
     - Taken at the first clk edge if RAY_ENABLE was set before the reset, because the ring reset leaves ray_ready as
       it was.
     - Held with ray_ready low until you write CONTROL with RAY_ENABLE set, as under Start-up.

Revision history
----------------

.. list-table::
   :header-rows: 1

   * - release
     - change at the ports
   * - 1.2 and 2.2
     - A configuration load or a CONTROL reload that is due starts at most one ring cycle later than on an idle ring,
       whatever frames arrive, and staged writes are refused from the cycle in which the load is due. Earlier
       releases started the load only in a ring cycle with no frame of that station in flight, so frames sent back to
       back to one station held the block closed after a core reset, a CLEAR or BIST until the stream stopped.
   * - 1.1
     - CONTROL resets to 0x0000, so after both resets no ray is taken until you write CONTROL with RAY_ENABLE set. The
       configuration defaults are HIT_INC = +9, FREE_INC = -2 and THRESHOLD = +16. The top's ID reads 0x4F18 with
       eight walkers.
   * - 1.0
     - CONTROL reset to 0x0001. After both resets ray_ready rose as soon as every slice was open, 192 clk cycles after
       the release in ``test=reset_edge``, and a ring reset alone set CONTROL to 1 while the core kept its RAY_ENABLE.
       The defaults were HIT_INC = +7, FREE_INC = -3 and THRESHOLD = +8, and the top's ID read 0x4F08.
