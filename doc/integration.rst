Cresset-OGU integration notes
=============================

Cresset-OGU is the ray-casting log-odds occupancy grid updater of the perception SoC. You place it as one hard block,
``ogu_top``, which contains four copies of the hardened bank slice ``ogu_slice`` and the spine logic between them. Rays
come in as 72-bit descriptors on a valid/ready port, cells that cross the occupancy threshold leave as 32-bit records on
a second valid/ready port, and configuration, status and memory BIST go over a 16-bit register ring on its own 100 MHz
clock. The core runs at 1.1 GHz at SS (0.63 V, 100 C). The function is in *Cresset-OGU specification*, and what you see
at the ports in *Cresset-OGU interface*.

Integrate release 1.2 (1.1 GHz, built as ``ogu_slice_eco12`` and ``ogu_top_eco12``, hand-off views in
``build/eco12/handoff``) or release 2.2 (the 1.2 GHz grade, ``ogu_slice_1200_eco`` and ``ogu_top_1200_eco``, views in
``build/grade22/handoff``). Take release 2.2's hand-off set from commit ``68dd42d`` or later: an earlier one holds a
top GDS with a bent M6 strap (runs/stream_merge_1.rst).
Releases 1.0, 1.1, 2.0 and 2.1 lack the ring stations' load repair. Their layouts are kept
only as the start of the ECOs that make releases 1.2 and 2.2, and are not to be integrated.

Except where a section names another run, the figures in these notes were measured on release 1.0's layout, which
releases 1.1 and 1.2 keep with their ECO cells added, in run clean-10, which rebuilt it from an empty build folder
(``make signoff`` on commit ``ac01932``). Release 1.1 adds 8 cells in each
slice and 8 at the top by an ECO, which moved the worst sign-off slack of either level by at most 0.8 ps. Its
sign-off figures and its hand-off views (``make eco-handoff``, in ``build/eco/handoff``, read back and checked as below)
come from run clean-11, and the ECO's run record gives them. The per-port figures below were not measured again on
release 1.1. Releases 1.2 and 2.2 add 15 cells in each slice and 4 at the top by an ECO on the databases of release
1.1 and of the 1.2 GHz grade, which repairs when the ring stations start a configuration load, with no change of pins,
outline, clock tree or placement. They are signed off by run clean-19, one ``make signoff`` from an empty build folder with every top streamed as
now (runs/clean_rebuild_19.rst), with the sign-off figures of their run record (runs/eco_release_1_2.rst). Their
hand-off views (``make eco12-handoff`` and ``make grade22-handoff``, in ``build/eco12/handoff`` and
``build/grade22/handoff``) and their views bounded by flat timing (``make eco12-handoff-bound`` and ``make
grade22-handoff-bound``, in ``handoff_bound/`` of the same folders) come from run clean-17 and were checked as below;
release 2.2's hand-off set was made again in run stream-1, whose final files equal clean-19's, and passed the same
read-back and constraint checks.
The per-port figures below were not measured again for them.

Run clean-10 built both levels to GDS, ran ``signoff run`` on the slice and then the top, and then ran the project's own
checks, each beside its bad case. Both levels passed sign-off, and every step passed:

.. code-block:: text

   SIGNOFF PASS ogu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ogu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   26 passed, 0 failed

Each figure names the check or script that produced it.

Outline and pins
----------------

The die is 183.600 x 244.350 um. Slices 0 (north) and 1 (south) stand in the west column in R0, and slices 2 and 3 in
the east column mirrored about the vertical axis (MY), 4.32 um apart within each column. The spine between the columns
is 22.464 um wide (x = 80.568 to 103.032 um) and holds the walkers, the crossbar, the changed-cell merge and the top
ring station. Every signal pin is a 0.024 x 0.240 um shape on M5, at a 0.144 um pitch within the width of the spine.
Clocks, resets, the ray port and the ring are on the north edge, and the changed-cell port and scan on the south edge.
The east and west edges have no pins.

The block uses every metal layer. Its signals are routed on M2 to M7, and M7 is blocked over the slices, so the top's M7
wiring stays over the spine. M8 and M9 carry its power grid, so plan no SoC routing across the block.

