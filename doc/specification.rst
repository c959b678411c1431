Cresset-OGU specification
=========================

Cresset-OGU is the occupancy grid updater of a perception SoC. It takes lidar rays as 72-bit descriptors, walks each ray
through a 128x128 grid centred on the robot, and keeps a saturating log-odds value for every cell in 32 two-port SRAM
banks. Cells whose occupancy changes are reported on a 32-bit changed-cell port. Configuration, status and memory BIST run
over a register ring on its own 100 MHz clock. The block is built in ASAP7 for 1.1 GHz at the slow corner (SS, 0.63 V,
100 C) as two levels: the bank slice (``ogu_slice``), hardened once and placed four times, and the top (``ogu_top``).

The ports, the ring frame and every outcome that can be seen at the ports are specified in the interface document
(*Cresset-OGU interface*). The register map is in *Cresset-OGU ring registers*. This document gives the function, the
structure, the timing and the physical plan.

Function
--------

Rays
~~~~

A ray descriptor is ``{scan[5:0], last, max_range, y1, x1, y0, x0}``. Each coordinate is a signed 16-bit cell index, and
the window holds the cells 0 to 127 in x and in y, with the robot at (64, 64).

A walker turns a ray into cell updates with the Bresenham algorithm below, one cell per cycle. The origin cell is
included, so every cell from the origin up to the end is visited once.

.. code-block:: text

   dx = |x1 - x0|    dy = |y1 - y0|    sx = (x1 >= x0) ? +1 : -1    sy = (y1 >= y0) ? +1 : -1
   err = dx - dy     (x, y) = (x0, y0)
   loop
     if (x, y) is outside the window: stop
     if (x, y) == (x1, y1): emit (max_range ? FREE : HIT) at (x, y); stop
     emit FREE at (x, y)
     e2 = 2 * err
     if e2 > -dy: err = err - dy; x = x + sx
     if e2 <  dx: err = err + dx; y = y + sy

The rules at the limits follow from it:

* A ray whose origin lies outside the window is counted in RAYS_DROPPED and gives no update. Its ``last`` bit still closes
  the scan.
* A ray whose end lies outside the window is walked to the window edge and gets no hit.
* A zero-length ray gives one HIT at its origin, or one FREE with ``max_range``.
* With ``max_range`` the end cell is marked FREE, because nothing was seen there.

Scans
~~~~~

A scan is the sequence of rays between two closes. The scan number is the stamp that the grid keeps with each cell's
pending state. A scan is closed by either of these events:

* A ray with ``last`` set is accepted, whether it is walked or dropped.
* A ray arrives whose scan number differs from the open scan's. This implicit close ends the open scan, and the ray opens
  the next one.

Two consecutive scans must carry different numbers, because the bank tells scans apart by the stamp alone. A ray that
arrives directly after a close with the number of the scan just closed is therefore dropped, counted in RAYS_DROPPED, and
flagged in the sticky STATUS.SCAN_REUSE bit of the top station. Such a ray is ignored entirely: its ``last`` bit does not
count and no scan opens. A ray whose origin lies outside the window, on the other hand, takes part in the scan rules like
any ray. It opens its scan (closing the open one if the number differs), and with ``last`` it closes that scan, which may
then be empty.

Scan order is kept in two steps. ``ogu_ray_in`` holds the first ray of a new scan until every walker and the spine have
drained the old one. The spine then sends a close marker, carrying the closed scan's number, on both update lanes of every
slice, ahead of any update of the new scan. The local crossbar of each slice passes the close to its eight bank queues
only when both lanes hold their close at the head, so no update of the new scan can overtake an update of the old one.

Cell word and update rules
~~~~~~~~~~~~~~~~~~~~~~~~~~

A cell's address (x, y) is hashed to a slice, a bank, a row and a word in the row:

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - function
   * - slice
     - 2
     - ``{x[1] ^ y[0], x[0]}``
   * - bank
     - 3
     - ``x[4:2] ^ y[3:1]``
   * - row
     - 7
     - ``y[6:0]``
   * - word
     - 2
     - ``x[6:5]``, bits ``16*word+15`` down to ``16*word`` of the 64-bit row

The hash is a bijection: ``y = row``, ``x[6:5] = word``, ``x[0] = slice[0]``, ``x[1] = slice[1] ^ y[0]`` and
``x[4:2] = bank ^ y[3:1]``. Along a horizontal line the slice cycles through all four values and each slice sees eight
banks in turn. Along a diagonal and an anti-diagonal the slice also cycles through all four values. Along a vertical line
it alternates between two slices. No hash over four slices spreads all four directions evenly, and the spine's walker
FIFOs absorb the imbalance.

Every 16-bit word holds the log-odds ``L`` in bits 15 to 8 (signed, saturating at -128 and +127), the stamp of the scan
that its state belongs to in bits 7 to 2, and the state in bits 1 and 0 (0 none, 1 free, 2 hit).

Updates are applied lazily, so that a hit can override a free of the same scan exactly. An update of kind ``op`` in scan
``s`` on a word (``L``, ``stamp``, ``state``) does the following:

* If the state is pending and the stamp is ``s``, the update merges. A hit on a free sets the state to hit. Every other
  merge (free on free, anything on hit) changes nothing and writes nothing.
* Otherwise, a pending state is first retired into ``L`` by adding FREE_INC or HIT_INC with saturation. The stamp then
  becomes ``s`` and the state becomes ``op``.

A retirement that moves ``L`` across the threshold, in either direction, produces a changed-cell record. A cell is
occupied when ``L > THRESHOLD`` (signed). The record carries x, y, the new ``L``, the new occupied flag and the stamp of the
retired scan. Within a scan the merge gives the same word whatever the order of its updates, so only the order of scans
matters, and the records of one cell come out in the order of its scans. The order of records between cells is free.

Close sweep
~~~~~~~~~~~

When a close for scan ``s`` leaves the head of a bank queue, the bank starts a sweep over its 512 words, row by row with
the word index fastest. The sweep retires every word whose state is pending with stamp ``s``, and leaves its state none.
Sweep operations pass through the same read, update and write-back stages as updates, with the same forwarding, so a sweep
never writes over an update in flight. The sweep takes idle slots, and every fourth slot while it runs, so that a bank kept
busy by one line direction still finishes its sweep within 2,048 cycles.

The next close waits at the head of the bank queue until the running sweep has covered all 512 words. At most two scans
are then pending in a bank at any time, the open one and the one being swept, so the 6-bit stamp never aliases however
short the scans are.

Configuration
~~~~~~~~~~~~~

HIT_INC, FREE_INC and THRESHOLD are staged in the slice ring stations. They take effect only when the grid is cleared: at
the end of a core reset, after BIST, and on the CLEAR command. A clear writes zero to every word and sends no records, so
you must discard your map after any clear. A change of threshold on a running grid would leave cells whose reported state
no longer matches the threshold, which is why staging is used. The reset values are HIT_INC = +9, FREE_INC = -2 and
THRESHOLD = +16.

The ray port takes no ray after a reset until you set RAY_ENABLE in the top's CONTROL register, which resets to 0, so
you can configure every slice before the first ray. The start-up sequence, and what a reset of one domain alone does to
RAY_ENABLE, are given in *Cresset-OGU interface*, under Start-up.

Structure
---------