.. list-table:: Top ports, west to east on each edge (x from the final DEF of run clean-10)
   :header-rows: 1

   * - port
     - width
     - direction
     - side
     - layer
     - x (um)
     - clock domain
   * - clk
     - 1
     - in
     - north
     - M5
     - 83.772
     - core clock, 0.909 ns
   * - rst_n
     - 1
     - in
     - north
     - M5
     - 83.916
     - asynchronous, synchronized to clk inside
   * - ring_clk
     - 1
     - in
     - north
     - M5
     - 84.060
     - ring clock, 10 ns, asynchronous to clk
   * - ring_rst_n
     - 1
     - in
     - north
     - M5
     - 84.204
     - asynchronous, synchronized to ring_clk inside
   * - ray_valid
     - 1
     - in
     - north
     - M5
     - 84.348
     - clk
   * - ray_ready
     - 1
     - out
     - north
     - M5
     - 84.492
     - clk
   * - ray_data[71:0]
     - 72
     - in
     - north
     - M5
     - 84.636 to 94.860
     - clk
   * - ring_in_valid
     - 1
     - in
     - north
     - M5
     - 95.004
     - ring_clk
   * - ring_in_data[15:0]
     - 16
     - in
     - north
     - M5
     - 95.148 to 97.308
     - ring_clk
   * - ring_out_valid
     - 1
     - out
     - north
     - M5
     - 97.452
     - ring_clk
   * - ring_out_data[15:0]
     - 16
     - out
     - north
     - M5
     - 97.596 to 99.756
     - ring_clk
   * - chg_valid
     - 1
     - out
     - south
     - M5
     - 83.724
     - clk
   * - chg_ready
     - 1
     - in
     - south
     - M5
     - 83.868
     - clk
   * - chg_data[31:0]
     - 32
     - out
     - south
     - M5
     - 84.012 to 88.476
     - clk
   * - scan_en
     - 1
     - in
     - south
     - M5
     - 88.620
     - clk (test)
   * - scan_in[38:0]
     - 39
     - in
     - south
     - M5
     - 88.764 to 94.236
     - clk, except bits 6, 14, 22, 30 and 38 on ring_clk
   * - scan_out[38:0]
     - 39
     - out
     - south
     - M5
     - 94.380 to 99.852
     - clk, except bits 6, 14, 22, 30 and 38 on ring_clk

The bits of a bus are placed in index order at the 0.144 um pitch, bit 0 westernmost, so the range of a bus runs from
bit 0 to its highest bit.

Clocks
------

``clk`` and ``ring_clk`` each enter on one north pin and are balanced inside the block, so you deliver each as one
net. The specification's limit on clock insertion is 595 ps from the clock pin to every flop and macro clock pin, at SS
with the 5% late derate, to match the neighbouring vision blocks. The plan splits it as 230 ps for the top's trunk down
the spine to the four slice clock pins and 290 ps for the tree inside the slice, 546 ps derated, which leaves 49 ps of
margin. The slice clock pin is at the same height on all four copies, so the trunk reaches them over the same wire, and
the top's own flops are balanced to the slice registers.

The figures below are the late rising arrivals at every sink, timed flat on both levels' sign-off netlists and SS
parasitics by ``scripts/clock_insertion.tcl``, in the ``make clock-insertion`` step of clean-10.

.. list-table:: Clock insertion at SS with the 5% late derate (ps)
   :header-rows: 1

   * - clock
     - sinks
     - count
     - earliest
     - mean
     - latest
     - spread
   * - clk
     - slice flops
     - 12,744
     - 334.0
     - 344.7
     - 366.4
     - 32.4
   * - clk
     - slice macro clock pins
     - 72
     - 319.0
     - 324.4
     - 330.8
     - 11.8
   * - clk
     - top flops
     - 2,802
     - 329.4
     - 354.4
     - 380.8
     - 51.4
   * - clk
     - every sink
     - 15,618
     - 319.0
     - 346.3
     - 380.8
     - 61.9
   * - ring_clk
     - slice flops
     - 520
     - 215.6
     - 226.7
     - 248.1
     - 32.5
   * - ring_clk
     - top flops
     - 149
     - 231.7
     - 234.1
     - 239.1
     - 7.4
   * - ring_clk
     - every sink
     - 669
     - 215.6
     - 228.3
     - 248.1
     - 32.5

The latest sink of ``clk`` is a slot register of walker 6 in the spine crossbar at 380.8 ps, 214.2 ps inside the limit,
and the 72 macro clock pins of the four slices arrive between 319.0 and 330.8 ps. The latest ``ring_clk`` sink is a
slice register at 248.1 ps.

.. code-block:: text

   check: clock_insertion PASS func SS: latest clk 380.8 ps, ring_clk 248.1 ps, limit 595 ps

.. list-table:: Skew reported by sign-off at SS, func mode (ps)
   :header-rows: 1

   * - level
     - clock skew
     - port-register skew, clk (limit)
     - port-register skew, ring_clk (limit)
   * - ogu_slice
     - 28.1
     - 13.3 (45.45)
     - 9.3 (500)
   * - ogu_top
     - 47.9
     - 14.7 (45.45)
     - 4.9 (500)

The port-register skew is the largest distance of a register at a port from the mean clock arrival of its level.

Resets
------

``rst_n`` and ``ring_rst_n`` are active low and asynchronous at the pins, and each is synchronized inside the block to
its own clock. Hold each one low for at least its minimum while both clocks run:

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - what a reset of this domain alone does
   * - rst_n
     - 48 clk cycles
     - Resets every core-domain state (walkers, spine, lanes, bank queues and pipelines, list pointers, sequence
       counts, counters). ray_ready and chg_valid are low during the reset. Afterwards each slice loads its staged
       configuration from its ring station and clears its eight banks (128 cycles), the core reloads RAY_ENABLE from
       the top's CONTROL, and ray_ready rises when every slice is open and RAY_ENABLE is 1. The grid and any records in
       flight are lost. The ring keeps working and refuses core-side writes until the core is open.
   * - ring_rst_n
     - 4 ring_clk cycles
     - Returns the ring stations and their registers to their reset values (staged configuration to the defaults,
       CONTROL to 0x0000, status copies to their reset values) and loses the frames on the ring. The core keeps its
       active configuration, its RAY_ENABLE and its grid and goes on, so write CONTROL and the staged registers again
       before the next core reset loads them.
   * - both
     - 48 clk cycles and 4 ring_clk cycles
     - As a core reset, after which the configuration loaded is the defaults and RAY_ENABLE is 0, so no ray is taken
       until CONTROL is written.

In a joint reset, release ``rst_n`` together with ``ring_rst_n`` or after it, because a core that leaves reset first
samples the ring stations' handshake requests before the ring reset has cleared them and can load a stale configuration.
A transfer can still complete at the first clock edge that samples a reset pin low, and is then lost with the rest of
the state. Send the first ring frame no earlier than 8 ring cycles after ``ring_rst_n`` rises. A frame that meets the
end of a ring reset is dropped whole, and the outcome of a frame in each of the first cycles is given in *Cresset-OGU
interface*, under First accesses after a reset.

Port budgets
------------

Each budget is the delay allowed outside the block, counted from the clock edge as it arrives at the block's reference
register, the top register whose clock arrival is nearest the mean of the top's registers (the mean is 332.3 ps after
the clk pin at SS). Your logic must deliver an input by that time after the edge, and capture an output that many
picoseconds before the next edge. The 27 ps setup uncertainty is taken from the block's side. The hold side of every
port is 0 ps, so an input must not change before the edge at the reference register. Clock your registers at these ports
near the block's mean insertion, or the difference comes out of your share. The block's constraints assume a
BUFx4_ASAP7_75t_R on each clock pin, a BUFx2_ASAP7_75t_R on every other input and 10 fF on every output.

.. list-table:: Delay outside the block
   :header-rows: 1

   * - interface
     - ports
     - func
     - bist
     - shift
     - the specification
   * - ray port
     - ray_valid, ray_data (in), ray_ready (out)
     - 360 ps
     - 360 ps
     - 4.0 ns
     - 360 ps input delay
   * - changed-cell port
     - chg_ready (in), chg_valid, chg_data (out)
     - 450 ps
     - 450 ps
     - 4.0 ns
     - 450 ps output delay
   * - ring
     - ring_in_valid, ring_in_data (in), ring_out_valid, ring_out_data (out)
     - 4.0 ns
     - 4.0 ns
     - 4.0 ns
     - 4 ns
   * - scan chains on clk
     - scan_in, scan_out except the bits below
     - 363.6 ps
     - 363.6 ps
     - 4.5 ns
     - 4.5 ns
   * - scan chains on ring_clk
     - scan_in and scan_out bits 6, 14, 22, 30, 38
     - 4.0 ns
     - 4.0 ns
     - 4.5 ns
     - 4.5 ns
   * - scan enable
     - scan_en
     - held at 0
     - held at 0
     - 4.5 ns
     - 4.5 ns
   * - resets
     - rst_n, ring_rst_n
     - asynchronous
     - asynchronous
     - asynchronous
     -

A port that the specification gives no budget gets 40% of its clock's period, which is 4.0 ns for the ray and
changed-cell ports in shift and 363.6 ps for the clk scan chains at speed. The scan ports are constrained in every mode
because the scan inputs of the flops are timed in every mode. You need not time the resets. Inside the block each reset
pin reaches its synchronizers within one core period, and the reset pins have no hold check.

The ``make flat-timing`` step of clean-10 times both levels flat on their sign-off netlists and parasitics with these
budgets, and reports the worst slack of the paths through the top's ports. The bist mode gave the same figures as func.

.. list-table:: Worst slack through the top's ports, flat timing of run clean-10 (ps)
   :header-rows: 1

   * - interface
     - mode
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - ray port
     - func
     - +124.9
     - +50.4
     - +312.4
     - +15.9
   * - changed-cell port
     - func
     - +108.2
     - +92.8
     - +265.5
     - +41.8
   * - ring
     - func
     - +5474.8
     - +35.4
     - +5707.6
     - +13.9
   * - scan
     - func
     - +104.8
     - +50.2
     - +265.0
     - +17.4
   * - scan
     - shift
     - +2385.3
     - +50.2
     - +3746.8
     - +17.4

The scan ports' worst func path at SS (+104.8 ps) is ``scan_in[29]`` to the scan input of a BIST compare register in
``u_slice2``, which is timed against the 363.6 ps budget although the chains are only shifted at 10 ns. Flat timing
passed in every mode at both corners (``check: flat_timing PASS 6 mode and corner runs``).

The inputs and outputs of the two data ports were timed apart only on run clean-7, an earlier build of the same RTL
that placed cells with mirroring, so its layout differs from the release. The table below gives that run's figures,
from an OpenSTA session on its sign-off files with ``scripts/flat_read.tcl``. It was not repeated on clean-10, whose
worst slack by port is in the table above.

.. list-table:: Worst slack at the data ports by direction, func mode, flat timing of run clean-7 (ps)
   :header-rows: 1

   * - ports
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - ray_valid, ray_data (in)
     - +121.0
     - +77.4
     - +309.7
     - +27.5
   * - ray_ready (out)
     - +207.9
     - +160.9
     - +357.8
     - +71.0
   * - chg_ready (in)
     - +111.6
     - +89.7
     - +266.2
     - +39.9
   * - chg_valid, chg_data (out)
     - +194.0
     - +110.3
     - +317.4
     - +57.0