.. list-table::
   :header-rows: 1

   * - level
     - unit
     - function
   * - ogu_top
     - ogu_ray_in
     - ray port skid buffer, descriptor checks, scan rules and barrier, close issue, dispatch of one ray per cycle
   * - ogu_top
     - ogu_walker
     - Bresenham walk, one cell per cycle, free cells then the hit cell
   * - ogu_top
     - ogu_spine_xbar
     - walker FIFOs, address hash, duplicate filter, two grants per slice per cycle, mid-spine registers, close markers
   * - ogu_top
     - ogu_chg_merge
     - round-robin merge of the four changed-cell streams onto the chg port, behind a hold register and skid entry for
       each slice so that the ready to each slice comes from a flop
   * - ogu_top
     - ogu_top_regs, ogu_ring_node
     - top ring station: control, status and counters
   * - ogu_slice
     - ogu_slice_in
     - two update lanes with skid buffers
   * - ogu_slice
     - ogu_local_xbar
     - two lanes to eight bank queues, close alignment
   * - ogu_slice
     - ogu_bank
     - bank queue, read, update and write-back pipeline, forwarding, close sweep, threshold detection, record buffer
   * - ogu_slice
     - ogu_chg_list
     - records from eight banks into a FIFO held in the list macro, read out with a sequence count
   * - ogu_slice
     - ogu_mbist
     - March C- controller for the nine macros
   * - ogu_slice
     - ogu_slice_regs, ogu_ring_node
     - slice ring station: staged configuration, commands, BIST status, counters, slice control
   * - both
     - ogu_grid_ram, ogu_list_ram
     - macro wrappers with the BIST input multiplexers
   * - both
     - ogu_sync, ogu_reset_sync, ogu_clock_gate
     - synchronizer, reset synchronizer and clock gate wrappers

Pipeline and latency
--------------------

Without contention an update takes the path below. Edge 0 is the rising edge at which the walker's output register first
holds the cell, and a ray taken at the ray port at edge -2 gives its first cell at edge 0.

.. list-table::
   :header-rows: 1

   * - edge
     - register loaded
   * - -2
     - ray port register (descriptor taken)
   * - -1
     - dispatch register: differences, signs and window checks done
   * - 0
     - walker output register
   * - 1
     - walker FIFO entry, with the hash and the filter decision
   * - 2
     - lane register after slice arbitration, two grants per slice
   * - 3
     - mid-spine register, which drives the slice's update lane
   * - 4
     - slice input register
   * - 5
     - bank read-address register, through the local crossbar (an empty queue is bypassed)
   * - 6
     - macro read: the macro captures the read address, data follows 218 ps later in the typical view
   * - 7
     - write register: forwarding select, merge, retirement with saturation
   * - 8
     - macro write-back; the threshold crossing is found from the registered old and new L after it

The walker-to-write-back latency is therefore 8 cycles, one under the limit of 9. While a close sweep runs, a request
that finds its bank queue empty is queued rather than bypassed, which adds one cycle (9 in all). Each bank's read, update
and write-back take exactly three cycles.

Forwarding covers the two operations ahead in the same bank, the one in the write register and the one written at the
last edge (held in a one-deep written-data register), matched on row and word. The match bits are registered one cycle
early, and the register always holds the operation's resulting word, written or not, so a dropped merge still forwards
correctly. A read is issued, for an update or a sweep, only when a slot can be reserved in the bank's five-entry record
buffer, so a full list holds updates in the queues and never stalls the fixed pipeline.

The update cycle is the tightest path in the slice. Of 909 ps the macro takes 240 ps (its typical 218 ps with the 10% derate), and
uncertainty, setup and variation take about 90 ps. The remaining 580 ps hold the word select, both saturating sums (one
for each increment, built in parallel and chosen late by the old state) and the merge. The threshold compare is in the
write-back cycle.

Throughput
----------

The limit is 0.75 updates per walker per cycle over a scan cast from the window centre. The scan workload is 720 rays
from (64, 64) at angles of ``k * 0.5`` degrees, ending at ``(64 + round(60 cos a), 64 + round(60 sin a))``, the rays
with k mod 7 = 0 at max range, all in one scan. It gives 39,624 walker updates. The rate is the number of walker updates
divided by NUM_WALKERS times the cycles from the first ray taken at the ray port to the first close marker at a slice.