Power
-----

The block's power pins are its M9 straps, 1.6 um wide and 242.2 um long, from y = 1.071 um to 243.279 um. There are
18 straps of each net at a 10 um pitch: VDD centred at x = 5.08 + 10k um and VSS at x = 3.08 + 10k um (k = 0 to 17).
Below them, M8 straps of the same width and pitch, M7 straps at a 4.32 um pitch onto the slices' M6 grid, and M5 and M6
straps in the spine carry the current down to the rails.

The IR-drop analysis assumes that the SoC feeds the block from a bump array with one 16 um pad every 40 um for each
rail. The VDD pads sit over the VDD straps at x = 25.08, 65.08, 105.08 and 145.08 um, and the VSS pads 18 um east of
them over VSS straps, in six rows 40 um apart (pad centres at y = 24.2 + 40j um, j = 0 to 5). Each pad is modelled as
three ideal sources 6 um apart along its strap, 72 points for each rail. If your bump pitch is coarser, or your straps
reach the block at fewer points, the drop will be larger than below.

The specification's 3% static IR limit for each rail is shared out as 1.0% inside the slice and 2.0% at the top,
because the two drops add. Sign-off's static analysis takes its activity from the testbench's workload run and the
macro power from the specification (3 mW a grid macro, 2 mW a list macro).

.. list-table:: Static IR drop (run clean-10)
   :header-rows: 1

   * - level
     - VDD
     - VSS
     - limit
     - power
   * - ogu_slice
     - 0.33% (2.32 mV)
     - 0.61% (4.28 mV)
     - 1.0%
     - 31.1 mW
   * - ogu_top, its own drop
     - 1.38% (9.64 mV)
     - 1.43% (9.98 mV)
     - 2.0%
     - 129.3 mW, four slices included
   * - sum of both levels
     - 1.71% (11.96 mV)
     - 2.04% (14.26 mV)
     - 3%
     -

The top's worst points lie inside the slices, at (40.824, 59.241) um in ``u_slice1`` for VDD and (142.776, 58.857) um in
``u_slice3`` for VSS. The sum is the ``make check-ir-share`` step of clean-10 on the two sign-off reports
(``check: ir_share PASS worst rail VSS at 2.037% of 3%``). The top counts each slice with the 31.08 mW of the slice's
own run, 124.3 mW for the four, and 26.0 mW of each slice's power is the specification's macro power, so the IR figures
are estimates.

Register ring
-------------

The ring enters at ``ring_in`` and passes the top station, then the stations of slices 0, 1, 3 and 2, and returns at
``ring_out``. Each station forwards one flit per ring cycle through one register, so a flit takes six ring cycles from
``ring_in`` to ``ring_out``. A frame is a header flit and a data flit on consecutive cycles. The header carries the
station (0 for the top, 4 plus the slice number for a slice) and a 10-bit register address, and comes back with A set
by the station that took it and E set if the access was refused. The frame format, the register map and the rules for
core-side writes are in *Cresset-OGU ring registers*.

.. list-table::
   :header-rows: 1

   * - order on the ring
     - station
     - station number
     - ID register reads
   * - 1
     - top (ogu_top_regs)
     - 0
     - 0x4F18 (revision 1, eight walkers)
   * - 2
     - u_slice0
     - 4
     - 0x5300
   * - 3
     - u_slice1
     - 5
     - 0x5301
   * - 4
     - u_slice3
     - 7
     - 0x5303
   * - 5
     - u_slice2
     - 6
     - 0x5302

After both resets the block comes up with rays disabled (top CONTROL.RAY_ENABLE = 0) and the default configuration
(HIT_INC = +9, FREE_INC = -2, THRESHOLD = +16). A bring-up sequence reads the five ID registers, waits for the top's
STATUS.CORE_BUSY to read 0, writes HIT_INC, FREE_INC and THRESHOLD and a CLEAR command in each slice whose configuration
differs from the defaults, and then writes 0x0001 to CONTROL. The steps and the outcome of a reset of one domain alone
are in *Cresset-OGU interface*, under Start-up. Once rays have been sent, stop them and drain the slice before a CLEAR
or BIST command, as for BIST (section Test modes, Memory BIST), and discard your map after it.

Test modes
----------

Scan shift
~~~~~~~~~~

Scan is full, with 39 chains of at most 467 flops. To shift, hold ``rst_n`` and ``ring_rst_n`` high, set ``scan_en`` to
1, run ``clk`` and ``ring_clk`` at 10 ns (they may run in phase, since no chain crosses between them), and pulse both
clocks once for each bit of the longest chain. A bit applied at ``scan_in[i]`` before edge t appears at ``scan_out[i]``
after edge t + L - 1 of that chain's clock, where L is the chain's length. Then set ``scan_en`` to 0 and pulse one clock
to capture. The chain lengths, the flop order and the polarity rules are in *Cresset-OGU scan*, and the flop order of
each build is written to ``scan_chains.txt`` of each level.

Memory BIST
~~~~~~~~~~~

BIST is started and read through the ring, one slice at a time, at the functional clock. End the scan with a ray that
has ``last`` set and offer no ray after it, set RAY_ENABLE to 0, and read the top's SCANS_CLOSED until it has counted
that close. Wait for the slice's STATUS.DRAINED, write 2 to its COMMAND register, and once the reply has returned, read
its STATUS until BUSY is 0. BIST_DONE, BIST_FAIL, BIST_ADDR and BIST_BIT then hold the result. The slice clears its grid
afterwards. No pin changes for BIST, and ``scan_en`` stays at 0. The steps and the results are in *Cresset-OGU memory
BIST*.

Delivered views
---------------

``make handoff`` writes the views of each level from its final database into ``build/handoff/<level>/``, one
directory for ``ogu_top`` and one for ``ogu_slice``. You need only the ``ogu_top`` set to place the block. The slice set
is there for hierarchical timing and for the slice's own checks.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - content
   * - layout
     - ``<level>.gds``
     - the final GDS; the top's file contains the routed slice layout, placed four times
   * - abstract
     - ``<level>.lef``
     - pins, with every used layer blocked over the block
   * - timing models
     - ``<level>_ss.lib``, ``<level>_tt.lib``, ``<level>_ff.lib``
     - Liberty at SS, TT and FF, from extracted wires and the functional constraints, without input drivers
   * - netlist
     - ``<level>.v``
     - the final netlist, with fill and tap cells
   * - parasitics
     - ``<level>_ss.spef``, ``<level>_tt.spef``, ``<level>_ff.spef``
     - extracted wires, one file for each corner (the kit has one set of extraction rules)
   * - constraints
     - ``<level>_<mode>_<corner>.sdc``
     - the constraints of func, shift and bist at each corner as plain SDC, with the reference registers resolved and
       nothing sourced

The abstract is written by ``write_abstract_lef -bloat_occupied_layers``, and the models and parasitics one corner a
session, with no driving cell on the inputs. The top's views are written on the slice's flow views, with which the top
was built and signed off. Each corner gets its own constraint files, because the reference register of the port delays
depends on the corner. The target then reads every view back (an abstract with pins and obstructions, one cell in each
model with the abstract's pins, a netlist that links on the kit, parasitics on every driven net), and times every
hand-off SDC in a session of its own against the project's constraints, endpoint by endpoint within 0.01 ps. The top's
constraints are timed on the slice's hand-off models. ``make handoff-check-bad`` runs the same checks on damaged views
and constraints, and passes only if each of them fails.

``make handoff`` is not a step of ``make signoff``. It was last run as run handoff-3, with ``make handoff-check-bad``,
on the build of run clean-9, whose final DEF and netlists of both levels are byte-identical to those of clean-8, the
release. It passed on both levels, and every damaged view and constraint file failed as required:

.. code-block:: text

   check: handoff_readback PASS ogu_slice, 16 s
   check: handoff_sdc PASS ogu_slice check, 9 mode and corner runs
   check: handoff_readback PASS ogu_top, 15 s
   check: handoff_sdc PASS ogu_top check, 9 mode and corner runs
   handoff-check-bad: every bad case failed as it must

On releases 1.2 and 2.2 (run clean-17) every view was read back at both levels, every hand-off SDC passed its 9 mode
and corner runs at both levels with no endpoint slack changed, and ``make eco12-handoff-check-bad`` and ``make
grade22-handoff-check-bad`` failed on every bad case as they must.

No endpoint slack changed between the project's and the hand-off constraints. The hand-off worst slacks were not
compared with sign-off's on the release build. On the build of run clean-7 they differed by at most 0.88 ps (the
slice's setup at TT, 113.25 against 112.38 ps). The macros inside the slices have no GDS in the kit, so the fakeregfile cells are empty in
both layouts and must be replaced by the memory views of your library before tape-out.

Slice timing views and flat timing
----------------------------------

The top was built and signed off on the slice's timing models from the flow (``ogu_slice_<corner>.lib`` in the slice's
build folder), not on the slice netlist. At the changed-cell port (``chg_valid`` and ``chg_data`` out, ``chg_ready`` in)
these models are kinder than flat timing, for setup and for hold, at SS and at FF. This was found by an investigation
on run clean-10's build, which timed the top once on the models and once flat on the sign-off netlists and parasitics,
and compared the slack at each pin of the port. The table gives model slack less flat slack, so a positive figure is a
path that the model passes with more slack than it has. Only a few hold checks come out stricter on the model, on
``chg_ready`` of ``u_slice2`` and on some outputs at FF.

.. list-table:: Model slack less flat slack at the top's changed-cell paths, release 1.0 models (ps)
   :header-rows: 1

   * - corner
     - outputs, setup
     - outputs, hold
     - chg_ready, setup
     - chg_ready, hold
   * - SS
     - +9.1 to +12.5
     - +3.2 to +10.2
     - +25.1 to +35.7
     - +1.8 to +2.1 (u_slice2 -19.0)
   * - FF
     - +3.5 to +11.1
     - -2.0 to +5.7
     - +10.0 to +33.6
     - +2.6 to +2.7 (u_slice2 -0.7)