Rays are dispatched one per cycle in angular order, so concurrent walkers follow nearly the same line a step apart, and
most of their cells near the centre are duplicates. Each slice takes two updates per cycle, so eight walkers need a
perfect spread. The spine therefore has a FIFO of three entries for each walker, so that a blocked walker's neighbours go
on, and a duplicate filter. The filter compares each candidate with the last two cells of the walker holding the previous
ray and drops a free that follows a free, or any update that follows a hit, of the same cell in the same scan. Dropped
updates count as accepted. The filter is cleared at each close and, for one slice, while that slice is busy. A ray goes
to the first idle walker after the one loaded last, so rays sent one at a time to idle walkers take the walkers in turn.
While any slice raises slice_busy the ray port is closed: ray_ready is a register loaded from RAY_ENABLE and no slice
busy, so with the port's skid register empty it falls one clk cycle after slice_busy rises and rises one cycle after it
falls. The testbench reads a slice's busy window from ray_ready on that basis (section Testbench). All walkers
stall together when any walker FIFO is full, which keeps each walker one or two cells behind its neighbour so that the
filter keeps finding the copies. The plan also compared with the candidates waiting at the same slice. The spine cycle
model (``model/spine/spine_model.py``) shows that this adds 0.002 to the rate for about 600 cells on the arbitration
path, so it is left out.

.. list-table:: Spine cycle model on the scan workload
   :header-rows: 1

   * - walkers
     - FIFO depth
     - filter history
     - walker rate
   * - 8
     - 2
     - 1
     - 0.680
   * - 8
     - 2
     - 2
     - 0.757
   * - 8
     - 3
     - 1
     - 0.804
   * - 8
     - 3
     - 2
     - 0.889
   * - 8
     - 3
     - 3
     - 0.956
   * - 7
     - 3
     - 2
     - 0.907
   * - 6
     - 3
     - 2
     - 0.941

FIFOs of three and a history of two are chosen, the smallest pair above 0.80 with margin. The filter costs 1,130 cells.

Model checking
--------------

The update ordering is the block's main job, so two Murphi models check it (``make model``, with rumur). They run at the
smallest size at which updates collide, and each stays under five minutes.

``model/murphi/ogu_bank_pipe.m`` steps one bank cycle by cycle: the queue, the read-address register, the macro read with
old data at a write edge, the update stage, both forwarding registers, the close sweep with its forced slots, the close
held at the queue head, and the record buffer with reservation at issue. It checks the final words and the records of
every cell against sequential application, that records never exceed the reserved slots, and that no merge meets a stamp
of another scan with the same number. It uses one row of two words, a one-bit scan number, L from 0 to 2 and a queue of
two, and leaves out clear, BIST and the list behind the record buffer (records drain at random).

``model/murphi/ogu_update_path.m`` models the messages from two walkers through the filter, two lanes, the close markers,
two bank queues and the list to the chg port, with the scan barrier, dropped rays and implicit closes. A message that a
state does not expect is an error. It checks data against sequential application, scan order, deadlock with a full list,
and that the filter never drops an update that nothing else carries. It uses one slice, bank queues of one, banks of one
word, rays of one or two cells, at most two rays with cells per scan and at most two scans between moments when the path
is empty. It leaves out the other slices, clear and BIST, the sequence count, walker FIFOs deeper than one and the common
walker stall, and stamp aliasing in the bank, which the bank model checks. A variant with the filter history kept across
closes is run too, and must fail.

The models made these rules explicit, and the RTL follows them:

* The write register always holds the operation's resulting word and is forwarded on a row and word match whether or not
  it writes. It wins over the written-data register.
* During a sweep, the fourth slot after three update issues goes to the sweep. A sweep has covered all words once its last
  operation has issued, since the operations still in the pipeline are covered by forwarding.