Four causes add up, and each was shown by an experiment that changed only that factor:

* Clock slew. The model has no clock-slew axis and was written with an ideal clock edge, while the top delivers 33 to
  36 ps at the slice clock pin at SS (20 to 24 ps at FF). A model written at the top's clock slew brought the output
  setup gap at SS from +9.1 to +12.5 ps down to -1.4 to +2.0 ps.
* OCV derates. ``write_timing_model`` leaves the 5% derates out of the setup and hold values of ``chg_ready``, and the
  top cannot derate the checks of a model. With the derates removed from both sides the ``chg_ready`` gaps close to
  0.0 ps, and derated check values alone cut the ``chg_ready`` setup gap at SS by 16.7 ps.
* One output table for late and early paths. The model has no early table, so hold at the outputs uses the late arrival
  scaled by 0.95, where flat timing uses the minimum pin capacitances and the earliest clock branch. This leaves 13 to
  17 ps at SS even without derates, and an early library read with ``read_liberty -min`` closed it to 0.0 ps.
* Input slew and load. The ``chg_ready`` setup value is one number for an input with no slew, while the top delivers 134
  to 415 ps at SS (68 to 317 ps at FF, worst on ``u_slice2``), and 40 ps of input slew adds about 8 ps at SS. The model
  keeps the capacitance of each output port wire but not its resistance, which adds up to about 7.5 ps at 40 fF.

A prototype view build closes the gap. It writes the model at the largest clock slew that the top presents, measures
each input check with derates at the largest input slew, re-anchors each late output table on the measured arrival at
the largest load plus 3 ps, and adds an early library for the top to read with ``read_liberty -min``. On the clean-10
top it was never kinder than flat timing on any of the 136 pin checks per corner at SS and FF, at a cost of up to about
7 ps of output setup, 12 ps of output hold and 42 ps of ``chg_ready`` hold. Without the early library, output hold
comes out kinder than with the release 1.0 models (up to +25 ps at SS). The top's sign-off configuration takes one
Liberty per corner for a hardened block and cannot read an early library. The top would also have to be rebuilt rather
than changed by an ECO, because its clock tree is balanced on the model's insertion arcs, which move when the model is
written at a clock slew, and the prototype took its slew and load bounds from the finished top. Release 1.1 is an ECO
on release 1.0's top, so its views are built as release 1.0's.

You must therefore take the timing of every path through the slice ports from flat timing on the netlists and
parasitics, not from the slice models. The project's flat-timing check (``make flat-timing``, and
``make eco-flat-timing`` for release 1.1) does this in every mode at SS and FF. In run clean-10 it leaves every copy at
least 303.9 ps of setup and 13.7 ps of hold through the changed-cell port.