* The filter's history is cleared at every close. Without that, a walker's history from an earlier scan dropped a needed
  free once the scan number returned to its old value: walker 1 frees cell 1 in scan 1, scan 0 opens and closes with no
  cells, and when scan 1 comes back the free of cell 1 from walker 0 is dropped against walker 1's old entry. A scan number may come back two scans later, so the same
  happens with six-bit numbers (scans 5, 6 and 5). The bench runs this case (``test=order``).
* Candidates that arrive in the same cycle are not compared with each other, so two equal candidates cannot drop each
  other.

Memories
--------

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - use
   * - fakeregfile_128x64
     - 32 (8 per slice)
     - grid bank: 128 rows of four 16-bit words, bit write mask
   * - fakeregfile_64x64
     - 4 (1 per slice)
     - changed-cell list: 64 rows of two 32-bit records, 128 records

Both macros have separate read and write clocks, tied to ``clk``, and a typical timing view only. Slow- and fast-corner
figures that include them are estimates under a 10% derate. A read at the same edge as a write to the same row returns the
old data. The BIST multiplexer in the wrapper is the only gate between each address, data or enable register and its
macro pin.

Memory BIST
~~~~~~~~~~~

The BIST command runs March C- on the nine macros of a slice in parallel and keeps only the first failure in BIST_ADDR
and BIST_BIT. The first failure is the first read in test order that returns a wrong bit. The March elements run in
their usual order, and within an element the addresses run in the element's direction, up or down. When several macros
fail in the same read, the lowest macro number is reported (grid banks 0 to 7, then the list as 8), and within that
macro's 64-bit word the lowest failing bit.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - clk
     - 0.909 ns (func, bist), 10 ns (shift)
     - everything but the ring stations' register side
   * - ring_clk
     - 10 ns in every mode, asynchronous to clk
     - ring stations and their registers

.. list-table::
   :header-rows: 1

   * - mode
     - clk
     - scan_en
     - BIST select
     - purpose
   * - func
     - 0.909 ns
     - 0
     - 0
     - functional timing
   * - shift
     - 10 ns
     - free
     - free
     - scan shift and capture, and scan_en itself
   * - bist
     - 0.909 ns
     - 0
     - free
     - memory BIST at full speed, and the switch into it

Setup uncertainty is 27 ps and hold uncertainty 8 ps in every mode, with 5% derates early and late.

``rst_n`` and ``ring_rst_n`` are active low and asynchronous at the pins. Each level synchronizes each reset in its own
domain, and every other flop uses a synchronous reset, because no ASAP7 scan flop has an asynchronous one. The minimum
lengths and what a reset of one domain does are given in the interface document.

Scan is full. Every flop except the first stage of each synchronizer is a scan flop, and the test enable of every clock
gate is ``scan_en``. The scan chains are described in *Cresset-OGU scan*, and the BIST in *Cresset-OGU memory BIST*.

Size
----

The plan estimated about 25,000 cells for each slice and 16,000 for the top's own logic, which came to about 116,000
cells for the block as placed. That estimate was made before the RTL, and the measured counts below replace it. The
top's own logic came out at its estimate, with the walker count set to 8 from the first synthesis (the first table).
The slice came out at about 60% of its estimate, mainly because the bank's wide registers (queue entries, record
entries and the update word) are clock-gated instead of multiplexed, so a register bit costs a flop and no multiplexer.
The block as placed therefore holds about 91,600 cells. Every unit is at the size that the requirements give (eight
walkers, four slices, 32 grid macros and 4 list macros), and no logic is added or cut to move the count.

.. list-table::
   :header-rows: 1

   * - design
     - cells at synthesis
     - estimate
   * - ogu_top, 6 walkers
     - 12,481
     - 16,000
   * - ogu_top, 7 walkers
     - 13,891
     - 16,000
   * - ogu_top, 8 walkers
     - 15,389
     - 16,000

The signed-off design (run clean-8) has these counts. Placed cells are the count that sign-off reports, with the clock
tree, repair and hold buffers.

.. list-table::
   :header-rows: 1

   * - design
     - cells at synthesis
     - cells placed
     - registers
     - estimate
   * - ogu_slice
     - 14,894
     - 18,351
     - 3,316
     - 25,000
   * - ogu_top, own cells
     - 15,723
     - 18,239
     - 2,951
     - 16,000
   * - block, the top and four slices
     -
     - 91,643
     -
     - about 116,000

With eight walkers the spine's duplicate filter takes 1,130 cells, one walker about 640 and the ray port about 1,190.

Floorplan
---------

Slice
~~~~~

The slice core is sized from the synthesized cell area after the scan swap (2,379 um2) and the macro area (2,481 um2)
at the starting utilization of 54%, with the height 1.5 times the width. The width is kept on a 1.728 um grid, a common
multiple of the M1, M3, M5 and M7 pitches and the site width, so that the mirrored copies stay on track. This gives a die
of 79.488 x 118.800 um (ratio 1.495), 53.9% utilized at the floorplan.

The eight grid macros stand in a north and a south row. Each row runs from west to east as a pair facing each other
across a channel, then a second pair, so that every channel carries the pins of two banks and bank logic sits beside its
macro pins. The east band next to the spine edge holds no grid macro pins and takes the lanes, the crossbar, the list and
the ring station. The list macro stands in that band with its pins facing east, towards the changed-cell port. Every
macro has a 2 um halo of placement blockage.

Every pin is on the east (spine-facing) edge on M4, at a 0.384 um pitch. From north to south: ring, resets, slice_id and
slice_busy, update lane 0, clk at mid-height, update lane 1, changed cells, scan. The clock pin is at the same place on
every copy. The power grid has M1 and M2 rails, M5 straps at a 2.16 um pitch, M6 straps at a 4.32 um pitch as the block's
power pins, and M5 straps over each macro. Nothing in the slice is above M6.

Top
~~~

Slices 0 (north) and 1 (south) stand in the west column in R0, and slices 2 and 3 in the east column mirrored about the
vertical axis, 4.32 um apart within a column. The spine between the columns is sized from the top's cell area at 50% over
the column height, which gives 22.464 um, and the die is 183.6 x 244.35 um. Clock, resets, ray and ring pins are on the
north edge within the spine, changed-cell and scan pins on the south edge, on M5. The top's signals use up to M7, and M7
straps join the slices' M6 pins to the M8 and M9 power straps.

Clocking
--------

The clock insertion limit of 595 ps is held at SS with the 5% late derate. It is split as 230 ps from the clk pin to the
slice clock pins, along a trunk down the spine, and 290 ps inside the slice, a BUFx12 tree with the clock wires' real
resistance: 546 ps derated, which leaves 49 ps. The top is balanced to the routed slice's views, and the top's own flops
are balanced to the slice sinks. The slice clock pin is at the same place on all four copies, so the trunk is symmetric.

RTL freeze
----------

The RTL is frozen at commit ``2e49727`` (the registered ready of the changed-cell merge), from which both levels were
signed off. A later RTL change needs a reason from a report, a review or a failing test, and is recorded with that
reason in the run records.

One change has been made since the freeze. The ring station dropped the header of a frame that arrived in the third
ring cycle after ``ring_rst_n`` rose, while the station was still in reset, and then forwarded the frame's data flit
alone as a header. A HIT_INC write with data 0x0043 returned the single flit 0x6043, and a read of slice 0 ID sent
right behind it returned ``0x4000 0x4f08 0x4000`` (0x4F08 being the top ID of release 1.0) in place of
``0x5000 0x5300`` (testbench run ``test=reset_edge``).
The station now follows the frame alternation through reset and drops the data flit of a header that it dropped in
reset, so a frame in any cycle after the release is taken whole or dropped whole.