For the 1.2 GHz grade, whose top is laid out anew, ``make grade-slice-views-bound BUILD=<folder>`` writes the slice's
models in that manner into ``handoff_bound/ogu_slice/`` of the folder, a late and an early library at SS, TT and FF,
by the same script as the top's bounded views (see Top timing view and flat timing). The figures are measured on the
slice's sign-off netlist and parasitics alone, in func, shift and bist, at bounds that hold what the top presents to
all four copies (``SLICE_BOUND_*``): up to 55 ps of clock slew, 420 ps of input slew, and 0.5 to 35 fF on each output
besides its own pin. The late tables are set at the largest load and the early ones at the smallest.
``make slice-views-compare-flat`` times the top on a set of models (``SLICE_COMPARE_VIEWS``, by default the flow's) and
flat, and compares the worst setup and hold slack through every slice pin of the four copies, in every mode at SS and
FF. It also reports the clock slew, input slew and loads at the slice pins and fails where they leave the bounds that a
bounded model names in its comment. On release 1.1's build (run handoff-5) the flow's models were kinder at every
interface and the bounded ones at none:

.. list-table:: Model slack less flat slack through the slice pins, worst of each interface and copy (ps)
   :header-rows: 1

   * - interface
     - flow's models, SS setup / hold
     - flow's models, FF setup / hold
     - bounded, SS setup / hold
     - bounded, FF setup / hold
   * - update lanes
     - +62.8 / +18.2
     - +28.7 / +8.9
     - -27.9 / -10.4
     - -15.5 / -6.9
   * - changed cells
     - +35.7 / +10.2
     - +33.6 / +5.7
     - -13.8 / -11.1
     - -11.4 / -6.7
   * - ring
     - +91.5 / +19.2
     - +54.6 / +11.6
     - -29.2 / -5.4
     - -14.0 / -3.7
   * - scan
     - +74.0 / +19.1
     - +45.7 / +10.4
     - -19.3 / -6.2
     - -14.7 / -5.2
   * - slice_busy
     - +10.2 / +4.8
     - +5.3 / +3.3
     - -28.7 / -11.3
     - -16.5 / -6.8

The resets and the slice number are bounded by ``set_max_delay`` and are left out of the bounded models and of the
comparison. The flow's models gave ``rst_n`` of ``u_slice3`` up to 175.2 ps more slack at SS than flat timing, the
bounded ones 186.6 ps, so take the reset paths from flat timing. The top's sign-off configuration takes one Liberty per
corner for a hardened block, which cannot carry the early tables. With the late library alone, hold through the
slice outputs is taken from the latest arrival less 5%, which gave up to 68.2 ps more hold slack than flat timing at SS
(``scan_out[1]`` of ``u_slice1``, 47.5 ps at ``chg_valid``) and 35.6 ps at FF, more than the flow's models give. One
library per corner can bound the setup side or the hold side, not both. Build the grade's top on the late libraries,
repair its hold with the early ones read by ``read_liberty -min``, and keep flat timing as the sign-off of the slice
ports.

Top timing view and flat timing
-------------------------------

You time the block in the SoC with the top's Liberty, ``ogu_top_ss.lib`` and ``ogu_top_ff.lib`` of the hand-off set.
``make handoff-compare-flat`` holds that view to flat timing on both levels' sign-off netlists and parasitics, at every
port of the ray, changed-cell, ring and scan interfaces, in func, shift and bist at SS and FF (``BUILD`` names the build
folder, and ``COMPARE_VIEWS`` another folder of views). The resets are bounded by ``set_max_delay`` and are left out.
Each figure is taken per port, edge and clock, under the constraints' BUFx4 on each clock pin, BUFx2 on every input and
10 fF on every output, without clock uncertainty, and counts from the clock edge at the clock port ahead of its driver:

.. list-table::
   :header-rows: 1

   * - figure
     - meaning
     - the view is kinder where it is
   * - setup
     - how long before the capture edge the data must be at the input pin
     - smaller
   * - hold
     - how long after the launch edge the data at the input pin must not change
     - smaller
   * - late
     - the latest arrival at the output pin
     - smaller
   * - early
     - the earliest arrival at the output pin
     - larger

The flat figures come from ``scripts/port_timing.tcl`` on the flat design. The view is timed by the same script in a
socket of its own, as your STA times it: ``write_timing_model`` writes underated delays, so the socket applies the 5%
derates to the view's delay arcs, and OpenSTA applies none to its checks. The check fails where a figure of the view is
kinder by more than 0.01 ps, where a flat check has no arc in the view, and where a view or a figure file can't be
read. ``make view-compare-bad`` must fail on damaged copies of the bounded views below.

The release 1.1 views were compared on clean-11's build (run handoff-5). They are kinder than flat timing in every
group, by the same figures in all three modes:

.. list-table:: View less flat, positive where the view is kinder, worst of each group (ps)
   :header-rows: 1

   * - ports
     - figure
     - release 1.1, SS
     - release 1.1, FF
     - bounded, SS
     - bounded, FF
   * - ray
     - setup / hold
     - +25.2 / +23.4
     - +18.8 / +7.8
     - -41.1 / -16.6
     - -17.7 / -14.4
   * - ray
     - late / early
     - -18.5 / +170.6
     - -15.6 / +100.7
     - -37.9 / -8.7
     - -25.9 / -1.1
   * - changed cells
     - setup / hold
     - +18.1 / +25.7
     - +15.7 / +8.6
     - -44.5 / -16.9
     - -18.9 / -15.2
   * - changed cells
     - late / early
     - -16.6 / +92.4
     - -14.8 / +49.8
     - -36.0 / -7.9
     - -24.7 / -0.8
   * - ring
     - setup / hold
     - +26.4 / +24.0
     - +17.2 / +9.8
     - -48.4 / -14.6
     - -23.0 / -13.5
   * - ring
     - late / early
     - +0.7 / +18.4
     - -2.0 / +10.2
     - -18.5 / -10.7
     - -12.2 / -4.2
   * - scan
     - setup / hold
     - +89.6 / +32.4
     - +59.4 / +22.7
     - -18.6 / -10.0
     - -9.2 / -3.3
   * - scan
     - late / early
     - +3.4 / +51.8
     - -0.9 / +31.1
     - -15.8 / -4.7
     - -11.1 / -0.8

The causes are those of the slice's models, at the top's own pins. The input checks lack the derates and are taken at an
ideal clock and input edge (18 to 26 ps of setup and hold at SS). The one table of each output serves early paths too, so
the early arrival of ``ray_ready`` is that of the latest path less 5%, 170.6 ps after the earliest one. The scan inputs
into the slices rest on the slice models' kind checks, so ``scan_in[29]`` needs 89.6 ps more setup than the view states.
In shift mode the view has no arc on ``scan_en``, since it was written in func with ``scan_en`` held, and flat timing
has four checks there.

Bounded views
~~~~~~~~~~~~~

For the 1.2 GHz grade, ``make grade-handoff-bound BUILD=<folder>`` writes views of the top that are never kinder than flat
timing into ``handoff_bound/ogu_top/`` of that folder: ``ogu_top_<corner>.lib`` and ``ogu_top_<corner>_early.lib`` at SS
and FF. The flat session of each mode measures every check with the derates, the setup at an ideal clock edge and the
largest input slew, the hold at the largest clock slew and an ideal input edge, the late arrival at the largest clock
slew and the early one at an ideal clock edge. The bounds are 90 ps of clock slew and 175 ps of input slew
(``BOUND_CLOCK_SLEW``, ``BOUND_INPUT_SLEW``), over the 82.0 ps at ``clk`` and 170.3 ps at ``scan_in[30]`` that the
constraints' drivers give at SS. After measuring, the session applies those drivers and fails if their slews exceed the
bounds. An OpenROAD session for each corner then writes the model at the largest clock slew, raises each check to the
largest flat figure of the three modes plus 0.5 ps, adds the checks of ``scan_en`` from shift mode, and moves each
output table onto the latest flat arrival plus 0.5 ps, divided by the 1.05 derate that you apply. The early view moves
the tables onto the earliest flat arrival less 4 ps, divided by 0.95. The wider early margin is needed because your STA
times the clock pin's driver into the view's lumped pin capacitance, which at FF puts the clock up to 3.2 ps later than
the distributed net does.

To use the bounded views, read the late view with ``read_liberty -max`` and the early view with ``read_liberty -min``
at each corner, and derate the block's delay arcs by the specification's 5%. On release 1.1's build they were never
kinder than flat timing in any of the six mode and corner runs (table above), at a cost of up to 52 ps of setup,
39 ps of hold, 52 ps of late and 13 ps of early arrival at SS. On releases 1.2 and 2.2 (run clean-17, ``make eco12-handoff-bound``
and ``make grade22-handoff-bound``) the bounded views of the top and of the slice were never kinder than flat timing in
any of the six mode and corner runs of each level, and the constraints' drivers stayed within the bounds. Time
releases 1.2 and 2.2 with their bounded pair. One library per corner cannot carry the early arrivals,
because a single output table serves late and early paths. Read alone, the late view gives the early arrivals of the
latest path less 5%, up to 188.2 ps later than flat timing at SS (``ray_ready``) and 110.1 ps at FF, while its checks
and late arrivals stay bounded. The bounded views hold at the constraints' boundary, and were not
compared at other loads, at slews above the bounds or with other clock drivers. Flat timing does not run at TT, so no
bounded view is written there.

The 1.2 GHz grade
-----------------

The grade (``ogu_slice_1200`` and ``ogu_top_1200``) runs the core clock at 0.833 ns and drops into release 1.1's slot:
the die, every pin's name, direction, layer and position, and the supply straps are release 1.1's, so you place it as
you place release 1.1 (``make grade-check-pins`` compares all 227 top pins and the die area with release 1.1's final
top). Its function and cycle counts are release 1.1's, and the ray and changed-cell ports keep their 360 ps and 450 ps
outside the block, so the block's own share of those ports is 76 ps shorter. The figures below come from run grade-1,
a working build of the grade (runs/grade_full_1.rst).

.. list-table:: Flat timing of the grade on both levels' sign-off files (ps)
   :header-rows: 1

   * - ports
     - setup at SS
     - hold at FF
   * - ray
     - +109.4
     - +18.8
   * - changed cells
     - +12.4
     - +34.2
   * - whole design, every mode
     - +10.5
     - +9.3

Clock insertion from the clk pin at SS with the late derate is at most 393.7 ps (the top's flops), and 315.6 to
331.6 ps at the slice macros. The static IR drop is 0.365% in the slice and 1.563% at the top (VSS), with the macros at
3.3 mW and 2.2 mW.

``make grade-handoff`` builds the grade's hand-off set in ``build/grade/handoff`` by the rules of release 1.0, reads
every view back and times the stand-alone SDC against the project's constraints, which passed in all 9 mode and corner
runs at both levels. ``make grade-handoff-check-bad`` failed on its three bad cases as it must. The same target builds
the views bounded by flat timing in ``build/grade/handoff_bound``: for the top, ``ogu_top_ss.lib`` and
``ogu_top_ff.lib`` with ``ogu_top_ss_early.lib`` and ``ogu_top_ff_early.lib`` for ``read_liberty -min``. Time the
grade with the bounded pair, not with the hand-off set's Liberty, which is written as release 1.1's and is kinder than
flat timing in the same way.

Known limits
------------

* The SRAM macros have only the kit's typical timing view. Every timing figure that includes a macro (the bank update
  cycle, the BIST compare, flat timing through the slices) is an estimate under a 10% derate of the macro's delays in
  each direction.
* The macro power is not taken from a view. Power and IR figures use the specification's 3 mW for each grid macro and
  2 mW for each list macro at full rate, so both are estimates.
* The IR figures assume the bump array described under Power, with ideal sources.
* The activity for power comes from the testbench's workload run without cell delays, so glitch power is left out.
* The fakeregfile cells have no layout in the kit. DRC and LVS were run by sign-off with them as empty cells.
* The slice's timing models of both releases are kinder than flat timing at every slice interface, by up to 91.5 ps of
  setup and 19.2 ps of hold at SS on release 1.1, as described under Slice timing views and flat timing. The top's own
  sign-off rests on them, so paths through the slice ports are signed off by flat timing. The hand-off slice models
  were not compared with flat timing.
* The top's Liberty of both releases is kinder than flat timing at its own ports, by up to 89.6 ps of setup, 32.4 ps
  of hold and 170.6 ps of early arrival at SS on release 1.1, as described under Top timing view and flat timing.
  Time the block's ports in the SoC with that in mind, or flat on the hand-off netlists and parasitics.