Release 1.1 leaves the frozen RTL as it is. Its three changes are a patch that the build applies to a copy of the RTL,
and the layout of each level is changed by an ECO on the final database of release 1.0. The SoC's boot code configures
every slice before the first ray, so rays now wait for it. The configuration defaults follow a new sensor model, and
the revision in the top's ID lets software tell the releases apart.

1.2 GHz grade
-------------

The 1.2 GHz grade (release 2.0) is release 1.1 laid out again for an SoC whose core clock runs at 1.2 GHz. It has the
function and cycle counts of release 1.1 exactly and drops into the same slot: the top keeps release 1.1's outline
(183.600 x 244.350 um), ports, pin names, layers and positions, and the slice keeps release 1.1's outline
(79.488 x 118.800 um), so the top keeps its floorplan and the scan port count is unchanged.

.. list-table::
   :header-rows: 1

   * - item
     - releases 1.0 and 1.1
     - 1.2 GHz grade
   * - sign-off configurations
     - ``ogu_slice``, ``ogu_top`` (1.0), ``ogu_slice_eco``, ``ogu_top_eco`` (1.1)
     - ``ogu_slice_1200``, ``ogu_top_1200``
   * - clk in func and bist
     - 0.909 ns
     - 0.833 ns
   * - clk in shift, ring_clk
     - 10 ns
     - 10 ns
   * - ray and changed-cell ports, outside the block
     - 360 ps and 450 ps
     - 360 ps and 450 ps
   * - slice port budgets
     - 65% of the period outside the slice
     - 65% of the period outside the slice (541.45 ps)
   * - macro power at full rate
     - 3 mW a grid macro, 2 mW a list macro
     - 3.3 mW and 2.2 mW
   * - walker to write-back, walker rate
     - 8 cycles, 0.889
     - 8 cycles, 0.889

The ray and changed-cell budgets outside the block are fixed in picoseconds, so the block's own share of those ports
shrinks by the full 76 ps. The slice's port budgets stay a share of the period, so the slice's side shrinks by 26.6 ps
and the top's side by 49.4 ps. Uncertainty, derates, the clock insertion limit, the IR shares and the SLVT limit are
those of release 1.1.

The grade's sources are the frozen RTL, release 1.1's patch and then any patch of the grade's own in ``grade/``,
applied to a copy by ``make grade-src``. A change there may only retime within the existing pipeline, restructure logic
or move logic next to a macro, each for a path in a placed timing report. The grade has no such patch. Placement
closed both levels at 0.833 ns with sizing, buffering and threshold-voltage swaps from release 1.1's netlist, which
synthesized to the same 15,175 slice cells and 2,138.9 um2, so the slice starts at 53.9% in the fixed outline. The
compare of each bank's word beside its macro was tried and left out, for the reasons in the trial record. The grade's
RTL is therefore release 1.1's, and a lockstep run of the two compares every output port in every cycle of every
testbench run.

Testbench
---------

The top testbench (``tb/``) drives rays and the register ring from this specification, checks every grid word and
changed-cell record against the reference model, and runs the twelve runs that sign-off lists in each design file. In
releases 1.2 and 2.2 run ``test=reset_edge`` goes on with the cases of ``test=busy_poll``, which can also run alone.
It takes the core period from ``+period_ns`` and runs ``ring_clk`` at 10 ns, so every run can be repeated at other
periods. Two of its checks depend on the crossing between the clocks and are written so that they hold at any phase.

Every ring access takes its own reply. The header of a reply is sampled at ``ring_out`` exactly 5 ring edges after
``ring_in`` sampled it, one register per station, and a reply seen at any other edge fails the access. Run
``test=resets`` lands a core reset or a ring reset on each offset of a COMMAND handshake. After a core reset the bench
takes the COMMAND's reply, which must show the COMMAND taken (0xd404), because the station decides on the header and
the header passed before the reset fell. After a ring reset the reply must return whole if its data flit returned
before the reset, and not at all otherwise. The sweep once left this reply for the next access to take, which made the
run pass or fail by its seed and period.

Run ``test=bist`` checks when the clear after BIST starts. The slice asks for its configuration at the clk edge that
ends BIST, the station raises the request at the third ring edge after it (one edge later while a data flit of its own
is passing, and in releases 1.0 and 1.1 later while any frame of its own is in flight), and the request is synchronized
back. Row 0 must then be written exactly 5 clk cycles after the first clk edge
that follows the raising ring edge. Only where that clk edge falls in the ring edge's simulation step is one cycle more
allowed, because the simulator may then sample the request a cycle later. The count was once taken from an earlier
ring edge, across two ring periods, so it moved by one with the phase of the clocks.

The same run sends BIST while a sweep of eight rays still runs in the slice, and requires the slice to drain the sweep
and start the March 4 clk cycles after its last record. The rays start at the ring edge that samples the command's
header plus a phase in clk cycles, so that they reach the slice after it has taken the command and before it closes
its ports, and the phase runs over one ring period rounded up to whole clk cycles. The end of BIST, and with it the
configuration request, then falls on every clk cycle of the ring period, and the clear count above is checked on each;
a BIST that ends early is caught wherever that moves the request. The sweep once counted the phase from the command's
frame and ran over eight phases, so at longer core periods the slice closed its ports before the rays arrived.

Run ``test=ring`` checks the spine filter's rule at the slice inputs: a CLEAR is sent to one slice while two walkers
follow one row, over the offsets of the crossing, so that slice_busy falls on every phase of the filter's shift, and
each cell must reach its slice as often as the rule allows. The history's logic is per walker, so the leader is placed
on every walker at every phase: the bench counts the rays walked in the sweep (dispatch rotates from the walker after
the last one loaded, and each ray goes out with all walkers idle) and sends a one-cell filler ray to move the leader on
by one walker. The sweep once sent two rays a trial and so left the leader on walkers of one parity.

Run ``test=busy_poll`` sends 150 frames back to back to one station across a core reset or a CLEAR: reads of the top's
or a slice's STATUS or ID, and staged writes of a slice's HIT_INC. ray_ready must rise within 400 clk cycles of the
release or the CLEAR while the frames go on, every STATUS read sent from 6 ring cycles after that must read the station
idle, and at least 100 must do so. In a stream of staged writes the load must refuse a run of them and take those after
it, and the slice must then apply the last write taken before that run, which the end of the run checks through the
grid, and hold the last write taken in its staged register.

Revision history
----------------

.. list-table::
   :header-rows: 1

   * - release
     - difference
   * - 1.2 and 2.2
     - Releases 1.1 and 2.1 with the ring stations' load repaired: a configuration load or a CONTROL reload that is due
       starts at most one ring cycle later than on an idle ring, whatever frames arrive, and a slice refuses staged
       writes from the cycle in which its load is due. Both are ECOs on the routed databases, and the testbench adds
       ``test=busy_poll``.
   * - 2.1
     - No change of the design or its layout: release 2.0's layout signed off with the corrected testbench (section
       Testbench), whose filter sweep in ``test=ring`` places its leader on every walker.
   * - 2.0
     - The 1.2 GHz grade of release 1.1: both levels laid out again and signed off at 0.833 ns in release 1.1's slot,
       with release 1.1's RTL and cycle counts.
   * - 1.1
     - Rays wait for RAY_ENABLE after a reset, because CONTROL resets to 0. The configuration reset values are
       HIT_INC = +9, FREE_INC = -2 and THRESHOLD = +16. The top's ID carries the revision (1) in bits 7:4.
   * - 1.0
     - CONTROL reset to 0x0001, so rays were taken as soon as every slice was open after both resets. The
       configuration reset values were HIT_INC = +7, FREE_INC = -3 and THRESHOLD = +8. The top's ID read
       0x4F00 + NUM_WALKERS, which is revision 0.
